# Checks of a metal-only release, included by the Makefile after flow/spares.mk.
# The layouts are read where they stand and are no prerequisites here, so that
# a check never starts a layout build.

.PHONY: mask-layers mask-layers-bad window-drc window-drc-bad

# Mask layers against the release before
MASK_BEFORE ?= build/spares/pnr/labasa_pnc.gds
MASK_AFTER ?= build/metal/pnr/labasa_pnc.gds
MASK_REPORT ?= build/metal/checks/mask_layers.rpt
MASK_ALLOWED ?= M1 M2 M3 M4 V1 V2 V3

mask_layers_run = $(KLAYOUT_PYTHON) checks/mask_layers.py --lyt $(KIT)/KLayout/asap7.lyt --lyp $(KIT)/KLayout/asap7.lyp \
  --allowed $(MASK_ALLOWED) --threads $(THREADS) --before $(1) --after $(2) --report $(3)

mask-layers:
	$(call mask_layers_run,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_REPORT))

# The kit's DRC deck on the changed windows that sign-off's draws left out.
# A clip cuts the shapes at its edge, and the cut pieces break width and
# enclosure rules, so half a micron of layout around each window is checked
# too and only violations that touch the window count. WINDOW_DRC_REF may name
# several layouts: a violation that any of them has is not new. Kit cells that
# replaced filler bring their own violations, so a violation inside one placed
# cell that the deck also reports on the cell's master alone, at the same place,
# is listed as the cell's own and is not new either.
WINDOW_DRC_GDS ?= build/metal/pnr/labasa_pnc.gds
WINDOW_DRC_DEF ?= build/metal/pnr/labasa_pnc.def
WINDOW_DRC_REF ?= build/pnr/labasa_pnc.gds
WINDOW_DRC_LIST ?= checks/drc_unsampled_windows.txt
WINDOW_DRC_DIR ?= build/metal/checks/window_drc
WINDOW_DRC_HALO ?= 0.5

window_drc_cells = $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --cell-gds ,$(CELL_GDS))
window_drc_run = $(KLAYOUT_PYTHON) checks/window_drc.py --deck $(KIT)/drc/asap7.lydrc --halo $(WINDOW_DRC_HALO) \
  --threads $(THREADS) $(addprefix --reference ,$(WINDOW_DRC_REF)) $(window_drc_cells) --gds $(1) --def $(2) $(3) \
  --out $(4)

window-drc:
	$(call window_drc_run,$(WINDOW_DRC_GDS),$(WINDOW_DRC_DEF),--windows $(WINDOW_DRC_LIST),$(WINDOW_DRC_DIR))

# Bad inputs: copies of release 1.3's GDS with one shape added
METAL_BAD_DIR ?= build/metal_checks
METAL_BAD_GDS ?= $(SPARE_PNR)/labasa_pnc.gds
METAL_BAD_DEF ?= $(SPARE_PNR)/labasa_pnc.def
METAL_BAD_WINDOW ?= 10,5

metal_bad_inputs = mkdir -p $(METAL_BAD_DIR) && \
  $(KLAYOUT_PYTHON) checks/make_bad_inputs.py --lyt $(KIT)/KLayout/asap7.lyt --metal-gds $(METAL_BAD_GDS) \
    --metal-def $(METAL_BAD_DEF) --metal-window $(METAL_BAD_WINDOW) --out $(METAL_BAD_DIR)

# A square on M5 must fail and name M5, one on M3 must pass and list M3
mask-layers-bad:
	$(metal_bad_inputs)
	$(call mask_layers_run,$(METAL_BAD_GDS),$(METAL_BAD_DIR)/mask_m5.gds,$(METAL_BAD_DIR)/mask_m5.rpt); \
	status=$$?; \
	[ $$status -eq 1 ] && grep -q '^FAIL .* M5 (' $(METAL_BAD_DIR)/mask_m5.rpt || \
	  { echo "FAIL  mask-layers-bad: the M5 square was not refused (exit $$status)"; exit 1; }
	$(call mask_layers_run,$(METAL_BAD_GDS),$(METAL_BAD_DIR)/mask_m3.gds,$(METAL_BAD_DIR)/mask_m3.rpt); \
	status=$$?; \
	[ $$status -eq 0 ] && grep -q '^layers differing: 1: M3 (' $(METAL_BAD_DIR)/mask_m3.rpt || \
	  { echo "FAIL  mask-layers-bad: the M3 square was not passed and listed alone (exit $$status)"; exit 1; }
	@echo "PASS  mask-layers-bad: the M5 square failed naming M5, the M3 square passed with M3 listed"

