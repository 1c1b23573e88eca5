ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

# MACHINE
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 5
PYTHON ?= python3

# SYNTHESIS
# $(call SYNTHESIZE,LEVEL,OUT_DIR,SDC,RTL_FILES)
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The log's result notes (cells, slack, self-check) are echoed, or its tail on a failure.
SYNTHESIZE = FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3) $(4) \
  > $(2)/synth.log 2>&1 && grep -E "FLOW-040|PROOF-001" $(2)/synth.log || { tail -20 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# The stock flow runs every step with the router below. OpenROAD itself draws the pictures,
# from DEF, since it can't read the router's database.
OPENROAD_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1
# The top's tree builder spends skew on timing unless a bound is given. The bounds are in the
# constraints' unit (ps). Its own slew aim left the far registers of long gated leaves at up
# to 67 ps at the typical corner once routed, over sign-off's 60 ps (runs top-15 and top-18),
# so the register pins are held to 45 ps at the slow corner, which it aims at 4/5 of.
TOP_CTS_ARGS ?= -max_skew 30 -max_sink_slew 45
PNR = $(OPENROAD_EXE) -threads $(THREADS) -no_splash -exit
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit

# Clock tree arguments, followed in the stock flow's CTS_ARGS by the skew limit. The tree
# builder trades skew for setup slack unless -max_skew bounds it.
export TREE_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew

# Abstract LEF of a routed block: busy layers keep their real shapes within 1 um of the
# outline and are closed inside, so that a wire at the level above can leave every pin.
ABSTRACT_LEF_ARGS = -edge_detail 1.0

# SIMULATION AND EQUIVALENCE
SIM_EXE ?= poppy
SIMULATE = $(SIM_EXE) sim
EQUIV_EXE ?= eqcheck
EQUIVALENCE = $(EQUIV_EXE) --config
# The solver alone, for the ECO's proofs: DIMACS and proof file in, exit 10 or 20
SAT_SOLVE = $(EQUIV_EXE) sat

# SIGN-OFF
SIGNOFF ?= signoff

endif
