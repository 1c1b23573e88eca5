# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE GRID
# Rails on M1 and M2, straps on M5 only, since M6 and above belong to the top. The straps are
# the slice's supply pins, where the top's grid lands from M6.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps share their layer with the descriptor pins on the north edge. VDD and VSS
# alternate every seven pin pitches, each centred between two pins, since a strap at any
# other place lands on or beside a pin.
source $::env(FLOORPLAN_DATA)
set pin_pitch $slice_north_pin_pitch_um
set first_pin ""
foreach pin $slice_pins {
  if {[dict get $pin edge] eq "north"} {
    set first_pin [dict get $pin x]
    break
  }
}
set strap_width 0.12
set strap_step [expr {7 * $pin_pitch}]
set strap_offset [expr {fmod($first_pin + $pin_pitch / 2, $strap_step)}]
add_pdn_stripe -grid slice -layer M5 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
  -pitch [expr {2 * $strap_step}] -offset [format %.3f $strap_offset]
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# WAY MACROS
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ways -layers {M4 M5}
