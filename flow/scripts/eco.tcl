# ----------------------------------------------------------------------
# eco.tcl                 Timing ECO on the routed database
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_db $::env(ECO_SOURCE)
source flow/scripts/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The wires are read from a SPEF, once for each corner. Extracting here
# dropped the router's patches before the reroute, and run 16's router
# then met some 1.4 million violations in its first pass and crashed.
# The extraction also left the slow corner on pin loads alone, so every
# earlier ECO repaired on them (run 16: +41.7 ps against -515.4 ps).
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------ snapshot
# Cells that keep their master and place are locked while the new and
# resized ones are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------ repair
# The route still holds congestion, which would stop the incremental
# global route, so it is allowed.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells, new or resized: [llength $changed]"

# ------------------------------------------------------------ reroute
# Nets whose pins changed lose their wires, and so do the nets of moved
# cells. On an unconverged route the router then stopped on nets that
# repair had not touched (DRT-1231, run 10), so a failed pass falls back
# to taking away every wire but the supplies' and routing the whole
# design again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
# The router computes pin access afresh for the cells beside a new or
# resized one, and run 17's incremental route stopped on such a cell's
# untouched pin (DRT-1231). The nets of every cell in the same row within
# five sites of a changed one are rerouted too.
set reach [expr {5 * 54}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach neighbour [dict get $rows [$box yMin]] {
    set other [$neighbour getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets rerouted: [llength $touched]"
global_route -end_incremental -allow_congestion

# The fallback keeps the guides. Run 17's fallback had routed every net
# again through an incremental global route, and its detailed route was
# still at 7,000 violations after fourteen passes, against 457 in the
# route stage.
if {[catch {detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 19 -verbose 1} message]} {
  puts "Incremental route failed: $message"
  set all 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "Nets rerouted: $all"
  detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 19 -verbose 1
}

write_db $build_dir/8_eco.odb
