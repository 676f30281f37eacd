# Release 2.2: release 2.1 with the sample FIFO's reset repaired, laid out
# anew on the same slot with release 2.1's stages and settings, in a folder of
# its own. Included by the Makefile after flow/gated.mk and eco/repair/repair.mk.

REPAIR_PNR := $(REPAIR_BUILD)/pnr
REPAIR_POWER := signoff/labasa_pnc_compact_repair.power.toml

REPAIR_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(REPAIR_PNR) \
  PNR_NETLIST=$(REPAIR_BUILD)/synth/labasa_pnc.v PNR_VARIANT=flow/compact_gated.tcl ROUTE_START=$(REPAIR_PNR)/spares.odb \
  CHECKS_DIR=$(REPAIR_BUILD)/checks VIEWS_DIR=$(REPAIR_BUILD)/views POWER_SOURCES=$(REPAIR_POWER) \
  RESET_X_RTL=$(REPAIR_SRC)/rtl EQ_BUILD=$(REPAIR_BUILD)/eq SYNTH_RTL_DIR=$(REPAIR_SRC)/rtl EQ_STAGES=$(REPAIR_BUILD)/synth/stages \
  PIN_TABLE=doc/pins_compact_repair.rst PIN_TABLE_TARGET=repair-pin-table

.PHONY: repair-place repair-check-floorplan repair-early repair-equiv-placed repair-layout repair-gds repair-power-sources \
  repair-pin-table repair-checks repair-compare-models repair-compare-models-bad repair-picture repair-hold-buffers

# Spare clusters go in once the clock tree stage has stitched the chains again
$(REPAIR_PNR)/spares.odb: flow/place_spares.tcl flow/spare_clusters.tcl $(PNR_COMMON) flow/compact.tcl flow/compact_gated.tcl \
  $(REPAIR_PNR)/cts.odb
	SPARE_START=$(REPAIR_PNR)/cts.odb PNR_RESULTS=$(REPAIR_PNR) PNR_VARIANT=flow/compact_gated.tcl \
	  $(PNR_RUN) -log $(REPAIR_PNR)/spares.log flow/place_spares.tcl

repair-place: $(REPAIR_BUILD)/synth.done
	$(REPAIR_MAKE) place

repair-check-floorplan: repair-place
	$(REPAIR_MAKE) check-floorplan

repair-early: repair-place
	$(SIGNOFF) run $(REPAIR_CONFIG) --early $(REPAIR_PNR)/placed.def -j $(THREADS) --out build/signoff/repair_early

repair-equiv-placed: repair-place $(REPAIR_SRC)/rtl.applied
	$(REPAIR_MAKE) equiv-placed

repair-layout: $(REPAIR_BUILD)/synth.done
	$(REPAIR_MAKE) final

repair-gds: repair-layout
	$(REPAIR_MAKE) gds

repair-power-sources: repair-place
	$(REPAIR_MAKE) power-sources

repair-pin-table: repair-layout
	$(REPAIR_MAKE) -o $(REPAIR_PNR)/final.odb pin-table

# The project's own checks and the hand-off views on release 2.2's layout
repair-checks: repair-gds $(REPAIR_SRC)/applied
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(REPAIR_BUILD)/views ] && [ -n "$$(find $(REPAIR_BUILD)/views -maxdepth 1 -type f ! -newer $(REPAIR_PNR)/final.odb)" ]; then \
	  rm -rf $(REPAIR_BUILD)/views; \
	fi
	$(REPAIR_MAKE) -o $(REPAIR_PNR)/final.odb -o $(REPAIR_PNR)/labasa_pnc.gds $(COMPACT_CHECKS)

# Release 2.2's timing models against release 2.1's, arc by arc. Every arc
# moves with a new layout, so this lists each move and fails only where an arc
# or a pin is missing from one of them, or is new other than rst_n's recovery
# check against fe_clk, which the write side's new reset synchronizer brings.
repair-compare-models:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(GATED_BUILD)/views \
	  MODELS_AFTER=$(REPAIR_BUILD)/views MODELS_COMPARE_DIR=$(REPAIR_BUILD)/checks/compare_models \
	  MODELS_MAX_PS=1000000 MODELS_NEW_ARCS=rst_n:fe_clk:setup_rising

# The picture marks the cells of the two reset synchronizers that the repair adds
repair-picture: repair-layout
	mkdir -p $(REPAIR_BUILD)/checks
	grep -o '^ *- u_clock_reset\.u_reset_fifo_[a-z]*\.[^ ]* ' $(REPAIR_PNR)/labasa_pnc.def | sed 's/^ *- //' \
	  > $(REPAIR_BUILD)/checks/fifo_resets.list
	cat $(REPAIR_BUILD)/checks/fifo_resets.list
	[ $$(grep -c . $(REPAIR_BUILD)/checks/fifo_resets.list) -ge 4 ]
	$(KLAYOUT_PYTHON) flow/picture.py --def $(REPAIR_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --mark-cells $(REPAIR_BUILD)/checks/fifo_resets.list --out doc/layout_compact_repair.png

# Hold buffers by the kind of path they pad
repair-hold-buffers: repair-layout
	$(REPAIR_MAKE) -o $(REPAIR_PNR)/final.odb hold-buffers HOLD_BUFFERS_REPORT=$(REPAIR_BUILD)/checks/hold_buffers.txt

# Without the named arc, or with a name that no new arc has, the comparison must fail
repair-compare-models-bad:
	for arcs in "" "rst_n:fe_clk:hold_rising"; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(GATED_BUILD)/views \
	    MODELS_AFTER=$(REPAIR_BUILD)/views MODELS_COMPARE_DIR=$(REPAIR_BUILD)/checks/compare_models_bad \
	    MODELS_MAX_PS=1000000 MODELS_NEW_ARCS="$$arcs" > $(REPAIR_BUILD)/checks/compare_models_bad.log 2>&1 && \
	    { echo "FAIL  repair-compare-models-bad: passed with MODELS_NEW_ARCS='$$arcs'"; exit 1; }; \
	  grep -m 1 -E "^FAIL (arc new after: rst_n fe_clk setup_rising|no new arc matches)" \
	    $(REPAIR_BUILD)/checks/compare_models_bad/compare_slow.txt || \
	    { echo "FAIL  repair-compare-models-bad: no failure named the arc with MODELS_NEW_ARCS='$$arcs'"; exit 1; }; \
	done
	@echo "PASS  repair-compare-models-bad: the comparison fails without the added arc named and on a wrong name"
