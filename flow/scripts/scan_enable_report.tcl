proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_enable_report: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "scan_enable_report: cannot read $path"
  }
  return $path
}

set level [need SCAN_LEVEL]
set corner [need SCAN_CORNER]
set spef [need_file [need SCAN_SPEF]]

# LIBRARIES AND LAYOUT
foreach lef [need SCAN_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need SCAN_LIBS] {
  read_liberty [need_file $lib]
}
set layout [need_file [need SCAN_LAYOUT]]
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}

# PARASITICS AND CONSTRAINTS
# The shift SDC's port budgets count from the registers' mean clock arrival, so the wires are
# read ahead of the constraints, and again after them for the loads that the SDC sets.
read_spef $spef
set ::clock_tree_built 1
foreach sdc [need SCAN_SDC] {
  read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]
read_spef $spef

# SE PINS
# Every SE pin of a clock gate or a scan flop. Each is timed only from scan_en, so a pin that no
# path from scan_en reaches is counted as missed.
set classes {{clock gates} {scan flops}}
set class_pins(clock\ gates) {}
set class_pins(scan\ flops) {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == SE"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    lappend class_pins(clock\ gates) $pin
  } else {
    lappend class_pins(scan\ flops) $pin
  }
}

proc worst_paths {pins delay} {
  set worst {}
  set reached [dict create]
  if {[llength $pins] == 0} {
    return [list {} {}]
  }
  set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay \
    -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set reached $endpoint 1
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
  }
  return [list $reached $worst]
}

# SLACK BY CLASS
set failures {}
set lines {}
foreach class $classes {
  set pins $class_pins($class)
  lassign [worst_paths $pins max] setup_reached setup_worst
  lassign [worst_paths $pins min] hold_reached hold_worst
  set missed {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $setup_reached $name] || ![dict exists $hold_reached $name]} {
      lappend missed $name
    }
  }
  set missed_pins($class) $missed
  set reached [expr {[llength $pins] - [llength $missed]}]
  lappend lines [list $class [llength $pins] $reached $setup_worst $hold_worst]
  if {$reached == 0} {
    lappend failures "no $class SE pin is reached from scan_en"
    continue
  }
  if {$reached < [llength $pins]} {
    lappend failures "[expr {[llength $pins] - $reached}] of [llength $pins] $class SE pins are not reached from scan_en"
  }
  foreach {check worst} [list setup $setup_worst hold $hold_worst] {
    if {[lindex $worst 0] < 0} {
      lappend failures [format "%s %s slack %.1f ps at %s" $class $check {*}$worst]
    }
  }
}

# HARDENED BLOCKS
# A slice's timing view has no arc on scan_en, so its pin is only counted here. The slice's
# own scan_enable mode times scan_en from that pin inwards.
set block_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == flow_slice" *] \
  -filter "name == scan_en"]

# REPORT
set report [need SCAN_REPORT]
set out [open $report w]
puts $out "scan_en as a changing input, $level at the $corner corner"
puts $out "Layout: $layout"
puts $out "Parasitics: $spef"
foreach sdc $::env(SCAN_SDC) {
  puts $out "Constraints: $sdc, clocks propagated"
}
foreach lib $::env(SCAN_LIBS) {
  puts $out "Liberty: $lib"
}
puts $out ""
puts $out [format "%-12s %6s %8s %10s  %-60s %10s  %s" class pins reached "setup ps" "worst setup pin" "hold ps" "worst hold pin"]
foreach line $lines {
  lassign $line class count reached setup hold
  set setup_text [expr {$setup eq "" ? "-" : [format %.1f [lindex $setup 0]]}]
  set hold_text [expr {$hold eq "" ? "-" : [format %.1f [lindex $hold 0]]}]
  puts $out [format "%-12s %6d %8d %10s  %-60s %10s  %s" $class $count $reached \
    $setup_text [lindex $setup 1] $hold_text [lindex $hold 1]]
}
foreach class $classes {
  if {[llength $missed_pins($class)] > 0} {
    puts $out ""
    puts $out "$class SE pins not reached from scan_en:"
    foreach name $missed_pins($class) {
      puts $out "  $name"
    }
  }
}
if {[llength $block_pins] > 0} {
  puts $out ""
  puts $out "[llength $block_pins] slice scan_en pins are not timed here, since the slice's timing view has no arc on"
  puts $out "scan_en. Arrival of scan_en at each, from the clock edge that the port budget counts from:"
  puts $out [format "%-24s %10s %10s" pin "latest ps" "earliest ps"]
  foreach pin $block_pins {
    set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $out [format "%-24s %10.1f %10.1f" [get_full_name $pin] $latest $earliest]
  }
}
puts $out ""
if {[llength $failures] == 0} {
  puts $out "Result: PASS"
} else {
  foreach failure $failures {
    puts $out "FAIL: $failure"
  }
  puts $out "Result: FAIL"
}
close $out

foreach line $lines {
  lassign $line class count reached setup hold
  puts [format "scan_enable_report: %s %s %s %d of %d reached, setup %s hold %s" $level $corner \
    [string map {" " _} $class] $reached $count [lindex $setup 0] [lindex $hold 0]]
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan_enable_report: FAIL $failure"
  }
  exit 1
}
