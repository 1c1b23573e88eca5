set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# WAY MACRO CLOCKS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers around them. Their clock pins come off the clock now and go onto a register
# leaf once the tree stands (cts_budgets.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_prepare: [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the clock"

# SPARE CELLS
# Gates for the functional ECO of the late change, which adds one term to the eviction
# condition in S3. They stand beside the S3 registers, inputs tied low, and no repair may
# touch them. No spare flop is kept, since a dont_touch flop stops the tree builder.
set spares {
  NAND2x1 4  NAND2x2 2  NOR2x1 4  NOR2x2 2
  AO21x1 3   AO21x2 2   OA21x2 3  AO22x1 2  OA22x2 2
  INVx1 4    INVx2 2    BUFx2 2   BUFx4 2
}
if {[$block findInst spare_nand2x1_0] ne "NULL"} {
  error "cts_prepare: spares exist already"
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_update.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $xs]} {
  error "cts_prepare: no S3 cells (u_update.*)"
}
set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "cts_prepare: S3 centre at %.2f %.2f um" \
  [expr {double($center_x) / $microns}] [expr {double($center_y) / $microns}]]

# Spares go on a grid of 2.6 by 1.08 um around the centre, a few to each site, so that
# legalization moves them and their neighbours little.
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts_prepare: no cell $name"
  }
  return $master
}
set tie_master [spare_master TIELOx1_ASAP7_75t_R]
set count 0
set step_x [expr {int(2.6 * $microns)}]
set step_y [expr {int(1.08 * $microns)}]
foreach {kind number} $spares {
  set master [spare_master ${kind}_ASAP7_75t_R]
  for {set k 0} {$k < $number} {incr k} {
    set column [expr {$count % 6 - 3}]
    set row [expr {$count / 6 - 3}]
    set x [expr {$center_x + $column * $step_x}]
    set y [expr {$center_y + $row * $step_y}]

    set name spare_[string tolower $kind]_$k
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # One tie cell a spare, so that an ECO frees an input without rerouting the others
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    $tie setLocation [expr {$x + $step_x / 2}] $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    incr count
  }
}
global_connect
puts "cts_prepare: $count spare cells"

# LEGALIZE
detailed_placement
check_placement
