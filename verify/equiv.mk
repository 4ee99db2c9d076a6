EQUIV_DIR := build/equiv
EQUIV_LAYOUT := $(FLOW_DIR)/6_final.odb
EQUIV_NETLIST := $(EQUIV_DIR)/awa_final.v
EQUIV_HINTS := $(SYNTH_DIR)/hints

.PHONY: equiv equiv-synth equiv-layout equiv-selftest
equiv: equiv-synth equiv-layout

equiv-synth: $(SYNTH_DIR)/awa.v
	$(EQUIV_CHECK) --out $(EQUIV_DIR)/synth --netlist $< --hints $(EQUIV_HINTS) $(DESIGN_FILES)

# routed netlist without fill and taps
$(EQUIV_NETLIST): private PNR_THREADS := $(EQUIV_THREADS)
$(EQUIV_NETLIST): $(EQUIV_LAYOUT) verify/equiv_netlist.tcl
	mkdir -p $(EQUIV_DIR)
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(EQUIV_THREADS) EQUIV_LAYOUT=$< EQUIV_NETLIST=$@ $(PNR_RUN) verify/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)

# The routed netlist is proved against the synthesized one, which equiv-synth proves against the RTL.
# The RTL ties scan_out low while the chains drive it in the layout, so the port is left out on both sides.
equiv-layout: $(EQUIV_NETLIST) $(SYNTH_DIR)/awa.v
	$(EQUIV_CHECK) --out $(EQUIV_DIR)/layout --netlist $< --golden-netlist $(SYNTH_DIR)/awa.v --drop-port scan_out

# a routed netlist with the last gate before be_valid changed must fail
equiv-selftest: $(EQUIV_NETLIST) $(SYNTH_DIR)/awa.v
	@$(EQUIV_CHECK) --out $(EQUIV_DIR)/selftest --netlist $< --golden-netlist $(SYNTH_DIR)/awa.v --drop-port scan_out --mutate be_valid; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest: no difference found in the changed netlist (status $$status)"; exit 1; fi; \
	echo "selftest: the changed netlist was found different, as expected"
