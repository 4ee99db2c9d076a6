ECO_DIR := build/eco
ECO_START ?= $(FLOW_DIR)/6_final.odb
ECO_START_DEF ?= $(basename $(ECO_START)).def
ECO_THREADS := 4
ECO_RUN = $(PNR_RUN)
ECO_ENV = FLOW_BUILD=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(FLOW_SDC)
ECO_SETUP := $(ECO_DIR)/banned.txt $(ECO_DIR)/replacements.tcl $(ECO_DIR)/kit_update.rules $(ECO_DIR)/kit_update_rc.tcl

.PHONY: eco eco-setup eco-check eco-check-selftest

# The stage's figures were taken at four threads, at which its runs repeat exactly.
$(ECO_SETUP) $(ECO_DIR)/awa_eco.odb eco-check-selftest: PNR_THREADS := $(ECO_THREADS)
eco: $(ECO_DIR)/awa_eco.gds
eco-setup: $(ECO_SETUP)

# banned cells, their replacements and the kit update's wire capacitance, from the installed kit
$(ECO_SETUP) &: eco/setup.tcl eco/settings.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(ECO_RUN) eco/setup.tcl > $(ECO_DIR)/setup.log 2>&1 || (tail -20 $(ECO_DIR)/setup.log; exit 1)

$(ECO_DIR)/awa_eco.odb: $(ECO_START) eco/eco.tcl $(ECO_SETUP) $(FLOW_COMMON) $(PNR_HOOKS)
	$(ECO_ENV) ECO_START=$(ECO_START) $(ECO_RUN) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -20 $(ECO_DIR)/eco.log; exit 1)

# streamed by the flow's script, which reads 6_final.def in its build folder
$(ECO_DIR)/awa_eco.gds: $(ECO_DIR)/awa_eco.odb flow/gds.py
	mkdir -p $(ECO_DIR)/gds
	ln -sf ../awa_eco.def $(ECO_DIR)/gds/6_final.def
	FLOW_BUILD=$(ECO_DIR)/gds FLOW_PLATFORM=$(FLOW_PLATFORM) klayout -zz -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	mv $(ECO_DIR)/gds/6_final.gds $@

# banned cells, macros, pins and outline, and the added cell area, against the frozen layout
eco-check: $(ECO_DIR)/awa_eco.odb
	FLOW_PLATFORM=$(FLOW_PLATFORM) python3 eco/check.py $(ECO_START_DEF) $(ECO_DIR)/awa_eco.def $(ECO_DIR)/banned.txt

# Each check must fail on a copy of the ECO layout with one fault of its own kind, and the setup must
# refuse a remap of OAI322 with two pins swapped.
ECO_CHECK_CASES := banned macros pins area
eco-check-selftest: $(ECO_DIR)/awa_eco.odb
	mkdir -p $(ECO_DIR)/selftest
	sed 's/OAI221xp5 {A1 B1 A2 B2 B1 C1 B2 C2 C n1 Y Y}/OAI221xp5 {A1 B1 A2 C2 B1 C1 B2 B2 C n1 Y Y}/' eco/settings.tcl > $(ECO_DIR)/selftest/settings.tcl
	@if FLOW_BUILD=$(ECO_DIR)/selftest FLOW_THREADS=$(ECO_THREADS) ECO_SETTINGS=$(ECO_DIR)/selftest/settings.tcl \
	  $(ECO_RUN) eco/setup.tcl > $(ECO_DIR)/selftest/setup.log 2>&1; then \
	  echo "selftest remap: the setup took a wrong remap"; exit 1; \
	fi; \
	grep -q "OAI322xp33.*differs at input code" $(ECO_DIR)/selftest/setup.log || { echo "selftest remap: no difference reported"; tail -5 $(ECO_DIR)/selftest/setup.log; exit 1; }; \
	echo "selftest remap: failed as expected"; grep -m 1 "differs at input code" $(ECO_DIR)/selftest/setup.log
	python3 eco/check_mutate.py $(ECO_DIR)/awa_eco.def $(ECO_DIR)/selftest
	@for case in $(ECO_CHECK_CASES); do \
	  log=$(ECO_DIR)/selftest/$$case.log; \
	  if FLOW_PLATFORM=$(FLOW_PLATFORM) python3 eco/check.py $(ECO_START_DEF) $(ECO_DIR)/selftest/$$case.def $(ECO_DIR)/banned.txt > $$log 2>&1; then \
	    echo "selftest $$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$case:" $$log || { echo "selftest $$case: no FAIL $$case"; cat $$log; exit 1; }; \
	  echo "selftest $$case: failed as expected"; grep '^FAIL' $$log; \
	done

