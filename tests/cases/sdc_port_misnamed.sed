# Quadrant SDC with a load on a port name that matches nothing
s/^set_load 5 \[all_outputs\]$/&\nset_load 5 [get_ports debug_stalled]/
