# ----------------------------------------------------------------------
# Makefile                Register file build and checks
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
THREADS     := 8

# Synthesis maps to its own flavours. SLVT is offered to timing repair
# only, and its share is reported against the limit of 25% of cells.
SYNTH_VT    := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/quadrant/config.mk)
VT_FLAVOURS := $(SYNTH_VT) SLVT

export FLOW_HOME VT_FLAVOURS PYTHON_EXE

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
PYTHON_EXE  ?= /opt/eda/bin/python3

# DFFHQx4 has no scan twin, and RVT is loaded only for the ports' driving
# cell in the SDC. The platform sets DONT_USE_CELLS itself, so
# the list is only kept when given on make's command line.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# ------------------------------------------------------------ stages
# A stage reruns when the content of its inputs or its command changes,
# never on dates alone. Its stamp holds the sha256 of both.
#   $(1) output   $(2) inputs   $(3) command
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ -f $(1).sha256 ] && [ "$$sum" = "$$(cat $(1).sha256)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).sha256; \
	  echo "Building $(1)"; \
	  ( $(3) ) || exit 1; \
	  echo "$$sum" > $(1).sha256; \
	fi
endef

# ------------------------------------------------------------ quadrant
QUADRANT       := build/quadrant
QUADRANT_RTL   := rtl/regfile_pkg.sv $(sort $(wildcard rtl/quadrant*.sv)) \
                  rtl/sram_128x64_1r1w.sv rtl/clock_gate.sv
QUADRANT_SDC   := constraints/quadrant_func.sdc
QUADRANT_ORFS  := $(ORFS) DESIGN_CONFIG=flow/quadrant/config.mk \
                  WORK_HOME=$(QUADRANT)/orfs SDC_FILE=$(CURDIR)/$(QUADRANT_SDC)
QUADRANT_RUN   := BUILD_DIR=$(QUADRANT) SDC_FILE=$(QUADRANT_SDC) VT_FLAVOURS="$(VT_FLAVOURS)" $(OPENROAD)
QUADRANT_TCL   := flow/scripts/libraries.tcl flow/scripts/timing.tcl $(QUADRANT_SDC)
QUADRANT_YOSYS := $(QUADRANT)/orfs/results/asap7/quadrant/base

.PHONY: synth-quadrant floorplan-quadrant power-quadrant scan-quadrant \
        gpl-quadrant place-quadrant cts-quadrant grt-quadrant route-quadrant \
        eco-quadrant finish-quadrant gds-quadrant

synth-quadrant:
	$(call stage,$(QUADRANT)/synth.v,$(QUADRANT_RTL) flow/quadrant/config.mk, \
	  $(QUADRANT_ORFS) clean_synth > /dev/null && \
	  $(QUADRANT_ORFS) $(QUADRANT_YOSYS)/1_2_yosys.v && \
	  cp $(QUADRANT_YOSYS)/1_2_yosys.v $(QUADRANT)/synth.v && \
	  cp $(QUADRANT)/orfs/reports/asap7/quadrant/base/synth_stat.txt $(QUADRANT)/synth_stat.txt)

floorplan-quadrant: synth-quadrant
	$(call stage,$(QUADRANT)/2_floorplan.odb,$(QUADRANT)/synth.v flow/scripts/floorplan.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/floorplan.tcl 2>&1 | tee $(QUADRANT)/2_floorplan.log)

power-quadrant: floorplan-quadrant
	$(call stage,$(QUADRANT)/3_power.odb,$(QUADRANT)/2_floorplan.odb flow/scripts/power_grid.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/power_grid.tcl 2>&1 | tee $(QUADRANT)/3_power.log)

scan-quadrant: power-quadrant
	$(call stage,$(QUADRANT)/4_scan.odb,$(QUADRANT)/3_power.odb flow/scripts/scan.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/scan.tcl 2>&1 | tee $(QUADRANT)/4_scan.log)

# Placement also stops on a constraint that matches no object, which the
# timer reports only as a warning.
NOT_FOUND      := \[WARNING STA-03[0-9][0-9]\] .* not found

gpl-quadrant: scan-quadrant
	$(call stage,$(QUADRANT)/5_1_global_place.odb,$(QUADRANT)/4_scan.odb flow/scripts/global_place.tcl \
	  flow/scripts/check_constraints.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/global_place.tcl 2>&1 | tee $(QUADRANT)/5_1_global_place.log && \
	  { ! grep -E "$(NOT_FOUND)" $(QUADRANT)/5_1_global_place.log || exit 1; })

place-quadrant: gpl-quadrant
	$(call stage,$(QUADRANT)/5_place.odb,$(QUADRANT)/5_1_global_place.odb flow/scripts/place.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/place.tcl 2>&1 | tee $(QUADRANT)/5_place.log)
	$(call stage,$(QUADRANT)/5_place_report.log,$(QUADRANT)/5_place.odb flow/scripts/place_report.tcl $(QUADRANT_TCL) scripts/layout_image.py, \
	  $(QUADRANT_RUN) flow/scripts/place_report.tcl 2>&1 | tee $(QUADRANT)/5_place_report.log && \
	  $(PYTHON_EXE) scripts/layout_image.py $(QUADRANT)/reports/5_place_outlines.txt runs/quadrant_place.png 400)

cts-quadrant: place-quadrant
	$(call stage,$(QUADRANT)/6_cts.odb,$(QUADRANT)/5_place.odb flow/scripts/cts.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/cts.tcl 2>&1 | tee $(QUADRANT)/6_cts.log)

# Detailed routing is the one stage that scales with threads, and its
# result is only repeatable at a fixed count. Quadrant run 19 routed at
# eleven in 1 h 09 min with a peak of 20.4 GB, which leaves room for a
# top's global route beside it but not for a top's detailed route.
ROUTE_THREADS  := 11

# The global route with its repair is saved on its own, so that a
# detailed route can start again without it.
grt-quadrant: cts-quadrant
	$(call stage,$(QUADRANT)/7_1_global_route.odb,$(QUADRANT)/6_cts.odb flow/scripts/global_route.tcl $(QUADRANT_TCL), \
	  $(QUADRANT_RUN) flow/scripts/global_route.tcl 2>&1 | tee $(QUADRANT)/7_1_global_route.log)

route-quadrant: grt-quadrant
	$(call stage,$(QUADRANT)/7_route.odb,$(QUADRANT)/7_1_global_route.odb flow/scripts/route.tcl $(QUADRANT_TCL), \
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(QUADRANT_RUN)) flow/scripts/route.tcl 2>&1 | tee $(QUADRANT)/7_route.log)

