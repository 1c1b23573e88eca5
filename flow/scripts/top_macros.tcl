source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $strip_top_region region_x0 region_y0 region_x1 region_y1
set die_y0 [expr {[[$block getDieArea] yMin] / double($microns)}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "macros: [$inst getName] at [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] $orient"
}

# SLICES
# West to east as the plan gives them. place_macro puts each on the top's tracks, so the
# mirrored copies keep their pins on track too.
set slices [instances_of flow_slice]
if {[llength $slices] != [llength $strip_slices]} {
  error "macros: [llength $slices] slices in the netlist, [llength $strip_slices] in the plan"
}
foreach site $strip_slices {
  dict with site {
    place_block [$block findInst $instance] $x $y $orient
  }
}

# LINE BUFFER
# Flush with the south edge under the middle of the region, over the AXI pins, and mirrored so
# that its pins face east, where the engine's merge logic sits. That edge lies a row below the
# core, where the macro placer refuses a macro, so the database places it.
set line_buffer [instances_of fakeram7_64x256]
if {[llength $line_buffer] != 1} {
  error "macros: [llength $line_buffer] line buffers"
}
set line_buffer [lindex $line_buffer 0 1]
set width [expr {[[$line_buffer getMaster] getWidth] / double($microns)}]
set line_buffer_top [expr {$die_y0 + [[$line_buffer getMaster] getHeight] / double($microns)}]
set line_buffer_x [expr {($region_x0 + $region_x1 - $width) / 2.0}]
$line_buffer setOrient MY
$line_buffer setLocation [expr {round($line_buffer_x * $microns)}] [expr {round($die_y0 * $microns)}]
$line_buffer setPlacementStatus FIRM
puts "macros: [$line_buffer getName] at $line_buffer_x $die_y0 MY"

# QUEUE PAYLOAD
# The three register files stand in one column at the middle of the rows above the line
# buffer, pins west, so that the 138-bit payload meets the compare and merge logic on one side.
# Gaps of 2 um keep their supply and pin rows apart.
set queue [instances_of fakeregfile_32x46]
if {[llength $queue] != 3} {
  error "macros: [llength $queue] queue macros, not 3"
}
set gap 2.0
set height [expr {[[[lindex $queue 0 1] getMaster] getHeight] / double($microns)}]
set queue_x [expr {($region_x0 + $region_x1) / 2.0}]
set queue_y [expr {($line_buffer_top + $region_y1) / 2.0 - 1.5 * $height - $gap}]
foreach entry $queue {
  place_block [lindex $entry 1] $queue_x $queue_y R0
  set queue_y [expr {$queue_y + $height + $gap}]
}

# PINS
source [file join [file dirname [info script]] top_pins.tcl]
