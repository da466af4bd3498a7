# ----------------------------------------------------------------------
# quadrant_clock.tcl      Delay chains at the quadrant clock pins
# ----------------------------------------------------------------------

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Registers of core_clk alone, without the AXI registers and the blocks
proc register_mean {} {
  set axi_registers {}
  foreach pin [all_registers -clock axi_clk -edge_triggered -clock_pins] {
    dict set axi_registers [get_full_name $pin] 1
  }
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock] || [dict exists $axi_registers [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Middle of the quadrant's own register latency at the slow corner
proc internal_latency {views_dir} {
  set input [open $views_dir/quadrant_ss.lib r]
  set text [read $input]
  close $input
  if {![regexp {min_clock_tree_path;[^\}]*values\("([-0-9.]+)"} $text -> low] || \
      ![regexp {max_clock_tree_path;[^\}]*values\("([-0-9.]+)"} $text -> high]} {
    error "the quadrant's slow view has no clock tree path"
  }
  return [list $low $high [expr {($low + $high) / 2.0}]]
}

proc insert_stage {load master name} {
  set block [ord::get_db_block]
  lassign [[$load getInst] getLocation] x y
  if {[[$load getInst] isBlock]} {
    lassign [$load getAvgXY] -> x y
  }
  set stage [odb::dbInst_create $block $master $name]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [$load getNet]
  # A Verilog netlist may not give a net its driver's instance name
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  $load disconnect
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $output
  $load connect $output
  return [$stage findITerm A]
}

# The first stage of each chain is the one on the tree's net
proc remove_stage {stage} {
  set input  [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Wires are estimated from the placement unless a stage says otherwise
proc chain_update {} {
  estimate_parasitics -placement
}

proc mean_pins {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Stages are added or removed at the head of a chain until the mean
# arrival at its pins lies within the window
proc tune_chain {name aim window} {
  global delay_master max_stages chain_stages chain_leaf chain_pins chain_count
  set pins [dict get $chain_pins $name]
  while {[mean_pins $pins] > $aim + $window && [llength [dict get $chain_stages $name]] > 0} {
    remove_stage [lindex [dict get $chain_stages $name] end]
    dict set chain_stages $name [lrange [dict get $chain_stages $name] 0 end-1]
    chain_update
  }
  while {[mean_pins $pins] < $aim - $window && [llength [dict get $chain_stages $name]] < $max_stages} {
    set head [lindex [concat [list [dict get $chain_leaf $name]] [dict get $chain_stages $name]] end]
    set stage [[insert_stage [$head findITerm A] $delay_master ${name}_clock_delay_[incr chain_count]] getInst]
    dict lappend chain_stages $name $stage
    chain_update
  }
}

# Repeaters every spacing um along a path of corners, from the driver of
# the head's input to the head
proc repeat_path {head master spacing name corners} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set legs  {}
  set total 0.0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length]
    set total [expr {$total + $length}]
  }
  set count [expr {int(ceil($total / double($dbu) / $spacing)) - 1}]
  set load  [$head findITerm A]
  for {set index $count} {$index > 0} {incr index -1} {
    set along [expr {$total * $index / double($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 length
      if {$along <= $length} {
        set fraction [expr {$length > 0 ? $along / $length : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set along [expr {$along - $length}]
    }
    set load [insert_stage $load $master ${name}_clock_repeater_$index]
    [$load getInst] setLocation [expr {int($x)}] [expr {int($y)}]
  }
  return [expr {max($count, 0)}]
}

# Repeaters from the branch's driver to the chain along an L path that
# leaves the driver vertically
proc repeat_branch {head master spacing name} {
  set driver [[[$head findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$head getLocation] x1 y1
  return [repeat_path $head $master $spacing $name [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
}
