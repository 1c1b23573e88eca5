foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Cells and macros only: the supply grid and the routing layers would hide them. A routed
# layout keeps its signal wires on M2 to M5.
set hidden {M1 M2 M4 M5}
if {[info exists ::env(PICTURE_ROUTING)]} {
  set hidden {M1}
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
