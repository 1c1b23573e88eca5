set block [ord::get_db_block]

# MEMORY CLOCK PINS ON THE REGISTER TREE
# Each memory clock pin goes onto the nearest net of the tree that clocks registers, reached
# from its former net through buffers and an even number of inverters, never through a clock
# gate.
proc tree_leaves {net} {
  set leaves {}
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set cell [$master getName]
        if {[string match {BUF*} $cell] || [string match {*INV*} $cell]} {
          set flip [expr {[string match {*INV*} $cell] ? !$inverted : $inverted}]
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $flip]
            }
          }
        } elseif {[string match {*DF*} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers && !$inverted} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc distance_to {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set best [expr {min($best, $d)}]
  }
  return $best
}

foreach entry $::memory_clock_pins {
  lassign $entry iterm name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set nearest_distance 1e12
  foreach leaf [tree_leaves [$block findNet $name]] {
    set d [distance_to $leaf $x $y]
    if {$d < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $d
    }
  }
  if {$nearest eq ""} {
    error "cts: no register tree net behind $name for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now. The
# flow has dropped its own copy of the file name by this step.
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD IN FUNCTIONAL MODE
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGAL PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
