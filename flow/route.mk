# Layout from the clock tree to the final views, after flow.mk

KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_CORNERS := flow/corners.tcl

# Extraction as sign-off runs it, called by the route and final stages
export PNR_EXTRACTOR = $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit

FINAL_DEF := $(PNR_RESULTS)/labasa_pnc.def
FINAL_GDS := $(PNR_RESULTS)/labasa_pnc.gds
PICTURE ?= $(PNR_RESULTS)/labasa_pnc.png
LAYOUT_LEFS := $(SEVEN_LAYER) \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram_256x64.lef
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# Limits of the clock tree check; empty keeps the specification's
CLOCK_MAX_INSERTION ?=
CLOCK_MAX_LITE_INSERTION ?=
CLOCK_MAX_SKEW ?=
CLOCK_MAX_SLEW ?=

.PHONY: cts route final gds picture check-clock-tree check-gds-layers

$(PNR_RESULTS)/cts.odb: flow/cts.tcl flow/scan_order.tcl flow/scan_flops.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(PNR_RESULTS)/placed.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/cts.log flow/cts.tcl

# The route stage starts from the clock tree, or from a stage that follows it
ROUTE_START ?= $(PNR_RESULTS)/cts.odb
export ROUTE_START

$(PNR_RESULTS)/route.odb: flow/route.tcl flow/extract.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(ROUTE_START)
	$(PNR_RUN) -log $(PNR_RESULTS)/route.log flow/route.tcl

# Also writes the final DEF, netlist and the parasitics of both corners
$(PNR_RESULTS)/final.odb: flow/final.tcl flow/extract.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(PNR_RESULTS)/route.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/final.log flow/final.tcl

$(FINAL_GDS): flow/merge_gds.py $(PNR_RESULTS)/final.odb $(CELL_GDS)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --lyt $(KIT)/KLayout/asap7.lyt --lyt-copy $(PNR_RESULTS)/klayout/asap7.lyt \
	  --def $(FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --abstract 'fakeram.*' --out $@

$(PICTURE): flow/picture.py $(PNR_RESULTS)/final.odb
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --out $@

cts: $(PNR_RESULTS)/cts.odb

route: $(PNR_RESULTS)/route.odb

final: $(PNR_RESULTS)/final.odb

gds: $(FINAL_GDS)

picture: $(PICTURE)

check-clock-tree: $(PNR_RESULTS)/final.odb
	for mode in func shift; do \
	  CLOCK_CHECK_MODE=$$mode CLOCK_MAX_INSERTION="$(CLOCK_MAX_INSERTION)" \
	  CLOCK_MAX_LITE_INSERTION="$(CLOCK_MAX_LITE_INSERTION)" CLOCK_MAX_SKEW="$(CLOCK_MAX_SKEW)" \
	  CLOCK_MAX_SLEW="$(CLOCK_MAX_SLEW)" \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit checks/clock_tree.tcl || exit 1; \
	done

check-gds-layers: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) checks/check_gds_layers.py --lyt $(KIT)/KLayout/asap7.lyt $(addprefix --cell-gds ,$(CELL_GDS)) --gds $<
