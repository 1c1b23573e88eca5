ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

include tools/flow.mk

# The project's own checks run on two threads, beside the flows.
CHECK_THREADS ?= 2

# SIMULATION
# $(call CHECK_SIMULATE,FILE_LIST,TOP,LOG): four states, exit 1 on $error or a failed assertion.
# Netlists run without their specify blocks, so the kit's cell models act with no delay.
CHECK_SIMULATE = $(SIM_EXE) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) > $(3) 2>&1
CHECK_SIMULATE_NETLIST = $(SIM_EXE) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) -nospecify > $(3) 2>&1

# STATIC TIMING
# The router's timer took 10 s for the flat strip at the slow corner, against 2.5 minutes
# in sta, with the same slack and latencies to 0.3 ps, so it runs the flat timing.
FLAT_TIMER = $(OPENROAD_EXE) -threads $(CHECK_THREADS) -no_splash -exit

endif
