# ----------------------------------------------------------------------
# top_global_route.tcl    Top global route and timing repair
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set views_dir $::env(QUADRANT_VIEWS)
set reports   $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_liberty -corner slow $views_dir/quadrant_ss.lib
read_liberty -corner fast $views_dir/quadrant_ff.lib
read_db $build_dir/6_cts.odb
source flow/scripts/timing.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]

proc report_corners {label} {
  puts [format "%-22s setup slow %8.1f ps  tns %10.1f ps  |  hold fast %8.1f ps  tns %10.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

proc route_incremental {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# ------------------------------------------------------------ quadrant abstract
# Over a quadrant the top may use M7 and the third M6 track alone. The
# abstract must obstruct M1 to M5 whole, leave a third of M6 free and
# leave M7 open. The share of the outline that each layer obstructs is
# checked before any wire is laid.
set quadrant [[ord::get_db] findMaster quadrant]
set outline  [expr {double([$quadrant getWidth]) * [$quadrant getHeight]}]
set covered  {}
foreach box [$quadrant getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area  [expr {double([$box getDX]) * [$box getDY]}]
  if {[dict exists $covered $layer]} {
    set area [expr {$area + [dict get $covered $layer]}]
  }
  dict set covered $layer $area
}
puts "Quadrant abstract, share of the outline obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $outline : 0.0}]
  puts [format "  %-3s %6.1f%%" $layer [expr {100 * $share}]]
  dict set shares $layer $share
}
foreach layer {M1 M2 M3 M4 M5} {
  if {[dict get $shares $layer] < 0.99} {
    error "the quadrant abstract leaves $layer open"
  }
}
if {[dict get $shares M6] > 0.40 || [dict get $shares M7] > 0.0} {
  error "the quadrant abstract blocks the top's M6 tracks or M7"
}

# ------------------------------------------------------------ abstract for the global router
# The global router charges an obstruction that crosses the edge of a
# routing cell to the cells on both sides. The M6 bands are 32 nm tall on
# a 192 nm period and the cells 570 nm, so about a quarter of the cell
# rows over a quadrant kept one of their three free tracks, and every
# crossing bus queued for them. The router is given a copy of the
# abstract whose M6 shapes are cut to 4 nm at the middle of their track,
# which closes the same tracks and no others. The quadrants return to the
# real abstract before the database is written.
set input [open $views_dir/quadrant.lef r]
set lines [split [read $input] "\n"]
close $input
set output [open $reports/quadrant_global.lef w]
set layer ""
foreach line $lines {
  regsub {^(MACRO|END|  FOREIGN) quadrant\y} $line {\1 quadrant_global} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$layer eq "M6" && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set middle [expr {($y0 + $y1) / 2.0}]
    set line [format "%s %s %.3f %s %.3f ;" $head $x0 [expr {$middle - 0.002}] $x1 [expr {$middle + 0.002}]]
  }
  puts $output $line
}
close $output
read_lef $reports/quadrant_global.lef
set global_master [[ord::get_db] findMaster quadrant_global]
$global_master setType CORE

# The timer needs a model for the copy, or it fails on the swap
foreach {corner view} {slow ss fast ff} {
  set input [open $views_dir/quadrant_$view.lib r]
  set text [read $input]
  close $input
  regsub {^library \(quadrant_\w+\)} $text "library (quadrant_global_$view)" text
  regsub {cell \("quadrant"\)} $text {cell ("quadrant_global")} text
  set output [open $reports/quadrant_global_$view.lib w]
  puts -nonewline $output $text
  close $output
  read_liberty -corner $corner $reports/quadrant_global_$view.lib
}

set quadrant_insts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $quadrant} {
    lappend quadrant_insts $inst
  }
}

proc use_master {insts master} {
  foreach inst $insts {
    if {![$inst swapMaster $master]} {
      error "[$inst getName] cannot take master [$master getName]"
    }
  }
}

