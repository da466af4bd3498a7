# ----------------------------------------------------------------------
# pin_order.tcl           Signal pins of a level by edge
# ----------------------------------------------------------------------

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------ pins
# Supply pins are straps of the grid and stay in the abstract alone.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "pin [$bterm getName] is not placed"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } else {
        error "pin [$bterm getName] lies on no edge"
      }
      lappend rows [list [lsearch {north east south west} $edge] $along \
        [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
}

# ------------------------------------------------------------ table
# North and south run from west to east, east and west from south to north.
set output [open $::env(PIN_OUT) w]
puts $output "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $output [join [lrange $row 2 end] ","]
}
close $output
puts "[llength $rows] signal pins written to $::env(PIN_OUT)"
