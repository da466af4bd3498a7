# ----------------------------------------------------------------------
# top_eco_route.tcl       Detailed route of the top's ECO cells
# ----------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

read_db $::env(ECO_SOURCE)

# The nets that the ECO changed have guides and no wires. The router
# keeps every other wire and works on those nets and on the violations
# that the route left.
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $reports/8_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1

set drc_count 0
if {[file exists $reports/8_eco_drc.rpt]} {
  set input [open $reports/8_eco_drc.rpt r]
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $input
}
puts "Detailed route violations after the ECO: $drc_count"

write_db $::env(ECO_DB)
