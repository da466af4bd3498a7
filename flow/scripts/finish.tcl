# ----------------------------------------------------------------------
# finish.tcl              Filler, final database, netlist and parasitics
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_db $::env(FINISH_SOURCE)
source flow/scripts/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ filler
# Decaps first, so that most of the free row length holds capacitance.
# Each flavour has its own fillers, because a gap beside an SLVT or RVT
# cell must keep its implant.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------ outputs
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef

# The extraction leaves the slow corner on pin loads, so the report
# reads the SPEF for each corner
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# ------------------------------------------------------------ report
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
