# DRC of release 2.0 window by window, included by the Makefile after checks/metal_checks.mk.
# Sign-off's DRC draw covers a fifth of the derivative's windows. The windows
# that it leaves out are listed from its drc folder and checked by the kit's
# deck one by one. The layout and the sign-off are read where they stand and
# are no prerequisites here.

.PHONY: compact-drc-windows compact-window-drc compact-drc-table compact-window-drc-bad

COMPACT_SIGNOFF_DIR ?= build/signoff/labasa_pnc_compact
COMPACT_SIGNOFF_LOG ?=
COMPACT_DRC_DIR ?= $(COMPACT_BUILD)/checks
COMPACT_DRC_UNCHECKED ?= checks/compact_drc_windows.txt
COMPACT_DRC_DRAWN ?= checks/compact_drc_signoff_windows.txt
COMPACT_WINDOW_DRC_DIR ?= $(COMPACT_DRC_DIR)/window_drc
COMPACT_DRC_TABLE ?= runs/release-2.0-drc.txt
# Sign-off's marker files whose rules join the bar, none for release 2.0
COMPACT_DRC_STOCK ?=

compact_signoff_log = $(if $(COMPACT_SIGNOFF_LOG),--signoff-log $(COMPACT_SIGNOFF_LOG))

# Both lists are committed, so that the deck's runs can be repeated on the same windows
compact-drc-windows:
	mkdir -p $(COMPACT_DRC_DIR)
	$(KLAYOUT_PYTHON) checks/drc_windows.py --def $(COMPACT_PNR)/labasa_pnc.def --drc $(COMPACT_SIGNOFF_DIR)/drc \
	  $(compact_signoff_log) --unchecked $(COMPACT_DRC_UNCHECKED) --drawn $(COMPACT_DRC_DRAWN) \
	  --out $(COMPACT_DRC_DIR)/drc_windows.txt

# There is no earlier layout of this die to compare with. The windows of
# sign-off's own draw, which passed, are clipped and run the same way, and the
# classes of their marks are the bar. Any other mark fails unless the master
# of the kit cell it lies in shows it alone.
compact_window_drc_run = $(KLAYOUT_PYTHON) checks/window_drc.py --deck $(KIT)/drc/asap7.lydrc --halo $(WINDOW_DRC_HALO) \
  --threads $(THREADS) $(window_drc_cells) --gds $(1) --def $(COMPACT_PNR)/labasa_pnc.def $(2) \
  --calibration $(COMPACT_DRC_DRAWN) $(addprefix --stock-markers ,$(COMPACT_DRC_STOCK)) --out $(3)

compact-window-drc:
	$(call compact_window_drc_run,$(COMPACT_PNR)/labasa_pnc.gds,--windows $(COMPACT_DRC_UNCHECKED),$(COMPACT_WINDOW_DRC_DIR))

compact-drc-table:
	$(KLAYOUT_PYTHON) checks/drc_window_table.py --def $(COMPACT_PNR)/labasa_pnc.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --drc $(COMPACT_SIGNOFF_DIR)/drc $(compact_signoff_log) --drawn $(COMPACT_DRC_DRAWN) \
	  --unchecked $(COMPACT_DRC_UNCHECKED) --window-drc $(COMPACT_WINDOW_DRC_DIR)/window_drc.rpt --out $(COMPACT_DRC_TABLE)

# The lister must refuse a grid of 11 um windows, which sign-off's folder
# contradicts. One M2 bar 10 nm from a wire in a listed window must fail naming
# an M2 spacing rule, while the same window of the derivative's own GDS passes,
# each with the whole bar of sign-off's windows. A deck that stops must fail too.
COMPACT_DRC_BAD_DIR ?= $(COMPACT_DRC_DIR)/window_drc_bad
COMPACT_DRC_BAD_WINDOW ?= 12,8
compact_drc_comma := ,

