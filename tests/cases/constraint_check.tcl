# ----------------------------------------------------------------------
# constraint_check.tcl    Placement stage's constraint checks alone
# ----------------------------------------------------------------------

source flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
source flow/scripts/timing.tcl
source flow/scripts/check_constraints.tcl
puts "Constraints checked"
