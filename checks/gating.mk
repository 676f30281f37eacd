# Release 2.1's macro clock gates on the layout, included by the Makefile after flow/gated.mk

GATED_CHECKS_DIR ?= $(GATED_BUILD)/checks

.PHONY: gated-macro-gates gated-macro-gates-bad

macro_gates_run = MACRO_GATES_STAGE=$(1) MACRO_GATES_REPORT=$(2) PNR_RESULTS=$(3) PNR_VARIANT=$(4) \
  $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit checks/macro_gates.tcl

# Each gate beside its macro, and its enable's slack where placement left it and on the final layout
gated-macro-gates: gated-layout
	mkdir -p $(GATED_CHECKS_DIR)
	$(call macro_gates_run,placed,$(GATED_CHECKS_DIR)/macro_gates_placed.txt,$(GATED_PNR),flow/compact_gated.tcl)
	$(call macro_gates_run,final,$(GATED_CHECKS_DIR)/macro_gates_final.txt,$(GATED_PNR),flow/compact_gated.tcl)
	cat $(GATED_CHECKS_DIR)/macro_gates_placed.txt $(GATED_CHECKS_DIR)/macro_gates_final.txt

# Release 2.0's layout has no gate ahead of any macro, so the check must fail there
gated-macro-gates-bad:
	mkdir -p $(GATED_CHECKS_DIR)
	$(call macro_gates_run,final,$(GATED_CHECKS_DIR)/macro_gates_release_2.0.txt,$(COMPACT_PNR),flow/compact.tcl) \
	  > $(GATED_CHECKS_DIR)/macro_gates_release_2.0.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q '^FAIL  0 macros with a gate, 14 expected' $(GATED_CHECKS_DIR)/macro_gates_release_2.0.log || \
	  { echo "FAIL  gated-macro-gates-bad: the check passed on release 2.0's layout (exit $$status)"; exit 1; }
	@echo "PASS  gated-macro-gates-bad: the check failed on release 2.0's layout, which has no macro clock gate"

# DRC of every window, as for release 2.0: the windows that sign-off's draw
# leaves out are checked by the kit's deck one by one. Release 2.1's draw holds
# no GATE.S.1 mark, a rule that sign-off reports as stock on release 2.0, so
# the rules of both releases' sign-off markers join the bar.
GATED_DRC := COMPACT_BUILD=$(GATED_BUILD) COMPACT_SIGNOFF_DIR=build/signoff/labasa_pnc_compact_gated \
  COMPACT_DRC_UNCHECKED=checks/gated_drc_windows.txt COMPACT_DRC_DRAWN=checks/gated_drc_signoff_windows.txt \
  COMPACT_DRC_TABLE=runs/release-2.1-drc.txt \
  COMPACT_DRC_STOCK="build/signoff/labasa_pnc_compact/drc/violations.txt build/signoff/labasa_pnc_compact_gated/drc/violations.txt"

.PHONY: gated-drc-windows gated-window-drc gated-drc-table

gated-drc-windows:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-drc-windows $(GATED_DRC)

gated-window-drc:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-window-drc $(GATED_DRC)

gated-drc-table:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-drc-table $(GATED_DRC)

# Clock inverters are barred from repair on release 2.1 (design review D8); on
# release 2.0's settings they are open, which the check must refuse
.PHONY: gated-dont-use gated-dont-use-bad

gated-dont-use: gated-place
	PNR_RESULTS=$(GATED_PNR) PNR_VARIANT=flow/compact_gated.tcl $(PNR) -no_init -no_splash -exit checks/dont_use.tcl

gated-dont-use-bad: compact-place
	PNR_RESULTS=$(COMPACT_PNR) PNR_VARIANT=flow/compact.tcl $(PNR) -no_init -no_splash -exit checks/dont_use.tcl \
	  > $(GATED_CHECKS_DIR)/dont_use_release_2.0.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q '^FAIL  dont-use: ' $(GATED_CHECKS_DIR)/dont_use_release_2.0.log || \
	  { echo "FAIL  gated-dont-use-bad: the check passed on release 2.0's settings (exit $$status)"; exit 1; }
	grep '^FAIL' $(GATED_CHECKS_DIR)/dont_use_release_2.0.log

# Spare clusters in the pin channels and their tie wiring there, on releases
# 2.0 and 2.1 as they stand (design review G5)
.PHONY: gated-channel-spares
gated-channel-spares:
	mkdir -p $(GATED_CHECKS_DIR)
	set -o pipefail; \
	for release in compact gated; do \
	  echo "build/$$release:"; \
	  $(PYTHON) checks/channel_spares.py --def build/$$release/pnr/labasa_pnc.def --channels 8 || exit 1; \
	done | tee $(GATED_CHECKS_DIR)/channel_spares.txt

# Wire and driver power of the store's write data nets on releases 2.0 and 2.1,
# from the layouts and the sign-offs' instance power as they stand (design review G4)
.PHONY: gated-store-write-nets
gated-store-write-nets:
	for release in compact gated; do \
	  echo "build/$$release:"; \
	  $(PYTHON) checks/store_write_nets.py --def build/$$release/pnr/labasa_pnc.def \
	    --instances build/signoff/labasa_pnc_$$(echo $$release | sed 's/^gated$$/compact_gated/')/power/instances.tsv || exit 1; \
	done

# The signed-off slack of every macro gate's enable, from sign-off's timing
# tables of func: setup at SS and hold at FF. Fails unless all 14 gates are there.
GATED_SIGNOFF_DIR ?= build/signoff/labasa_pnc_compact_gated

.PHONY: gated-enable-slack
gated-enable-slack:
	mkdir -p $(GATED_CHECKS_DIR)
	for scene in SS:max FF:min; do \
	  corner=$${scene%%:*}; side=$${scene##*:}; \
	  awk -F'\t' -v side=$$side -v corner=$$corner \
	    '$$1 == "slack" && $$2 == side && $$6 ~ /\.u_gate\.u_cell\/ENA$$/ { \
	       if (!($$6 in worst) || $$5 < worst[$$6]) { worst[$$6] = $$5; from[$$6] = $$7 } } \
	     END { for (pin in worst) printf "%s\t%s\t%s\t%.1f\t%s\n", corner, side == "max" ? "setup" : "hold", pin, 1000 * worst[pin], from[pin] }' \
	    $(GATED_SIGNOFF_DIR)/timing/func/$$corner/sta.tsv | sort -k3; \
	done > $(GATED_CHECKS_DIR)/enable_slack.txt
	cat $(GATED_CHECKS_DIR)/enable_slack.txt
	[ $$(grep -c . $(GATED_CHECKS_DIR)/enable_slack.txt) -eq 28 ] || { echo "FAIL  gated-enable-slack: not 14 gates at both corners"; exit 1; }
	awk -F'\t' '$$4 < 0 { bad = 1 } END { exit bad }' $(GATED_CHECKS_DIR)/enable_slack.txt || { echo "FAIL  gated-enable-slack: a negative slack"; exit 1; }
	echo "PASS  gated-enable-slack: 14 gate enables with positive setup slack at SS and hold slack at FF"