# The M2 bar's window must fail naming an M2 spacing rule, while the same
# window of the unchanged GDS passes. A deck that stops with an error must fail
# too, although it leaves a report behind, and so must one that stops only on
# the masters drawn alone.
window-drc-bad:
	$(metal_bad_inputs)
	$(call window_drc_run,$(METAL_BAD_GDS),$(METAL_BAD_DEF),--window $(METAL_BAD_WINDOW),$(METAL_BAD_DIR)/window_base); \
	status=$$?; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(METAL_BAD_DIR)/window_base/window_drc.rpt)" = "WINDOW DRC PASS" ] || \
	  { echo "FAIL  window-drc-bad: window ($(METAL_BAD_WINDOW)) of the unchanged GDS does not pass (exit $$status)"; exit 1; }
	$(call window_drc_run,$(METAL_BAD_DIR)/window_m2.gds,$(METAL_BAD_DEF),--window $(METAL_BAD_WINDOW),$(METAL_BAD_DIR)/window_m2); \
	status=$$?; \
	[ $$status -eq 1 ] && [ "$$(tail -n 1 $(METAL_BAD_DIR)/window_m2/window_drc.rpt)" = "WINDOW DRC FAIL" ] && \
	  grep -q '^($(METAL_BAD_WINDOW)) M2\.S\.' $(METAL_BAD_DIR)/window_m2/window_drc.rpt || \
	  { echo "FAIL  window-drc-bad: the M2 bar was not refused by an M2 spacing rule (exit $$status)"; exit 1; }
	printf '%s\n' 'source($$in_gds)' 'report("stopping deck", $$report_file)' 'input(20, 0).no_such_check' \
	  > $(METAL_BAD_DIR)/stopping_deck.drc
	$(KLAYOUT_PYTHON) checks/window_drc.py --deck $(METAL_BAD_DIR)/stopping_deck.drc --halo $(WINDOW_DRC_HALO) \
	  --threads $(THREADS) $(addprefix --reference ,$(WINDOW_DRC_REF)) $(window_drc_cells) --gds $(METAL_BAD_GDS) \
	  --def $(METAL_BAD_DEF) --window $(METAL_BAD_WINDOW) --out $(METAL_BAD_DIR)/window_stopping; \
	status=$$?; \
	[ $$status -eq 1 ] && grep -q 'the deck exited with' $(METAL_BAD_DIR)/window_stopping/window_drc.rpt || \
	  { echo "FAIL  window-drc-bad: a deck that stopped with an error was not refused (exit $$status)"; exit 1; }
	printf '%s\n' 'source($$in_gds)' 'report("deck stopping on a master alone", $$report_file)' \
	  'source.cell_name == "labasa_pnc" || input(20, 0).no_such_check' > $(METAL_BAD_DIR)/stopping_alone.drc
	$(KLAYOUT_PYTHON) checks/window_drc.py --deck $(METAL_BAD_DIR)/stopping_alone.drc --halo $(WINDOW_DRC_HALO) \
	  --threads $(THREADS) $(addprefix --reference ,$(WINDOW_DRC_REF)) $(window_drc_cells) --gds $(METAL_BAD_GDS) \
	  --def $(METAL_BAD_DEF) --window $(METAL_BAD_WINDOW) --out $(METAL_BAD_DIR)/window_stopping_alone; \
	status=$$?; \
	[ $$status -eq 1 ] && grep -q '^($(METAL_BAD_WINDOW)) .* alone: the deck exited with' \
	  $(METAL_BAD_DIR)/window_stopping_alone/window_drc.rpt && \
	  ! grep -q '^($(METAL_BAD_WINDOW)) \(final\|reference\):' $(METAL_BAD_DIR)/window_stopping_alone/window_drc.rpt || \
	  { echo "FAIL  window-drc-bad: a deck that stopped on the masters alone was not refused (exit $$status)"; exit 1; }
	@echo "PASS  window-drc-bad: the M2 bar failed on its window naming M2 spacing, the unchanged window passed," \
	  "the stopping decks failed"
