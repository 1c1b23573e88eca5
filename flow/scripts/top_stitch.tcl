# SCAN CHAINS
# Chains 0 to 15 belong to the slices and pass straight to them. The top's own clk flops form
# chains 16 to 22, and the ring node's flops chain 23.
set ::scan_chains {}
for {set chain 16} {$chain <= 22} {incr chain} {
  lappend ::scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend ::scan_chains {scan_in[23] scan_out[23] ring_clk}
source [file join [file dirname [info script]] scan_stitch.tcl]
