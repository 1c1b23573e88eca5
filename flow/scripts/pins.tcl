source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]

# PLAN AGAINST PORTS
set planned [dict create]
foreach pin $slice_pins {
  dict set planned [dict get $pin name] $pin
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned $name]} {
    error "pins: port $name has no place in the floorplan"
  }
}
dict for {name pin} $planned {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: the floorplan places $name, which the netlist lacks"
  }
}

# PLACE
# Pins along the north edge stand on M5, those along the east edge on M4, each on its own track.
dict for {name pin} $planned {
  dict with pin {
    set size [expr {$edge eq "north" ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}
