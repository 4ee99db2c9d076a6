# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
