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
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------ snapshot
# Cells that keep their master and place are locked while the new and
# resized ones are legalized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------ repair
# The route still holds congestion, which would stop the incremental
# global route, so it is allowed.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells, new or resized: [llength $changed]"

# ------------------------------------------------------------ reroute
# Detailed routing of the repaired database stopped with connectivity
# breaks on nets that repair had not touched, first on signal nets and,
# with their wires taken away, on the clock tree's leaves (run 10). Every
# wire but the supplies' is therefore taken away and the whole design is
# routed again on the new guides.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "Nets rerouted: $touched"
global_route -end_incremental -allow_congestion

# Three passes, as in the route stage
detailed_route \
  -output_drc $reports/8_eco_drc.rpt \
  -droute_end_iter 2 \
  -verbose 1

# Extraction drops the router's patches, so the database is written first
write_db $build_dir/8_eco.odb
extract_parasitics -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
