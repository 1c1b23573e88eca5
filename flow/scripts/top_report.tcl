source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# VIEWS FOR THE CHECKS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/top_wns.txt
report_tns -digits 1 >> $reports/top_wns.txt
report_worst_slack -min -digits 1 >> $reports/top_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/top_paths.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == flow_slice"]] -group_path_count 5 -digits 1 > $reports/top_slice_paths.txt

# SIZE
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set file [open $reports/top_size.txt w]
puts $file "cells $cells"
puts $file "cell_area_um2 [format %.1f $area]"
close $file
puts "top: $cells cells, [format %.1f $area] um2"
puts [read [open $reports/top_wns.txt]]
