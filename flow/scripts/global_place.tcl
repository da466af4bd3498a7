# ----------------------------------------------------------------------
# global_place.tcl        Timing-driven global placement
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)

source flow/scripts/libraries.tcl
read_db $build_dir/4_scan.odb
source flow/scripts/timing.tcl

# ------------------------------------------------------------ buffers
# Synthesis buffers go, repair rebuilds what the placed nets need. Every
# port that switches gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs
global_connect

# ------------------------------------------------------------ gate checks
# The run stops on an unconstrained endpoint or an unconnected supply pin.
source flow/scripts/check_constraints.tcl

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}

# ------------------------------------------------------------ placement
# A target density of 0.60 packed about 23 pins into each square micron
# where the through traffic passes, and detailed routing stalled there
# (run 14). At 0.50 the cells spread over the logic area.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.50

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_1_global_place.odb
