VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_FILES := awa.gds awa.lef awa.v awa_pins.tsv awa.spef $(VIEWS_CORNERS:%=awa_%.lib) $(VIEWS_MODES:%=awa_%.sdc)
FIGURES_DIR ?= $(FLOW_DIR)/figures
FIGURES_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_SDC=$(FLOW_SDC) FIGURES_DIR=$(FIGURES_DIR)

.PHONY: views design-figures design-figures-selftest

# the hand-off views of one database
# $(1) folder, $(2) database, $(3) GDS, $(4) parasitics, $(5) further inputs
# The parasitics are those of the clock checks. The router's own extraction of the database read a centre buffer's
# clock net at 430 ohm against 1401, and the Liberty's input hold then came out up to 28 ps short at FF.
define views_rules
$(1)/awa.gds: $(3)
	mkdir -p $(1)
	cp $$< $$@

$(1)/awa.spef: $(4)
	mkdir -p $(1)
	cp $$< $$@

# abstract, netlist and pin order
$(addprefix $(1)/,awa.lef awa.v awa_pins.tsv) &: $(2) flow/views.tcl $(5)
	mkdir -p $(1)
	FLOW_BUILD=$(dir $(2)) FLOW_THREADS=$(PNR_THREADS) VIEWS_DIR=$(1) VIEWS_DB=$(2) $(PNR_RUN) flow/views.tcl > $(1)/views.log 2>&1 || (tail -20 $(1)/views.log; exit 1)

# one session a corner
$(1)/awa_%.lib: $(1)/awa.spef flow/views_liberty.tcl $(FLOW_SDC) $(wildcard constraints/*.sdc) $(FLOW_COMMON)
	FLOW_BUILD=$(dir $(2)) FLOW_THREADS=$(PNR_THREADS) VIEWS_DIR=$(1) VIEWS_DB=$(2) FLOW_SDC=$(FLOW_SDC) VIEWS_CORNER=$$* $(PNR_RUN) flow/views_liberty.tcl > $(1)/liberty_$$*.log 2>&1 || (tail -20 $(1)/liberty_$$*.log; exit 1)

# one session a mode
$(1)/awa_%.sdc: constraints/%.sdc $(1)/awa.spef flow/views_sdc.tcl $(wildcard constraints/*.sdc) $(FLOW_COMMON)
	FLOW_BUILD=$(dir $(2)) FLOW_THREADS=$(PNR_THREADS) VIEWS_DIR=$(1) VIEWS_DB=$(2) VIEWS_SDC=$$< VIEWS_MODE=$$* $(PNR_RUN) flow/views_sdc.tcl > $(1)/sdc_$$*.log 2>&1 || (tail -20 $(1)/sdc_$$*.log; exit 1)
endef

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
$(eval $(call views_rules,$(VIEWS_DIR),$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final.gds,$(FLOW_DIR)/6_final.spef,$(FLOW_COMMON)))

# SLVT share and utilization of the final database
design-figures: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FIGURES_DIR)
	$(FIGURES_ENV) $(PNR_RUN) flow/design_figures.tcl > $(FIGURES_DIR)/design_figures.log 2>&1; \
	status=$$?; cat $(FIGURES_DIR)/design_figures.txt; grep -E '^(PASS|FAIL)' $(FIGURES_DIR)/design_figures.log || tail -20 $(FIGURES_DIR)/design_figures.log; exit $$status

# The figures must fail with the SLVT bound lowered, and on copies with one flop, one clock buffer or one clock
# gate made SLVT, each copy on its own check alone.
FIGURES_CASES := slvt_flop:flop_vt slvt_clock_buffer:clock_buffer_vt slvt_clock_gate:clock_gate_vt
design-figures-selftest: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FIGURES_DIR)/selftest
	@if $(FIGURES_ENV) FIGURES_OUT=selftest/low_bound.txt FIGURES_SLVT_MAX=0.01 $(PNR_RUN) flow/design_figures.tcl > $(FIGURES_DIR)/selftest/low_bound.log 2>&1; then \
	  echo "selftest low_bound: the figures passed a 1% SLVT bound"; exit 1; \
	fi; \
	grep -q '^FAIL slvt_share:' $(FIGURES_DIR)/selftest/low_bound.log || { echo "selftest low_bound: no FAIL slvt_share"; tail -5 $(FIGURES_DIR)/selftest/low_bound.log; exit 1; }; \
	echo "selftest low_bound: failed as expected"; grep '^FAIL' $(FIGURES_DIR)/selftest/low_bound.log
	@for entry in $(FIGURES_CASES); do \
	  case=$${entry%%:*}; expected=$${entry##*:}; \
	  $(FIGURES_ENV) FIGURES_CASE=$$case $(PNR_RUN) flow/design_figures_mutate.tcl > $(FIGURES_DIR)/selftest/$$case.mutate.log 2>&1 || { echo "selftest $$case: copy not written"; tail -5 $(FIGURES_DIR)/selftest/$$case.mutate.log; exit 1; }; \
	  if $(FIGURES_ENV) FIGURES_DB=$(FIGURES_DIR)/selftest/$$case.odb FIGURES_OUT=selftest/$$case.txt $(PNR_RUN) flow/design_figures.tcl > $(FIGURES_DIR)/selftest/$$case.log 2>&1; then \
	    echo "selftest $$case: the figures passed a bad database"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expected:" $(FIGURES_DIR)/selftest/$$case.log || { echo "selftest $$case: no FAIL $$expected"; tail -5 $(FIGURES_DIR)/selftest/$$case.log; exit 1; }; \
	  [ "$$(grep -c '^FAIL' $(FIGURES_DIR)/selftest/$$case.log)" -eq 1 ] || { echo "selftest $$case: other checks failed too"; grep '^FAIL' $(FIGURES_DIR)/selftest/$$case.log; exit 1; }; \
	  echo "selftest $$case: failed as expected"; grep '^FAIL' $(FIGURES_DIR)/selftest/$$case.log; \
	  rm -f $(FIGURES_DIR)/selftest/$$case.odb; \
	done
