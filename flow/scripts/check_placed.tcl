set faults {}
set report $::env(CHECK_REPORT)
file mkdir $report

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# Every object query made while the SDC is read must find something, so that a constraint on a
# renamed port or register fails here instead of silently dropping out.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report/check_setup.txt
if {[file size $report/check_setup.txt] > 0} {
  set text [string trim [read [open $report/check_setup.txt]]]
  lappend faults "check_setup:\n$text"
}

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $report/placement.txt} message]} {
  lappend faults "check_placement: $message"
}

# MACROS
# The core stops a row short of the slice's north and south edges, and the way macros stand
# flush with the south edge, so a macro is held to the die.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    lappend faults "supply net [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "supply net [$net getName] is broken: $message"
  }
}

# A macro's supply pin counts as joined only where a grid shape of its net lands on it
proc grid_shapes {net} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set shapes_of {}
foreach inst $macros {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [odb::Point {*}[$inst getOrigin]]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {![dict exists $shapes_of [$net getName]]} {
      dict set shapes_of [$net getName] [grid_shapes $net]
    }
    set joined 0
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set layer [[$box getTechLayer] getName]
        foreach shape [dict get $shapes_of [$net getName]] {
          lassign $shape layers x0 y0 x1 y1
          if {$layer in $layers && $x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} break
    }
    if {!$joined} {
      lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] touches no grid shape"
    }
  }
}

# VERDICT
set file [open $report/faults.txt w]
puts $file [join $faults \n]
close $file
puts "placed design: [llength [$block getInsts]] instances, [llength $macros] macros, [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  exit 1
}
exit 0
