source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

# DESIGN UNDER CHECK
# A database, or a netlist of the same cells that is linked here
foreach lib $::env(ECO_CHECK_LIBS) {
  read_liberty $lib
}
set design $::env(ECO_CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $::env(ECO_CHECK_TOP)
}
set block [ord::get_db_block]

# COMPARE
# Every endpoint against the patched netlist, on the signatures and by proof
set cells [eco_read_netlist $::env(ECO_NETLIST)]
eco_read_database $block
puts "eco check: patched netlist has $cells cells, the design [llength $::instances(old)]"
set wrong [eco_check all]
if {$wrong} {
  puts "eco check: FAIL, $wrong endpoints differ"
  exit 1
}
puts "eco check: PASS"
