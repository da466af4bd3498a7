# ----------------------------------------------------------------------
# top_eco.tcl             Top hold ECO on the routed database
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set views_dir $::env(QUADRANT_VIEWS)
set mode      $::env(ECO_MODE)
set corner    $::env(ECO_CORNER)
set reports   $build_dir/reports
file mkdir $reports

# ------------------------------------------------------------ one corner
# Each pass loads one corner, as sign-off does. With two corners in one
# session, the ports' reference register is chosen for both at once and
# lies some 60 ps late at FF, which hid the ports' hold misses from the
# layout stages, and the AXI clock takes the slow corner's latency up to
# its gate for every late path.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour $::env(VT_FLAVOURS) {
  read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $views_dir/quadrant_[string tolower $corner].lib

read_db $::env(ECO_SOURCE)
source flow/scripts/timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The SPEF names the nets as renamed before the extraction. The nets
# that an earlier pass split keep their extracted wire, and its new nets
# are timed without one.
source flow/scripts/rename_nets.tcl
read_spef $::env(ECO_SPEF)

# The ports' reference register is the one nearest the mean clock
# arrival when the SDC is read, so the SDC is read again on the
# extracted wires, as sign-off reads it. Read before the SPEF, on pin
# loads alone, it chose a register 28 ps earlier at FF.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Hold buffers come in LVT, as at the layout stages
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}

set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "%-24s setup %8.1f ps  tns %10.1f ps  |  hold %8.1f ps  tns %10.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
report_slack "$mode $corner, routed"

# ------------------------------------------------------------ paths to repair
# The shift mode times the AXI registers on core_clk and their inputs
# against it, which the functional mode does not. Its pass repairs the
# AXI registers alone, since its 10 ns period protects no functional
# setup path.
if {$mode eq "shift"} {
  set others {}
  foreach register [all_registers -cells] {
    if {![string match u_axi.* [get_full_name $register]]} {
      lappend others $register
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  puts "Shift pass on the AXI registers, [llength $others] other registers left out"
}

# ------------------------------------------------------------ repair
# Every hold miss is repaired, also where a pass at FF costs setup at SS
# that it cannot see, because a hold miss fails at any clock rate and a
# setup miss only lowers the rate. Only new and resized cells may move,
# so that every other wire stays valid.
set before [llength [$block getInsts]]
set masters [dict create]
set fixed {}
foreach inst [$block getInsts] {
  dict set masters $inst [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental -allow_congestion

# Slew and capacitance at the slow corner, where the limits bind
if {$mode eq "func" && $corner eq "SS"} {
  repair_design -verbose
  report_slack "$mode $corner, design repaired"
}

repair_timing -hold -hold_margin 10 -verbose
report_slack "$mode $corner, repaired"

set resized 0
foreach inst $fixed {
  if {[$inst getMaster] ne [dict get $masters $inst]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "Cells resized by the $mode $corner pass: $resized"
detailed_placement
global_route -end_incremental

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Cells added by the $mode $corner pass: [expr {[llength [$block getInsts]] - $before}]"

report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/8_eco_${mode}_${corner}_hold_ends.rpt

write_db $::env(ECO_DB)
