source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

eco_snapshot $block
puts [format "eco: base has %d instances" $::base_count]

# INCREMENTAL ROUTING
# Fill comes out, and the global router records the design as it stands, so that only the
# nets changed from here on are routed again. Layers as in the slice's flow settings.
remove_fillers
set_global_routing_layer_adjustment M2-M5 0.5
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# COMPARE
# Registers and kept nets pair by name. Every input of a register, clock gate or macro,
# every output port and the driver of every kept net is an endpoint, and an endpoint
# differs when its signature does.
set cells [eco_read_netlist $::env(ECO_NETLIST)]
eco_read_database $block
puts "eco: patched netlist has $cells cells"
foreach name $::cuts {
  puts "eco: kept net $name cuts the comparison"
}

set endpoints_new [eco_endpoints new]
set endpoints_old [eco_endpoints old]
set changed {}
set added {}
dict for {key net} $endpoints_new {
  if {[lindex $key 0] eq "port" && [string match scan_out* [lindex $key 1]]} continue
  if {![dict exists $endpoints_old $key]} {
    lappend added $key
  } elseif {[eco_value new $key $net] != [eco_value old $key [dict get $endpoints_old $key]]} {
    lappend changed $key
  }
}
set new_registers [eco_new_registers]
puts "eco: [llength $changed] endpoints changed, [llength $new_registers] new registers"
foreach key $changed {
  puts "eco:   changed [join $key /]"
}
foreach name $new_registers {
  puts "eco:   new register $name"
}
if {![llength $changed] && ![llength $new_registers]} {
  error "eco: the patched netlist does not differ from the database"
}

# REWORK POINTS
# A rework point is a database net that is driven by a copy of the patched cone instead,
# which keeps its buffers and its other readers. Endpoints that no point mends get cones of
# their own. Kept nets already hold the change to a few endpoints, whose cones are copied
# whole without a search.
if {[llength $::cuts]} {
  set points [dict create]
  set ::terms [dict create]
} else {
  set points [eco_find_points $block $changed $endpoints_new $endpoints_old]
}
puts "eco: [dict size $points] rework points"
puts "eco: [dict size $::terms] nets take an added term"
eco_forget old
foreach {net source} $points {
  set ::overrides(old,$net) [eco_signature new $source]
}
dict for {net entry} $::terms {
  set ::overrides(old,$net) [lindex $entry 2]
}
set direct {}
dict for {key net} $endpoints_new {
  if {[lindex $key 0] eq "port" && [string match scan_out* [lindex $key 1]]} continue
  if {[dict exists $endpoints_old $key]
      && [eco_value new $key $net] != [eco_value old $key [dict get $endpoints_old $key]]} {
    lappend direct $key
  }
}
puts "eco: [llength $direct] endpoints need a cone of their own"
# COPY THE CONES
eco_index $block [concat [dict keys $points] [dict keys $::terms]]
dict for {net entry} $::terms {
  eco_add_term $block $net {*}[lrange $entry 0 1]
}
dict for {net source} $points {
  eco_drive_net $block $net [eco_copy $block $source rework]
  set ::redirect($net) [eco_copy $block $source rework]
}
foreach key $direct {
  set term [eco_find_term $key [dict get $endpoints_new $key] [dict get $endpoints_old $key]]
  if {[llength $term] && [lindex $key 0] eq "net"} {
    eco_term_kept $block [lindex $key 1] {*}$term
  } elseif {[llength $term]} {
    eco_term_endpoint $block $key {*}$term
  } elseif {[lindex $key 0] eq "net"} {
    eco_drive_kept $block [lindex $key 1]
  } else {
    eco_drive_endpoint $block $key [eco_copy $block [dict get $endpoints_new $key] endpoint]
  }
}
foreach name $new_registers {
  eco_connect_register $block $name
}
eco_sweep $block
puts "eco: [llength $::created] cells copied, [llength $::removed] dead cells removed"
puts "eco: [expr {$::eco_refused_matches}] signature matches refused by the solver"

# SPARES
# A copied gate moves onto an unused spare of the same function within reach of its place.
# Keep the reach short. On the slice the spares stand 30 to 50 um from the loads of
# close_record, and taking two of them cost 140 ps on the routed path through it.
eco_place_targets $block
set spare_reach [expr {int(20.0 * $microns)}]
set used [eco_use_spares $block $spare_reach]
puts "eco: $used copied gates on spares"

# CLOCK AND SCAN FOR NEW REGISTERS
# Each joins the nearest leaf of its own clock and follows the nearest flop of a chain.
foreach name $new_registers {
  eco_clock_leaf $block $name
  eco_scan_insert $block $name
}

# CHECK
# Every endpoint behind a net that the edits touched is proven equal to the patched
# netlist, registers paired by name, since the signatures miss a condition that few
# patterns meet.
eco_read_database $block
array unset ::overrides old,*
if {[eco_check [dict keys $::touched]]} {
  error "eco: endpoints differ from the patched netlist after the edits"
}
if {[info exists ::env(ECO_DRY_RUN)]} {
  exit
}

# PLACE
# Only the new cells and the spares in use may move, so the rest is locked meanwhile.
eco_legalize_new $block
check_placement

# TIMING ON ESTIMATES
estimate_parasitics -placement
eco_report_endpoints $block "placed"
if {[eco_worst_setup] < 0 || [eco_worst_hold] < 0} {
  set held [eco_hold_base $block]
  if {[eco_worst_setup] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
  }
  if {[eco_worst_hold] < 0} {
    repair_timing -hold -hold_margin 5
  }
  eco_release $held
  eco_legalize_new $block
}
eco_report_endpoints $block "repaired"

# ROUTE
# Only nets whose pins changed or moved lose their wires. The rest keep theirs, and the
# router fits the new wires among them.
set rerouted [eco_destroy_wires $block]
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental
set route_args [list -droute_end_iter 64 -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
puts "eco: detailed routing left $violations violations"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations"
}
if {[check_antennas -report_file $::env(ECO_REPORTS)/antennas.log]} {
  error "eco: antenna violations remain"
}

# LIMITS
# New wires add coupling to the nets beside them, which can tip a long net over its
# slew limit. The extraction reaches both corners only through a SPEF.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_REPORTS)/eco.spef
  read_spef $::env(ECO_REPORTS)/eco.spef
}
define_process_corner -ext_model_index 0 X
eco_extract
for {set round 0} {$round < 2 && [eco_faster_drivers $block]} {incr round} {
  eco_extract
}
set over [llength [eco_limit_pins]]
puts "eco: $over pins over their slew or capacitance limit after routing"
if {$over} {
  error "eco: $over pins over their slew or capacitance limit after routing"
}

# FILL
filler_placement [eco_fill_cells]
global_connect

# CHECK AGAIN
# Repair, faster drivers and antenna diodes change cells after the first check.
eco_read_database $block
if {[eco_check [eco_changed_nets $block]]} {
  error "eco: endpoints differ from the patched netlist after routing"
}

# DISTURBANCE
eco_disturbance $block $rerouted $::env(ECO_REPORTS)/disturbance.txt

write_db $::env(ECO_ODB)
