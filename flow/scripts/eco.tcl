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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------ repair
# Every repair here is a swap between Vt flavours, which keeps the
# footprint, the pins and every wire. Resizing and buffering freely
# (run 17) rerouted 3,872 nets through the congested west column, with
# detours of up to 219 um, and lost 300 ps. The incremental global route
# must be open while cells change, or the resizer's callbacks crash.
global_route -start_incremental -allow_congestion
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -repair_tns 100
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold is repaired by slowing cells on the failing paths to RVT where
# their setup slack allows, with 5 ps of margin for flat timing.
proc slow_down_hold {margin rounds setup_reserve} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set outputs {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        lappend outputs [get_full_name $pin]
      }
    }
    set chosen [dict create]
    foreach name [lsort -unique $outputs] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      # Clock tree cells stay, since slowing one delays every capture below it
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF|ICG)} $cell] || ![regsub {_(L|SL)$} $cell {_R} slower]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack < $setup_reserve} {
        continue
      }
      dict set chosen [get_full_name $inst] $slower
    }
    dict for {name slower} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    }
    incr swaps [dict size $chosen]
    puts "Hold round $round: [dict size $chosen] cells slowed, hold [format %.1f [sta::worst_slack -min -corner fast]] ps"
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $swaps
}

puts "Cells slowed for hold: [slow_down_hold 5.0 8 40.0]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------ swap list
# The resizer's updates through the global router take the wires off the
# nets of swapped cells (4,439 nets in run 17), so this session writes no
# database. apply_swaps.py makes each swap on the routed database.
set swaps [open $build_dir/8_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "ECO: new cell $name, which the swap list cannot carry"
  }
  set old [dict get $before $name]
  if {$old eq $master} {
    continue
  }
  if {[regsub {_(R|L|SL)$} $old {}] ne [regsub {_(R|L|SL)$} $master {}]} {
    error "ECO: $name changed size from $old to $master"
  }
  puts $swaps "$name $master"
  incr count
}
close $swaps
puts "ECO swaps: $count"
