# ECO on the routed block, after views.mk

ECO_RESULTS ?= build/pnr_eco
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
# Options of the layout tool's own for hold repair come from the tools include
ECO_HOLD_OPTIONS ?=
ECO_ROUNDS ?= 2
export ECO_RESULTS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_OPTIONS ECO_ROUNDS

ECO_SETTINGS := setup $(ECO_SETUP_MARGIN) ps, hold $(ECO_HOLD_MARGIN) ps, hold repair options '$(ECO_HOLD_OPTIONS)', $(ECO_ROUNDS) rounds at most

.PHONY: eco eco-settings

# Rewritten only when a setting changes, so that a new one runs the ECO again
$(ECO_RESULTS)/settings.txt: eco-settings
	mkdir -p $(@D)
	echo "$(ECO_SETTINGS)" | cmp -s - $@ || echo "$(ECO_SETTINGS)" > $@

# An ECO that leaves an endpoint under its margin or a rule violation fails,
# and its database is removed so that make runs it again
$(ECO_RESULTS)/eco.odb: flow/eco.tcl flow/extract.tcl $(PNR_CORNERS) $(PNR_COMMON) $(PNR_CONSTRAINTS) $(ECO_RESULTS)/settings.txt \
  $(PNR_RESULTS)/final.odb
	$(PNR_RUN) -log $(ECO_RESULTS)/eco.log flow/eco.tcl || { rm -f $@; exit 1; }
	cat $(ECO_RESULTS)/eco.rpt

# Also written: eco.def, eco.v, eco.rpt and the parasitics of both corners
$(addprefix $(ECO_RESULTS)/,eco.def eco.v eco.rpt eco_slow.spef eco_fast.spef): $(ECO_RESULTS)/eco.odb ;

eco: $(ECO_RESULTS)/eco.odb
