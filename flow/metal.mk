# Release 1.4: the idle interrupt as a metal-only change on M1 to M4 of the
# routed release 1.3 block, with its spares. Included by the Makefile after
# flow/spares.mk and eco/idle/idle.mk.

METAL_PNR := $(METAL_BUILD)/pnr
METAL_PLAN := $(METAL_BUILD)/plan
METAL_PATCH := eco/idle/spares.txt
export METAL_PNR_RESULTS := $(METAL_PNR)
export METAL_PLAN

.PHONY: metal-plan check-metal-plan metal-layout metal-gds metal-wires metal-checks metal-design metal-picture

# The plan: each gate of the patch on a spare, the chain moves, the connection
# edits and every net that they touch, from release 1.3's netlist and DEF
$(METAL_PLAN)/plan.rpt: flow/metal_map.py $(METAL_PATCH) $(SPARE_PNR)/final.odb
	mkdir -p $(METAL_PLAN)
	$(PYTHON) flow/metal_map.py --netlist $(SPARE_PNR)/labasa_pnc.v --def $(SPARE_PNR)/labasa_pnc.def \
	  --patch $(METAL_PATCH) --edits $(METAL_PLAN)/edits.txt --nets $(METAL_PLAN)/nets.txt --ports $(METAL_PLAN)/ports.txt \
	  --out $@ \
	  || { rm -f $@; exit 1; }
	awk '!/^#/ { gsub(/[{}]/, ""); print $$1 "/" $$2 }' $(METAL_PLAN)/edits.txt > $(METAL_PLAN)/paths.txt

$(addprefix $(METAL_PLAN)/,edits.txt nets.txt paths.txt ports.txt): $(METAL_PLAN)/plan.rpt ;

metal-plan: $(METAL_PLAN)/plan.rpt

# The sign-off configuration names the plan's net count and new clock sink
check-metal-plan: $(METAL_PLAN)/plan.rpt
	planned=$$(sed -n 's/^Nets rerouted: \([0-9]*\).*/\1/p' $<); \
	goal=$$(awk '/figure = "nets_rerouted"/ { getline; print $$3 }' $(METAL_CONFIG)); \
	[ -n "$$planned" ] && [ "$$planned" = "$$goal" ] || { echo "FAIL plan has $$planned nets, $(METAL_CONFIG) allows $$goal"; exit 1; }
	flop=$$(sed -n 's/^New register \(\S*\) .*/\1/p' $<); \
	grep -q "^except = \[\"$$flop\"\]" $(METAL_CONFIG) || { echo "FAIL $(METAL_CONFIG) does not except $$flop"; exit 1; }

# Release 1.3's timing pin by pin, the figures before the fix
$(METAL_BUILD)/slacks_before.txt: flow/metal_slacks.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(SPARE_PNR)/final.odb
	mkdir -p $(METAL_BUILD)
	METAL_SLACKS_DEF=$(SPARE_PNR)/labasa_pnc.def METAL_SLACKS_SPEF_DIR=$(SPARE_PNR) METAL_SLACKS_OUT=$@ \
	  $(PNR_RUN) -log $(METAL_BUILD)/slacks_before.log flow/metal_slacks.tcl || { rm -f $@; exit 1; }

# The stage: connections edited on release 1.3's database; the changed nets
# routed on M2 to M4 in a scratch session that holds every other net; their
# wiring spliced into the edited DEF; the final database written and
# extracted; every start pin timed against release 1.3. Also written: the DEF,
# the netlist, the parasitics of both corners and timing.rpt.
METAL_SCRIPTS := flow/metal_edit.tcl flow/metal_route.tcl flow/splice_def.py flow/metal_final.tcl flow/metal_extracted.py \
  flow/metal_slacks.tcl flow/metal_timing.py

$(METAL_PNR)/final.odb: $(METAL_SCRIPTS) flow/extract.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) \
  $(METAL_PLAN)/plan.rpt $(METAL_BUILD)/slacks_before.txt $(SPARE_PNR)/final.odb
	rm -rf $(METAL_PNR)
	mkdir -p $(METAL_PNR)
	METAL_START=$(SPARE_PNR)/final.odb $(PNR_RUN) -log $(METAL_PNR)/edit.log flow/metal_edit.tcl
	$(PNR_RUN) -log $(METAL_PNR)/route.log flow/metal_route.tcl || { rm -f $(METAL_PNR)/routed.def; exit 1; }
	$(PYTHON) flow/splice_def.py --placed $(METAL_PNR)/edited.def --routed $(METAL_PNR)/routed.def \
	  --nets $(METAL_PLAN)/nets.txt --out $(METAL_PNR)/spliced.def
	$(PNR_RUN) -log $(METAL_PNR)/final.log flow/metal_final.tcl || { rm -f $@; exit 1; }
	for corner in slow fast; do \
	  $(PYTHON) flow/metal_extracted.py --spef $(METAL_PNR)/labasa_pnc_$$corner.spef --nets $(METAL_PLAN)/nets.txt \
	    || { rm -f $@; exit 1; }; \
	done
	METAL_SLACKS_DEF=$(METAL_PNR)/labasa_pnc.def METAL_SLACKS_SPEF_DIR=$(METAL_PNR) METAL_SLACKS_OUT=$(METAL_PNR)/slacks_after.txt \
	  METAL_SLACKS_PATHS=$(METAL_PLAN)/paths.txt $(PNR_RUN) -log $(METAL_PNR)/slacks_after.log flow/metal_slacks.tcl \
	  || { rm -f $@; exit 1; }
	$(PYTHON) flow/metal_timing.py --before $(METAL_BUILD)/slacks_before.txt --after $(METAL_PNR)/slacks_after.txt \
	  --paths $(METAL_PNR)/slacks_after_paths.rpt --out $(METAL_PNR)/timing.rpt || { rm -f $@; exit 1; }
	cp $(SPARE_PNR)/floorplan.def $(SPARE_PNR)/pdn.def $(SPARE_PNR)/bumps.txt $(METAL_PNR)/

