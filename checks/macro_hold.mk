# Hold at every macro input pin group at the FF corner, included by the Makefile after flow/pins.mk

MACRO_HOLD_REPORT ?= $(CHECKS_DIR)/macro_hold.txt
# The specification's fourteen SRAM macros
MACRO_HOLD_COUNT ?= 14

.PHONY: macro-hold

# Times the layout as it stands and builds nothing, so that a layout of
# another build can be read without remaking it. A report left from an earlier
# run is removed first, so that a run that fails early shows no old table.
macro-hold: checks/macro_hold.tcl
	mkdir -p $(dir $(MACRO_HOLD_REPORT))
	rm -f $(MACRO_HOLD_REPORT)
	MACRO_HOLD_REPORT=$(MACRO_HOLD_REPORT) MACRO_HOLD_COUNT=$(MACRO_HOLD_COUNT) \
	  $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit checks/macro_hold.tcl \
	  || { [ ! -f $(MACRO_HOLD_REPORT) ] || cat $(MACRO_HOLD_REPORT); exit 1; }
	cat $(MACRO_HOLD_REPORT)
