# ----------------------------------------------------------------------
# checks.mk               Project checks outside the sign-off command
# ----------------------------------------------------------------------

# Each check reads the final databases and netlists unless pointed at
# others, for example the placed ones:
#   make check-vt QUADRANT_DB=build/quadrant/5_place.odb REGFILE_DB=build/regfile/5_place.odb
QUADRANT_DB       ?= $(QUADRANT)/final.odb
REGFILE_DB        ?= $(REGFILE)/final.odb
QUADRANT_NETLIST  ?= $(QUADRANT)/final.v
REGFILE_NETLIST   ?= $(REGFILE)/final.v
QUADRANT_LAYOUT   ?= $(QUADRANT)/final.gds
REGFILE_LAYOUT    ?= $(REGFILE)/final.gds
CHECKS_DIR        ?= build/checks

CHECK_OPENROAD    := openroad -exit -no_init -threads 2
CHECK_TIMEOUT     := timeout 1800
KIT_MODELS        := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS       := $(foreach flavour,R L SL,$(CHECKS_DIR)/cells/asap7_$(flavour).v)

.PHONY: checks check-scan-shift check-scan-shift-quadrant check-scan-shift-regfile \
        check-reset-x check-vt check-floorplan-top check-spacing check-spacing-quadrant \
        check-spacing-regfile test-checks test-scan-shift test-reset-x test-vt test-floorplan-top \
        test-flat-timing test-placement test-spacing

checks: check-scan-shift check-reset-x check-vt check-floorplan-top check-spacing

# ------------------------------------------------------------ cell models
# The kit ships RVT models alone. Each flavour gets a copy with its own
# suffix, in the build folder only. The gates that feed nothing but the
# timing checks are dropped, because Icarus skips the checks and the gates
# cost a third of the run. Without delays, a register behind a deeper
# clock branch (the channel branches' 24 delay stages in top run 12b)
# takes the new value of its neighbour in the same time step, and a
# chain then loses a stage. Each register's output is delayed by 10 ps.
$(CHECKS_DIR)/cells/asap7_%.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) flow/checks.mk
	@mkdir -p $(dir $@)
	cat $(KIT_MODELS)/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v | \
	  sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' | \
	  awk '/Additional timing gates/ {skip = 1; next} /^\tspecify/ {skip = 0} !skip' > $@

# A netlist of any stage, for example $(CHECKS_DIR)/quadrant_5_place.v
$(CHECKS_DIR)/quadrant_%.v: $(QUADRANT)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl

$(CHECKS_DIR)/regfile_%.v: $(REGFILE)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl

# ------------------------------------------------------------ scan shift
# Every register must lie on a chain, so the chains' lengths must add up
# to the flip-flops and latches of the netlist, the top's own and four
# times the quadrant's.
count_registers = grep -cE '^\s*(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+\s' $(1)

#   $(1) level   $(2) chains   $(3) netlists   $(4) registers
define scan_shift
	@mkdir -p $(CHECKS_DIR)
	@echo "Scan shift of $(1): $(3)"
	@start=$$SECONDS; \
	$(CHECK_TIMEOUT) iverilog -g2012 -DSCAN_TOP=$(1) -DSCAN_CHAINS=$(2) -o $(CHECKS_DIR)/scan_shift_$(1).vvp \
	  tb/scan_shift_tb.sv $(3) $(CELL_MODELS) tb/asap7_physical_cells.v tb/fakeregfile_128x64.sv \
	  > $(CHECKS_DIR)/scan_shift_$(1).log 2>&1 || \
	  { grep -v "sorry: ifnone" $(CHECKS_DIR)/scan_shift_$(1).log; echo "SCAN SHIFT FAIL: no simulation"; exit 1; }; \
	compiled=$$SECONDS; \
	$(CHECK_TIMEOUT) vvp -n $(CHECKS_DIR)/scan_shift_$(1).vvp +registers=$(strip $(4)) +shift_clocks \
	  | tee -a $(CHECKS_DIR)/scan_shift_$(1).log | grep -E "^(FAIL|SCAN|FATAL)" || true; \
	echo "Compiled in $$((compiled - start)) s, simulated in $$((SECONDS - compiled)) s"; \
	grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan_shift_$(1).log || \
	  { grep -q "^SCAN SHIFT" $(CHECKS_DIR)/scan_shift_$(1).log || echo "SCAN SHIFT FAIL: no verdict"; exit 1; }
endef

check-scan-shift: check-scan-shift-quadrant check-scan-shift-regfile

check-scan-shift-quadrant: $(CELL_MODELS) $(QUADRANT_NETLIST)
	$(call scan_shift,quadrant,16,$(QUADRANT_NETLIST), \
	  $$($(call count_registers,$(QUADRANT_NETLIST))))

# The top's netlist holds the quadrant as a black box, linked here to the
# quadrant's own netlist.
check-scan-shift-regfile: $(CELL_MODELS) $(REGFILE_NETLIST) $(QUADRANT_NETLIST)
	$(call scan_shift,regfile,76,$(REGFILE_NETLIST) $(QUADRANT_NETLIST), \
	  $$(( $$($(call count_registers,$(REGFILE_NETLIST))) + 4 * $$($(call count_registers,$(QUADRANT_NETLIST))) )))

