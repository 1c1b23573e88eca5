# CONSTRAINTS ON THE ROUTED TREE
# The flow carries the constraints as it wrote them after the clock tree, with the port
# delays tied to the mean clock arrival of that tree. The repairs after routing read them
# afresh, as sign-off does: with the written copy they took the scan and time base inputs'
# hold as met by 7 ps where the fresh constraints missed it by 28 ps.
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
