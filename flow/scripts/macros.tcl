source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]

# WAY MACROS BY QUERY
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_macro} {
    lappend ways [list [$inst getName] $inst]
  }
}
set ways [lsort -dictionary -index 0 $ways]
if {[llength $ways] != [llength $slice_macros]} {
  error "macros: [llength $ways] instances of $slice_macro, [llength $slice_macros] places"
}

# PLACE
# Way w takes place w, west to east. Upright, flush with the south edge, pins toward their
# channel. That edge lies a row below the core, where the macro placer refuses to put a
# macro, so the database places them. FIRM is the database's name for DEF's FIXED.
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach way $ways site $slice_macros {
  lassign $way name inst
  dict with site {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  }
  $inst setPlacementStatus FIRM
  puts "macros: $name at [dict get $site x] [dict get $site y] [dict get $site orient]"
}
