# ----------------------------------------------------------------------
# regfile.mk              Top-level stages and the views of both levels
# ----------------------------------------------------------------------

TOP_THREADS     ?= 4
TOP_CPUS        ?=

# SLVT is loaded for the top's last timing pass alone
TOP_VT          ?= LVT RVT SLVT
TOP_OPENROAD    := $(if $(TOP_CPUS),taskset -c $(TOP_CPUS)) openroad -exit -no_init -threads $(TOP_THREADS)

# ------------------------------------------------------------ quadrant views
# The final views come from the final quadrant, timed with its SPEF.
# Early views come from the quadrant's globally routed database, with its
# tree and wires estimated, so that a top can be tried beside the
# quadrant's detailed route; the top's last stage and sign-off always
# read the final views. The abstract obstructs every occupied routing
# layer whole and leaves the implant layers out, so the early and final
# abstracts differ only if a pin moved.
#   $(1) target prefix   $(2) views folder   $(3) source database   $(4) SPEF or nothing
define view_rules
$(1)-lef $(1)-ss $(1)-tt $(1)-ff: $(if $(4),gds-quadrant,grt-quadrant)

$(1)-lef:
	$$(call stage,$(2)/quadrant.lef,$(3) $(4) $$(VIEW_SCRIPTS), \
	  VIEW=lef $$(call view_run,$(2),$(3),$(4)) 2>&1 | tee $(2)/quadrant_lef.log)

# Each corner in a session of its own
$(1)-ss $(1)-tt $(1)-ff: $(1)-%:
	$$(call stage,$(2)/quadrant_$$*.lib,$(3) $(4) $$(VIEW_SCRIPTS), \
	  VIEW=$$* $$(call view_run,$(2),$(3),$(4)) 2>&1 | tee $(2)/quadrant_$$*.log)
endef

VIEW_SCRIPTS    := flow/scripts/views.tcl flow/scripts/timing.tcl $(QUADRANT_SDC)
view_run         = VIEW_SOURCE=$(2) VIEW_DIR=$(1) $(if $(3),VIEW_SPEF=$(3)) \
                   SDC_FILE=$(QUADRANT_SDC) $(TOP_OPENROAD) flow/scripts/views.tcl

QUADRANT_VIEWS  := $(QUADRANT)/views
EARLY_VIEWS     := $(QUADRANT)/views_early
QUADRANT_LEF    := $(QUADRANT_VIEWS)/quadrant.lef
QUADRANT_LIBS   := $(foreach corner,ss tt ff,$(QUADRANT_VIEWS)/quadrant_$(corner).lib)
EARLY_LEF       := $(EARLY_VIEWS)/quadrant.lef
EARLY_LIBS      := $(foreach corner,ss tt ff,$(EARLY_VIEWS)/quadrant_$(corner).lib)

.PHONY: views-quadrant view-quadrant-lef view-quadrant-ss view-quadrant-tt view-quadrant-ff \
        views-early view-early-lef view-early-ss view-early-tt view-early-ff

views-quadrant: view-quadrant-lef view-quadrant-ss view-quadrant-tt view-quadrant-ff
views-early: view-early-lef view-early-ss view-early-tt view-early-ff

$(eval $(call view_rules,view-quadrant,$(QUADRANT_VIEWS),$(QUADRANT)/final.odb,$(QUADRANT)/final.spef))
$(eval $(call view_rules,view-early,$(EARLY_VIEWS),$(QUADRANT)/7_1_global_route.odb,))

# ------------------------------------------------------------ top level
# Every stage up to the detailed route reads the final views, or the
# early ones with TOP_PLACE_VIEWS=early. Top run 12 took the early views
# and found the quadrant's internal latency 88 to 109 ps short of the
# final views', with 2,806 hold buffers at its tree and a global route
# of 968,000 um (runs/regfile_run_12.rst).
TOP_PLACE_VIEWS ?= final
PLACE_VIEWS     := $(if $(filter early,$(TOP_PLACE_VIEWS)),$(EARLY_VIEWS),$(QUADRANT_VIEWS))
PLACE_VIEWS_MAKE := $(if $(filter early,$(TOP_PLACE_VIEWS)),views-early,views-quadrant)
TOP_RUN         := BUILD_DIR=$(REGFILE) QUADRANT_VIEWS=$(PLACE_VIEWS) SDC_FILE=$(REGFILE_SDC) \
                   VT_FLAVOURS="$(TOP_VT)" $(TOP_OPENROAD)
