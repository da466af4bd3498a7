# ----------------------------------------------------------------------
# route.tcl               Quadrant detailed routing
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

source flow/scripts/libraries.tcl
read_db $build_dir/7_1_global_route.odb
source flow/scripts/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ detailed route
# The second and third passes share one ripup mode and barely differ in
# count. The drop comes from the fourth pass on, and by the sixteenth
# the count falls by a few percent a pass at a third of the cores (run
# 16), so the route ends after twenty.
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter 19 \
  -verbose 1

check_antennas -report_file $reports/7_route_antennas.rpt
write_db $build_dir/7_route.odb
