# Tool commands and the synthesis and equivalence rules, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad

# laypnr's own timer settings for every layout session
export PNR_TOOL_SETTINGS := tools/pnr_settings.tcl

THREADS ?= 8

# Four-state simulation: files list, top, seed, plusargs
sim_run = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# A top-level parameter for sim_run's plusargs: name, value
sim_param = -G $(1)=$(2)

# The same for a netlist on the kit's cell models: zero delay, no timing checks
gate_sim_run = $(SIM) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) --seed $(3) $(4)

comma := ,
empty :=
space := $(empty) $(empty)

# Empty keeps the RTL's own FFT_PAR
FFT_PAR ?=

# Slow corner; the first file sets ps and fF, the macros come last
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBERTY := $(KIT_LIBERTY)/fakeram_256x64.lib $(KIT_LIBERTY)/fakeram7_256x256.lib
slow_cells = $(KIT_LIBERTY)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

# Synthesis maps onto LVT and SLVT; layout repair may add RVT
SLOW_LIBERTY := $(call slow_cells,LVT) $(call slow_cells,SLVT) $(MACRO_LIBERTY)
EQ_LIBERTY := $(call slow_cells,LVT) $(call slow_cells,SLVT) $(call slow_cells,RVT) $(MACRO_LIBERTY)

SYNTH_RTL_DIR ?= rtl
RTL_FILES ?= $(wildcard $(SYNTH_RTL_DIR)/*.sv)

# Synthesis
SYNTH_DIR ?= build/synth

$(SYNTH_DIR)/labasa_pnc.v: tools/synth.tcl $(RTL_FILES) constraints/func.sdc constraints/common.sdc
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(if $(FFT_PAR),FFT_PAR=$(FFT_PAR)) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL_DIR=$(SYNTH_RTL_DIR) THREADS=$(THREADS) SYNTH_LIBERTY="$(SLOW_LIBERTY)" \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/labasa_pnc.v

# Cells and area at both parallelisms, for the choice of FFT_PAR
synth-sizes:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth FFT_PAR=4 SYNTH_DIR=build/synth/fft_par_4
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth FFT_PAR=8 SYNTH_DIR=build/synth/fft_par_8
	for par in 4 8; do \
	  printf "FFT_PAR=%s " $$par; \
	  grep -h "^cells\|^area" build/synth/fft_par_$$par/results.txt | tr '\n' ' '; \
	  echo; \
	done

# Equivalence of a netlist with the RTL, scan taken off both and scan_en held low.
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with copies of its inputs one level down. The netlist's copy also loses
# its pinless cells (taps), which have no Liberty.
EQ_DIR ?= build/eq/synth
EQ_NETLIST ?= $(SYNTH_DIR)/labasa_pnc.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_WALL_S ?= 3600

equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	$(SYNTH) ref --top labasa_pnc $(addprefix --lib ,$(EQ_LIBERTY)) $(if $(FFT_PAR),-G FFT_PAR=$(FFT_PAR)) \
	  --remove-port scan_out --findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $(RTL_FILES)
	perl -0pe 's{(module\s+labasa_pnc\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b//; "$$head$$ports$$tail"}e; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/; s/^[ \t]*[\w\$$]+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n//mg' \
	  $(EQ_NETLIST) > $(EQ_DIR)/inputs/netlist.v
	! grep -q "output.*\bscan_out\b" $(EQ_DIR)/inputs/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/inputs/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'labasa_pnc'"; \
	  echo "verilog_design2_top: 'labasa_pnc'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBERTY),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'fe_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml

# The same for the placed layout, the last netlist that CI builds
PNR_RESULTS ?= build/pnr

EQ_BUILD ?= build/eq

$(EQ_BUILD)/placed.v: $(PNR_RESULTS)/placed.odb
	mkdir -p $(EQ_BUILD)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQ_BUILD)/write_placed.tcl
	$(PNR) -no_init -no_splash -exit $(EQ_BUILD)/write_placed.tcl

equiv-placed: $(EQ_BUILD)/placed.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv EQ_NETLIST=$(EQ_BUILD)/placed.v EQ_DIR=$(EQ_BUILD)/placed

.PHONY: synth synth-sizes equiv equiv-placed

# The top-level bench in the four-state simulator, every run of design.json
BENCH_DIR ?= build/bench_sim
BENCH_DESIGN ?= design.json

sim-bench:
	mkdir -p $(BENCH_DIR)
	$(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print('\n'.join(d['files'] + ['-f tb/kit_cells.f'] + d['bench']['files']))" > $(BENCH_DIR)/files.f
	$(PYTHON) -c "import json; print('\n'.join(a.replace('+', '', 1).replace(' +', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	status=0; \
	for run in $$(cat $(BENCH_DIR)/runs.txt); do \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(call sim_run,$(BENCH_DIR)/files.f,pnc_tb,1,$$plusargs +period_ns=0.909) > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^$$' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run"; tail -n 5 $(BENCH_DIR)/$$run.log; status=1; fi; \
	done; \
	exit $$status

.PHONY: sim-bench

# laypnr's hold repair pads only the endpoints that miss the margin, in the route
# and ECO stages. By default it also pads some that meet it, against crosstalk,
# which sign-off does not time.
export HOLD_REPAIR_OPTIONS ?= -hold_missed_only
ECO_HOLD_OPTIONS ?= -hold_missed_only
