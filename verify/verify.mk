VERIFY_DIR := build/verif
VERIFY_ODB ?= $(FLOW_DIR)/6_final.odb
STITCH_REPORT ?= $(FLOW_DIR)/scan_chains.txt
VERIFY_NETLIST := $(VERIFY_DIR)/awa_final.v
VERIFY_CELLS := $(VERIFY_DIR)/cells.v
MACRO_MODELS := $(wildcard tb/models/*.sv)
SCAN_BENCH := tb/scan/awa_scan_tb.sv

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest open-hold open-hold-selftest coverage

# The netlist is written again on every call, because a prerequisite on the layout database would let make
# rebuild the layout flow here.
.PHONY: verify-netlist
$(VERIFY_NETLIST): PNR_THREADS = 4
$(VERIFY_NETLIST): verify/netlist.tcl verify-netlist
	mkdir -p $(VERIFY_DIR)
	@test -f $(VERIFY_ODB) || { echo "no layout $(VERIFY_ODB): run the layout flow first"; exit 1; }
	VERIFY_ODB=$(VERIFY_ODB) VERIFY_NETLIST=$@ $(PNR_RUN) verify/netlist.tcl > $(VERIFY_DIR)/netlist.log 2>&1 || (tail -20 $(VERIFY_DIR)/netlist.log; exit 1)

$(VERIFY_CELLS): verify/cell_models.py
	mkdir -p $(VERIFY_DIR)
	python3 verify/cell_models.py $@

# Chain lengths and inversions are traced from the netlist and checked against the stitch report, and the
# shift is simulated with them even when that check fails.
scan-shift: $(VERIFY_NETLIST) $(VERIFY_CELLS) $(SCAN_BENCH) verify/scan_chains.py
	mkdir -p $(VERIFY_DIR)/shift
	@python3 verify/scan_chains.py $(VERIFY_NETLIST) --stitch-report $(STITCH_REPORT) --table $(VERIFY_DIR)/chains.hex \
	  --report $(VERIFY_DIR)/chains.txt --orders $(VERIFY_DIR)/orders.txt > $(VERIFY_DIR)/chains.log 2>&1; \
	structure=$$?; cat $(VERIFY_DIR)/chains.log; \
	$(SIM_GATE_RUN) $(VERIFY_CELLS) $(MACRO_MODELS) $(VERIFY_NETLIST) $(SCAN_BENCH) --top awa_scan_tb \
	  +chains=$(VERIFY_DIR)/chains.hex > $(VERIFY_DIR)/shift/shift.log 2>&1; \
	status=$$?; grep '^chain' $(VERIFY_DIR)/shift/shift.log; grep '^mismatch' $(VERIFY_DIR)/shift/shift.log | head -5; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(VERIFY_DIR)/shift/shift.log; then grep '^SCAN PASS' $(VERIFY_DIR)/shift/shift.log; \
	else echo "FAIL scan-shift: simulation"; grep -E '^(SCAN|ERROR)' $(VERIFY_DIR)/shift/shift.log | head -3; exit 1; fi; \
	if [ $$structure -ne 0 ]; then echo "FAIL scan-shift: structure"; exit 1; fi

# The control copy must shift, and copies with two flops swapped or a scan input cut must not. Each copy has
# its clock gates' tied test enables joined to scan_en, so that the control can pass before the flow does so.
SCAN_CASES := none:pass swapped:fail cut:fail
scan-shift-selftest: $(VERIFY_NETLIST) $(VERIFY_CELLS) $(SCAN_BENCH) verify/scan_mutate.py verify/scan_chains.py
	mkdir -p $(VERIFY_DIR)/selftest
	@python3 verify/scan_chains.py $(VERIFY_NETLIST) --stitch-report $(STITCH_REPORT) --table $(VERIFY_DIR)/chains.hex \
	  --report $(VERIFY_DIR)/chains.txt --orders $(VERIFY_DIR)/orders.txt > $(VERIFY_DIR)/chains.log 2>&1; \
	grep -q '^chain 15 ' $(VERIFY_DIR)/chains.log || { echo "selftest: the chains of the netlist could not be traced"; exit 1; }; \
	for entry in $(SCAN_CASES); do \
	  fault=$${entry%%:*}; expected=$${entry##*:}; copy=$(VERIFY_DIR)/selftest/$$fault; \
	  python3 verify/scan_mutate.py $(VERIFY_NETLIST) $$copy.v --orders $(VERIFY_DIR)/orders.txt --gates --fault $$fault \
	    > $$copy.mutate.log 2>&1 || { echo "selftest $$fault: copy not written"; tail -5 $$copy.mutate.log; exit 1; }; \
	  sed 's/^/  /' $$copy.mutate.log; \
	  if python3 verify/scan_chains.py $$copy.v --stitch-report $(STITCH_REPORT) --table $$copy.hex \
	    --report $$copy.chains.txt > $$copy.chains.log 2>&1; then structure=pass; else structure=fail; fi; \
	  if $(SIM_GATE_RUN) $(VERIFY_CELLS) $(MACRO_MODELS) $$copy.v $(SCAN_BENCH) --top awa_scan_tb \
	    +chains=$(VERIFY_DIR)/chains.hex > $$copy.log 2>&1 && grep -q '^SCAN PASS' $$copy.log; then shift=pass; else shift=fail; fi; \
	  echo "selftest $$fault: structure $$structure, shift $$shift, expected $$expected"; \
	  grep -E '^FAIL' $$copy.chains.log | head -3; grep -E '^(SCAN|ERROR)' $$copy.log | head -3; \
	  if [ $$structure != $$expected ] || [ $$shift != $$expected ]; then echo "FAIL scan-shift-selftest: $$fault"; exit 1; fi; \
	done; echo "PASS scan-shift-selftest"

# four-state runs of the bench with the output checker bound into the top
FOUR_STATE_DIR := $(VERIFY_DIR)/four_state
FOUR_STATE_TESTS ?= workload core_reset port_reset ahb
FOUR_STATE_BENCH := tb/awa_ref.sv tb/awa_tb.sv tb/four_state/awa_four_state_check.sv tb/four_state/awa_four_state_bind.sv
FOUR_STATE_CASE := rtl/awa_log.sv:offer

# $(1) log, $(2) design files, $(3) more plusargs
define four_state_run
$(SIM_RUN) $(2) $(MACRO_MODELS) $(CELL_MODELS) $(FOUR_STATE_BENCH) --top awa_tb +test=$$test +period_ns=0.952 $(3) > $(1) 2>&1; \
status=$$?; grep -m 3 '^FOUR-STATE unknown' $(1); grep -E '^(BENCH (PASS|FAIL)$$|FOUR-STATE (PASS|FAIL))' $(1)
endef

# The synthesized netlist runs one test, cut at FOUR_STATE_NETLIST_CYCLES checks, so the bench's own verdict
# is not reached there.
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/awa.v
FOUR_STATE_NETLIST_TEST ?= core_reset
FOUR_STATE_NETLIST_CYCLES ?= 3000

four-state: $(VERIFY_CELLS)
	mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	for test in $(FOUR_STATE_TESTS); do \
	  log=$(FOUR_STATE_DIR)/$$test.log; \
	  $(call four_state_run,$$log,$(DESIGN_FILES)); \
	  if [ $$status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $$log || ! grep -q '^BENCH PASS' $$log; then echo "FAIL four-state rtl $$test"; failed=1; \
	  else echo "pass four-state rtl $$test"; fi; \
	done; \
	test -f $(FOUR_STATE_NETLIST) || { echo "FAIL four-state netlist: no $(FOUR_STATE_NETLIST), run synthesis first"; exit 1; }; \
	test=$(FOUR_STATE_NETLIST_TEST); log=$(FOUR_STATE_DIR)/netlist_$$test.log; \
	$(SIM_GATE_RUN) $(VERIFY_CELLS) $(MACRO_MODELS) $(FOUR_STATE_NETLIST) rtl/awa_pkg.sv $(FOUR_STATE_BENCH) --top awa_tb \
	  +test=$$test +period_ns=0.952 +four_state_cycles=$(FOUR_STATE_NETLIST_CYCLES) > $$log 2>&1; \
	status=$$?; grep -E '^FOUR-STATE' $$log | head -12; \
	if [ $$status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $$log; then echo "FAIL four-state netlist $$test"; failed=1; \
	else echo "pass four-state netlist $$test"; fi; \
	exit $$failed

# A copy of the RTL in which one control output's register has lost its reset must fail.
FOUR_STATE_SOURCE := rtl/awa_log.sv
FOUR_STATE_REGISTER := offer
FOUR_STATE_COPY := $(FOUR_STATE_DIR)/selftest/$(notdir $(FOUR_STATE_SOURCE))

four-state-selftest: verify/drop_reset.py
	mkdir -p $(FOUR_STATE_DIR)/selftest
	python3 verify/drop_reset.py $(FOUR_STATE_SOURCE) $(FOUR_STATE_COPY) --register $(FOUR_STATE_REGISTER)
	@test=core_reset; log=$(FOUR_STATE_DIR)/selftest/$$test.log; \
	$(call four_state_run,$$log,$(patsubst $(FOUR_STATE_SOURCE),$(FOUR_STATE_COPY),$(DESIGN_FILES)),+four_state_cycles=3000); \
	if grep -q '^FOUR-STATE FAIL .* unknown' $$log; then echo "PASS four-state-selftest: the copy without the reset of $(FOUR_STATE_REGISTER) failed"; \
	else echo "FAIL four-state-selftest: the copy without the reset of $(FOUR_STATE_REGISTER) passed"; exit 1; fi

# A directed bench of a lane-fitting OPEN's hold rules against a waiting current group, on the RTL. It must pass
# on the RTL and fail on a copy with each fault of the list.
OPEN_HOLD_DIR := $(VERIFY_DIR)/open_hold
OPEN_HOLD_BENCH := verify/awa_open_hold_tb.sv
OPEN_HOLD_FAULTS := verify/open_hold_faults.toml
OPEN_HOLD_NAMES = $(shell python3 -c "import sys, tomllib; print(' '.join(f['name'] for f in tomllib.load(open(sys.argv[1], 'rb'))['fault']))" $(OPEN_HOLD_FAULTS))

# $(1) log, $(2) design files
define open_hold_run
$(SIM_RUN) $(2) $(MACRO_MODELS) $(CELL_MODELS) $(OPEN_HOLD_BENCH) --top awa_open_hold_tb +period_ns=0.952 > $(1) 2>&1; \
status=$$?; grep -E '^(CHECK|BENCH)' $(1)
endef

open-hold: $(OPEN_HOLD_BENCH)
	mkdir -p $(OPEN_HOLD_DIR)
	@log=$(OPEN_HOLD_DIR)/rtl.log; \
	$(call open_hold_run,$$log,$(DESIGN_FILES)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then echo "PASS open-hold"; \
	else echo "FAIL open-hold"; tail -5 $$log; exit 1; fi

open-hold-selftest: $(OPEN_HOLD_BENCH) $(OPEN_HOLD_FAULTS) verify/apply_fault.py
	mkdir -p $(OPEN_HOLD_DIR)/selftest
	@names="$(OPEN_HOLD_NAMES)"; \
	test -n "$$names" || { echo "FAIL open-hold-selftest: no fault read from $(OPEN_HOLD_FAULTS)"; exit 1; }; \
	for fault in $$names; do \
	  files=$$(python3 verify/apply_fault.py $(OPEN_HOLD_FAULTS) $$fault $(OPEN_HOLD_DIR)/selftest/$$fault $(DESIGN_FILES)) \
	    || { echo "FAIL open-hold-selftest: $$fault not applied"; exit 1; }; \
	  log=$(OPEN_HOLD_DIR)/selftest/$$fault.log; \
	  $(call open_hold_run,$$log,$$files) | sed 's/^/  /'; \
	  if grep -q '^BENCH FAIL' $$log; then echo "selftest $$fault: the bench failed"; \
	  else echo "FAIL open-hold-selftest: the bench did not fail on $$fault"; tail -5 $$log; exit 1; fi; \
	done; echo "PASS open-hold-selftest"

# A directed bench of the hold on the index of the current group's failed granule at the cycles in which its retry
# falls due, on the RTL. It must pass on the RTL and fail on a copy with each fault of the list.
RETRY_HOLD_DIR := $(VERIFY_DIR)/retry_hold
RETRY_HOLD_BENCH := verify/awa_retry_hold_tb.sv
RETRY_HOLD_FAULTS := verify/retry_hold_faults.toml
RETRY_HOLD_NAMES = $(shell python3 -c "import sys, tomllib; print(' '.join(f['name'] for f in tomllib.load(open(sys.argv[1], 'rb'))['fault']))" $(RETRY_HOLD_FAULTS))

# $(1) log, $(2) design files
define retry_hold_run
$(SIM_RUN) $(2) $(MACRO_MODELS) $(CELL_MODELS) $(RETRY_HOLD_BENCH) --top awa_retry_hold_tb +period_ns=0.952 > $(1) 2>&1; \
status=$$?; grep -E '^(CHECK|BENCH FAIL [0-9]|BENCH PASS)' $(1)
endef

retry-hold: $(RETRY_HOLD_BENCH)
	mkdir -p $(RETRY_HOLD_DIR)
	@log=$(RETRY_HOLD_DIR)/rtl.log; \
	$(call retry_hold_run,$$log,$(DESIGN_FILES)); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then echo "PASS retry-hold"; \
	else echo "FAIL retry-hold"; grep '^BENCH FAIL' $$log | head -20; tail -5 $$log; exit 1; fi

retry-hold-selftest: $(RETRY_HOLD_BENCH) $(RETRY_HOLD_FAULTS) verify/apply_fault.py
	mkdir -p $(RETRY_HOLD_DIR)/selftest
	@names="$(RETRY_HOLD_NAMES)"; \
	test -n "$$names" || { echo "FAIL retry-hold-selftest: no fault read from $(RETRY_HOLD_FAULTS)"; exit 1; }; \
	for fault in $$names; do \
	  files=$$(python3 verify/apply_fault.py $(RETRY_HOLD_FAULTS) $$fault $(RETRY_HOLD_DIR)/selftest/$$fault $(DESIGN_FILES)) \
	    || { echo "FAIL retry-hold-selftest: $$fault not applied"; exit 1; }; \
	  log=$(RETRY_HOLD_DIR)/selftest/$$fault.log; \
	  $(call retry_hold_run,$$log,$$files) | sed 's/^/  /'; \
	  if grep -q '^BENCH FAIL' $$log; then echo "selftest $$fault: the bench failed"; \
	  else echo "FAIL retry-hold-selftest: the bench did not fail on $$fault"; tail -5 $$log; exit 1; fi; \
	done; echo "PASS retry-hold-selftest"

# line and branch coverage of the bench, by the sign-off command
COVERAGE_OUT ?= build/signoff/verif-cov
coverage:
	mkdir -p $(VERIFY_DIR)
	signoff run signoff/awa.toml --only coverage --out $(COVERAGE_OUT) > $(VERIFY_DIR)/coverage.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(VERIFY_DIR)/coverage.log; \
	python3 -c "import json, sys; items = json.load(open(sys.argv[1]))['checks']['coverage']['items']; print('\n'.join(item['name'] + ': ' + item['text'] for item in items))" $(COVERAGE_OUT)/report.json; \
	exit $$status
