# Hold slack of the routed layout against sign-off's, included by the Makefile after checks/checks.mk

SIGNOFF_DIR ?= build/signoff/labasa_pnc
HOLD_CORRELATION_DIR ?= $(CHECKS_DIR)/hold_correlation
# Another extraction of the same layout can stand in for the flow's
HOLD_CORRELATION_SPEF_DIR ?= $(PNR_RESULTS)

.PHONY: hold-correlation

# Times the layout as it stands and builds nothing, so that it can also read a
# layout of another build
hold-correlation: checks/hold_correlation.tcl checks/compare_hold.py
	mkdir -p $(HOLD_CORRELATION_DIR)
	HOLD_CORRELATION_TABLE=$(HOLD_CORRELATION_DIR)/hold_slacks.tsv HOLD_CORRELATION_SPEF_DIR=$(HOLD_CORRELATION_SPEF_DIR) \
	  $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit checks/hold_correlation.tcl \
	  > $(HOLD_CORRELATION_DIR)/hold_correlation.log 2>&1 || { tail -n 5 $(HOLD_CORRELATION_DIR)/hold_correlation.log; exit 1; }
	grep -h "^hold endpoints" $(HOLD_CORRELATION_DIR)/hold_correlation.log
	$(PYTHON) checks/compare_hold.py --flow $(HOLD_CORRELATION_DIR)/hold_slacks.tsv --signoff-dir $(SIGNOFF_DIR) \
	  --out $(HOLD_CORRELATION_DIR)/hold_correlation.txt
