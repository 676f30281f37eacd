# Release 2.2's own checks beyond release 2.0's set, included by the Makefile after checks/gating.mk

REPAIR_CHECKS_DIR ?= $(REPAIR_BUILD)/checks
REPAIR_SIGNOFF_DIR ?= build/signoff/labasa_pnc_compact_repair

.PHONY: repair-macro-gates repair-drc-windows repair-window-drc repair-drc-table

# Release 2.1's macro clock gates, each beside its macro, on the new layout
repair-macro-gates: repair-layout
	mkdir -p $(REPAIR_CHECKS_DIR)
	$(call macro_gates_run,placed,$(REPAIR_CHECKS_DIR)/macro_gates_placed.txt,$(REPAIR_PNR),flow/compact_gated.tcl)
	$(call macro_gates_run,final,$(REPAIR_CHECKS_DIR)/macro_gates_final.txt,$(REPAIR_PNR),flow/compact_gated.tcl)
	cat $(REPAIR_CHECKS_DIR)/macro_gates_placed.txt $(REPAIR_CHECKS_DIR)/macro_gates_final.txt

# DRC of every window, as for releases 2.0 and 2.1: the windows that
# sign-off's draw leaves out are checked by the kit's deck one by one, with the
# rules of the three releases' sign-off markers in the bar
REPAIR_DRC := COMPACT_BUILD=$(REPAIR_BUILD) COMPACT_SIGNOFF_DIR=$(REPAIR_SIGNOFF_DIR) \
  COMPACT_DRC_UNCHECKED=checks/repair_drc_windows.txt COMPACT_DRC_DRAWN=checks/repair_drc_signoff_windows.txt \
  COMPACT_DRC_TABLE=runs/release-2.2-drc.txt \
  COMPACT_DRC_STOCK="build/signoff/labasa_pnc_compact/drc/violations.txt build/signoff/labasa_pnc_compact_gated/drc/violations.txt $(REPAIR_SIGNOFF_DIR)/drc/violations.txt"

repair-drc-windows:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-drc-windows $(REPAIR_DRC)

repair-window-drc:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-window-drc $(REPAIR_DRC)

repair-drc-table:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-drc-table $(REPAIR_DRC)
