# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_KEEP_MODULES ?= edi_solver_lane* edi_cov_accum*

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_COMMAND = $(PNR_TOOL) -exit -no_splash

# VERSIONS
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version

# SIMULATION
# Four-state simulation of RTL and netlists with the kit's functional cell models; netlists run without timing.
SIM_TOOL := poppy
SIM_COMMAND = $(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY=
SIM_NETLIST_OPTIONS := -nospecify

# EQUIVALENCE
EQUIV_COMMAND = tools/equiv.sh
EQUIV_LAYOUT_COMMAND = tools/equiv_layout.sh

# ROUTER HOOKS
# Sourced by the global and detailed route stages.
export ROUTE_HOOKS := tools/route_hooks.tcl
