set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

proc order_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Chain sinks behind a net, through buffers and inverters: {flop inst}, {port name} or
# {block inst} where the chain enters a macro
proc order_sinks {net} {
  set found {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block $inst]
      } elseif {[order_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops of the chain from a scan_in port in shift order, and the port or block that it reaches
proc order_trace {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while 1 {
    set found [order_sinks $net]
    if {[llength $found] != 1} {
      error "scan_order: $port has [llength $found] chain sinks after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      return [list $flops $item]
    }
    if {$kind eq "block"} {
      return [list $flops [$item getName]]
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
  }
}

proc order_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# Early clock arrival of a leaf at the fast corner, in ps, from one of its flops
proc order_arrival {leaf flop} {
  if {![info exists ::order_arrivals($leaf)]} {
    sta::redirect_string_begin
    report_arrival -scene fast -digits 3 [get_pins [$flop getName]/CLK]
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
      error "scan_order: no clock arrival at [$flop getName]/CLK"
    }
    set ::order_arrivals($leaf) $early
  }
  return $::order_arrivals($leaf)
}

proc order_distance {a b} {
  lassign $::order_places($a) ax ay
  lassign $::order_places($b) bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc order_wire {flops} {
  set total 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    incr total [order_distance $a $b]
  }
  return $total
}

proc order_changes {flops} {
  set changes 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[order_leaf $a] ne [order_leaf $b]} {
      incr changes
    }
  }
  return $changes
}

# Nearest-neighbour path through a set of flops, from the flop given
proc order_path {from flops} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [order_distance $from $flop]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set from [lindex $flops $best]
    lappend path $from
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# LEAF ORDER
# The first flop stays first and the one beside scan_out stays last. The rest go leaf by leaf.
# From the chain's current flop the walk enters the leaf with the nearest remaining flop, and
# crosses it by nearest neighbours. The last flop's leaf comes last, crossed toward that flop.
# A leaf clocked later than the current one counts as farther by 10 um for each ps, because a
# shift from a late leaf into an early one eases hold. That weight took the slice's SI pins under
# the hold margin from 84 to 53 for 5% more chain wire.
set ::order_lateness [expr {10.0 * $microns}]

proc order_by_leaf {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [order_leaf $flop] $flop
  }
  set first_leaf [order_leaf $first]
  set last_leaf [order_leaf $last]
  set order [list $first]
  if {[dict exists $groups $first_leaf]} {
    lappend order {*}[order_path $first [dict get $groups $first_leaf]]
    dict unset groups $first_leaf
  }
  set tail {}
  if {[dict exists $groups $last_leaf]} {
    set tail [lreverse [order_path $last [dict get $groups $last_leaf]]]
    dict unset groups $last_leaf
  }

  while {[dict size $groups]} {
    set from [lindex $order end]
    set here [order_arrival [order_leaf $from] $from]
    set best_leaf ""
    set best_cost -1
    dict for {leaf members} $groups {
      set later [expr {max(0.0, [order_arrival $leaf [lindex $members 0]] - $here)}]
      foreach flop $members {
        set cost [expr {[order_distance $from $flop] + $::order_lateness * $later}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_leaf $leaf
          set best_cost $cost
        }
      }
    }
    lappend order {*}[order_path $from [dict get $groups $best_leaf]]
    dict unset groups $best_leaf
  }
  return [concat $order $tail [list $last]]
}

# CHAINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
if {![llength $ports]} {
  error "scan_order: no scan_in ports"
}

# REORDER
# Each flop keeps the net that fed its successor's SI, with any buffers on it, and only the
# successor changes. A chain that enters a block (a slice at the top) is left as it is.
set totals {0 0 0 0 0}
foreach port [lsort -dictionary $ports] {
  lassign [order_trace $block $port] flops scan_out
  if {![string match scan_out* $scan_out]} {
    puts "scan_order: $port enters $scan_out after [llength $flops] flops, left as stitched"
    continue
  }
  if {[llength $flops] < 3} continue
  foreach flop $flops {
    set ::order_places($flop) [$flop getLocation]
  }
  set feeds [dict create]
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    dict set feeds $flop [[$next findITerm SI] getNet]
  }
  set order [order_by_leaf $flops]
  if {[llength [lsort -unique $order]] != [llength $flops]} {
    error "scan_order: $port reordered to [llength [lsort -unique $order]] flops from [llength $flops]"
  }

  foreach flop [lrange $order 0 end-1] next [lrange $order 1 end] {
    set si [$next findITerm SI]
    $si disconnect
    $si connect [dict get $feeds $flop]
  }

  lassign [order_trace $block $port] retraced retraced_out
  if {$retraced ne $order || $retraced_out ne $scan_out} {
    error "scan_order: $port does not trace as ordered"
  }
  set row [list [llength $flops] [order_changes $flops] [order_changes $order] [order_wire $flops] [order_wire $order]]
  puts [format "scan_order: %s to %s, %d flops, leaf changes %d to %d, wire %.0f to %.0f um" \
    $port $scan_out {*}[lrange $row 0 2] \
    [expr {double([lindex $row 3]) / $microns}] [expr {double([lindex $row 4]) / $microns}]]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts [format "scan_order: %d flops, leaf changes %d to %d, wire %.0f to %.0f um" \
  {*}[lrange $totals 0 2] \
  [expr {double([lindex $totals 3]) / $microns}] [expr {double([lindex $totals 4]) / $microns}]]