TOP_VIEWS       := $(PLACE_VIEWS)/quadrant.lef $(foreach corner,ss tt ff,$(PLACE_VIEWS)/quadrant_$(corner).lib) \
                   $(PLACE_VIEWS)/quadrant_ss_power.txt
TOP_TCL         := flow/scripts/libraries.tcl $(TOP_VIEWS)

# Floorplan, grid and scan take the abstract's outline and pins alone, so
# new timing views do not move them. The grid stage's drop estimate reads
# the quadrant's cell power, and sign-off's drop analysis stands for it.
TOP_SHAPE       := flow/scripts/libraries.tcl $(PLACE_VIEWS)/quadrant.lef
TOP_IMAGE       := runs/regfile_5_place.png

.PHONY: floorplan-regfile power-regfile scan-regfile place-regfile

# A port width that differs from the quadrant's view stops the run
floorplan-regfile: synth-regfile $(PLACE_VIEWS_MAKE)
	$(call stage,$(REGFILE)/2_floorplan.odb,$(REGFILE)/synth.v flow/scripts/top_floorplan.tcl $(TOP_SHAPE), \
	  $(TOP_RUN) flow/scripts/top_floorplan.tcl 2>&1 | tee $(REGFILE)/2_floorplan.log && \
	  { ! grep "STA-0200" $(REGFILE)/2_floorplan.log || exit 1; })

power-regfile: floorplan-regfile
	$(call stage,$(REGFILE)/3_power.odb,$(REGFILE)/2_floorplan.odb flow/scripts/top_power_grid.tcl $(TOP_SHAPE), \
	  $(TOP_RUN) flow/scripts/top_power_grid.tcl 2>&1 | tee $(REGFILE)/3_power.log)

scan-regfile: power-regfile
	$(call stage,$(REGFILE)/4_scan.odb,$(REGFILE)/3_power.odb flow/scripts/top_scan.tcl $(TOP_SHAPE), \
	  $(TOP_RUN) flow/scripts/top_scan.tcl 2>&1 | tee $(REGFILE)/4_scan.log)

# The picture is drawn without a display and kept small for the record
place-regfile: scan-regfile
	$(call stage,$(REGFILE)/5_place.odb,$(REGFILE)/4_scan.odb flow/scripts/top_place.tcl \
	  flow/scripts/check_constraints.tcl flow/scripts/timing.tcl $(REGFILE_SDC) $(TOP_TCL), \
	  QT_QPA_PLATFORM=offscreen PLACE_IMAGE=$(TOP_IMAGE) $(TOP_RUN) flow/scripts/top_place.tcl \
	  2>&1 | tee $(REGFILE)/5_place.log && \
	  { ! grep -E "$(NOT_FOUND)" $(REGFILE)/5_place.log || exit 1; } && \
	  convert $(TOP_IMAGE) -resize 800x -colors 64 PNG8:$(TOP_IMAGE))

# ------------------------------------------------------------ clock tree, routing and GDS
# The quadrant's GDS is merged whole at the end, so the last stage waits
# for the quadrant to be routed and streamed.
QUADRANT_GDS    := $(QUADRANT)/final.gds
TOP_STAGE_TCL   := flow/scripts/timing.tcl $(REGFILE_SDC) $(TOP_TCL)

# The tree, global route and finish run with six threads
STAGE_THREADS   := 6
TOP_STAGE_RUN   := $(subst -threads $(TOP_THREADS),-threads $(STAGE_THREADS),$(TOP_RUN))

.PHONY: cts-regfile grt-regfile route-regfile final-regfile

cts-regfile: place-regfile
	$(call stage,$(REGFILE)/6_cts.odb,$(REGFILE)/5_place.odb flow/scripts/top_cts.tcl \
	  flow/scripts/quadrant_clock.tcl $(TOP_STAGE_TCL), \
	  $(TOP_STAGE_RUN) flow/scripts/top_cts.tcl 2>&1 | tee $(REGFILE)/6_cts.log)

# The global route and its repair take some hours, so the detailed route
# is a stage of its own that restarts from their database.
grt-regfile: cts-regfile
	$(call stage,$(REGFILE)/7_1_global_route.odb,$(REGFILE)/6_cts.odb flow/scripts/top_global_route.tcl \
	  $(TOP_STAGE_TCL), \
	  $(TOP_STAGE_RUN) flow/scripts/top_global_route.tcl 2>&1 | tee $(REGFILE)/7_1_global_route.log)

