# CONSTRAINTS ON THE ROUTED TREE
# The flow carries the constraints as it wrote them after the clock tree, with the port
# delays tied to the mean clock arrival of that tree. The repairs after routing read them
# afresh, as sign-off does.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
