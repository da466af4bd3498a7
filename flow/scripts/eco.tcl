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
# A Vt swap keeps the footprint and the pins, so cells are compared by
# their master without the flavour suffix. Only new cells and cells of
# another size count as changed, and the others are locked while those
# are legalized.
proc footprint {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint [[$inst getMaster] getName]]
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
# Setup is repaired by Vt swaps, which keep every wire, and the last
# gasp sizes a few cells up. Resizing and buffering freely (run 17)
# rerouted 3,872 nets through the congested west column, with detours of
# up to 219 um, and lost 300 ps. The incremental global route must be
# open while cells change, or the resizer's callbacks crash.
global_route -start_incremental -allow_congestion
repair_timing -setup -sequence vt_swap -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint [[$inst getMaster] getName]]} {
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
# Nets whose pins changed lose their wires, and so do the nets of new
# and resized cells.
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

proc neighbour_nets {inst} {
  global rows reach
  set nets {}
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    return $nets
  }
  foreach neighbour [dict get $rows [$box yMin]] {
    set other [$neighbour getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc release_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

foreach inst $changed {
  set touched [concat $touched [neighbour_nets $inst]]
}
puts "Nets rerouted: [release_wires $touched]"
global_route -end_incremental -allow_congestion

# A pin that the router cannot reach stops it before its first pass
# (DRT-1231), on a cell that the ECO did not change. That cell's row
# neighbours lose their wires too and the route starts again, up to five
# times. The last resort keeps the guides and routes every net again.
set attempts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 19 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "Incremental route failed: $message"
  incr attempts
  if {$attempts > 5 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $text -> blocked]} {
    set all {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend all $net
      }
    }
    puts "Nets rerouted: [release_wires $all]"
    detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 19 -verbose 1
    break
  }
  set inst [$block findInst $blocked]
  if {$inst eq "NULL"} {
    error "ECO: no cell $blocked for the pin without access"
  }
  puts "Nets around $blocked rerouted: [release_wires [neighbour_nets $inst]]"
}

write_db $build_dir/8_eco.odb