# ------------------------------------------------------------ global route
# The global router widens a block's obstructions by the layer's widest
# spacing (72 nm on M6), which closes the track that the quadrant leaves
# free, and it closes M7 above them as the last layer of the range. The
# copy of the abstract is therefore a core cell, whose obstructions it
# takes as drawn.
# Over a quadrant the top owns one M6 track in three, and any derate
# there rounds the three tracks of a cell down to two. M6 is derated off
# the quadrants alone, and M7, which carries the crossings with few pins
# to reach, by a twentieth.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

set quadrant_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $quadrant} {
    set box [$inst getBBox]
    lappend quadrant_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# M6 derate in the spine, channels and edge strips
# A region derates every routing cell that it touches, and the cell that
# holds a quadrant's edge keeps only the reserved M6 tracks, so a derate
# there left one track where every crossing bus enters. Each region stops
# two cells short of a quadrant. The strips above and below the quadrants
# carry the buses to the quadrant pins and are not derated.
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set margin [expr {int(1.2 * $dbu)}]
set left   [$die xMin]
set columns {}
foreach box [lsort -integer -index 0 $quadrant_boxes] {
  lassign $box x0 y0 x1 y1
  lappend columns [list [expr {$left == [$die xMin] ? $left : $left + $margin}] [$die yMin] \
    [expr {$x0 - $margin}] [$die yMax]]
  set left $x1
}
lappend columns [list [expr {$left + $margin}] [$die yMin] [$die xMax] [$die yMax]]
foreach column $columns {
  set_global_routing_region_adjustment [lmap value $column {expr {$value / double($dbu)}}] \
    -layer M6 -adjustment 0.25
}

# The quadrants keep the copy, whose timing model is the same, until the
# database is written. Each swap of master drops the parasitics of some
# 7,000 boundary nets, and repair after a reroute then stopped with
# EST-0104 (run 8).
use_master $quadrant_insts $global_master
set overflow [catch {
  global_route \
    -congestion_iterations 100 \
    -congestion_report_file $reports/7_route_congestion.rpt \
    -verbose
} message]

# The run stops here when global route overflows
if {$overflow} {
  puts "Global route overflows: $message"
  puts "Congestion report: $reports/7_route_congestion.rpt"
  exit 1
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "Global route"

# ------------------------------------------------------------ repair
repair_design -verbose
route_incremental
estimate_parasitics -global_routing

# Buffers stay in, because removing them let the long nets take new
# detours on the next route (run 5).
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal -max_iterations 400 -verbose
report_corners "Setup repaired"

unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -repair_tns 20 -skip_last_gasp -skip_buffer_removal -max_iterations 200 -verbose
report_corners "Setup with SLVT"

# Hold into the AXI registers stays out of repair, as at the clock tree
# stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
repair_timing -hold -hold_margin 10 -verbose
report_corners "Hold repaired"

route_incremental
estimate_parasitics -global_routing
report_corners "Rerouted"

# The hold buffers and the legalization that follows them reroute the
# long boundary nets, which lost all that setup repair had won (run 5,
# -198 ps to -537 ps). Two more rounds repair on the wires as rerouted.
foreach round {1 2} {
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal -max_iterations 200 -verbose
  route_incremental
  estimate_parasitics -global_routing
  report_corners "Repaired again, $round"
}

# ------------------------------------------------------------ antennas
# The kit's technology LEF carries no antenna rules and no diode, so
# this finds nothing to repair unless either is added.
repair_antennas -iterations 3
check_antennas -report_file $reports/7_route_antennas_global.rpt

# ------------------------------------------------------------ reports
report_checks -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/7_1_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 300 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/7_1_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_drv.rpt
report_design_area

# ------------------------------------------------------------ database
use_master $quadrant_insts $quadrant
write_guides $build_dir/7_route.guide
write_db $build_dir/7_1_global_route.odb