# the hand-off views of the ECO database, extracted with the kit update's rules
.PHONY: eco-views
ECO_VIEWS_DIR := $(ECO_DIR)/views
eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_FILES))
# the ECO database extracted as the frozen one, of which the kit update's parasitics are taken
$(ECO_DIR)/extract/6_final_kit_update.spef: $(ECO_DIR)/awa_eco.odb flow/extract.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_DIR)/extract
	FLOW_BUILD=$(ECO_DIR)/extract CLOCK_DEF=$(ECO_DIR)/awa_eco.def FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(ECO_DIR)/extract/extract.log 2>&1 || (tail -20 $(ECO_DIR)/extract/extract.log; exit 1)

$(eval $(call views_rules,$(ECO_VIEWS_DIR),$(ECO_DIR)/awa_eco.odb,$(ECO_DIR)/awa_eco.gds,$(ECO_DIR)/extract/6_final_kit_update.spef,$(FLOW_COMMON)))

# hold at FF of the ECO database, on its views' parasitics
.PHONY: eco-clock-input-hold
eco-clock-input-hold: $(ECO_DIR)/clock_input_hold.txt
	cat $<
$(eval $(call clock_input_hold_rule,$(ECO_DIR)/clock_input_hold.txt,$(ECO_DIR)/awa_eco.odb,$(ECO_VIEWS_DIR)/awa.spef,$(ECO_VIEWS_DIR)/awa_FF.lib))

# the ECO's routed netlist against the synthesized one, which equiv-synth proves against the RTL, with the scan
# outputs left out on both sides as for the frozen layout
.PHONY: eco-equiv
ECO_EQUIV_NETLIST := $(EQUIV_DIR)/awa_eco.v
$(ECO_EQUIV_NETLIST): private PNR_THREADS := $(EQUIV_THREADS)
$(ECO_EQUIV_NETLIST): $(ECO_DIR)/awa_eco.odb verify/equiv_netlist.tcl
	mkdir -p $(EQUIV_DIR)
	FLOW_BUILD=$(ECO_DIR) FLOW_THREADS=$(EQUIV_THREADS) EQUIV_LAYOUT=$< EQUIV_NETLIST=$@ $(PNR_RUN) verify/equiv_netlist.tcl > $(EQUIV_DIR)/eco_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/eco_netlist.log; exit 1)

eco-equiv: $(ECO_EQUIV_NETLIST) $(SYNTH_DIR)/awa.v
	$(EQUIV_CHECK) --out $(EQUIV_DIR)/eco --netlist $< --golden-netlist $(SYNTH_DIR)/awa.v --drop-port scan_out

# the delay cells and the worst setup paths of the ECO layout, with the kit update's wires
.PHONY: eco-delay-cell-report
eco-delay-cell-report: $(ECO_DIR)/awa_eco.odb $(ECO_DIR)/extract/6_final_kit_update.spef
	$(call delay_cell_report,$(ECO_DIR)/awa_eco.odb,$(ECO_DIR)/extract/6_final_kit_update.spef,$(ECO_DIR))

# delay cells of the hold repair against the setup floor, on the ECO layout with the kit update's wires, extracted
# as for the clock checks
.PHONY: eco-hold-rule
eco-hold-rule: $(ECO_DIR)/awa_eco.odb $(ECO_DIR)/extract/6_final_kit_update.spef
	@for mode in $(LAYOUT_MODES); do \
	  FLOW_BUILD=$(ECO_DIR) FLOW_THREADS=4 FLOW_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_ODB=$(ECO_DIR)/awa_eco.odb \
	    CHECK_SPEF=$(ECO_DIR)/extract/6_final_kit_update.spef $(PNR) -no_init -no_splash -exit -threads 4 flow/check_hold_rule.tcl > $(ECO_DIR)/hold_rule_$$mode.log 2>&1 & \
	done; wait
	python3 flow/check_hold_rule.py signoff/pending $(foreach mode,$(LAYOUT_MODES),$(ECO_DIR)/hold_rule_$(mode).log)

# the sign-off power of the ECO level by class, kind and unit, as power-breakdown gives it for the frozen one
.PHONY: eco-power-breakdown
eco-power-breakdown: private PNR_THREADS := 4
eco-power-breakdown:
	$(call power_breakdown,$(or $(POWER_DIR),build/signoff/awa_eco),$(or $(POWER_OUT),$(or $(POWER_DIR),build/signoff/awa_eco)/power))