# The router's last pass index, so 7 gives eight passes. Top run 10's
# route of twenty passes was stopped for memory in its twelfth, the first
# pass over stubborn tiles, which takes some 46 GB with six threads. Eight
# passes took 21 GB with six threads.
TOP_ROUTE_PASSES ?= 7

# The detailed route takes twelve threads, about half the time of six.
# Make runs the levels one after the other, so it never shares the
# machine with the quadrant's route (20 GB). Top run 13's eighth pass
# peaked at 47.7 GB, all but the machine's whole memory, so nothing else
# may run beside it.
TOP_ROUTE_THREADS := 12
TOP_ROUTE_RUN     := $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_RUN))

route-regfile: grt-regfile
	$(call stage,$(REGFILE)/7_route.odb,$(REGFILE)/7_1_global_route.odb flow/scripts/top_detail_route.tcl, \
	  ROUTE_PASSES=$(TOP_ROUTE_PASSES) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_ROUTE_RUN) \
	    flow/scripts/top_detail_route.tcl \
	  2>&1 | tee $(REGFILE)/7_route.log)

# ------------------------------------------------------------ hold ECO
# The ECO and the last stage read the final views. Hold is repaired on
# the routed database, once in each mode, and the new cells are routed
# with every other wire kept. The extraction runs in a session of its
# own, because it drops the router's patches from the database in memory.
REGFILE_SHIFT_SDC := constraints/regfile_shift.sdc
ECO_RUN           := $(subst QUADRANT_VIEWS=$(PLACE_VIEWS),QUADRANT_VIEWS=$(QUADRANT_VIEWS),$(TOP_STAGE_RUN))
ECO_SPEF          := $(REGFILE)/8_eco_route.spef

#   $(1) mode   $(2) corner   $(3) source database
eco_pass = ECO_MODE=$(1) ECO_CORNER=$(2) ECO_SOURCE=$(REGFILE)/$(3).odb ECO_SPEF=$(ECO_SPEF) \
  ECO_DB=$(REGFILE)/8_eco_$(1)_$(2).odb \
  $(subst SDC_FILE=$(REGFILE_SDC),SDC_FILE=constraints/regfile_$(1).sdc,$(ECO_RUN)) \
  flow/scripts/top_eco.tcl 2>&1 | tee $(REGFILE)/8_eco_$(1)_$(2).log

.PHONY: eco-regfile

eco-regfile: route-regfile views-quadrant
	$(call stage,$(REGFILE)/8_eco.odb,$(REGFILE)/7_route.odb flow/scripts/top_extract.tcl \
	  flow/scripts/rename_nets.tcl flow/scripts/top_eco.tcl flow/scripts/top_eco_route.tcl \
	  $(REGFILE_SHIFT_SDC) $(QUADRANT_LIBS) $(TOP_STAGE_TCL), \
	  EXTRACT_SOURCE=$(REGFILE)/7_route.odb EXTRACT_SPEF=$(ECO_SPEF) $(TOP_STAGE_RUN) flow/scripts/top_extract.tcl \
	    2>&1 | tee $(REGFILE)/8_eco_extract.log && \
	  $(call eco_pass,func,SS,7_route) && $(call eco_pass,func,FF,8_eco_func_SS) && \
	  $(call eco_pass,shift,SS,8_eco_func_FF) && $(call eco_pass,shift,FF,8_eco_shift_SS) && \
	  ECO_SOURCE=$(REGFILE)/8_eco_shift_FF.odb ECO_DB=$(REGFILE)/8_eco.odb \
	    ROUTE_PASSES=$(TOP_ROUTE_PASSES) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_ROUTE_RUN) \
	    flow/scripts/top_eco_route.tcl 2>&1 | tee $(REGFILE)/8_eco_route.log)

# ------------------------------------------------------------ route repair
# The route and the ECO's route stop after a fixed number of passes and
# leave violations, which break the kit's spacing rules in the GDS (top
# run 18: 94). The nets that the last report names are routed again, in
# rounds, until the router reports none. The router stops a round early
# once it is clean.
REPAIR_ROUNDS   := 3
REPAIR_PASSES   := 19

.PHONY: repair-regfile

