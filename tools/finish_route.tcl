# After detailed routing, at the slice and at the top. The router can stop with a few markers
# left where its last rounds did not converge; these are mended on the routed design, with
# one further detailed route from the standing wires where that is not enough.
set left [finish_route]
if {$left > 0} {
  detailed_route {*}$::all_args
  set left [finish_route]
}
puts "finish_route: $left markers left"

# Setup and hold at both corners on extracted wires. The repairs before routing go by
# estimates, and hold missed by up to 63 ps at the slow corner once extracted. Every net is
# extracted exactly: with the quick reading of small nets the repair took hold at the ports
# as met while a full extraction missed it by 28 ps. Each round is routed and extracted again.
# Slew limits are repaired 5% short of the limit: the scan enable's tree ended 0.6 ps over
# 320 ps without that (run top-22). Hold keeps 12 ps in hand: on the strip of the new slice
# outline sign-off read the line buffer's write data 7.6 ps worse at the fast corner than this
# repair did, and a margin of 5 ps left it 1.2 ps short (run top-25).
repair_routed_timing -hold_margin 12 -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
  -design_args [list -slew_margin 5]
