// ----------------------------------------------------------------------
// lint_waivers.vlt        Unread inputs that the design leaves open
// ----------------------------------------------------------------------
`verilator_config

// Scan inputs are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/quadrant.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/regfile.sv" -match "*'scan_in'*"

// Bit 5 of a vector register number is always zero, and bit 7 (used) is judged at the top
lint_off -rule UNUSEDSIGNAL -file "*rtl/quadrant_load_queue.sv" -match "*'load_dst'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/quadrant_write_port.sv" -match "*'alu_dst'*"

// Every register is a 32-bit word, so the byte-address bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/regfile_axi.sv" -match "*'s_axi_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/regfile_axi.sv" -match "*'s_axi_araddr'*"

// A load always names a destination, so its used bit is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/regfile_load.sv" -match "*'load_wb_dst'*"
