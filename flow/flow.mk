FLOW_DIR := build/flow
FLOW_NETLIST ?= build/synth/awa.v
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl
OPENROAD ?= openroad

.PHONY: floorplan place picture check-floorplan check-floorplan-selftest clean-flow
.PHONY: cts route final gds clock-report eco-trial check-layout check-layout-selftest check-hold-rule check-hold-rule-selftest
floorplan: $(FLOW_DIR)/2_6_scan.odb
place: $(FLOW_DIR)/3_place.odb
picture: $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.png $(FLOW_DIR)/layout.png
gds: $(FLOW_DIR)/6_final.gds
clock-report: $(FLOW_DIR)/clock_report.pass
eco-trial: $(FLOW_DIR)/eco_trial.txt

# one database a stage, each stage restarting from the one before
# $(1) database, $(2) script, $(3) inputs
define flow_stage
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/$(2).log; exit 1)
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,2_2_macros,macros,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call flow_stage,2_3_pins,pins,$(FLOW_DIR)/2_2_macros.odb))
$(eval $(call flow_stage,2_4_taps,taps,$(FLOW_DIR)/2_3_pins.odb))
$(eval $(call flow_stage,2_5_pdn,pdn,$(FLOW_DIR)/2_4_taps.odb))
$(eval $(call flow_stage,2_6_scan,scan_swap,$(FLOW_DIR)/2_5_pdn.odb))
$(eval $(call flow_stage,3_1_stitch,scan_stitch,$(FLOW_DIR)/2_6_scan.odb))
$(eval $(call flow_stage,3_place,place,$(FLOW_DIR)/3_1_stitch.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,4_cts,cts,$(FLOW_DIR)/3_place.odb))
$(eval $(call flow_stage,5_route,route,$(FLOW_DIR)/4_cts.odb))
$(eval $(call flow_stage,5_2_clock_slew,clock_slew_eco,$(FLOW_DIR)/5_route.odb))
$(eval $(call flow_stage,6_final,finish,$(FLOW_DIR)/5_2_clock_slew.odb))

# stream out from the final DEF, with the kit's cells and layer map read in place
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	FLOW_BUILD=$(FLOW_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM) klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.odb flow/final_picture.tcl
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/final_picture.log; exit 1)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_final.odb flow/layout_picture.tcl
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/layout_picture.log; exit 1)

# the routed layout's parasitics, extracted once for the clock checks
FLOW_SPEF := $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_kit_update.spef
$(FLOW_SPEF) &: $(FLOW_DIR)/6_final.odb flow/extract.tcl $(FLOW_COMMON)
	FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(FLOW_DIR)/extract.log 2>&1 || (tail -20 $(FLOW_DIR)/extract.log; exit 1)

# latency and skew of clk at each corner, also with the kit update's wire capacitance
# The tables stay when a bound fails, so each check's target is a stamp written only on a pass.
$(FLOW_DIR)/clock_report.pass: $(FLOW_DIR)/6_final.odb $(FLOW_SPEF) flow/clock_report.tcl $(FLOW_COMMON)
	rm -f $@
	FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -no_splash -exit flow/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/clock_report.log || tail -20 $(FLOW_DIR)/clock_report.log; \
	if [ $$status -eq 0 ]; then touch $@; fi; exit $$status

