# ----------------------------------------------------------------------
# top_extract.tcl         Extracted parasitics of the routed top
# ----------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own, and the ECO renames the same nets.
read_db $::env(EXTRACT_SOURCE)
source flow/scripts/rename_nets.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
