SYNTH_DIR := build/synth
RTL := rtl/awa_pkg.sv $(filter-out rtl/awa_pkg.sv,$(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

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