# slew at every pin of the clk and hclk trees, in each mode at each corner
.PHONY: clock-slew clock-report-selftest clock-slew-selftest
CLOCK_MODES := constraints/func.sdc constraints/shift.sdc
clock-slew: $(FLOW_DIR)/clock_slew.pass
$(FLOW_DIR)/clock_slew.pass: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/clock_slew.tcl $(FLOW_COMMON) $(CLOCK_MODES)
	rm -f $@
	@status=0; for sdc in $(CLOCK_MODES); do \
	  mode=$$(basename $$sdc .sdc); \
	  FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$$sdc $(OPENROAD) -no_init -no_splash -exit flow/clock_slew.tcl > $(FLOW_DIR)/clock_slew_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(FLOW_DIR)/clock_slew_$$mode.log || { tail -20 $(FLOW_DIR)/clock_slew_$$mode.log; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then touch $@; fi; exit $$status

# Each clock check must fail on a bound of 1 ps, read on the tree stage's layout.
clock-report-selftest clock-slew-selftest: clock-%-selftest: $(FLOW_DIR)/4_cts.odb
	mkdir -p $(FLOW_DIR)/selftest
	@log=$(FLOW_DIR)/selftest/clock_$*.log; \
	if FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) CLOCK_DEF=$(FLOW_DIR)/4_cts.def CLOCK_SKEW_MAX=1 CLOCK_SLEW_MAX=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/clock_$*.tcl > $$log 2>&1; then \
	  echo "selftest clock_$*: passed a bound of 1 ps"; exit 1; \
	fi; \
	grep -q '^FAIL' $$log || { echo "selftest clock_$*: no FAIL line"; tail -5 $$log; exit 1; }; \
	echo "selftest clock_$*: failed as expected"; grep -m 2 '^FAIL' $$log