# The last setup and hold misses are mended on the routed database
eco-quadrant: route-quadrant
	$(call stage,$(QUADRANT)/8_eco.odb,$(QUADRANT)/7_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl \
	  flow/scripts/apply_swaps.py $(QUADRANT_TCL), \
	  EXTRACT_SOURCE=$(QUADRANT)/7_route.odb EXTRACT_SPEF=$(QUADRANT)/7_route.spef $(OPENROAD) flow/scripts/extract.tcl \
	    2>&1 | tee $(QUADRANT)/8_eco_extract.log && \
	  ECO_SOURCE=$(QUADRANT)/7_route.odb ECO_SPEF=$(QUADRANT)/7_route.spef $(QUADRANT_RUN) flow/scripts/eco.tcl \
	    2>&1 | tee $(QUADRANT)/8_eco.log && \
	  ECO_SOURCE=$(QUADRANT)/7_route.odb ECO_SWAPS=$(QUADRANT)/8_eco_swaps.txt ECO_DB=$(QUADRANT)/8_eco.odb \
	    openroad -python -exit flow/scripts/apply_swaps.py 2>&1 | tee -a $(QUADRANT)/8_eco.log)

finish-quadrant: eco-quadrant
	$(call stage,$(QUADRANT)/final.odb,$(QUADRANT)/8_eco.odb flow/scripts/finish.tcl $(QUADRANT_TCL), \
	  FINISH_SOURCE=$(QUADRANT)/8_eco.odb $(QUADRANT_RUN) flow/scripts/finish.tcl 2>&1 | tee $(QUADRANT)/9_finish.log)

