# Tools of the flow and their options

# Synthesis
SYNTH_RUN  = gatesyn tools/synth.tcl

# Layout: every stage script runs in one session of its own
PNR_RUN    = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL
EQUIV_RUN  = bash tools/equivalence.sh

# Testbench build, with the simulator taking the open simulator's options
BENCH_BUILD = poppy verilate

# Hooks that the stage scripts source for the router's own commands
ROUTE_HOOKS = tools/hooks/route.tcl
export ROUTE_HOOKS
