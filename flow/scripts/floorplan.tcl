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

# SCAN FLIP-FLOPS
source $here/scan_swap.tcl

# PINS
source $here/pins.tcl
