# ----------------------------------------------------------------------
# top_power_grid.tcl      Top supply mesh, quadrant feeds and drop
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set views_dir $::env(QUADRANT_VIEWS)

source flow/scripts/libraries.tcl
read_liberty -corner slow $views_dir/quadrant_ss.lib
read_liberty -corner fast $views_dir/quadrant_ff.lib
read_db $build_dir/2_floorplan.odb

# ------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ mesh
# M1 and M2 rails join the M7 straps by via stacks, so that M3 to M6
# stay free for signals in the strips and the spine. M8 and M9 carry
# power alone, as a dense mesh, because the thin top metals (about
# 0.4 ohm a square) set most of the drop. M8 straps stay under its 2 um
# width limit, and wide straps keep 1 um apart.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 3.200 -spacing 1.120 -pitch 8.64 -offset 2.16

# V6 cuts stand 0.078 um apart, or they break the V6 spacing rule, and
# V8 cuts 0.114 um apart, or the GDS of the wires fails.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------ macro feeds
# The drop analysis draws a macro's current at the middle of each of its
# supply pin shapes, so the via stacks that feed a macro straddle that
# middle. Each uniform macro gets one pair of M7 straps across the middle
# of its M4 rails.
set macro_middle [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / 2000.0}]
define_pdn_grid -name uniform -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid uniform -layer M7 -width 0.544 -spacing 0.096 -pitch 8.0 \
  -offset [expr {$macro_middle - 0.32}] -number_of_straps 1
add_pdn_connect -grid uniform -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid uniform -layers {M7 M8}

# Over each quadrant the M7 straps are its own, pairs of VSS and VDD at
# equal steps of at most 10 um from one end of its M6 straps to the
# other, so that no strap end hangs beyond its last via stack. The step
# count is even, so that the middle pair straddles the middle of the
# straps.
set strap_low  {}
set strap_high {}
foreach mterm [[[ord::get_db] findMaster quadrant] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend strap_low  [$box xMin]
        lappend strap_high [$box xMax]
      }
    }
  }
}
set strap_low    [expr {[tcl::mathfunc::max {*}$strap_low] / 1000.0}]
set strap_high   [expr {[tcl::mathfunc::min {*}$strap_high] / 1000.0}]
set strap_middle [expr {($strap_low + $strap_high) / 2}]
set pair_span    [expr {2 * 0.544 + 0.096}]
set pair_steps   [expr {2 * int(ceil(($strap_high - $strap_low - $pair_span) / 20.0))}]
set pair_pitch   [expr {floor(($strap_high - $strap_low - $pair_span) / $pair_steps / 0.002) * 0.002}]
set pair_offset  [expr {$strap_middle - $pair_span / 2 + 0.272 - $pair_steps / 2 * $pair_pitch}]
puts [format "Quadrant M7 pairs: %d, %.3f um apart, first at %.3f um" \
  [expr {$pair_steps + 1}] $pair_pitch $pair_offset]

define_pdn_grid -name quadrants -macro -cells quadrant -voltage_domains CORE
add_pdn_stripe -grid quadrants -layer M7 -width 0.544 -spacing 0.096 -pitch $pair_pitch \
  -offset $pair_offset -number_of_straps [expr {$pair_steps + 1}]
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid quadrants -layers {M7 M8}

pdngen

check_power_grid -net VDD -dont_require_terminals -error_file $build_dir/power_grid_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build_dir/power_grid_vss.rpt

# ------------------------------------------------------------ bumps
# Each rail has a 16 um bump every four M9 straps (34.56 um) across and
# every six M8 straps (32.4 um) up, inside the 40 um pitch that the
# supply plan allows for each rail. A bump stands between two M9 straps
# and two M8 straps of its rail, and feeds all four. VSS bumps sit
# halfway between VDD bumps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc strap_centres {net layer} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        if {$layer eq "M9"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set ::strap_span($net,$centre) [list [$box yMin] [$box yMax]]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend centres $centre
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set bump_size    16000
set column_every 4
set row_every    6
set bump_reach   [expr {$bump_size / 2}]
set sources [open $build_dir/power_sources.toml w]
foreach {net voltage column_first row_first} {VDD 0.63 0 0 VSS 0.0 2 3} {
  set columns [strap_centres $net M9]
  set rows    [strap_centres $net M8]
  set bumps [open $build_dir/bumps_$net.csv w]
  set points {}
  set count 0
  for {set column $column_first} {$column + 1 < [llength $columns]} {incr column $column_every} {
    set x [expr {([lindex $columns $column] + [lindex $columns [expr {$column + 1}]]) / 2}]
    if {$x - $bump_reach < [$die xMin] || $x + $bump_reach > [$die xMax]} {
      continue
    }
    for {set row $row_first} {$row + 1 < [llength $rows]} {incr row $row_every} {
      set y [expr {([lindex $rows $row] + [lindex $rows [expr {$row + 1}]]) / 2}]
      if {$y - $bump_reach < [$die yMin] || $y + $bump_reach > [$die yMax]} {
        continue
      }
      puts $bumps [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($bump_size) / $dbu}] $voltage]
      # A strap that ends under the bump is fed 1 um inside its end
      foreach strap [list [lindex $columns $column] [lindex $columns [expr {$column + 1}]]] {
        lassign $::strap_span($net,$strap) strap_bottom strap_top
        foreach offset {-4000 4000} {
          set point [expr {min(max($y + $offset, $strap_bottom + 1000), $strap_top - 1000)}]
          lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap) / $dbu}] [expr {double($point) / $dbu}]]
        }
      }
      incr count
    }
  }
  close $bumps
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net bumps: $count"
}
close $sources

# ------------------------------------------------------------ static drop
# Cells are not placed yet, so this run counts the macros at 3.5 mW
# each and each quadrant at its 16 macros and its own cell estimate.
# Placement repeats it with the top's cells. M8 and M9 get the
# extraction rules' resistance, which the platform leaves out.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set macro_power 3.5e-3
set input [open $views_dir/quadrant_ss_power.txt r]
set quadrant_power [expr {16 * $macro_power + [string trim [read $input]]}]
close $input

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $quadrant_power
  } elseif {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.csv
}

write_db $build_dir/3_power.odb
