SYNTH_DIR := build/synth
RTL := rtl/awa_pkg.sv $(filter-out rtl/awa_pkg.sv,$(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include verify/verify.mk
include verify/equiv.mk
-include eco/eco.mk

# every level from synthesis to the hand-off views
.DEFAULT_GOAL := all
.PHONY: all signoff
all: views eco-views

# the project's own checks of both layouts, then the sign-off command on each level
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: all
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

# A report for the run records, not a check: the two worst setup paths at SS in the last sign-off run of each
# level, with the delay cells that each still carries
.PHONY: signoff-paths
signoff-paths:
	for level in awa awa_eco; do \
	  python3 flow/signoff_paths.py 2 build/signoff/$$level/timing/func/SS/setup.rpt build/signoff/$$level/timing/shift/SS/setup.rpt || exit 1; \
	done

.PHONY: synth
synth: $(SYNTH_DIR)/paths.txt

$(SYNTH_DIR)/awa.v: $(RTL) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/paths.txt: $(SYNTH_DIR)/awa.v tools/synth_paths.tcl
	SYNTH_DIR=$(SYNTH_DIR) $(PNR_RUN) tools/synth_paths.tcl > $(SYNTH_DIR)/paths.log 2>&1 || (tail -20 $(SYNTH_DIR)/paths.log; exit 1)
	sed -n '4,20p' $@

.PHONY: ci
ci:
	bash scripts/ci.sh

# four-state runs of the testbench in the team's simulator
SIM_DIR := build/sim
SIM_TESTS ?= hash errors core_reset
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	@for test in $(SIM_TESTS); do \
	  $(SIM_RUN) $(DESIGN_FILES) tb/models/*.sv $(CELL_MODELS) tb/awa_ref.sv tb/awa_tb.sv --top awa_tb +test=$$test +period_ns=0.952 > $(SIM_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$test.log)" = "BENCH PASS" ]; then echo "pass $$test"; else echo "FAIL $$test"; tail -5 $(SIM_DIR)/$$test.log; exit 1; fi; \
	done