gds-quadrant: finish-quadrant
	$(call stage,$(QUADRANT)/final.gds,$(QUADRANT)/final.odb scripts/stream_gds.sh scripts/gds_image.py, \
	  scripts/stream_gds.sh quadrant $(QUADRANT) 2>&1 | tee $(QUADRANT)/9_gds.log && \
	  klayout -zz -rd gds=$(QUADRANT)/final.gds -rd out=runs/quadrant_route.png -rd width=400 \
	    -r scripts/gds_image.py && \
	  convert runs/quadrant_route.png -colors 64 PNG8:runs/quadrant_route.png)

# ------------------------------------------------------------ top level
# The top is synthesized with the quadrant as a black box.
REGFILE        := build/regfile
REGFILE_RTL    := rtl/regfile_pkg.sv $(sort $(filter-out rtl/regfile_pkg.sv,$(wildcard rtl/regfile*.sv))) \
                  $(sort $(wildcard rtl/quadrant*.sv)) rtl/sram_128x64_1r1w.sv rtl/clock_gate.sv
REGFILE_SDC    := constraints/regfile_func.sdc
REGFILE_ORFS   := $(ORFS) DESIGN_CONFIG=flow/regfile/config.mk \
                  WORK_HOME=$(REGFILE)/orfs SDC_FILE=$(CURDIR)/$(REGFILE_SDC)
REGFILE_YOSYS  := $(REGFILE)/orfs/results/asap7/regfile/base

.PHONY: synth-regfile

synth-regfile:
	$(call stage,$(REGFILE)/synth.v,$(REGFILE_RTL) flow/regfile/config.mk flow/scripts/clean_top_netlist.py, \
	  $(REGFILE_ORFS) clean_synth > /dev/null && \
	  $(REGFILE_ORFS) $(REGFILE_YOSYS)/1_2_yosys.v && \
	  python3 flow/scripts/clean_top_netlist.py $(REGFILE_YOSYS)/1_2_yosys.v $(REGFILE)/synth.v && \
	  cp $(REGFILE)/orfs/reports/asap7/regfile/base/synth_stat.txt $(REGFILE)/synth_stat.txt)

# ------------------------------------------------------------ checks
.PHONY: check-floorplan lint ci

check-floorplan: place-quadrant
	BUILD_DIR=$(QUADRANT) CHECK_DB=$(QUADRANT)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module quadrant scripts/lint_waivers.vlt \
	  $(QUADRANT_RTL) tb/fakeregfile_128x64.sv scripts/lint_cells.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module regfile scripts/lint_waivers.vlt \
	  $(REGFILE_RTL) tb/fakeregfile_128x64.sv scripts/lint_cells.sv

# CI places the quadrant globally and checks constraints, taps and the
# floorplan rules there, with the top at its synthesized netlist, and
# shows the spacing check failing on its damaged layout. The
# bench stands once for both levels, so mutants run at the top alone,
# where they are drawn over every module. Coverage runs from RTL freeze.
SIGNOFF        := signoff run -j $(THREADS)

ci: gpl-quadrant synth-regfile
	$(SIGNOFF) signoff/quadrant.toml --only lock,design,bench,coverage --out build/ci/quadrant
	$(SIGNOFF) signoff/regfile.toml --only lock,design,bench,coverage,mutants --out build/ci/regfile
	$(SIGNOFF) signoff/quadrant.toml --early $(QUADRANT)/5_1_global_place.odb --out build/ci/quadrant_early
	$(SIGNOFF) signoff/regfile.toml --early $(REGFILE)/synth.v --out build/ci/regfile_early
	BUILD_DIR=$(QUADRANT) CHECK_DB=$(QUADRANT)/5_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory test-spacing

# Every level to GDS, then the sign-off command and the project's own
# checks. Each runs even when an earlier one fails, and the target fails
# if any did.
.PHONY: signoff

signoff: gds-quadrant final-regfile
	status=0; \
	$(SIGNOFF) signoff/quadrant.toml --out build/signoff/quadrant || status=1; \
	$(SIGNOFF) signoff/regfile.toml --out build/signoff/regfile || status=1; \
	$(MAKE) --no-print-directory -k checks flat-timing flat-bench || status=1; \
	exit $$status

include flow/regfile.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk
