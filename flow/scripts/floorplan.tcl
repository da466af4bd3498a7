# ----------------------------------------------------------------------
# floorplan.tcl           Quadrant outline, macros, pins and taps
# ----------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------ design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
  set tag [string map {SLVT SL LVT L RVT R} $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

source flow/scripts/libraries.tcl
read_verilog $build_dir/synth.v
link_design quadrant

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------ sizes
# Flop area is counted as its scan twin, which replaces it before placement.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

set utilization 0.53
set row_height  0.270
set site_width  0.054
set margin      1.080
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# The top sets the height. Its die is twice as wide as tall and holds four
# quadrants, two 12 um channels and the spine, with 3.072 um above and
# below each quadrant. With a quadrant core of height h and area A, the
# top's width 4 (A/h + 2 margin) + 24 + spine equals 2 (h + 2 margin +
# 6.144), which fixes h. The die height is then rounded down to a
# multiple of 0.192 um, three M6 tracks, so that the top's reserved tracks
# line up with every quadrant that it places at a multiple of 0.192 um.
# The spine width is the top's own synthesized cells, scan flops and four
# macros at 53%, over the same height.
set spine_width   45.0
set channel_width 12.0
set top_margin    3.072
set linear     [expr {2 * $margin + $channel_width + $spine_width / 2 - 2 * $top_margin}]
set height     [expr {($linear + sqrt($linear * $linear + 8 * $core_area)) / 2}]
set die_height [expr {floor(($height + 2 * $margin) / 0.192) * 0.192}]

set row_count   [expr {int(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width   [expr {$core_width + 2 * $margin}]
set top_width   [expr {4 * $die_width + 2 * $channel_width + $spine_width}]

# The outline was fixed at RTL freeze from the derivation above, which
# still runs to show what the netlist needs. A netlist that needs more
# stops the run.
set frozen_width  89.856
set frozen_height 207.360
if {$die_width > $frozen_width + 1e-6 || $die_height > $frozen_height + 1e-6} {
  error [format "the netlist needs %.3f x %.3f um, over the frozen outline" $die_width $die_height]
}
set die_width   $frozen_width
set die_height  $frozen_height
set row_count   [expr {int(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set core_width  [expr {$die_width - 2 * $margin}]

puts [format "Cells            %9.1f um2 (%d flops)" $cell_area $flop_count]
puts [format "Scan increase    %9.1f um2" $scan_area]
puts [format "Macros           %9.1f um2" $macro_area]
puts [format "Core needed      %9.1f um2 at %.0f%%" $core_area [expr {100 * $utilization}]]
puts [format "Core             %9.3f x %.3f um, %d rows" $core_width $core_height $row_count]
puts [format "Die              %9.3f x %.3f um" $die_width $die_height]
puts [format "Top die          %9.3f x %.3f um" $top_width [expr {$die_height + 2 * $top_margin}]]
puts [format "Utilization      %9.1f %%" \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ------------------------------------------------------------ tracks
source $platform_dir/openRoad/make_tracks.tcl

# The quadrant keeps two of every three M6 tracks. The third pattern,
# 0.144 um above the die origin and every 0.192 um, is left to the top.
set m6 [[$db getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192

# ------------------------------------------------------------ macros
# Each lane pair's four bank macros form a block of two columns and two
# tiers around one logic column, lane pairs 0 and 1 in the west half and
# 2 and 3 in the east, the lower pair of each half at the bottom. The read
# data of a lane pair then stays in its own logic column and passes at
# most one macro on the way to its slots. Columns 0 and 3 stand on the
# core's west and east edges and columns 1 and 2 back to back in the
# middle, so every macro faces logic and every row beside a macro is
# about 27 um wide.
set macro_width  8.360
set macro_height 33.600

# A pitch of 2.16 um keeps each macro on the row grid, and its pins on M4
# tracks. Row 164 is on both grids and leaves a 44 um band along the south
# edge for the operand register and the ALU writeback. No cell is fenced.
# The placers did not enforce inclusive regions (runs 7 and 14), and
# exclusive ones overflowed the global route (run 6).
set tier_pitch  [expr {ceil($macro_height / 2.16) * 2.16}]
set tier_bottom [expr {$margin + 164 * $row_height}]
set core_middle [expr {$margin + floor($core_width / 2 / $site_width) * $site_width}]
set column_x [list \
  $margin \
  [expr {$core_middle - ceil($macro_width / $site_width) * $site_width}] \
  $core_middle \
  [expr {$margin + floor(($core_width - $macro_width) / $site_width) * $site_width}]]
set column_orient {MY R0 MY R0}

# Instance names keep the generate scopes, with their brackets escaped.
set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d)\\?\]\.g_pair\\?\[(\d)\\?\]} [$macro getName] -> bank pair]} {
    error "macro [$macro getName] belongs to no bank and lane pair"
  }
  set column [expr {2 * ($pair / 2) + $bank % 2}]
  set tier   [expr {2 * ($pair % 2) + $bank / 2}]
  place_macro \
    -macro_name  [$macro getName] \
    -location    [list [lindex $column_x $column] [expr {$tier_bottom + $tier * $tier_pitch}]] \
    -orientation [lindex $column_orient $column] \
    -exact
  $macro setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "$placed macros placed, 16 expected"
}

# ------------------------------------------------------------ pins
# Pins stand on tracks, spread evenly over their span of the edge.
# North and south pins use M5, west and east pins M4.
proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend bits [list $index $name]
      unset index
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc bit_range {bus first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "$bus\[$index\]"
  }
  return $names
}

proc spread_pins {pins edge low high} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / 1000.0}]
  set right [expr {[$die xMax] / 1000.0}]
  # M4 and M5 tracks both lie 0.012 um past every multiple of 0.048 um.
  set layer  [expr {$edge in {north south} ? "M5" : "M4"}]
  set pitch  0.048
  set offset 0.012
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last  [expr {int(floor(($high - $offset) / $pitch))}]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "$count pins do not fit on $tracks tracks of the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$first + int(($index + 0.5) * $tracks / $count)}]
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $position [expr {$top - 0.12}]];   set size {0.024 0.240} }
      south { set location [list $position 0.12];                   set size {0.024 0.240} }
      west  { set location [list 0.12 $position];                   set size {0.240 0.024} }
      east  { set location [list [expr {$right - 0.12}] $position]; set size {0.240 0.024} }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

