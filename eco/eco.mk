# Release 1.2: the patches of eco/ on a copy of the release 1.1 sources, and the
# function ECO on the rebuilt release 1.1 layout. Included by the Makefile after
# flow/route.mk.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCHES := $(filter-out $(ECO_RTL_PATCH),$(sort $(wildcard eco/*.patch)))
ECO_PNR := $(ECO_BUILD)/pnr

# The changed registers of the RTL patch
ECO_REGISTERS := u_regs.drops_clear_toggle u_regs.drops_clear_seen u_regs.symbol_drop_count* \
  u_regs.estimate_drop_count* u_regs.bresp[1] u_regs.rdata[0] u_regs.rdata[1]

.PHONY: eco-sources eco-synth eco-unit-control eco-sim-bench eco-layout eco-gds eco-frozen check-eco-frozen

# The RTL and the benches are copied afresh, so that every patch applies to the
# frozen files. The RTL copy is kept apart, so that a bench patch leaves
# synthesis alone.
$(ECO_SRC)/rtl.applied: $(ECO_RTL_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	touch $@

$(ECO_SRC)/applied: eco/eco.mk $(ECO_SRC)/rtl.applied $(ECO_BENCH_PATCHES) $(wildcard tb/*.sv tb/*.f tests/unit/control/*) design.json
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/unit
	cp -r tb $(ECO_SRC)/
	cp -r tests/unit/control $(ECO_SRC)/tests/unit/
	for patch in $(ECO_BENCH_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/pnc_tb.sv"|"$(ECO_SRC)/tb/pnc_tb.sv"|' design.json > $(ECO_SRC)/design.json
	for list in files top_files; do \
	  sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^-y rtl$$|-y $(ECO_SRC)/rtl|' -e 's|^tests/|$(ECO_SRC)/tests/|' \
	    tests/unit/control/$$list.f > $(ECO_SRC)/tests/unit/control/$$list.f; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched RTL, with the release's script. The stamp keeps the
# netlist's own rule to the tools include.
$(ECO_BUILD)/synth.done: $(ECO_SRC)/rtl.applied tools/synth.tcl constraints/func.sdc constraints/common.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_RTL_DIR=$(ECO_SRC)/rtl
	touch $@

eco-synth: $(ECO_BUILD)/synth.done

# The patched control unit bench, in both simulators
eco-unit-control: $(ECO_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) unit-control CONTROL_BUILD=$(ECO_BUILD)/control \
	  CONTROL_FILES=$(ECO_SRC)/tests/unit/control/files.f CONTROL_TOP_FILES=$(ECO_SRC)/tests/unit/control/top_files.f

# The patched top bench in the four-state simulator
eco-sim-bench: $(ECO_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-bench BENCH_DIR=$(ECO_BUILD)/bench_sim BENCH_DESIGN=$(ECO_SRC)/design.json

# The changed registers' cones, against the release's routed netlist
$(ECO_BUILD)/cones.tcl: flow/eco_cones.py eco/eco.mk $(ECO_BUILD)/synth.done $(PNR_RESULTS)/final.odb
	$(PYTHON) flow/eco_cones.py --netlist $(ECO_BUILD)/synth/labasa_pnc.v --layout-netlist $(PNR_RESULTS)/labasa_pnc.v \
	  $(addprefix --lef ,$(filter-out $(SEVEN_LAYER),$(LAYOUT_LEFS))) $(addprefix --register ,$(ECO_REGISTERS)) --out $@

# The ECO on the release's final database. Also written: the DEF, the netlist,
# the parasitics of both corners and eco.rpt.
$(ECO_PNR)/final.odb: flow/eco_function.tcl flow/extract.tcl flow/scan_flops.tcl $(PNR_CORNERS) $(PNR_COMMON) \
  $(PNR_CONSTRAINTS) $(ECO_BUILD)/cones.tcl $(PNR_RESULTS)/final.odb
	mkdir -p $(ECO_PNR)
	ECO_PNR_RESULTS=$(ECO_PNR) ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_START=$(PNR_RESULTS)/final.odb \
	  $(PNR_RUN) -log $(ECO_PNR)/eco.log flow/eco_function.tcl || { rm -f $@; exit 1; }
	sed -n '1,16p' $(ECO_PNR)/eco.rpt
	cp $(PNR_RESULTS)/floorplan.def $(PNR_RESULTS)/pdn.def $(PNR_RESULTS)/bumps.txt $(ECO_PNR)/

# Also written: the floorplan, grid and bumps of the start, which the ECO keeps
$(addprefix $(ECO_PNR)/,labasa_pnc.def labasa_pnc.v labasa_pnc_slow.spef labasa_pnc_fast.spef): $(ECO_PNR)/final.odb ;

$(ECO_PNR)/labasa_pnc.gds: flow/merge_gds.py $(ECO_PNR)/final.odb $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --lyt $(KIT)/KLayout/asap7.lyt --lyt-copy $(ECO_PNR)/klayout/asap7.lyt \
	  --def $(ECO_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --abstract 'fakeram.*' --out $@

eco-layout: $(ECO_PNR)/final.odb

# The [frozen] table of release 1.2's sign-off: the start cells that the ECO
# removed and the registers that it added to the clock tree, from its report.
# Run again, and commit the result, whenever the ECO changes. The start is the
# release's final DEF, written with its final database, because sign-off's
# database reader is older than the layout tool's and refuses the .odb.
ECO_FROZEN := signoff/labasa_pnc_eco.frozen.toml
ECO_FROZEN_REASON := the ECO removes the dead gates of the old cones of the changed registers (placement), \
  and the two new registers of the DROPS clear join the clock tree as sinks (clock_tree)

$(ECO_BUILD)/frozen.toml: eco/eco.mk $(ECO_PNR)/final.odb
	{ \
	  echo "# Generated by make eco-frozen (eco/eco.mk) from the ECO's report"; \
	  echo "[frozen]"; \
	  echo 'start = "$(PNR_RESULTS)/labasa_pnc.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	  echo "except = ["; \
	  sed -n '/^Added registers/,/^$$/p;/^Removed cells/,/^$$/p' $(ECO_PNR)/eco.rpt \
	    | grep '^  ' | sed 's/^  \(.*\)$$/  "\1",/'; \
	  echo "]"; \
	  echo 'reason = "$(strip $(ECO_FROZEN_REASON))"'; \
	} > $@

eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN)

check-eco-frozen: $(ECO_BUILD)/frozen.toml
	diff -q $< $(ECO_FROZEN)

eco-gds: $(ECO_PNR)/labasa_pnc.gds

# The project's own checks and the hand-off views on the ECO's layout, by the
# release's rules. The layout is taken as built, so that make does not look
# for the release flow's stages in the ECO's folder.
ECO_CHECKS := scan-shift reset-x vt-mix check-floorplan-final check-clock-tree check-gds-layers \
  check-pin-table check-power-sources views check-views check-timing-model

eco-checks: $(ECO_PNR)/labasa_pnc.gds $(ECO_SRC)/applied
	# The views are made below with the layout taken as built, so views older
	# than the layout are removed first
	if [ -d $(ECO_BUILD)/views ] && [ -n "$$(find $(ECO_BUILD)/views -maxdepth 1 -type f ! -newer $(ECO_PNR)/final.odb)" ]; then \
	  rm -rf $(ECO_BUILD)/views; \
	fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PNR_RESULTS=$(ECO_PNR) CHECKS_DIR=$(ECO_BUILD)/checks \
	  VIEWS_DIR=$(ECO_BUILD)/views RESET_X_RTL=$(ECO_SRC)/rtl -o $(ECO_PNR)/final.odb -o $(ECO_PNR)/labasa_pnc.gds \
	  $(ECO_CHECKS)

# The function group of release 1.2's sign-off, run by CI on the patched copy
ECO_CONFIG := signoff/labasa_pnc_eco.toml

eco-bench: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco_bench

.PHONY: eco-checks eco-bench

# Slack of the paths that the ECO touched, for the run record
eco-paths: checks/eco_paths.tcl $(ECO_PNR)/final.odb
	ECO_PNR_RESULTS=$(ECO_PNR) ECO_CONES=$(ECO_BUILD)/cones.tcl $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  checks/eco_paths.tcl

.PHONY: eco-paths

# Release 1.2's layout picture for the README
eco-picture: $(ECO_PNR)/final.odb
	$(KLAYOUT_PYTHON) flow/picture.py --def $(ECO_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) --out doc/layout.png

.PHONY: eco-picture
