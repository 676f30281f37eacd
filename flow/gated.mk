# Release 2.1: release 2.0 with a clock gate ahead of each macro, laid out anew
# on the same slot. The stages and settings are release 2.0's, run on the gated
# synthesis with flow/compact_gated.tcl in a folder of their own. Included by
# the Makefile after flow/compact.mk and eco/gating/gating.mk.

GATED_PNR := $(GATED_BUILD)/pnr
GATED_POWER := signoff/labasa_pnc_compact_gated.power.toml

GATED_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(GATED_PNR) \
  PNR_NETLIST=$(GATED_BUILD)/synth/labasa_pnc.v PNR_VARIANT=flow/compact_gated.tcl ROUTE_START=$(GATED_PNR)/spares.odb \
  CHECKS_DIR=$(GATED_BUILD)/checks VIEWS_DIR=$(GATED_BUILD)/views POWER_SOURCES=$(GATED_POWER) \
  RESET_X_RTL=$(GATED_SRC)/rtl EQ_BUILD=$(GATED_BUILD)/eq SYNTH_RTL_DIR=$(GATED_SRC)/rtl EQ_STAGES=$(GATED_BUILD)/synth/stages \
  PIN_TABLE=doc/pins_compact_gated.rst PIN_TABLE_TARGET=gated-pin-table

.PHONY: gated-place gated-check-floorplan gated-early gated-equiv-placed gated-layout gated-gds gated-power-sources \
  gated-pin-table gated-checks gated-compare-models gated-picture gated-hold-buffers

# Spare clusters go in once the clock tree stage has stitched the chains again
$(GATED_PNR)/spares.odb: flow/place_spares.tcl flow/spare_clusters.tcl $(PNR_COMMON) flow/compact.tcl flow/compact_gated.tcl \
  $(GATED_PNR)/cts.odb
	SPARE_START=$(GATED_PNR)/cts.odb PNR_RESULTS=$(GATED_PNR) PNR_VARIANT=flow/compact_gated.tcl \
	  $(PNR_RUN) -log $(GATED_PNR)/spares.log flow/place_spares.tcl

gated-place: $(GATED_BUILD)/synth.done
	$(GATED_MAKE) place

gated-check-floorplan: gated-place
	$(GATED_MAKE) check-floorplan

gated-early: gated-place
	$(SIGNOFF) run $(GATED_CONFIG) --early $(GATED_PNR)/placed.def -j $(THREADS) --out build/signoff/gated_early

gated-equiv-placed: gated-place $(GATED_SRC)/rtl.applied
	$(GATED_MAKE) equiv-placed

gated-layout: $(GATED_BUILD)/synth.done
	$(GATED_MAKE) final

gated-gds: gated-layout
	$(GATED_MAKE) gds

gated-power-sources: gated-place
	$(GATED_MAKE) power-sources

gated-pin-table: gated-layout
	$(GATED_MAKE) -o $(GATED_PNR)/final.odb pin-table

# The project's own checks and the hand-off views on release 2.1's layout
gated-checks: gated-gds $(GATED_SRC)/applied
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(GATED_BUILD)/views ] && [ -n "$$(find $(GATED_BUILD)/views -maxdepth 1 -type f ! -newer $(GATED_PNR)/final.odb)" ]; then \
	  rm -rf $(GATED_BUILD)/views; \
	fi
	$(GATED_MAKE) -o $(GATED_PNR)/final.odb -o $(GATED_PNR)/labasa_pnc.gds $(COMPACT_CHECKS)

# Release 2.1's timing models against release 2.0's, arc by arc. As for
# release 2.0 against 1.4, every arc moves with a new layout, so this lists
# each move and fails only where an arc or a pin is missing from one of them.
gated-compare-models:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(COMPACT_BUILD)/views \
	  MODELS_AFTER=$(GATED_BUILD)/views MODELS_COMPARE_DIR=$(GATED_BUILD)/checks/compare_models \
	  MODELS_MAX_PS=1000000

# The picture marks the 14 macro clock gates
gated-picture: gated-layout
	mkdir -p $(GATED_BUILD)/checks
	grep -o '^ *- [^ ]*\.u_gate\.u_cell ' $(GATED_PNR)/labasa_pnc.def | sed 's/^ *- //' > $(GATED_BUILD)/checks/macro_gates.list
	[ $$(grep -c . $(GATED_BUILD)/checks/macro_gates.list) -eq 14 ]
	$(KLAYOUT_PYTHON) flow/picture.py --def $(GATED_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --mark-cells $(GATED_BUILD)/checks/macro_gates.list --out doc/layout_compact_gated.png

# Hold buffers by the kind of path they pad
gated-hold-buffers: gated-layout
	$(GATED_MAKE) -o $(GATED_PNR)/final.odb hold-buffers HOLD_BUFFERS_REPORT=$(GATED_BUILD)/checks/hold_buffers.txt
