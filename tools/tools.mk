# Tools and their options

# Threads and cores
# Every run takes four threads on four pinned cores, because the machine is shared.
THREADS := 4
CPUS ?= 4-7
PIN := taskset -c $(CPUS)

# Synthesis
SYNTH := $(PIN) gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The grade slice places at the edge of its utilization check, so its synthesis weighs area first, at high effort.
# Built at 1 GHz with the default goal, it placed at 53.1%; with these at 52.95% and more setup slack.
trr_slice_1g_SYNTH_OPTIONS := -goal area -effort high
# So does the low-power revision's slice, whose macro clock gates add about 1 um2 to it.
trr_slice_lp_route_SYNTH_OPTIONS := -goal area -effort high

# Place and route
PNR := $(PIN) laypnr -threads $(THREADS) -no_splash -exit

# Equivalence
EQUIV_SCRIPT := tools/equivalence.tcl
EQUIV_RUN := $(PIN) tclsh $(EQUIV_SCRIPT)

# Versions for the stage stamps
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Hooks of the place and route tool, sourced by the flow's scripts
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulator for the check scripts
SIMULATE := tools/simulate.sh

# Registers that a functional change alters, by comparing two netlists
CHANGED_SCRIPT := tools/changed_registers.tcl
CHANGED_RUN := $(PIN) tclsh $(CHANGED_SCRIPT)

# Coupling-aware timing estimate of a routed layout, by the layout tool's coupling terms
CROSSTALK_SCRIPT := tools/crosstalk.tcl