set core_left  $margin
set lane_width [expr {$core_width / 8}]

# South edge, in lane order: operands and ALU writeback data of each lane
# above its slice. The writeback controls and operand_valid sit at the
# middle, between lanes 3 and 4.
for {set lane 0} {$lane < 8} {incr lane} {
  set pins [concat \
    [bit_range alu_wb_data [expr {32 * $lane}] 32] \
    [bit_range alu_wb_mask $lane 1] \
    [bit_range operand_mask $lane 1] \
    [bit_range operand_data [expr {96 * $lane}] 96]]
  if {$lane == 3} {
    set pins [concat $pins [bus_bits alu_wb_valid] [bus_bits alu_wb_warp*] [bus_bits alu_wb_dst*]]
  }
  if {$lane == 4} {
    set pins [concat [bus_bits operand_valid] $pins]
  }
  set low [expr {$core_left + $lane * $lane_width}]
  spread_pins $pins south $low [expr {$low + $lane_width}]
}

# North edge: the load data of each lane above its slice, with an eighth
# of the control ports. Clock, reset and scan enable take the middle.
set control {}
foreach pattern {
  dispatch_* uniform_valid uniform_collector* uniform_data* release_*
  collector_ready* load_valid load_warp* load_dst* load_done load_stall
  load_clear_* alu_clear_* uniform_wb_* uniform_load_* debug_*
  conflict_count* merge_count*
} {
  set control [concat $control [bus_bits $pattern]]
}
set share [expr {int(ceil([llength $control] / 8.0))}]
for {set lane 0} {$lane < 8} {incr lane} {
  set pins [concat \
    [lrange $control [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]] \
    [bit_range load_mask $lane 1] \
    [bit_range load_data [expr {32 * $lane}] 32]]
  if {$lane == 3} {
    set pins [concat $pins core_rst_n core_clk]
  }
  if {$lane == 4} {
    set pins [concat scan_enable $pins]
  }
  set low [expr {$core_left + $lane * $lane_width}]
  spread_pins $pins north $low [expr {$low + $lane_width}]
}

# Scan chains run west to east, chain 0 at the bottom.
set chain_count [llength [bus_bits scan_in*]]
set band [expr {$core_height / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set low [expr {$margin + $chain * $band}]
  spread_pins [list "scan_in\[$chain\]"] west $low [expr {$low + $band}]
  spread_pins [list "scan_out\[$chain\]"] east $low [expr {$low + $band}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins have no place"
}

# ------------------------------------------------------------ taps
# The halo keeps 1.08 um of every macro's pin edge free for pin access.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   1.08 \
  -halo_width_y   0.54

report_design_area
write_db $build_dir/2_floorplan.odb
