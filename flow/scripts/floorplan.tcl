source $::env(FLOORPLAN_DATA)
set here [file dirname [info script]]

# OUTLINE CHECK
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach have [list [$die xMax] [$die yMax]] want [lrange $slice_die 2 3] {
  if {abs($have / double($microns) - $want) > 0.001} {
    error "floorplan: die [expr {$have / double($microns)}] where the floorplan has $want"
  }
}

# KEPT NET
# The late change adds its term on close_record. Placement's buffer removal merged that net
# into another on one netlist, which left the ECO stage without the cut it works from, so the
# net is held from here on.
set kept [[ord::get_db_block] findNet u_update.close_record]
if {$kept eq "NULL"} {
  error "floorplan: the kept net u_update.close_record is missing"
}
$kept setDoNotTouch 1

# SCAN FLIP-FLOPS
source $here/scan_swap.tcl

# PINS
source $here/pins.tcl
