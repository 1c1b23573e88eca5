# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so
# the constraints are read again before the first timing repair. The flow has dropped its
# own copy of the file name by this step.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Hold keeps 10 ps in hand, since the slice's registers time 4 to 6 ps worse in the
# top's flat timing than alone.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
