set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($microns)}]
set die_y0 [expr {[$die yMin] / double($microns)}]
set die_x1 [expr {[$die xMax] / double($microns)}]
set die_y1 [expr {[$die yMax] / double($microns)}]
lassign $strip_top_region region_x0 region_y0 region_x1 region_y1

# TRACKS
set ::tracks {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}

proc on_track {value layer} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc pin {name layer x y} {
  set size [expr {$layer eq "M4" ? {0.192 0.024} : ($layer eq "M5" ? {0.024 0.192} : {0.032 0.192})}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set ::placed $name 1
}

proc column {names x y0 y1} {
  set pitch [expr {($y1 - $y0) / max(1, [llength $names] - 1)}]
  set y $y0
  foreach name $names {
    pin $name M4 $x [on_track $y M4]
    set y [expr {$y + $pitch}]
  }
}

set ::placed [dict create]

# DESCRIPTORS
# Each die pin stands straight above the slice pin that it feeds, so every port keeps its
# slice's order. Slices 2 and 3 are mirrored, so their ports run in the opposite direction.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![string match desc_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "pins: [$inst getName]/[[$iterm getMTerm] getName] is not fed by one port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    pin [[lindex [$net getBTerms] 0] getName] M5 [on_track $x M5] $die_y1
  }
}

# CLOCK AND RESET
set centre [expr {($region_x0 + $region_x1) / 2.0}]
pin clk M5 [on_track [expr {$centre - 0.24}] M5] $die_y1
pin rst_n M5 [on_track [expr {$centre + 0.24}] M5] $die_y1

# MEMORY AND EXPORT
# 889 pins under the middle of the top region, alternately on M5 and M7 at 0.096 um, which
# leaves every pin its own track with a free track on each side. The order follows the engine:
# export, write address and data, write response, read address, read data.
set south [concat [ports export_*] [ports axi_aw*] [ports axi_w*] [ports axi_b*] [ports axi_ar*] [ports axi_r*]]
set pitch 0.096
set x [expr {$centre - ([llength $south] - 1) * $pitch / 2.0}]
set layer M5
foreach name $south {
  pin $name $layer [on_track $x $layer] $die_y0
  set x [expr {$x + $pitch}]
  set layer [expr {$layer eq "M5" ? "M7" : "M5"}]
}

# SLICE SCAN PORTS
# In functional mode the scan ports keep a budget of 560 ps, which a wire from the west edge to
# the far slices can't meet. Each slice's chains therefore come in on the south edge, just
# beyond the slice's pin edge, which is where its scan pins sit.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_slice"} continue
  set box [$inst getBBox]
  set outward [expr {[$inst getOrient] eq "MY" ? -1 : 1}]
  set x [expr {($outward > 0 ? [$box xMax] : [$box xMin]) / double($microns) + $outward * 1.0}]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
      lappend names [[lindex [[$iterm getNet] getBTerms] 0] getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    pin $name M5 [on_track $x M5] $die_y0
    set x [expr {$x + $outward * 0.384}]
  }
}

# TOP SCAN PORTS
# Chains 16 to 22 run through the top region, so their ports sit west of the memory pins
set names {}
for {set chain 16} {$chain <= 22} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$centre - ([llength $south] - 1) * $pitch / 2.0 - 2.0}]
foreach name $names {
  pin $name M5 [on_track $x M5] $die_y0
  set x [expr {$x - 0.384}]
}

# WEST EDGE
# Time base and ring inputs above, the ring chain and the static test inputs below
set west_top [expr {$die_y1 - 2.0}]
set west_middle [expr {($die_y0 + $die_y1) / 2.0}]
column [concat [ports time_base*] ring_clk ring_rst_n ring_in_valid [ports ring_in_data*]] $die_x0 $west_top [expr {$west_middle + 1.0}]
column {scan_en test_mode scan_in[23] scan_out[23]} $die_x0 [expr {$west_middle - 1.0}] [expr {$west_middle - 9.0}]

# EAST EDGE
column [concat ring_out_valid [ports ring_out_data*]] $die_x1 [expr {$west_middle + 20.0}] [expr {$west_middle - 20.0}]

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $::placed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "pins: [dict size $::placed] ports placed"
