# ----------------------------------------------------------------------
# views.tcl               Abstract and timing views of either level
# ----------------------------------------------------------------------

set source_db $::env(VIEW_SOURCE)
set views_dir $::env(VIEW_DIR)
set view      $::env(VIEW)
file mkdir $views_dir

# ------------------------------------------------------------ abstract
# The abstract is written with every occupied layer obstructed, because
# the placed database holds no signal wires yet.
if {$view eq "lef"} {
  read_db $source_db
  set block  [ord::get_db_block]
  set design [$block getName]
  set raw $views_dir/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # The quadrant's M6 obstruction is redrawn over its own tracks alone,
  # which leaves every third track (0.144 um above the origin, every
  # 0.192 um) free for the top. The top's abstract keeps it whole.
  set redraw_m6 [expr {$design eq "quadrant"}]
  set die   [$block getDieArea]
  set bands {}
  if {$redraw_m6} {
    # A period that carries supply straps is obstructed only beyond them.
    set straps {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    # Each quadrant track gets its own rectangle of wire width, so that a
    # top wire on a reserved track needs only the minimum spacing to it.
    set period 192
    set tracks {16 80}
    set half   16
    set gap    96
    for {set base 0} {$base < [$die yMax]} {incr base $period} {
      foreach track $tracks {
        set low  [expr {$base + $track - $half}]
        set high [expr {$base + $track + $half}]
        set spans [list [list 0 [$die xMax]]]
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$y1 > $low && $y0 < $high} {
            set spans [list [list 0 [expr {$x0 - $gap}]] [list [expr {$x1 + $gap}] [$die xMax]]]
          }
        }
        foreach span $spans {
          lassign $span x0 x1
          if {$x1 > $x0} {
            lappend bands [format "      RECT %.3f %.3f %.3f %.3f ;" \
              [expr {$x0 / 1000.0}] [expr {$low / 1000.0}] [expr {$x1 / 1000.0}] [expr {$high / 1000.0}]]
          }
        }
      }
    }
  }

  set input [open $raw r]
  set lines [split [read $input] "\n"]
  close $input

  # Only the obstruction's M6 layer is replaced. Pins on M6 stay. The
  # obstructions on implant and well layers are left out: the top places
  # no cell over a quadrant, and they change with the Vt mix alone, so
  # the ECO's RVT cells made the final abstract differ from the one that
  # top run 10 was laid out with.
  set tech [ord::get_db_tech]
  set output [open $views_dir/$design.lef w]
  set in_obs  0
  set skip    0
  set m6_obs  0
  set dropped {}
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^OBS\y} $words]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^END\y} $words]} {
      set in_obs 0
      set skip 0
    }
    if {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
      if {$redraw_m6 && $layer eq "M6"} {
        puts $output $line
        puts $output [join $bands "\n"]
        set skip 1
        incr m6_obs
        continue
      }
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "abstract obstruction on $layer, which the technology does not define"
      }
      set skip [expr {[$tech_layer getType] ni {ROUTING CUT}}]
      if {$skip} {
        lappend dropped $layer
      } else {
        puts $output $line
      }
      continue
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $output
  if {$redraw_m6} {
    if {$m6_obs != 1} {
      error "abstract has $m6_obs M6 obstructions, one expected"
    }
    puts [format "M6 obstruction: %d rectangles, reserved tracks free" [llength $bands]]
  }
  puts "Obstructions left out: [join [lsort $dropped] {, }]"
  exit
}

# ------------------------------------------------------------ libraries
# One corner a session, so that no view takes another corner's arcs.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process     [string toupper $view]
suppress_message STA 1212
foreach flavour $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] {
      read_liberty $file
      break
    }
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib

# The top times each quadrant by the quadrant's view of the same corner
if {[info exists ::env(QUADRANT_VIEWS)]} {
  read_liberty $::env(QUADRANT_VIEWS)/quadrant_$view.lib
}

read_db $source_db
set design [[ord::get_db_block] getName]

# ------------------------------------------------------------ constraints
# The ports are left undriven, or a driver's delay would be counted into
# every arc. The derates are for the level above to apply, not the view.
set ::env(TIMING_VIEW) 1
source flow/scripts/timing.tcl
unset_timing_derate

# A level with a clock tree is timed with it, or the views leave out its
# insertion delay (some 280 ps in the quadrant) and the level above gets
# a short tree. The tree is found in the database, by the nets that the
# builder names.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} {
    incr clock_nets
  }
}
if {[info exists ::env(VIEW_SPEF)] || $clock_nets > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_timing_derate
  set_propagated_clock [all_clocks]
  puts "Clocks propagated through $clock_nets tree nets"
} else {
  puts "No clock tree, clocks ideal"
}

# Extracted wires for a routed level, estimates before
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------ timing model
write_timing_model \
  -library_name ${design}_$view \
  -cell_name    $design \
  $views_dir/${design}_$view.lib

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------ power
# Cell power at the default activity. The top's drop analysis counts the
# quadrant's for each instance beside its macros' own figure.
report_power
set power [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $power 3] - [lindex $power 19]}]
set output [open $views_dir/${design}_${view}_power.txt w]
puts $output [format %.6e $cell_power]
close $output
puts [format "Cell power of %s %.2f mW" $design [expr {1e3 * $cell_power}]]
