set out $::env(REPORT_DIR)
file mkdir $out [file dirname $::env(ABSTRACT_LEF)]

# DESIGN AT THE SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SETUP
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $out/setup_ends_slow.rpt
set summary [open $out/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"

# CELLS BY THRESHOLD
set counts [dict create R 0 L 0 SL 0 other 0]
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$area / $microns / $microns}]]"
dict for {vt count} $counts {
  puts $summary "cells_$vt $count [format %.1f%% [expr {100.0 * $count / $cells}]]"
}
close $summary

# SLVT SHARE
# The specification allows SLVT for at most 32% of the cells.
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $slvt_limit} {
  error "report_placed: SLVT is [format %.1f $slvt_share]% of the cells, over $slvt_limit%"
}

# PLACED VIEWS
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# CONGESTION
# A trial global route with the flow's layers and capacity tells where the rows above the
# macros and the channel mouths run short of tracks.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
