# ABSTRACT LEF
# Every layer that the block uses is closed over its whole outline, M8 and M9 too, so that
# the chip reaches the block only at its edge pins and its M9 supply pins.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(ROUTED_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# TIMING VIEW
# One corner a session, and the functional SDC without driving cells, as for the slice's
# views. The wires are read ahead of the constraints, since the port budgets count from the
# registers' mean clock arrival, and again after them for the loads that the SDC sets.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -digits 1 > $::env(VIEW_REPORT)
write_timing_model -library_name $::env(VIEW_NAME) -cell_name flow_cache $::env(VIEW_LIB)