# ------------------------------------------------------------ four-state reset
# Icarus notes that some always_comb processes wake on a whole vector
# where the RTL reads a constant part of it. That is safe, and the notes
# stay in the log.
RESET_RTL ?= $(REGFILE_RTL)

check-reset-x: $(CHECKS_DIR)/cells/asap7_L.v
	@mkdir -p $(CHECKS_DIR)
	@echo "Four-state reset of the top's RTL"
	@$(CHECK_TIMEOUT) iverilog -g2012 -s reset_x_tb -o $(CHECKS_DIR)/reset_x.vvp \
	  $(filter %_pkg.sv,$(RESET_RTL)) tb/reset_x_tb.sv $(filter-out %_pkg.sv,$(RESET_RTL)) \
	  tb/fakeregfile_128x64.sv $(CHECKS_DIR)/cells/asap7_L.v > $(CHECKS_DIR)/reset_x.log 2>&1 || \
	  { grep -v "constant selects in always_" $(CHECKS_DIR)/reset_x.log; echo "RESET X FAIL: no simulation"; exit 1; }
	@$(CHECK_TIMEOUT) vvp -n $(CHECKS_DIR)/reset_x.vvp | tee -a $(CHECKS_DIR)/reset_x.log || true
	@grep -q "^RESET X PASS" $(CHECKS_DIR)/reset_x.log || \
	  { grep -q "^RESET X" $(CHECKS_DIR)/reset_x.log || echo "RESET X FAIL: no verdict"; exit 1; }

# ------------------------------------------------------------ Vt mix
check-vt:
	QUADRANT_DB=$(QUADRANT_DB) REGFILE_DB=$(REGFILE_DB) \
	  $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_vt.tcl

# ------------------------------------------------------------ top floorplan
# REGFILE_SPEF may name the top's extracted parasitics for the clock
# figures. Without it they are estimated from placement.
check-floorplan-top:
	QUADRANT_DB=$(QUADRANT_DB) REGFILE_DB=$(REGFILE_DB) QUADRANT_VIEWS=$(QUADRANT_VIEWS) \
	  SDC_FILE=$(REGFILE_SDC) VT_FLAVOURS="$(TOP_VT)" $(if $(REGFILE_SPEF),REGFILE_SPEF=$(REGFILE_SPEF)) \
	  $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl

# ------------------------------------------------------------ metal spacing
# Every gap under 18 nm on M1 to M3 in the whole GDS, at edges of any
# length, which the deck of the sign-off command does not test at short
# edges (scripts/check_spacing.py). The top's GDS holds the quadrants.
SPACING_THREADS   := 8

check-spacing: check-spacing-quadrant check-spacing-regfile

check-spacing-quadrant:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_spacing.py $(QUADRANT_LAYOUT) \
	  $(CHECKS_DIR)/spacing_quadrant.rpt $(SPACING_THREADS)

check-spacing-regfile:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/check_spacing.py $(REGFILE_LAYOUT) \
	  $(CHECKS_DIR)/spacing_regfile.rpt $(SPACING_THREADS)

# ------------------------------------------------------------ failing cases
# Each check is run on a damaged copy of a placed input, which must fail
# with the fault named. The copies live in the build folder.
CASES_DIR         := $(CHECKS_DIR)/cases
CASE_QUADRANT_DB  ?= $(QUADRANT)/5_place.odb
CASE_REGFILE_DB   ?= $(REGFILE)/5_place.odb
CHECK_MAKE        := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

#   $(1) log   $(2) line the failure must print
define expect_failure
	@if grep -qF -- "$(2)" $(1); then \
	  echo "Failure seen as expected: $(2)"; \
	else \
	  echo "The check missed its case, no line \"$(2)\" in $(1)"; exit 1; \
	fi
endef

test-checks: test-scan-shift test-reset-x test-vt test-floorplan-top test-flat-timing test-placement \
             test-spacing

test-scan-shift: $(CELL_MODELS)
	@mkdir -p $(CASES_DIR)
	for fault in skip open; do \
	  CASE_FAULT=$$fault CASE_DB=$(CASE_QUADRANT_DB) CASE_OUT=$(CASES_DIR)/scan_$$fault.v \
	    $(CHECK_OPENROAD) tests/cases/scan_fault.tcl; \
	  ! $(CHECK_MAKE) check-scan-shift-quadrant CHECKS_DIR=$(CASES_DIR) \
	    QUADRANT_NETLIST=$(CASES_DIR)/scan_$$fault.v > $(CASES_DIR)/scan_$$fault.log 2>&1; \
	done
	$(call expect_failure,$(CASES_DIR)/scan_skip.log,FAIL  chains hold)
	$(call expect_failure,$(CASES_DIR)/scan_open.log,FAIL  chain  3: pattern not returned)

