# ----------------------------------------------------------------------
# rename_nets.tcl         Nets renamed off their drivers' instance names
# ----------------------------------------------------------------------

# A Verilog module cannot hold a net and an instance of one name, and a
# SPEF reader takes such a net's nodes for the instance's pins. The
# channel clock branches' hub and leaf nets carry their buffers' names
# (run 12b), so those nets are renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name cannot be renamed"
    }
    incr renamed
  }
}
puts "Nets renamed off instance names: $renamed"
