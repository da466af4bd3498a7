# Quadrant SDC with load_done left out of the load outputs' delays
s/^set load_out    \[get_ports {load_done /set load_out    [get_ports {/