compact-window-drc-bad:
	mkdir -p $(COMPACT_DRC_BAD_DIR)
	$(KLAYOUT_PYTHON) checks/drc_windows.py --def $(COMPACT_PNR)/labasa_pnc.def --drc $(COMPACT_SIGNOFF_DIR)/drc \
	  $(compact_signoff_log) --window 11 --out $(COMPACT_DRC_BAD_DIR)/drc_windows_11um.txt \
	  > $(COMPACT_DRC_BAD_DIR)/drc_windows_11um.log 2>&1; \
	status=$$?; \
	[ $$status -ne 0 ] && grep -q 'the die is not divided 23 x 15' $(COMPACT_DRC_BAD_DIR)/drc_windows_11um.log || \
	  { echo "FAIL  compact-window-drc-bad: the lister took a grid of 11 um windows (exit $$status)"; exit 1; }
	grep -qx '$(subst $(compact_drc_comma), ,$(COMPACT_DRC_BAD_WINDOW))' $(COMPACT_DRC_UNCHECKED) || \
	  { echo "FAIL  compact-window-drc-bad: window ($(COMPACT_DRC_BAD_WINDOW)) is not in $(COMPACT_DRC_UNCHECKED)"; exit 1; }
	$(KLAYOUT_PYTHON) checks/make_bad_inputs.py --lyt $(KIT)/KLayout/asap7.lyt --metal-gds $(COMPACT_PNR)/labasa_pnc.gds \
	  --metal-def $(COMPACT_PNR)/labasa_pnc.def --metal-window $(COMPACT_DRC_BAD_WINDOW) --out $(COMPACT_DRC_BAD_DIR)
	$(call compact_window_drc_run,$(COMPACT_PNR)/labasa_pnc.gds,--window $(COMPACT_DRC_BAD_WINDOW),$(COMPACT_DRC_BAD_DIR)/window_base); \
	status=$$?; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(COMPACT_DRC_BAD_DIR)/window_base/window_drc.rpt)" = "WINDOW DRC PASS" ] || \
	  { echo "FAIL  compact-window-drc-bad: window ($(COMPACT_DRC_BAD_WINDOW)) of the derivative's GDS does not pass (exit $$status)"; exit 1; }
	$(call compact_window_drc_run,$(COMPACT_DRC_BAD_DIR)/window_m2.gds,--window $(COMPACT_DRC_BAD_WINDOW),$(COMPACT_DRC_BAD_DIR)/window_m2); \
	status=$$?; \
	[ $$status -eq 1 ] && [ "$$(tail -n 1 $(COMPACT_DRC_BAD_DIR)/window_m2/window_drc.rpt)" = "WINDOW DRC FAIL" ] && \
	  grep -q '^($(COMPACT_DRC_BAD_WINDOW)) M2\.S\.[^ ]* .*, fails, ' $(COMPACT_DRC_BAD_DIR)/window_m2/window_drc.rpt || \
	  { echo "FAIL  compact-window-drc-bad: the M2 bar was not refused by an M2 spacing rule (exit $$status)"; exit 1; }
	printf '%s\n' 'source($$in_gds)' 'report("stopping deck", $$report_file)' 'input(20, 0).no_such_check' \
	  > $(COMPACT_DRC_BAD_DIR)/stopping_deck.drc
	$(KLAYOUT_PYTHON) checks/window_drc.py --deck $(COMPACT_DRC_BAD_DIR)/stopping_deck.drc --halo $(WINDOW_DRC_HALO) \
	  --threads $(THREADS) $(window_drc_cells) --gds $(COMPACT_PNR)/labasa_pnc.gds --def $(COMPACT_PNR)/labasa_pnc.def \
	  --window $(COMPACT_DRC_BAD_WINDOW) --out $(COMPACT_DRC_BAD_DIR)/window_stopping; \
	status=$$?; \
	[ $$status -eq 1 ] && grep -q '^($(COMPACT_DRC_BAD_WINDOW)) final: the deck exited with' \
	  $(COMPACT_DRC_BAD_DIR)/window_stopping/window_drc.rpt || \
	  { echo "FAIL  compact-window-drc-bad: a deck that stopped with an error was not refused (exit $$status)"; exit 1; }
	@echo "PASS  compact-window-drc-bad: the lister refused 11 um windows, the M2 bar failed on window" \
	  "($(COMPACT_DRC_BAD_WINDOW)) naming M2 spacing, the same window of the derivative passed, the stopping deck failed"
