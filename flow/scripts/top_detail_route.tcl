# ----------------------------------------------------------------------
# top_detail_route.tcl    Top detailed routing
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

# The guides of the global route are kept in the database
read_db $build_dir/7_1_global_route.odb

# ------------------------------------------------------------ detailed route
# The router's result depends on its thread count, which the make file
# pins (ROUTE_THREADS), so that a rerun gives the same wires.
set_thread_count $::env(ROUTE_THREADS)

# The passes can be capped (ROUTE_PASSES) when a layout is wanted before
# the router converges. What it leaves shows in the report.
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]

detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $route_passes \
  -verbose 1

if {[check_antennas -report_file $reports/7_route_antennas.rpt]} {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc $reports/7_route_drc.rpt \
    -droute_end_iter $route_passes \
    -verbose 1
}

# Each violation in the router's report begins with its type
set drc_count 0
if {[file exists $reports/7_route_drc.rpt]} {
  set input [open $reports/7_route_drc.rpt r]
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $input
}
puts "Detailed route violations: $drc_count"

write_db $build_dir/7_route.odb

report_design_area
