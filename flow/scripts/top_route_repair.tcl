# ----------------------------------------------------------------------
# top_route_repair.tcl    Route again the nets at the router's violations
# ----------------------------------------------------------------------
# The top's routes stop after a fixed number of passes, for memory, and
# leave violations behind. Each round takes every signal net that the
# router's last report names, removes its wires and routes it again
# within its guides, with every other wire kept. The router then reaches
# the other nets near its markers from its fourth pass on. The rounds
# stop when the report is empty.
#
# Inputs:  REPAIR_SOURCE (database), REPAIR_DRC (its router report),
#          REPAIR_DB (output), REPAIR_ROUNDS, ROUTE_PASSES, ROUTE_THREADS

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

read_db $::env(REPAIR_SOURCE)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# Each violation of the report begins with its type and names its
# sources on the next line, as net:NAME, inst:NAME, bterm:NAME or
# obs:NAME, each name as the database holds it.
proc read_violations {report} {
  if {![file exists $report]} {
    error "no router report at $report"
  }
  set violations 0
  set names {}
  set input [open $report r]
  foreach line [split [read $input] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line] 1 end] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $input
  return [list $violations [lsort -unique $names]]
}

# Signal nets alone: the supply grid is never removed
proc signal_nets {names} {
  global block
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      error "the router's report names net $name, which the database lacks"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set report $::env(REPAIR_DRC)
for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
  lassign [read_violations $report] violations names
  set nets [signal_nets $names]
  puts "Round $round: $violations violations, [llength $nets] signal nets named"
  if {$violations == 0} {
    break
  }
  if {[llength $nets] == 0} {
    puts "Round $round: no signal net to route again"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  set report $reports/8_repair_${round}_drc.rpt
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
}

lassign [read_violations $report] violations names
puts "Detailed route violations after the repair: $violations"
write_db $::env(REPAIR_DB)
