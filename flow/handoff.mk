# ----------------------------------------------------------------------
# handoff.mk              Hand-off views of both levels
# ----------------------------------------------------------------------

HANDOFF         ?= build/handoff

# Files of each level
handoff_files    = $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1).spef \
                   $(1)_func.sdc $(1)_shift.sdc $(1)_pins.csv $(1)_port_budgets.csv $(1)_macro_power.csv

# The folder is emptied first, so that no file of an earlier hand-off
# passes the check.
#   $(1) level   $(2) build folder   $(3) views folder
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_ss.lib $(3)/$(1)_tt.lib $(3)/$(1)_ff.lib $(HANDOFF)/$(1)/
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	PIN_DB=$(2)/final.odb PIN_OUT=$(HANDOFF)/$(1)/$(1)_pins.csv $(OPENROAD) scripts/pin_order.tcl
	python3 scripts/handoff_tables.py signoff/$(1).toml $(2)/final.v $(HANDOFF)/$(1)
	cd $(HANDOFF)/$(1) && for file in $(call handoff_files,$(1)); do \
	  test -s $$file || { echo "HANDOFF FAIL: $(1)/$$file is missing or empty"; exit 1; }; \
	done
endef

.PHONY: handoff

handoff: gds-quadrant views-quadrant views-regfile
	$(call handoff_level,quadrant,$(QUADRANT),$(QUADRANT_VIEWS))
	$(call handoff_level,regfile,$(REGFILE),$(REGFILE_VIEWS))
	@echo "Hand-off of both levels in $(HANDOFF)"
