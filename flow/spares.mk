# Release 1.3: spare cells in the base layers of the routed release 1.2 block.
# Included by the Makefile after eco/eco.mk.

SPARE_BUILD ?= build/spares
SPARE_PNR := $(SPARE_BUILD)/pnr
SPARE_CONFIG := signoff/labasa_pnc_spares.toml
export SPARE_PNR_RESULTS := $(SPARE_PNR)

.PHONY: spares-layout spares-gds spares-checks spares-wires spares-picture spares-design

# Rounds of four steps: clusters on free sites, start cells and wiring
# untouched; tie nets routed in a scratch session that holds every other net;
# their wiring spliced into the placed DEF; fill, the written layout,
# extraction and timing against release 1.2. A cluster that costs a
# neighbour's path more than 1 ps moves in the next round. Also written: the
# DEF, the netlist, the parasitics of both corners and spares.rpt.
SPARE_ROUNDS ?= 12
SPARE_SCRIPTS := flow/spares.tcl flow/spare_clusters.tcl flow/spares_route.tcl flow/splice_def.py flow/spares_final.tcl flow/spare_paths.tcl

$(SPARE_PNR)/final.odb: $(SPARE_SCRIPTS) flow/extract.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(ECO_PNR)/final.odb
	rm -rf $(SPARE_PNR)
	mkdir -p $(SPARE_PNR)
	touch $(SPARE_PNR)/moves.txt
	for round in $$(seq 1 $(SPARE_ROUNDS)); do \
	  echo "Spare round $$round"; \
	  SPARE_START=$(ECO_PNR)/final.odb SPARE_MOVES=$(SPARE_PNR)/moves.txt \
	    $(PNR_RUN) -log $(SPARE_PNR)/spares.log flow/spares.tcl || { rm -f $@; exit 1; }; \
	  $(PNR_RUN) -log $(SPARE_PNR)/spares_route.log flow/spares_route.tcl || { rm -f $@; exit 1; }; \
	  $(PYTHON) flow/splice_def.py --placed $(SPARE_PNR)/placed.def --routed $(SPARE_PNR)/tie_routed.def \
	    --out $(SPARE_PNR)/spliced.def || { rm -f $@; exit 1; }; \
	  $(PNR_RUN) -log $(SPARE_PNR)/spares_final.log flow/spares_final.tcl || { rm -f $@; exit 1; }; \
	  [ -s $(SPARE_PNR)/costly.txt ] || break; \
	  [ $$round -lt $(SPARE_ROUNDS) ] || { echo "Spares: clusters still cost slack after $$round rounds"; \
	    rm -f $@; exit 1; }; \
	  awk 'FILENAME == ARGV[1] { count[$$1] = $$2; next } { count[$$1]++ } END { for (c in count) print c, count[c] }' \
	    $(SPARE_PNR)/moves.txt $(SPARE_PNR)/costly.txt | sort -n > $(SPARE_PNR)/moves.next; \
	  mv $(SPARE_PNR)/moves.next $(SPARE_PNR)/moves.txt; \
	done
	cp $(ECO_PNR)/floorplan.def $(ECO_PNR)/pdn.def $(ECO_PNR)/bumps.txt $(SPARE_PNR)/

$(addprefix $(SPARE_PNR)/,labasa_pnc.def labasa_pnc.v labasa_pnc_slow.spef labasa_pnc_fast.spef): $(SPARE_PNR)/final.odb ;

$(SPARE_PNR)/labasa_pnc.gds: flow/merge_gds.py $(SPARE_PNR)/final.odb $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --lyt $(KIT)/KLayout/asap7.lyt --lyt-copy $(SPARE_PNR)/klayout/asap7.lyt \
	  --def $(SPARE_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --abstract 'fakeram.*' --out $@

spares-layout: $(SPARE_PNR)/final.odb

spares-gds: $(SPARE_PNR)/labasa_pnc.gds

# Wiring of every start net against release 1.2, and the tie nets by layer
$(SPARE_PNR)/wires.rpt: flow/spare_wires.py $(SPARE_PNR)/final.odb
	$(PYTHON) flow/spare_wires.py --start-def $(ECO_PNR)/labasa_pnc.def --def $(SPARE_PNR)/labasa_pnc.def --out $@

spares-wires: $(SPARE_PNR)/wires.rpt

# The project's own checks and the hand-off views on the spared layout
SPARE_CHECKS := scan-shift reset-x vt-mix check-floorplan-final check-clock-tree check-gds-layers \
  check-pin-table check-power-sources views check-views check-timing-model

spares-checks: $(SPARE_PNR)/labasa_pnc.gds $(ECO_SRC)/applied
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(SPARE_BUILD)/views ] && [ -n "$$(find $(SPARE_BUILD)/views -maxdepth 1 -type f ! -newer $(SPARE_PNR)/final.odb)" ]; then \
	  rm -rf $(SPARE_BUILD)/views; \
	fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(SPARE_PNR) CHECKS_DIR=$(SPARE_BUILD)/checks \
	  VIEWS_DIR=$(SPARE_BUILD)/views RESET_X_RTL=$(ECO_SRC)/rtl -o $(SPARE_PNR)/final.odb -o $(SPARE_PNR)/labasa_pnc.gds \
	  $(SPARE_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(ECO_BUILD)/views \
	  MODELS_AFTER=$(SPARE_BUILD)/views MODELS_COMPARE_DIR=$(SPARE_BUILD)/checks/compare_models

# Lock and design of release 1.3's configuration, for CI
spares-design: $(ECO_SRC)/applied
	$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/spares_design

# Release 1.3's layout picture, the spare clusters marked
spares-picture: $(SPARE_PNR)/final.odb
	$(KLAYOUT_PYTHON) flow/picture.py --def $(SPARE_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --mark 'spare_*' --out doc/layout.png
