# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing
PNR := laypnr
PNR_THREADS := 8
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = env FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_GATE_RUN = $(SIM_RUN) -nospecify --threads 4

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800
EQUIV_MEMORY_GB := 12
EQUIV_CHECK = python3 tools/equiv.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --memory $(EQUIV_MEMORY_GB) --ref-command '$(SYNTH) ref' --check-command '$(EQUIV_RUN)'
