# ROUTED LEF
# The router's own options shape the obstructions, so that the level above can reach
# every pin from outside.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(ROUTED_ODB)
  write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $::env(VIEW_LEF)
  exit
}

# TIMING VIEW
# One corner a session, and an SDC without driving cells, so that the arcs hold neither the
# other corners' delays nor the clock driver's. The tree is built, so the clock is
# propagated and its insertion delay stands in every arc.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -digits 1 > [file rootname $::env(VIEW_LIB)].rpt
write_timing_model -library_name $::env(VIEW_NAME) -cell_name flow_slice $::env(VIEW_LIB)
