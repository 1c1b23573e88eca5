# ROUTING RESOURCES
# The AXI pins under the line buffer leave it along its east and west edges, where the
# platform's reserve of a quarter of every layer left the global routes 168 tracks over their
# adjusted capacity, with free tracks on every edge. The reserve is taken down to 15% for the
# routing stage, after placement has planned with the full one.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# CONSTRAINTS ON THE BUILT TREE
# Read afresh, so that the port delays follow the tree as it stands after the clock tree's
# repairs (see top_detail_route.tcl)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# HOLD AT GLOBAL ROUTE
# Hold is not repaired on the global routes' estimates and is left to the repair on
# extracted wires after detailed routing. The estimates read the top's deep clock branches
# about 40 ps late at the fast corner, and the short clock feeds of the slices only 8 to
# 16 ps late, so a repair here padded slice outputs into the eviction buffers that met hold
# once extracted. A margin far below zero turns the padding off at this step.
set ::env(HOLD_SLACK_MARGIN) -1000

# ROUTER SETTINGS
source [file join [file dirname [info script]] .. .. tools noise_cures.tcl]
