# ----------------------------------------------------------------------
# power_grid.tcl          Quadrant supply grid and its static drop
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

source flow/scripts/libraries.tcl
read_db $build_dir/2_floorplan.odb
source flow/scripts/timing.tcl

# ------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ core grid
# M1 and M2 follow the rows, and M5 carries the straps. The rails are so
# resistive that the drop is set by the rail length between straps, so
# the M5 straps are narrow and close: every 3.312 um, with the other net
# midway, each strap on an M5 track. Straps every 2.208 um left a third
# more stacks, and a quarter of the router's violations lay against them
# (run 14).
define_pdn_grid -name quadrant -voltage_domains CORE

add_pdn_stripe -grid quadrant -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quadrant -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quadrant -layer M5 -width 0.12 -spacing 1.536 -pitch 3.312 -offset 0.852

add_pdn_connect -grid quadrant -layers {M1 M2}

# One cut a level, centred on the M3 and M4 tracks, from each rail up to
# the M5 straps. Run 7's three-cut stacks took about five M3 tracks at
# each crossing, every 0.54 um, and a quarter of its router violations
# lay on supply wires.
add_pdn_connect -grid quadrant -layers {M2 M5} -max_columns 1 -ongrid {M3 M4}

# ------------------------------------------------------------ macro grid
# The macros' M4 rails join the core's M5 straps that cross them.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------ M6 straps
# The single-track M6 straps are drawn here, because pdngen asks for the V5
# enclosure inside the crossing itself, which a 0.032 um strap cannot give.
# It would join no M5 strap to them, and drop them as floating. VDD sits on
# the first quadrant track of an M6 period and VSS on the second, 0.064 um
# above it, every 16 periods (3.072 um). Every strap is a supply pin.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m5    [$tech findLayer M5]
set m6    [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set core  [$block getCoreArea]

set strap_pitch 3072
set strap_first 1168
set half_width  16
set cut_pitch   58
set cut_reach   12

set strap_count 0
set via_count   0
foreach {name offset type} {VDD 0 POWER VSS 64 GROUND} {
  set net  [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType $type
  $port setIoType INOUT
  $port setSpecial

  set verticals {}
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} {
      lappend verticals $box
    }
  }

  for {set y [expr {$strap_first + $offset}]} {$y + $half_width <= [$core yMax]} {incr y $strap_pitch} {
    set crossings {}
    foreach vertical $verticals {
      if {$y - $half_width >= [$vertical yMin] && $y + $half_width <= [$vertical yMax]} {
        lappend crossings $vertical
      }
    }

    # A strap that crosses no M5 strap would float, so it is left out.
    if {[llength $crossings] == 0} {
      continue
    }
    odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    $pin setPlacementStatus FIRM
    incr strap_count

    foreach vertical $crossings {
      set cuts [expr {([$vertical xMax] - [$vertical xMin] - 2 * $cut_reach) / $cut_pitch + 1}]
      set x [expr {([$vertical xMin] + [$vertical xMax] - ($cuts - 1) * $cut_pitch) / 2}]
      for {set cut 0} {$cut < $cuts} {incr cut} {
        odb::dbSBox_create $wire $via56 [expr {$x + $cut * $cut_pitch}] $y STRIPE
        incr via_count
      }
    }
  }
}
puts "M6 supply straps $strap_count, VIA56 cuts $via_count"

# ------------------------------------------------------------ macro rail landings
# The supply vias onto the macros' M4 rails take the rail's full height
# (96 nm), an even multiple of the 24 nm minimum, which the deck's
# M4.W.3 forbids. Each such via is redrawn with its M4 landing 72 nm tall
# and flush with the rail's lower edge, so that both horizontal edges
# stay on the 24 nm grid and the cuts keep 12 nm of M4 above them.
set m4      [$tech findLayer M4]
set redrawn [dict create]
foreach via [$block getVias] {
  set landing ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set landing $box
    }
  }
  if {$landing eq "" || ([$landing getDY] / 24) % 2 != 0 || [$landing getDY] % 24 != 0} {
    continue
  }
  set name "[$via getName]_M4W3"
  set fixed [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set y1 [$box yMax]
    if {$box eq $landing} {
      set y1 [expr {[$box yMax] - 24}]
    }
    odb::dbBox_create $fixed [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y1
  }
  dict set redrawn [$via getName] $fixed
}

set swapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $redrawn [$via getName]]} {
        continue
      }
      set centre [$sbox getViaXY]
      odb::dbSBox_create $swire [dict get $redrawn [$via getName]] [lindex $centre 0] [lindex $centre 1] [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr swapped
    }
  }
}
puts "Macro rail landings: [dict size $redrawn] vias redrawn, $swapped placed"

# ------------------------------------------------------------ checks
check_power_grid -net VDD -error_file $build_dir/power_grid_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/power_grid_vss.rpt

# ------------------------------------------------------------ static drop
# Cells are not placed yet, so this run counts the macros alone, at
# 3.5 mW each. Placement repeats it with the cells.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$macro getName] -power 3.5e-3
  }
}
analyze_power_grid -net VDD -corner slow -source_type FULL
analyze_power_grid -net VSS -corner slow -source_type FULL

write_db $build_dir/3_power.odb