# banned cells of the kit update in the routed design
$(FLOW_DIR)/eco_trial.txt: $(FLOW_DIR)/6_final.odb flow/eco_trial.py flow/lef_cells.py
	FLOW_BUILD=$(FLOW_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM) python3 flow/eco_trial.py > $(FLOW_DIR)/eco_trial.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_trial.log; exit 1)
	cat $@

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	FLOW_BUILD=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOW_BUILD=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/3_place.def $(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_floorplan.log || tail -5 $(FLOW_DIR)/check_floorplan.log; exit $$status

# The check must fail on a copy with one bank turned and on one with a port A pin moved east.
CHECK_CASES := turned_macro:macro_orientation moved_pin:pins
check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	mkdir -p $(FLOW_DIR)/selftest
	@for entry in $(CHECK_CASES); do \
	  case=$${entry%%:*}; expected=$${entry##*:}; \
	  FLOW_BUILD=$(FLOW_DIR) CHECK_CASE=$$case $(PNR_RUN) flow/check_floorplan_mutate.tcl > $(FLOW_DIR)/selftest/$$case.mutate.log 2>&1 || { echo "selftest $$case: copy not written"; exit 1; }; \
	  if FLOW_BUILD=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/selftest/$$case.def $(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_DIR)/selftest/$$case.log 2>&1; then \
	    echo "selftest $$case: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expected:" $(FLOW_DIR)/selftest/$$case.log || { echo "selftest $$case: no FAIL $$expected"; tail -5 $(FLOW_DIR)/selftest/$$case.log; exit 1; }; \
	  echo "selftest $$case: failed as expected"; grep '^FAIL' $(FLOW_DIR)/selftest/$$case.log; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/selftest

# the README's picture, scaled down from the placement picture
doc/images/place.png: $(FLOW_DIR)/place.png
	convert $< -resize 800x -colors 64 $@

# the routed layout in each mode: constraints, endpoints, macros, supplies, wiring, router violations, slack
LAYOUT_MODES := func shift
check-layout: $(FLOW_DIR)/6_final.odb
	@for mode in $(LAYOUT_MODES); do \
	  FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode \
	    $(PNR) -no_init -no_splash -exit -threads 4 flow/check_layout.tcl > $(FLOW_DIR)/check_layout_$$mode.log 2>&1 & \
	done; wait
	python3 flow/check_layout.py signoff/pending $(FLOW_DIR)/route_drc_check.rpt \
	  $(foreach mode,$(LAYOUT_MODES),$(FLOW_DIR)/check_layout_$(mode).log)

# The check must fail on a copy with a macro overlap, a cell off its supply, a net without wire, a router
# violation and faulty constraints, each under its own item.
LAYOUT_SELFTEST_FAILS := router constraints/func endpoints/func macros/func supplies/func wiring/func slack/setup/func/SS slack/hold/func/FF
check-layout-selftest: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/selftest
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=4 $(PNR_RUN) flow/check_layout_mutate.tcl > $(FLOW_DIR)/selftest/layout_mutate.log 2>&1 || { tail -5 $(FLOW_DIR)/selftest/layout_mutate.log; exit 1; }
	echo "[0] violation type: Short" > $(FLOW_DIR)/selftest/route_drc_bad.rpt
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=flow/check_layout_bad.sdc CHECK_MODE=func CHECK_ODB=$(FLOW_DIR)/selftest/6_final_bad.odb \
	  $(PNR) -no_init -no_splash -exit -threads 4 flow/check_layout.tcl > $(FLOW_DIR)/selftest/layout_bad.log 2>&1 || true
	@if python3 flow/check_layout.py /dev/null $(FLOW_DIR)/selftest/route_drc_bad.rpt $(FLOW_DIR)/selftest/layout_bad.log > $(FLOW_DIR)/selftest/layout_verdict.txt; then \
	  echo "selftest layout: the check passed a bad layout"; exit 1; \
	fi
	@for item in $(LAYOUT_SELFTEST_FAILS); do \
	  grep -q "^FAIL $$item:" $(FLOW_DIR)/selftest/layout_verdict.txt || { echo "selftest layout: no FAIL $$item"; cat $(FLOW_DIR)/selftest/layout_verdict.txt; exit 1; }; \
	done
	@echo "selftest layout: failed as expected"; grep '^FAIL' $(FLOW_DIR)/selftest/layout_verdict.txt

# delay cells of the hold repair against the setup floor, on the routed layout in each mode with the clock checks'
# parasitics
check-hold-rule: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	@for mode in $(LAYOUT_MODES); do \
	  FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_ODB=$(FLOW_DIR)/6_final.odb \
	    CHECK_SPEF=$(FLOW_DIR)/6_final.spef $(PNR) -no_init -no_splash -exit -threads 4 flow/check_hold_rule.tcl > $(FLOW_DIR)/hold_rule_$$mode.log 2>&1 & \
	done; wait
	python3 flow/check_hold_rule.py signoff/pending $(foreach mode,$(LAYOUT_MODES),$(FLOW_DIR)/hold_rule_$(mode).log)

# The check must fail on a copy with a delay cell put back before the end of the worst setup path.
check-hold-rule-selftest: PNR_THREADS := 4
check-hold-rule-selftest: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	mkdir -p $(FLOW_DIR)/selftest
	FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=constraints/func.sdc CHECK_COPY=$(FLOW_DIR)/selftest/6_final_delay.odb \
	  $(PNR_RUN) flow/check_hold_rule_mutate.tcl > $(FLOW_DIR)/selftest/hold_rule_mutate.log 2>&1 || { tail -5 $(FLOW_DIR)/selftest/hold_rule_mutate.log; exit 1; }
	FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=constraints/func.sdc CHECK_MODE=func CHECK_ODB=$(FLOW_DIR)/selftest/6_final_delay.odb \
	  CHECK_SPEF=$(FLOW_DIR)/6_final.spef $(PNR_RUN) flow/check_hold_rule.tcl > $(FLOW_DIR)/selftest/hold_rule_func.log 2>&1 || true
	@if python3 flow/check_hold_rule.py /dev/null $(FLOW_DIR)/selftest/hold_rule_func.log > $(FLOW_DIR)/selftest/hold_rule_verdict.txt; then \
	  echo "selftest hold rule: the check passed a bad layout"; exit 1; \
	fi
	@grep -q "^FAIL hold_rule/func/bad_delay" $(FLOW_DIR)/selftest/hold_rule_verdict.txt || { echo "selftest hold rule: no FAIL for the cell put back"; cat $(FLOW_DIR)/selftest/hold_rule_verdict.txt; exit 1; }
	@echo "selftest hold rule: failed as expected"; grep '^FAIL' $(FLOW_DIR)/selftest/hold_rule_verdict.txt

# A report, not a check: the delay cells by master with their area, and the two worst setup paths at SS in each
# mode with the delay cells that they carry, on the clock checks' extraction. $(1) database, $(2) parasitics,
# $(3) output folder
define delay_cell_report
	@for mode in $(LAYOUT_MODES); do \
	  FLOW_BUILD=$(3) FLOW_THREADS=4 FLOW_SDC=constraints/$$mode.sdc REPORT_MODE=$$mode REPORT_ODB=$(1) REPORT_SPEF=$(2) \
	    $(PNR) -no_init -no_splash -exit -threads 4 flow/delay_cell_report.tcl > $(3)/delay_cells_$$mode.log 2>&1 \
	    || { tail -5 $(3)/delay_cells_$$mode.log; exit 1; }; \
	  grep -E '^(DELAY_CELLS|MASTER|PATH|  )' $(3)/delay_cells_$$mode.log; \
	done
endef

.PHONY: delay-cell-report
delay-cell-report: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	$(call delay_cell_report,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final.spef,$(FLOW_DIR))

# hand-off views, SLVT share and utilization
include flow/views.mk

# hold at FF: register to register against the transition at the clk pin, the clock arrival at the port
# registers against the port budgets' mean, and the input ports' hold against the FF view's
# $(1) report, $(2) database, $(3) parasitics, $(4) FF view
.PHONY: clock-input-hold
define clock_input_hold_rule
$(1): $(2) $(3) $(4) flow/clock_input_hold.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	FLOW_BUILD=$(dir $(1)) FLOW_THREADS=4 FLOW_SDC=$(FLOW_SDC) HOLD_DEF=$(basename $(2)).def HOLD_SPEF=$(3) HOLD_LIBERTY=$(4) \
	  HOLD_REPORT=$(1) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/clock_input_hold.tcl > $(basename $(1)).log 2>&1 || (tail -20 $(basename $(1)).log; exit 1)
endef

clock-input-hold: $(FLOW_DIR)/clock_input_hold.txt
	cat $<
$(eval $(call clock_input_hold_rule,$(FLOW_DIR)/clock_input_hold.txt,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final.spef,$(VIEWS_DIR)/awa_FF.lib))

# the README's picture of the routed layout
doc/images/final.png: $(FLOW_DIR)/final.png
	convert $< -resize 800x -colors 64 $@

# the README's picture of the macros, cells and upper clock tree
doc/images/layout.png: $(FLOW_DIR)/layout.png
	convert $< -resize 800x -colors 64 $@

# A report, not a check: the sign-off power of one level by class, kind and unit. POWER_DIR points it at
# another sign-off folder and POWER_OUT elsewhere than that folder's power/, for a build that must stay as it is.
# $(1) sign-off folder, $(2) output folder
define power_breakdown
	@test -f $(1)/layout/final.odb || { echo "error: $(1)/layout/final.odb is missing"; exit 1; }
	mkdir -p $(2)
	FLOW_BUILD=$(2) FLOW_THREADS=4 POWER_ODB=$(1)/layout/final.odb POWER_FANOUT=$(2)/fanout.tsv \
	  $(PNR_RUN) flow/power_breakdown.tcl > $(2)/power_breakdown.log 2>&1 || { tail -5 $(2)/power_breakdown.log; exit 1; }
	python3 flow/power_breakdown.py --out $(2)/breakdown.txt $(1) $(2)/fanout.tsv
endef

.PHONY: power-breakdown
power-breakdown: private PNR_THREADS := 4
power-breakdown:
	$(call power_breakdown,$(or $(POWER_DIR),build/signoff/awa),$(or $(POWER_OUT),$(or $(POWER_DIR),build/signoff/awa)/power))

# A report, not a check: each SRAM clock gate beside its pin, with its enable's slack against the macro pin's
.PHONY: sram-gate-report
sram-gate-report: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=constraints/func.sdc REPORT_ODB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final.spef \
	  $(PNR) -no_init -no_splash -exit -threads 4 flow/sram_gate_report.tcl > $(FLOW_DIR)/sram_gates.log 2>&1 || { tail -5 $(FLOW_DIR)/sram_gates.log; exit 1; }
	sed -n '/^macro /,$$p' $(FLOW_DIR)/sram_gates.log
