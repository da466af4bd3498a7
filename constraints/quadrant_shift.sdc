# ----------------------------------------------------------------------
# quadrant_shift.sdc      Lane quadrant scan shift constraints
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Bank macros, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- mode

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set scan_enables [get_pins -of_objects $scan_flops -filter "direction == input && lib_pin_name == SE"]

# The shift enable is held high at the scan flip-flops, not at the port.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a
# constant on the port would leave every gated register and macro clock
# pin untimed. The clock gates see the enable as an input at the shift
# period, and their functional enables are free, so each passes the clock.
set_case_analysis 1 $scan_enables

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- core_clk ports

set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

set_input_delay  {*}$core -max 3500 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 3500 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