repair-regfile: eco-regfile
	$(call stage,$(REGFILE)/8_repair.odb,$(REGFILE)/8_eco.odb $(REGFILE)/reports/8_eco_drc.rpt \
	  flow/scripts/top_route_repair.tcl, \
	  REPAIR_SOURCE=$(REGFILE)/8_eco.odb REPAIR_DRC=$(REGFILE)/reports/8_eco_drc.rpt \
	    REPAIR_DB=$(REGFILE)/8_repair.odb REPAIR_ROUNDS=$(REPAIR_ROUNDS) ROUTE_PASSES=$(REPAIR_PASSES) \
	    ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_ROUTE_RUN) flow/scripts/top_route_repair.tcl \
	  2>&1 | tee $(REGFILE)/8_repair.log)

# ------------------------------------------------------------ pin access
# Top run 19's repair ended at three shorts to VDD, from cells under the
# supply via stacks in the south strip. Those cells move clear of the
# stacks, and their nets are routed again.
ACCESS_ROUNDS   := 2

.PHONY: access-regfile

access-regfile: repair-regfile
	$(call stage,$(REGFILE)/8_access.odb,$(REGFILE)/8_repair.odb flow/scripts/top_pin_access.tcl, \
	  ACCESS_SOURCE=$(REGFILE)/8_repair.odb ACCESS_DB=$(REGFILE)/8_access.odb ACCESS_ROUNDS=$(ACCESS_ROUNDS) \
	    ROUTE_PASSES=$(REPAIR_PASSES) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_ROUTE_RUN) \
	    flow/scripts/top_pin_access.tcl \
	  2>&1 | tee $(REGFILE)/8_access.log)

# The layout keeps the abstract that it was made with, so an abstract
# that changed is reported here, and sign-off's macros check fails on it.

final-regfile: access-regfile views-quadrant $(QUADRANT_GDS)
	$(call stage,$(REGFILE)/final.gds,$(REGFILE)/8_access.odb $(QUADRANT_GDS) flow/scripts/top_finish.tcl \
	  flow/scripts/rename_nets.tcl flow/scripts/timing.tcl $(REGFILE_SDC) flow/scripts/libraries.tcl \
	  $(QUADRANT_LEF) $(QUADRANT_LIBS), \
	  { cmp $(PLACE_VIEWS)/quadrant.lef $(QUADRANT_LEF) || echo "The final abstract differs from the one placed on"; } && \
	  FINISH_SOURCE=$(REGFILE)/8_access.odb QUADRANT_GDS=$(QUADRANT_GDS) $(ECO_RUN) flow/scripts/top_finish.tcl \
	    2>&1 | tee $(REGFILE)/final.log)

$(QUADRANT_GDS):
	@echo "No quadrant GDS at $@: route and stream the quadrant first"; exit 1

# ------------------------------------------------------------ top views
# The top's views come from its final database and SPEF, with every
# quadrant timed by the quadrant's final view of the same corner. The
# database holds the quadrant abstract that the top was laid out with.
REGFILE_VIEWS   := $(REGFILE)/views
TOP_VIEW_INPUTS := $(REGFILE)/final.odb $(REGFILE)/final.spef flow/scripts/views.tcl flow/scripts/timing.tcl \
                   $(REGFILE_SDC)
TOP_VIEW_RUN    := VIEW_SOURCE=$(REGFILE)/final.odb VIEW_SPEF=$(REGFILE)/final.spef VIEW_DIR=$(REGFILE_VIEWS) \
                   QUADRANT_VIEWS=$(QUADRANT_VIEWS) SDC_FILE=$(REGFILE_SDC) VT_FLAVOURS="$(TOP_VT)" \
                   $(TOP_OPENROAD) flow/scripts/views.tcl

.PHONY: views-regfile view-regfile-lef view-regfile-ss view-regfile-tt view-regfile-ff

views-regfile: view-regfile-lef view-regfile-ss view-regfile-tt view-regfile-ff

view-regfile-lef view-regfile-ss view-regfile-tt view-regfile-ff: final-regfile

view-regfile-lef:
	$(call stage,$(REGFILE_VIEWS)/regfile.lef,$(TOP_VIEW_INPUTS), \
	  VIEW=lef $(TOP_VIEW_RUN) 2>&1 | tee $(REGFILE_VIEWS)/regfile_lef.log)

view-regfile-ss view-regfile-tt view-regfile-ff: view-regfile-%:
	$(call stage,$(REGFILE_VIEWS)/regfile_$*.lib,$(TOP_VIEW_INPUTS) $(QUADRANT_VIEWS)/quadrant_$*.lib, \
	  VIEW=$* $(TOP_VIEW_RUN) 2>&1 | tee $(REGFILE_VIEWS)/regfile_$*.log)