$(addprefix $(METAL_PNR)/,labasa_pnc.def labasa_pnc.v labasa_pnc_slow.spef labasa_pnc_fast.spef): $(METAL_PNR)/final.odb ;

$(METAL_PNR)/labasa_pnc.gds: flow/merge_gds.py $(METAL_PNR)/final.odb $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --lyt $(KIT)/KLayout/asap7.lyt --lyt-copy $(METAL_PNR)/klayout/asap7.lyt \
	  --def $(METAL_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --abstract 'fakeram.*' --out $@

metal-layout: $(METAL_PNR)/final.odb

metal-gds: $(METAL_PNR)/labasa_pnc.gds

# Wiring of every start net against release 1.3, the planned nets by layer
$(METAL_PNR)/wires.rpt: flow/metal_wires.py $(METAL_PNR)/final.odb
	$(PYTHON) flow/metal_wires.py --start-def $(SPARE_PNR)/labasa_pnc.def --def $(METAL_PNR)/labasa_pnc.def \
	  --nets $(METAL_PLAN)/nets.txt --out $@ || { rm -f $@; exit 1; }

metal-wires: $(METAL_PNR)/wires.rpt

# Capacitance that the new wires add to the unchanged nets beside them
$(METAL_BUILD)/checks/coupling.rpt: checks/spef_changes.py $(METAL_PNR)/final.odb
	mkdir -p $(METAL_BUILD)/checks
	$(PYTHON) checks/spef_changes.py --before $(SPARE_PNR)/labasa_pnc_slow.spef --after $(METAL_PNR)/labasa_pnc_slow.spef \
	  --nets $(METAL_PLAN)/nets.txt --out $@ || { rm -f $@; exit 1; }

metal-coupling: $(METAL_BUILD)/checks/coupling.rpt

.PHONY: metal-coupling

# The project's own checks and the hand-off views on the metal layout, the
# timing models against release 1.3's and the masks that changed
METAL_CHECKS := scan-shift reset-x vt-mix check-floorplan-final check-clock-tree check-gds-layers \
  check-pin-table check-power-sources views check-views check-timing-model

metal-checks: $(METAL_PNR)/labasa_pnc.gds $(METAL_SRC)/applied check-metal-plan metal-coupling
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(METAL_BUILD)/views ] && [ -n "$$(find $(METAL_BUILD)/views -maxdepth 1 -type f ! -newer $(METAL_PNR)/final.odb)" ]; then \
	  rm -rf $(METAL_BUILD)/views; \
	fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(METAL_PNR) CHECKS_DIR=$(METAL_BUILD)/checks \
	  VIEWS_DIR=$(METAL_BUILD)/views RESET_X_RTL=$(METAL_SRC)/rtl -o $(METAL_PNR)/final.odb -o $(METAL_PNR)/labasa_pnc.gds \
	  $(METAL_CHECKS)
	# Arcs through a changed net are listed with their change; any other over
	# the model check's tolerance fails
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compare-models MODELS_BEFORE=$(SPARE_BUILD)/views \
	  MODELS_AFTER=$(METAL_BUILD)/views MODELS_COMPARE_DIR=$(METAL_BUILD)/checks/compare_models \
	  MODELS_TOUCHED="$$(grep -v '^#' $(METAL_PLAN)/ports.txt | tr '\n' ' ')"
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) mask-layers MASK_BEFORE=$(SPARE_PNR)/labasa_pnc.gds \
	  MASK_AFTER=$(METAL_PNR)/labasa_pnc.gds MASK_REPORT=$(METAL_BUILD)/checks/mask_layers.rpt

# Lock and design of release 1.4's configuration, for CI
metal-design: $(METAL_SRC)/applied
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/metal_design

# Release 1.4's layout picture, the spares that it uses marked
metal-picture: $(METAL_PNR)/final.odb
	awk '/^Spares used/ { on = 1; next } on && /^  / { print $$3 } on && !/^  / { exit }' $(METAL_PLAN)/plan.rpt \
	  > $(METAL_PLAN)/used_spares.txt
	$(KLAYOUT_PYTHON) flow/picture.py --def $(METAL_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --mark-cells $(METAL_PLAN)/used_spares.txt --out doc/layout.png

# The wiring check on bad copies of the layout: each must fail
metal-wires-bad: checks/make_bad_metal.py flow/metal_wires.py $(METAL_PNR)/final.odb
	$(PYTHON) checks/make_bad_metal.py --def $(METAL_PNR)/labasa_pnc.def --nets $(METAL_PLAN)/nets.txt \
	  --out $(METAL_BUILD)/negative
	for bad in unplanned upper moved_cell; do \
	  if $(PYTHON) flow/metal_wires.py --start-def $(SPARE_PNR)/labasa_pnc.def --def $(METAL_BUILD)/negative/labasa_pnc_$$bad.def \
	      --nets $(METAL_PLAN)/nets.txt --out $(METAL_BUILD)/negative/wires_$$bad.rpt > /dev/null; then \
	    echo "FAIL the wiring check passed labasa_pnc_$$bad.def"; exit 1; \
	  fi; \
	  grep '^FAIL' $(METAL_BUILD)/negative/wires_$$bad.rpt; \
	done

.PHONY: metal-wires-bad
