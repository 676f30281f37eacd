# Sign-off's power sources from the layout's bumps, included by the Makefile

PNR_RESULTS ?= build/pnr
POWER_SOURCES ?= signoff/labasa_pnc.power.toml

# Run again, and commit the result, whenever the floorplan or the grid moves
power-sources: $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def
	tclsh signoff/bumps.tcl $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def > $(PNR_RESULTS)/power_sources.toml
	mv $(PNR_RESULTS)/power_sources.toml $(POWER_SOURCES)

.PHONY: power-sources

# The committed sources must be those of the layout just built
check-power-sources: $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def
	tclsh signoff/bumps.tcl $(PNR_RESULTS)/bumps.txt $(PNR_RESULTS)/pdn.def > $(PNR_RESULTS)/power_sources_check.toml
	diff -q $(PNR_RESULTS)/power_sources_check.toml $(POWER_SOURCES)

.PHONY: check-power-sources
