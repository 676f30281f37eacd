# Pin table of the integration notes and the hold buffer report, included by the Makefile after checks/checks.mk

HOLD_BUFFERS_REPORT ?= $(CHECKS_DIR)/hold_buffers.txt
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_TARGET ?= pin-table

.PHONY: pin-table check-pin-table hold-buffers

# The final DEF comes with the final database
$(FINAL_DEF): $(PNR_RESULTS)/final.odb ;

# Run again, and commit the result, whenever the pins move
pin-table: flow/pin_table.py $(FINAL_DEF)
	mkdir -p build
	$(PYTHON) flow/pin_table.py --def $(FINAL_DEF) --target $(PIN_TABLE_TARGET) --out $(PNR_RESULTS)/pins.rst
	mv $(PNR_RESULTS)/pins.rst $(PIN_TABLE)

# The committed table must be that of the layout just built
check-pin-table: flow/pin_table.py $(FINAL_DEF)
	mkdir -p build
	$(PYTHON) flow/pin_table.py --def $(FINAL_DEF) --target $(PIN_TABLE_TARGET) --out $(PNR_RESULTS)/pins_check.rst
	diff $(PNR_RESULTS)/pins_check.rst $(PIN_TABLE)

# Hold buffers by the kind of path they pad; a report that fails only where it can't run
hold-buffers: checks/hold_buffers.tcl $(PNR_RESULTS)/final.odb
	mkdir -p $(dir $(HOLD_BUFFERS_REPORT))
	HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS_REPORT) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  checks/hold_buffers.tcl
	cat $(HOLD_BUFFERS_REPORT)
