source $::env(FLOORPLAN_DATA)
set here [file dirname [info script]]

# OUTLINE CHECK
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach have [list [$die xMax] [$die yMax]] want [lrange $strip_die 2 3] {
  if {abs($have / double($microns) - $want) > 0.001} {
    error "floorplan: die [expr {$have / double($microns)}] where the strip plan has $want"
  }
}

# SCAN FLIP-FLOPS
# The first stage of each synchronizer stays a plain flop and joins no chain.
set ::scan_plain {*_sync.meta*}
source $here/scan_swap.tcl
