# WAY MACRO CLOCKS ON THE REGISTER TREE
# Each macro clock pin taken off before the tree (cts_prepare.tcl) gets a buffer of its
# own, a twin of the nearest leaf buffer that reaches the clock port through buffers and
# inverter pairs alone, fed from the same net. The macro is then clocked with the
# registers that feed it and read it, and its large clock pin loads no register leaf.
set block [ord::get_db_block]

proc leaf_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && $inversions % 2 == 0} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
              && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set root [leaf_root $net]
  if {$root eq ""} continue
  lappend leaves [list $driver $root]
}

# The cell that feeds a leaf buffer, and its drive strength from the master's name
proc leaf_feeder {leaf} {
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc drive_strength {inst} {
  if {[regexp {x(\d+)} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 0
}

# The twin loads the leaf's feeder as much as the leaf does. The tree builder sized the
# feeders of the ungated leaves for one buffer, often a BUFx2, and the twin then slowed the
# scanner's registers on such a leaf to 54 ps after the port registers' mean, past the port
# skew limit. A weak feeder therefore becomes a BUFx6f.
set feeder_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name clock
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver root
    if {$root ne $clock} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    error "cts_budgets: no leaf of $clock for $name"
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts_budgets: $name on [$buffer getName], beside [$leaf getName]"
  set feeder [leaf_feeder $leaf]
  if {$feeder ne "" && [drive_strength $feeder] < 6} {
    puts "cts_budgets: [$feeder getName] from [[$feeder getMaster] getName] to [$feeder_master getName]"
    $feeder swapMaster $feeder_master
  }
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so
# the constraints are read again before the first timing repair. The flow has dropped its
# own copy of the file name by this step.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so three stages in four crossed
# from one leaf to another. Hold repair padded a third of those and almost none within a leaf.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Hold keeps 10 ps in hand, since the slice's registers time 4 to 6 ps worse in the
# top's flat timing than alone.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
