# Layout through placement; PNR and OPENROAD come from the tools include

PLATFORM_BUILD ?= build/platform
PNR_RESULTS ?= build/pnr
PNR_NETLIST ?= build/synth/labasa_pnc.v
PNR_SDC ?= constraints/func.sdc
PNR_THREADS ?= 8
# A derivative's own settings file, empty for releases 1.0 to 1.4
PNR_VARIANT ?=
export PLATFORM_BUILD PNR_RESULTS PNR_NETLIST PNR_SDC PNR_VARIANT

SEVEN_LAYER := $(PLATFORM_BUILD)/asap7_tech_1x_201209.lef
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_COMMON := flow/settings.tcl $(PNR_TOOL_SETTINGS) $(PNR_VARIANT)
PNR_CONSTRAINTS := $(PNR_SDC) $(wildcard constraints/*.sdc)

.PHONY: seven-layer test-seven-layer floorplan place check-floorplan

seven-layer: $(SEVEN_LAYER)

$(SEVEN_LAYER): platform/seven_layer.tcl
	tclsh platform/seven_layer.tcl -out $(PLATFORM_BUILD)

test-seven-layer: $(SEVEN_LAYER)
	tclsh platform/test_seven_layer.tcl -setup $(PLATFORM_BUILD) -work $(PLATFORM_BUILD)/test

$(PNR_RESULTS)/floorplan.odb: flow/floorplan.tcl flow/scan_flops.tcl $(PNR_COMMON) $(SEVEN_LAYER) $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	$(PNR_RUN) -log $(PNR_RESULTS)/floorplan.log flow/floorplan.tcl

$(PNR_RESULTS)/pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(PNR_RESULTS)/floorplan.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/pdn.log flow/pdn.tcl

$(PNR_RESULTS)/scan_swap.odb: flow/scan_swap.tcl flow/scan_flops.tcl $(PNR_COMMON) $(PNR_RESULTS)/pdn.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/scan_swap.log flow/scan_swap.tcl

$(PNR_RESULTS)/global_place.odb: flow/global_place.tcl flow/load_timing.tcl $(PNR_COMMON) $(PNR_CONSTRAINTS) $(PNR_RESULTS)/scan_swap.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/global_place.log flow/global_place.tcl

$(PNR_RESULTS)/scan_stitch.odb: flow/scan_stitch.tcl flow/scan_flops.tcl $(PNR_COMMON) $(PNR_RESULTS)/global_place.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/scan_stitch.log flow/scan_stitch.tcl

$(PNR_RESULTS)/placed.odb: flow/repair.tcl flow/load_timing.tcl $(PNR_COMMON) $(PNR_CONSTRAINTS) $(PNR_RESULTS)/scan_stitch.odb
	$(PNR_RUN) -log $(PNR_RESULTS)/repair.log flow/repair.tcl

floorplan: $(PNR_RESULTS)/pdn.odb

place: $(PNR_RESULTS)/placed.odb

check-floorplan: $(PNR_RESULTS)/placed.odb
	$(OPENROAD) -no_init -no_splash -exit checks/check_floorplan.tcl
