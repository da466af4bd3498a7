# ----------------------------------------------------------------------
# regfile_func.sdc        Register file functional mode constraints
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks

create_clock -name core_clk -period 943 [get_ports core_clk]

# The divider phase opens the AXI clock gate for every second core pulse.
# The gate's Liberty has timing arcs from CLK alone, so the latency never
# runs through the phase register and no -combinational master is needed.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_axi_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Uniform macros, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- mode

# Sign-off holds the shift enable low in this mode. The flow leaves it
# free, so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

# ---------------------------------------------------------------- drivers and loads

# The timing views are written without drivers, because
# write_timing_model would count a driver's delay into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------- core_clk ports

set core [at_mean_arrival core_clk]

# Reset
set_input_delay  {*}$core -max 425 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]

# Scheduler issue
set issue_in [get_ports {issue_valid issue_warp* issue_mask* issue_src* issue_dst* issue_payload*}]
set_input_delay  {*}$core -max 425 $issue_in
set_input_delay  {*}$core -min 0   $issue_in
set_output_delay {*}$core -max 425 [get_ports issue_ready]
set_output_delay {*}$core -min 0   [get_ports issue_ready]

# Load writeback
set load_in [get_ports {load_wb_valid load_wb_warp* load_wb_dst* load_wb_mask* load_wb_data*}]
set_input_delay  {*}$core -max 515 $load_in
set_input_delay  {*}$core -min 0   $load_in
set_output_delay {*}$core -max 515 [get_ports load_wb_ready]
set_output_delay {*}$core -min 0   [get_ports load_wb_ready]

# ALU writeback
set_input_delay  {*}$core -max 425 [get_ports alu_wb_*]
set_input_delay  {*}$core -min 0   [get_ports alu_wb_*]

# Operands
set_output_delay {*}$core -max 470 [get_ports operand_*]
set_output_delay {*}$core -min 0   [get_ports operand_*]

# The AXI master samples the phase at every core edge to find the AXI
# edges, so it is timed on core_clk with the AXI port's budget.
set_output_delay {*}$core -max 750 [get_ports s_axi_phase]
set_output_delay {*}$core -min 0   [get_ports s_axi_phase]

# Scan
set_input_delay  {*}$core -max 425 [get_ports {scan_enable scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_enable scan_in*}]
set_output_delay {*}$core -max 425 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------- axi_clk ports

set axi [at_mean_arrival axi_clk]

# AXI4-Lite slave
set axi_in  [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                        s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                        s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi -max 750 $axi_in
set_input_delay  {*}$axi -min 0   $axi_in
set_output_delay {*}$axi -max 750 $axi_out
set_output_delay {*}$axi -min 0   $axi_out
