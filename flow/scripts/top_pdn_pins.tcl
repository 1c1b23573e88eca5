# PINS CLEAR OF THE STRAPS
# The top's M5 straps end on the rails of the end rows, a row short of the north and south
# edges, where the descriptor, memory and scan pins stand on M5. A pin closer than 0.12 um to
# a strap moves to the nearest free track beyond it, on the same edge. With the spacing of
# wide metal (0.072 um) alone, the grid dropped the via stacks from the end rows' rails to 36
# straps that had a pin 0.072 or 0.096 um beside them.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clearance [expr {round(0.12 * $microns)}]
set track_offset [expr {round(0.012 * $microns)}]
set track_pitch [expr {round(0.048 * $microns)}]
set die [$block getDieArea]

# Strap spans along x on M5, and the x of every M5 pin at each edge
set ::straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend ::straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set taken [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        dict lappend taken [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

proc blocked {x half y0 y1} {
  foreach strap $::straps {
    lassign $strap sx0 sx1 sy0 sy1
    if {$sy1 <= $y0 - $::clearance || $sy0 >= $y1 + $::clearance} continue
    if {$x + $half > $sx0 - $::clearance && $x - $half < $sx1 + $::clearance} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {![blocked $x $half $y0 $y1]} continue
      set found ""
      for {set step 1} {$step < 40 && $found eq ""} {incr step} {
        foreach candidate [list [expr {$x - $step * $track_pitch}] [expr {$x + $step * $track_pitch}]] {
          if {$candidate < [$die xMin] + $track_pitch || $candidate > [$die xMax] - $track_pitch} continue
          if {[blocked $candidate $half $y0 $y1]} continue
          set free 1
          foreach other [dict get $taken $y0] {
            if {$other != $x && abs($other - $candidate) < 2 * $track_pitch} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $candidate
            break
          }
        }
      }
      if {$found eq ""} {
        error "pins: no free M5 track near [$bterm getName]"
      }
      dict set taken $y0 [lsearch -all -inline -not -exact [dict get $taken $y0] $x]
      dict lappend taken $y0 $found
      place_pin -pin_name [$bterm getName] -layer M5 \
        -location [list [expr {double($found) / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}]] \
        -pin_size [list [expr {2.0 * $half / $microns}] [expr {double($y1 - $y0) / $microns}]]
      incr moved
    }
  }
}
puts "pins: $moved M5 pins moved clear of the straps"

# GRID AGAIN
# Where a pin stood beside a strap, the first grid left the edge row's rail without its via
# stack up to M5. With the pins clear of the straps, the grid is built again so that those
# rows keep their vias.
pdngen -ripup
pdngen
