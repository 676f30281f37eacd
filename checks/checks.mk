# The project's own checks, included by the Makefile after flow/route.mk

CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(PNR_RESULTS)/labasa_pnc.v
RESET_X_RTL ?= rtl
MAX_SLVT_PERCENT ?=

.PHONY: own-checks scan-chains scan-shift reset-x vt-mix check-floorplan-final

own-checks: scan-shift reset-x vt-mix check-floorplan check-floorplan-final check-clock-tree check-gds-layers

# The floorplan and scan targets again on the final layout, whose chains were
# stitched again after the clock tree
check-floorplan-final: $(FINAL_DEF)
	CHECK_FLOORPLAN_DEF=$(FINAL_DEF) $(OPENROAD) -no_init -no_splash -exit checks/check_floorplan.tcl

# Chains of the routed netlist, on a copy so that a new layout can't change it midway
scan-chains:
	mkdir -p $(CHECKS_DIR)
	cp $(CHECK_NETLIST) $(CHECKS_DIR)/netlist.v
	$(PYTHON) checks/scan_chains.py --netlist $(CHECKS_DIR)/netlist.v --out $(CHECKS_DIR)/scan_chains.txt

# The kit's RVT models serve the LVT and SLVT names
KIT_MODELS := $(addprefix $(KIT)/verilog/stdcell/asap7sc7p5t_,$(addsuffix _RVT_TT_201020.v,AO INVBUF OA SIMPLE) SEQ_RVT_TT_220101.v)

$(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v: $(CHECKS_DIR)/cells_%.v: $(KIT_MODELS)
	mkdir -p $(CHECKS_DIR)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

scan-shift: scan-chains $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v
	printf '%s\n' $(CHECKS_DIR)/cells_L.v $(CHECKS_DIR)/cells_SL.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
	  $(CHECKS_DIR)/netlist.v checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift.f
	$(call gate_sim_run,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,1,+chains=$(CHECKS_DIR)/scan_chains.txt) \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1; status=$$?; \
	grep -v '^$$' $(CHECKS_DIR)/scan_shift.log | tail -n 24; \
	[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(CHECKS_DIR)/scan_shift.log

# Control outputs after the shortest resets, on the RTL from an unknown state
reset-x:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
	  | sed 's|^rtl/|$(RESET_X_RTL)/|' > $(CHECKS_DIR)/reset_x.f
	printf '%s\n' '-f tb/kit_cells.f' checks/reset_x_tb.sv >> $(CHECKS_DIR)/reset_x.f
	$(call sim_run,$(CHECKS_DIR)/reset_x.f,reset_x_tb,1,) > $(CHECKS_DIR)/reset_x.log 2>&1; status=$$?; \
	grep -v '^$$' $(CHECKS_DIR)/reset_x.log | tail -n 12; \
	[ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(CHECKS_DIR)/reset_x.log

# Empty MAX_SLVT_PERCENT keeps the specification's limit
vt-mix:
	$(PYTHON) checks/vt_mix.py --netlist $(CHECK_NETLIST) $(if $(MAX_SLVT_PERCENT),--max-slvt-percent $(MAX_SLVT_PERCENT))

# Timing models of two releases at every corner, arc by arc. Differences over
# MODELS_LIST_PS are listed for the run record, and over MODELS_MAX_PS they fail,
# the tolerance that the models are allowed against flat timing.
MODELS_BEFORE ?=
MODELS_AFTER ?=
MODELS_COMPARE_DIR ?= $(CHECKS_DIR)/compare_models
MODELS_LIST_PS ?= 1.0
MODELS_MAX_PS ?= $(MODEL_CHECK_TOLERANCE)
MODELS_TOUCHED ?=
# Arcs that the change adds, each as pin:related:timing_type
MODELS_NEW_ARCS ?=

.PHONY: compare-models

# The models are read where they stand and are no prerequisites here, so that
# a comparison never starts a layout or view build
compare-models: checks/compare_models.py checks/compare_timing_model.py
	@[ -n "$(MODELS_BEFORE)" ] && [ -n "$(MODELS_AFTER)" ] || { echo "FAIL compare-models needs MODELS_BEFORE and MODELS_AFTER"; exit 1; }
	mkdir -p $(MODELS_COMPARE_DIR)
	status=0; \
	for corner in slow typical fast; do \
	  $(PYTHON) checks/compare_models.py --before $(MODELS_BEFORE)/labasa_pnc_$$corner.lib --after $(MODELS_AFTER)/labasa_pnc_$$corner.lib \
	    --list-ps $(MODELS_LIST_PS) --max-ps $(MODELS_MAX_PS) $(foreach pin,$(MODELS_TOUCHED),--touched '$(pin)') \
	    $(foreach arc,$(MODELS_NEW_ARCS),--new-arc '$(subst :, ,$(arc))') \
	    --details $(MODELS_COMPARE_DIR)/moved_$$corner.tsv \
	    > $(MODELS_COMPARE_DIR)/compare_$$corner.txt; result=$$?; \
	  grep -E 'FAIL|listed|^  ' $(MODELS_COMPARE_DIR)/compare_$$corner.txt | grep -Ev '^(PASS|FAIL) timing model'; \
	  tail -n 1 $(MODELS_COMPARE_DIR)/compare_$$corner.txt; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status
