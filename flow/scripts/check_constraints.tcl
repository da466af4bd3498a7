# ----------------------------------------------------------------------
# check_constraints.tcl   Stop on unconstrained endpoints
# ----------------------------------------------------------------------

# OpenSTA words a single endpoint apart from several ("There is 1
# unconstrained endpoint."), so both forms are read.
sta::with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  error "unconstrained endpoints: $count"
}
