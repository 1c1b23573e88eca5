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

# MEMORY CLOCK BUFFERS
# A memory clock pin loads a net as much as 50 registers, and the leaves that took one had
# up to 100 ps of clock slew at the typical corner, against 60 ps (run top-13). Each memory
# gets a buffer of its own for its clock pins. Its input goes on the net ahead of the leaf's
# buffer, so that the memory still takes the clock about when the leaf's registers do.
set memories [dict create]
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
    dict lappend memories [list [get_full_name $cell] [get_full_name [get_nets -of_objects $pin]]] $pin
  }
}
dict for {key pins} $memories {
  lassign $key name leaf_name
  set leaf [$block findNet $leaf_name]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -buffer_name ${label}_clock \
    -net_name ${label}_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$leaf_driver findITerm A] getNet]
  }
  set_dont_touch [get_cells [$buffer getName]]
  puts "cts: $name clocked by [$buffer getName] from [[[$buffer findITerm A] getNet] getName]"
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

# SLICE CLOCK PINS
# The tree builder lines up a slice's latest inner clock sink, as the slice's timing view gives
# it, with the top's registers. The slice's registers sit about 90 ps earlier inside it, so
# they took the clock 48 ps before the top's (run top-13). Each slice clock pin is delayed by
# buffers beside it until the slice's registers, at the mean arrival that the slice's sign-off
# reports, meet the top's registers at the slow corner. The estimates read the top's deep tree
# later than the extracted wires do, more so than the short feeds of the slices, so the slices
# are aimed TOP_SLICE_CLOCK_LEAD ps early.
proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set report_file [open $::env(SLICE_SIGNOFF_REPORT)]
set report [read $report_file]
close $report_file
if {![regexp {"clock_arrival_clk_func_SS_ns":\s*([0-9.eE+-]+)} $report -> slice_arrival]} {
  error "cts: no slow clock arrival in $::env(SLICE_SIGNOFF_REPORT)"
}
set slice_arrival [expr {$slice_arrival * 1000.0}]

set sum 0.0
set count 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell] || $cell eq "flow_slice"} continue
  set sum [expr {$sum + [rise_arrival $pin]}]
  incr count
}
set top_mean [expr {$sum / $count}]
set target [expr {$top_mean - $slice_arrival - $::env(TOP_SLICE_CLOCK_LEAD)}]
puts [format "cts: top registers at %.1f ps, slice registers %.1f ps behind their pin, pin aim %.1f ps" \
  $top_mean $slice_arrival $target]

set units [$block getDbUnitsPerMicron]
foreach slice [get_cells u_slice*] {
  set name [get_full_name $slice]
  set pin [get_pins $name/clk]
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set arrival [rise_arrival $pin]
  set step 0
  while {$arrival < $target - 8.0} {
    if {[incr step] > 8} {
      error "cts: $name/clk still at [format %.1f $arrival] ps after 8 buffers"
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set_dont_touch [get_cells [get_full_name $buffer]]
    estimate_parasitics -placement
    set arrival [rise_arrival $pin]
  }
  puts [format "cts: %s/clk at %.1f ps after %d buffers" $name $arrival $step]
}

# SCAN CHAINS BY CLOCK LEAF
# As in the slice, the top's own chains are put in order of their clock leaves before any
# repair, since their hold padding was almost all on stages between leaves.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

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
