# ----------------------------------------------------------------------
# top_place.tcl           Top placement, repair, reports and drop
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set views_dir $::env(QUADRANT_VIEWS)
set reports   $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_liberty -corner slow $views_dir/quadrant_ss.lib
read_liberty -corner fast $views_dir/quadrant_ff.lib
read_db $build_dir/4_scan.odb
source flow/scripts/timing.tcl

# The top routes signals up to M7. Over the quadrants it has only M7 and
# the reserved M6 tracks, which the abstract leaves free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SLVT cells are kept for the last timing pass, so that they go only to
# the critical paths and stay under a quarter of the cells.
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_dont_use *_ASAP7_75t_SL

source flow/scripts/check_constraints.tcl

# ------------------------------------------------------------ buffers
# Synthesis buffers go, repair rebuilds what the placed nets need. Every
# port that switches gets a buffer of its own, the feedthroughs too.
remove_buffers
buffer_ports -inputs -outputs

# ------------------------------------------------------------ global placement
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ------------------------------------------------------------ electrical repair
repair_design -verbose

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------ timing repair
# Clocks are still ideal. Hold waits for the tree. The first pass works
# on every failing endpoint, the second on the worst fifth of them, with
# SLVT cells allowed. The last gasp is skipped, because on a boundary
# path that the quadrant's view decides it runs for long without gain.
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose

unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -repair_tns 20 -skip_last_gasp -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/5_place.odb

# ------------------------------------------------------------ timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
  -fields {slew cap fanout} > $reports/5_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/5_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt

# Release loop: the ready flags of every quadrant through the AND and
# the allocation into the release and dispatch registers, and from the
# dispatch registers back to the quadrants.
set ready    [get_pins u_quadrant_*/collector_ready*]
set dispatch [get_pins -filter "direction == input" {u_quadrant_*/dispatch_* u_quadrant_*/release_*}]
report_checks -path_delay max -corner slow -from $ready -digits 1 \
  -fields {slew cap fanout input_pin} > $reports/5_place_release_loop.rpt
report_checks -path_delay max -corner slow -from $ready -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/5_place_release_loop.rpt
report_checks -path_delay max -corner slow -to $dispatch -digits 1 \
  -fields {slew cap fanout input_pin} >> $reports/5_place_release_loop.rpt
report_checks -path_delay max -corner slow -to $dispatch -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/5_place_release_loop.rpt

# Sign-off holds the scan enable low in this mode, which the flow leaves
# free. The same paths are reported once more with it held.
set_case_analysis 0 [get_ports scan_enable]
puts "Scan enable held low"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/5_place_setup_func.rpt

# Worst setup slack of every boundary signal, over the four quadrants,
# and of every group of top ports. The clock and unused bits are left out.
proc worst_by_name {pins kind} {
  set worst [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match *core_clk $name]} {
      continue
    }
    if {$kind eq "port"} {
      set net   [get_nets -quiet $name]
      set least 1
    } else {
      set net   [get_nets -quiet -of_objects $pin]
      set least 2
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < $least} {
      continue
    }
    regsub {^u_quadrant_\d/} $name {} name
    regsub {\[\d+\]$} $name {} name
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set boundary [open $reports/5_place_boundary.rpt w]
puts $boundary [format "%-28s %-4s %10s" "Quadrant signal" "Dir" "Slack (ps)"]
foreach direction {input output} {
  set worst [worst_by_name [get_pins -filter "direction == $direction" u_quadrant_*/*] pin]
  foreach name [lsort [dict keys $worst]] {
    puts $boundary [format "%-28s %-4s %10.1f" $name [string range $direction 0 2] [dict get $worst $name]]
  }
}
puts $boundary ""
puts $boundary [format "%-28s %-4s %10s" "Top port" "Dir" "Slack (ps)"]
foreach direction {input output} {
  set worst [worst_by_name [get_ports -filter "direction == $direction" *] port]
  foreach name [lsort [dict keys $worst]] {
    puts $boundary [format "%-28s %-4s %10.1f" $name [string range $direction 0 2] [dict get $worst $name]]
  }
}
close $boundary

# ------------------------------------------------------------ area and cells
# The own area is the core less the quadrants.
report_design_area
report_cell_usage -verbose -file $reports/5_place_cells.rpt

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set own_area  [expr {[$core dx] * double([$core dy])}]
set own_used  0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master getName] eq "quadrant"} {
    set own_area [expr {$own_area - $area}]
    continue
  }
  set own_used [expr {$own_used + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Own area %.1f um2, used %.1f um2 (%.1f%%)" \
  [expr {$own_area / $dbu / $dbu}] [expr {$own_used / $dbu / $dbu}] [expr {100 * $own_used / $own_area}]]
puts [format "Standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ------------------------------------------------------------ picture
if {[info exists ::env(PLACE_IMAGE)]} {
  save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PLACE_IMAGE)
}

# ------------------------------------------------------------ static drop
# Each macro counts 3.5 mW, and each quadrant its 16 macros and its own
# cell estimate from the views. The supplies are fed at the bump regions
# of the power grid stage only.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply      0.63
set macro_power 3.5e-3
set input [open $views_dir/quadrant_ss_power.txt r]
set quadrant_cells [string trim [read $input]]
close $input
set quadrant_power [expr {16 * $macro_power + $quadrant_cells}]
puts [format "Quadrant power %.1f mW (%.1f mW of cells)" [expr {1e3 * $quadrant_power}] [expr {1e3 * $quadrant_cells}]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $quadrant_power
  } elseif {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.csv \
    -voltage_file $reports/5_place_drop_$net.csv
}
