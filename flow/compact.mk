# Release 2.0: release 1.4's function laid out anew on the 243 x 162 um slot.
# The stages are those of release 1.1, run on release 1.4's patched synthesis
# with the derivative's settings (flow/compact.tcl) in a folder of their own.
# Included by the Makefile after eco/idle/idle.mk.

COMPACT_BUILD ?= build/compact
COMPACT_PNR := $(COMPACT_BUILD)/pnr
COMPACT_CONFIG := signoff/labasa_pnc_compact.toml
COMPACT_POWER := signoff/labasa_pnc_compact.power.toml

COMPACT_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(COMPACT_PNR) \
  PNR_NETLIST=$(METAL_BUILD)/synth/labasa_pnc.v PNR_VARIANT=flow/compact.tcl ROUTE_START=$(COMPACT_PNR)/spares.odb \
  CHECKS_DIR=$(COMPACT_BUILD)/checks VIEWS_DIR=$(COMPACT_BUILD)/views POWER_SOURCES=$(COMPACT_POWER) \
  RESET_X_RTL=$(METAL_SRC)/rtl EQ_BUILD=$(COMPACT_BUILD)/eq SYNTH_RTL_DIR=$(METAL_SRC)/rtl EQ_STAGES=$(METAL_BUILD)/synth/stages \
  PIN_TABLE=doc/pins_compact.rst PIN_TABLE_TARGET=compact-pin-table

.PHONY: compact-place compact-check-floorplan compact-early compact-equiv-placed compact-layout compact-gds \
  compact-power-sources compact-pin-table compact-checks compact-compare-models compact-picture compact-design \
  compact-hold-buffers compact-floorplan-bad

# Spare clusters go in once the clock tree stage has stitched the chains again
$(COMPACT_PNR)/spares.odb: flow/place_spares.tcl flow/spare_clusters.tcl $(PNR_COMMON) flow/compact.tcl $(COMPACT_PNR)/cts.odb
	SPARE_START=$(COMPACT_PNR)/cts.odb PNR_RESULTS=$(COMPACT_PNR) PNR_VARIANT=flow/compact.tcl \
	  $(PNR_RUN) -log $(COMPACT_PNR)/spares.log flow/place_spares.tcl

compact-place: $(METAL_BUILD)/synth.done
	$(COMPACT_MAKE) place

compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

compact-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_PNR)/placed.def -j $(THREADS) --out build/signoff/compact_early

compact-equiv-placed: compact-place
	$(COMPACT_MAKE) equiv-placed

compact-layout: $(METAL_BUILD)/synth.done
	$(COMPACT_MAKE) final

compact-gds: compact-layout
	$(COMPACT_MAKE) gds

compact-power-sources: compact-place
	$(COMPACT_MAKE) power-sources

compact-pin-table: compact-layout
	$(COMPACT_MAKE) -o $(COMPACT_PNR)/final.odb pin-table

# The project's own checks and the hand-off views on the derivative's layout
COMPACT_CHECKS := scan-shift reset-x vt-mix check-floorplan check-floorplan-final check-clock-tree check-gds-layers \
  check-pin-table check-power-sources views check-views check-timing-model

compact-checks: compact-gds $(METAL_SRC)/applied
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(COMPACT_BUILD)/views ] && [ -n "$$(find $(COMPACT_BUILD)/views -maxdepth 1 -type f ! -newer $(COMPACT_PNR)/final.odb)" ]; then \
	  rm -rf $(COMPACT_BUILD)/views; \
	fi
	$(COMPACT_MAKE) -o $(COMPACT_PNR)/final.odb -o $(COMPACT_PNR)/labasa_pnc.gds $(COMPACT_CHECKS)

# The derivative's timing models against release 1.4's, arc by arc, both sets
# of views as built. Every arc moves with a new layout, so this lists each move
# for the modem top and fails only where an arc or a pin is missing from one of
# them.
compact-compare-models:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(METAL_BUILD)/views \
	  MODELS_AFTER=$(COMPACT_BUILD)/views MODELS_COMPARE_DIR=$(COMPACT_BUILD)/checks/compare_models \
	  MODELS_MAX_PS=1000000

# Lock and design of the derivative's configuration, for CI
compact-design: $(METAL_SRC)/applied
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/compact_design

# The derivative's layout picture, for the plan
compact-picture: compact-layout
	$(KLAYOUT_PYTHON) flow/picture.py --def $(COMPACT_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --mark 'spare_*' --out doc/layout_compact.png

# Hold buffers by the kind of path they pad
compact-hold-buffers: compact-layout
	$(COMPACT_MAKE) -o $(COMPACT_PNR)/final.odb hold-buffers HOLD_BUFFERS_REPORT=$(COMPACT_BUILD)/checks/hold_buffers.txt

# The floorplan check with the derivative's settings must fail on release
# 1.1's layout (die, utilization, seven channels, no room on the lite_clk
# chain) and on a copy of the derivative's layout without the blockage of the
# channel between the store and set A
COMPACT_BAD_DIR := $(COMPACT_BUILD)/negative

compact-floorplan-bad: compact-layout final
	mkdir -p $(COMPACT_BAD_DIR)
	awk '/^BLOCKAGES/ { sub(/[0-9]+/, $$2 - 1) } /SOFT RECT \( 124188 75816 \)/ { found = 1; next } { print } \
	  END { exit !found }' $(COMPACT_PNR)/labasa_pnc.def > $(COMPACT_BAD_DIR)/no_store_channel.def
	status=0; \
	CHECK_FLOORPLAN_DEF=build/pnr/labasa_pnc.def PNR_RESULTS=build/pnr PNR_VARIANT=flow/compact.tcl \
	  $(OPENROAD) -no_init -no_splash -exit checks/check_floorplan.tcl \
	  > $(COMPACT_BAD_DIR)/release_1.1.txt 2>&1 && status=1; \
	for part in utilization outline keep-outs "scan chains"; do \
	  grep -q "^FAIL  $$part:" $(COMPACT_BAD_DIR)/release_1.1.txt || { echo "FAIL  $$part passed on release 1.1's layout"; status=1; }; \
	done; \
	CHECK_FLOORPLAN_DEF=$(COMPACT_BAD_DIR)/no_store_channel.def PNR_RESULTS=$(COMPACT_PNR) PNR_VARIANT=flow/compact.tcl \
	  $(OPENROAD) -no_init -no_splash -exit checks/check_floorplan.tcl > $(COMPACT_BAD_DIR)/no_store_channel.txt 2>&1 && status=1; \
	grep -q "^FAIL  keep-outs: .* 7 of 8 pin channels" $(COMPACT_BAD_DIR)/no_store_channel.txt \
	  || { echo "FAIL  keep-outs passed without the store channel's blockage"; status=1; }; \
	grep -h "^FAIL" $(COMPACT_BAD_DIR)/release_1.1.txt $(COMPACT_BAD_DIR)/no_store_channel.txt; \
	[ $$status -eq 0 ] && echo "PASS  compact-floorplan-bad: the check failed on both bad layouts"
