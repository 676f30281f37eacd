# Sign-off's power sources from the layout's bumps, included by the Makefile

PNR_RESULTS ?= build/pnr

# Run again, and commit the result, whenever the floorplan or the grid moves
power-sources: $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def
	tclsh signoff/bumps.tcl $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def > build/power_sources.toml
	mv build/power_sources.toml signoff/labasa_pnc.power.toml

.PHONY: power-sources

# The committed sources must be those of the layout just built
check-power-sources: $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def
	tclsh signoff/bumps.tcl $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def > build/power_sources_check.toml
	diff -q build/power_sources_check.toml signoff/labasa_pnc.power.toml

.PHONY: check-power-sources
