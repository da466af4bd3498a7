# ----------------------------------------------------------------------
# top_pin_access.tcl      Cells off the supply via stacks, routed again
# ----------------------------------------------------------------------
# A cell that sits under a supply via stack can have pins that the
# router reaches only across the stack's M2 and M3 landings, so its nets
# end in shorts to VDD or VSS that no further pass removes. Each cell on
# a net that such a short names, within a row of the marker, is moved
# clear of the stack with every other cell fixed, and its nets lose
# their wires and are routed again.

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

read_db $::env(ACCESS_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------ router report
# Each violation of the report begins with its type, then names its
# sources (net:NAME and others) and gives its box in um. The database
# keeps the markers of every earlier route of the same session, so a
# marker that stays is listed once for each, and is counted once here.
proc read_violations {report} {
  global units
  if {![file exists $report]} {
    error "no router report at $report"
  }
  set violations {}
  set input [open $report r]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set sources {}
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line] 1 end] {
        if {[string match net:* $source]} {
          lappend sources [string range $source 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $units)}]
      }
      set violation [list [lsort $sources] $box]
      if {$violation ni $violations} {
        lappend violations $violation
      }
    } elseif {$line ne "" && ![string match "*on Layer*" $line]} {
      error "unread line in $report: $line"
    }
  }
  close $input
  return $violations
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# ------------------------------------------------------------ supply vias
# Every via of the supply grid, by its box
set supply_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend supply_vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts "Supply vias: [llength $supply_vias]"

# ------------------------------------------------------------ cells to move
# A short to a supply net marks the stack nearest it. The cells on the
# short's signal nets within one row (0.27 um) of the marker move out of
# the stack's columns, widened by 0.2 um on either side.
set row_height [expr {round(0.27 * $units)}]
set clearance  [expr {round(0.2 * $units)}]

proc cells_to_move {violations} {
  global block supply_vias row_height clearance
  set moves [dict create]
  foreach violation $violations {
    lassign $violation sources box
    set supplies {}
    set signals {}
    foreach name $sources {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq ""} {
        error "the router's report names net $name, which the database lacks"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      } else {
        lappend signals $net
      }
    }
    if {[llength $supplies] == 0} {
      continue
    }

    # The clock tree's cells stay where the tree builder put them
    set clocks {}
    foreach net $signals {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks [$net getName]
      }
    }
    if {[llength $clocks] > 0} {
      puts "Short of clock net [join $clocks] to a supply left in place"
      continue
    }
    set reach [grow $box $row_height]
    set stack {}
    foreach via $supply_vias {
      if {[overlaps $via $reach]} {
        lappend stack $via
      }
    }
    if {[llength $stack] == 0} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap via $stack {lindex $via 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap via $stack {lindex $via 2}]]
    foreach net $signals {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set cell [$inst getBBox]
        set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        if {![overlaps $cell_box $reach]} {
          continue
        }
        dict set moves $inst [list [expr {$x0 - $clearance}] [$cell yMin] \
                                   [expr {$x1 + $clearance}] [$cell yMax]]
      }
    }
  }
  return $moves
}

# ------------------------------------------------------------ rounds
# The database holds the markers of the repair's last route
set report $reports/8_access_0_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL" || $markers eq ""} {
  close [open $report w]
} else {
  $markers writeTR $report
}

for {set round 1} {$round <= $::env(ACCESS_ROUNDS)} {incr round} {
  set violations [read_violations $report]
  set moves [cells_to_move $violations]
  puts "Round $round: [llength $violations] violations, [dict size $moves] cells under supply via stacks"
  if {[dict size $moves] == 0} {
    break
  }

  # Blockages over the stacks keep the moved cells clear of them
  set blockages {}
  dict for {inst keep_out} $moves {
    lassign $keep_out x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves $inst]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  global_route -start_incremental -allow_congestion
  detailed_placement
  set nets {}
  dict for {inst keep_out} $moves {
    lassign [$inst getLocation] x y
    puts [format "Moved %s (%s) to (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  set report $reports/8_access_${round}_drc.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
}

puts "Detailed route violations after the pin access repair: [llength [read_violations $report]]"
write_db $::env(ACCESS_DB)
