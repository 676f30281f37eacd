# Sample FIFO under a core reset with fe_clk stopped or slow in the pulse. Included by the Makefile
# after eco/gating/gating.mk (GATED_SRC) and eco/repair/repair.mk (REPAIR_SRC).
FIFO_RESET_BUILD := build/fifo_reset
FIFO_RESET_JOBS := $(shell if [ "$(THREADS)" -lt 4 ] 2>/dev/null; then echo $(THREADS); else echo 4; fi)

.PHONY: unit-fifo-reset unit-fifo-reset-bad unit-front-repair

unit-fifo-reset: $(REPAIR_SRC)/rtl.applied
	JOBS=$(FIFO_RESET_JOBS) tests/unit/front/run_fifo_reset.sh $(REPAIR_SRC)/rtl $(FIFO_RESET_BUILD)/repair

# Release 2.1 must fail every case with 0 to 2 fe_clk edges in the pulse and pass the controls
unit-fifo-reset-bad: $(GATED_SRC)/rtl.applied
	JOBS=$(FIFO_RESET_JOBS) tests/unit/front/run_fifo_reset.sh --expect-fault $(GATED_SRC)/rtl $(FIFO_RESET_BUILD)/gated

# The front, store and FIFO benches on the repaired copy
unit-front-repair: $(REPAIR_SRC)/rtl.applied
	JOBS=$(FIFO_RESET_JOBS) tests/unit/front/run_front.sh $(REPAIR_SRC)/rtl build/front_repair/repair