test-reset-x: $(CHECKS_DIR)/cells/asap7_L.v
	@mkdir -p $(CASES_DIR)/reset_rtl
	cp $(REGFILE_RTL) $(CASES_DIR)/reset_rtl/
	sed -i -f tests/cases/reset_rvalid_unreset.sed $(CASES_DIR)/reset_rtl/regfile_axi.sv
	! $(CHECK_MAKE) check-reset-x CHECKS_DIR=$(CASES_DIR) \
	  RESET_RTL="$(addprefix $(CASES_DIR)/reset_rtl/,$(notdir $(REGFILE_RTL)))" \
	  > $(CASES_DIR)/reset_rvalid_unreset.log 2>&1
	$(call expect_failure,$(CASES_DIR)/reset_rvalid_unreset.log,FAIL  s_axi_rvalid is X or Z)

test-vt:
	@mkdir -p $(CASES_DIR)
	CASE_DB=$(CASE_QUADRANT_DB) CASE_OUT=$(CASES_DIR)/vt_slvt_third.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_slvt_third.tcl
	! $(CHECK_MAKE) check-vt QUADRANT_DB=$(CASES_DIR)/vt_slvt_third.odb \
	  REGFILE_DB=$(CASE_REGFILE_DB) > $(CASES_DIR)/vt_slvt_third.log 2>&1
	$(call expect_failure,$(CASES_DIR)/vt_slvt_third.log,FAIL  vt: quadrant has)

test-floorplan-top:
	@mkdir -p $(CASES_DIR)
	CASE_DB=$(CASE_REGFILE_DB) CASE_OUT=$(CASES_DIR)/channel_13um.odb \
	  $(CHECK_OPENROAD) tests/cases/channel_13um.tcl
	! $(CHECK_MAKE) check-floorplan-top QUADRANT_DB=$(CASE_QUADRANT_DB) \
	  REGFILE_DB=$(CASES_DIR)/channel_13um.odb > $(CASES_DIR)/channel_13um.log 2>&1
	$(call expect_failure,$(CASES_DIR)/channel_13um.log,FAIL  channels: u_quadrant_0 to 1 is 13.000 um)

# The quadrant's SPEF loses all but its first 1,999 nets at FF, and the
# top's SDC gets one core_clk period of hold uncertainty at SS
test-flat-timing:
	@mkdir -p $(CASES_DIR)/flat
	awk -f tests/cases/spef_cut.awk $(call flat_spef,quadrant,fast) > $(CASES_DIR)/flat/quadrant_cut.spef
	$(CHECK_MAKE) flat-timing-func-fast FLAT=$(CASES_DIR)/flat \
	  FLAT_QUADRANT_SPEF_FAST=$(CASES_DIR)/flat/quadrant_cut.spef > $(CASES_DIR)/flat_spef_cut.log 2>&1
	$(call expect_failure,$(CASES_DIR)/flat/timing/func-fast/summary.rpt,unannotated drivers)
	$(CHECK_MAKE) flat-timing-func-slow FLAT=$(CASES_DIR)/flat \
	  FLAT_TOP_SDC=tests/cases/hold_full_period.sdc > $(CASES_DIR)/flat_hold_full_period.log 2>&1
	$(call expect_failure,$(CASES_DIR)/flat/timing/func-slow/summary.rpt,hold slack -)

# The placement stage's constraint checks on damaged copies of the
# quadrant's SDC: one output left without a delay, and a load on a port
# name that matches nothing
PLACEMENT_CASES   := undelayed port_misnamed

test-placement:
	@mkdir -p $(CASES_DIR)
	for case in $(PLACEMENT_CASES); do \
	  sed -f tests/cases/sdc_$$case.sed $(QUADRANT_SDC) > $(CASES_DIR)/sdc_$$case.sdc; \
	  BUILD_DIR=$(QUADRANT) SDC_FILE=$(CASES_DIR)/sdc_$$case.sdc VT_FLAVOURS="$(VT_FLAVOURS)" \
	    $(CHECK_OPENROAD) tests/cases/constraint_check.tcl > $(CASES_DIR)/sdc_$$case.log 2>&1 || true; \
	done
	$(call expect_failure,$(CASES_DIR)/sdc_undelayed.log,unconstrained endpoints: 1)
	@grep -E "$(NOT_FOUND)" $(CASES_DIR)/sdc_port_misnamed.log

# A stub whose 18 nm end stands 16 nm from a long M2 wire, and two M3
# ends 10 nm apart
test-spacing:
	@mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/spacing_short_edge.py $(CASES_DIR)/spacing_short_edge.gds
	! $(PYTHON_EXE) scripts/check_spacing.py $(CASES_DIR)/spacing_short_edge.gds \
	  $(CASES_DIR)/spacing_short_edge.rpt 1 > $(CASES_DIR)/spacing_short_edge.log 2>&1
	$(call expect_failure,$(CASES_DIR)/spacing_short_edge.log,FAIL  M2: gaps under 18 nm: 1)
	$(call expect_failure,$(CASES_DIR)/spacing_short_edge.log,FAIL  M3: gaps under 18 nm: 1)
