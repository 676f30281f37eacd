# Power of release 2.1 against release 2.0 by class and by macro, included by the Makefile

PYTHON ?= python3
GATED_BUILD ?= build/gated
BEFORE_SIGNOFF_DIR ?= build/signoff/labasa_pnc_compact
AFTER_SIGNOFF_DIR ?= build/signoff/labasa_pnc_compact_gated
POWER_TABLE ?= runs/release-2.1-power.txt
POWER_TABLE_LIMITS ?= signoff/labasa_pnc_compact.limits.toml
POWER_TABLE_BAD_DIR ?= $(GATED_BUILD)/checks/power_table_bad
POWER_TABLE_BAD_MACRO ?= u_front.u_store.u_ram_1.u_macro

.PHONY: gated-power-table gated-power-table-bad

# Reads the two sign-off folders as they stand and runs neither sign-off
gated-power-table: checks/power_table.py
	$(PYTHON) checks/power_table.py --before $(BEFORE_SIGNOFF_DIR) --after $(AFTER_SIGNOFF_DIR) \
	  --limits $(POWER_TABLE_LIMITS) --out $(POWER_TABLE)

# Copies of the before side's folder, each with one fault, must each be refused
# with its own message: a macro row taken out, a line cut short after its third
# field, one number of a line cut to three digits, and a power_mw 1 mW above the
# instances' sum
power_table_bad_cases := missing_macro short_line cut_number high_total

power_table_bad_run = $(PYTHON) checks/power_table.py --before $(BEFORE_SIGNOFF_DIR) --after $(POWER_TABLE_BAD_DIR)/$(1) \
  --limits $(POWER_TABLE_LIMITS) --out $(POWER_TABLE_BAD_DIR)/$(1).txt > $(POWER_TABLE_BAD_DIR)/$(1).log 2>&1; \
  status=$$?; \
  [ $$status -eq 1 ] && grep -q '^FAIL  power table: $(2)' $(POWER_TABLE_BAD_DIR)/$(1).log || \
  { echo "FAIL  gated-power-table-bad: $(3) was not refused (exit $$status)"; cat $(POWER_TABLE_BAD_DIR)/$(1).log; exit 1; }

power_table_instances := $(BEFORE_SIGNOFF_DIR)/power/instances.tsv

gated-power-table-bad: checks/power_table.py
	rm -rf $(POWER_TABLE_BAD_DIR)
	for case in $(power_table_bad_cases); do \
	  mkdir -p $(POWER_TABLE_BAD_DIR)/$$case/power && cp $(BEFORE_SIGNOFF_DIR)/report.json $(POWER_TABLE_BAD_DIR)/$$case/ || exit 1; \
	done
	awk -F'\t' -v name=$(POWER_TABLE_BAD_MACRO) '$$1 == name { found = 1; next } { print } END { exit !found }' \
	  $(power_table_instances) > $(POWER_TABLE_BAD_DIR)/missing_macro/power/instances.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$1 ~ /^clkbuf_/ { NF = 3; done = 1 } { print }' \
	  $(power_table_instances) > $(POWER_TABLE_BAD_DIR)/short_line/power/instances.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$1 ~ /^clkbuf_/ { $$3 = substr($$3, 1, 4); done = 1 } { print }' \
	  $(power_table_instances) > $(POWER_TABLE_BAD_DIR)/cut_number/power/instances.tsv
	cp $(power_table_instances) $(POWER_TABLE_BAD_DIR)/high_total/power/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1.0; \
	  json.dump(report, open(sys.argv[2], "w"))' $(BEFORE_SIGNOFF_DIR)/report.json $(POWER_TABLE_BAD_DIR)/high_total/report.json
	$(call power_table_bad_run,missing_macro,macro missing: $(POWER_TABLE_BAD_MACRO) is not in,the missing macro row)
	$(call power_table_bad_run,short_line,.*instances.tsv:[0-9]*: cannot read the line,the short line)
	$(call power_table_bad_run,cut_number,.*instances.tsv:[0-9]*: total .* is not the sum of its parts,the cut number)
	$(call power_table_bad_run,high_total,after: the classes add up to .* power_mw is,the raised power_mw)
	@echo "PASS  gated-power-table-bad: the missing macro row, the short line, the cut number and the raised" \
	  "power_mw were each refused"
