# One mode and one corner a session, as sign-off times them, so that no view or parasitic
# of the other corner leaks into the figures.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set report [need FLAT_REPORT]
file mkdir $report
set prefix [file join $report "${mode}_${corner}"]

# LIBRARIES AND NETLISTS
foreach lib [need FLAT_LIBS] {
  read_liberty [need_file $lib]
}
foreach netlist [need FLAT_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design [need FLAT_TOP]

set block_names {}
foreach block [get_cells -filter "ref_name == [need FLAT_BLOCK_MODULE]" *] {
  lappend block_names [get_full_name $block]
}
set block_names [lsort $block_names]
if {[llength $block_names] != [need FLAT_BLOCK_COUNT]} {
  error "flat_timing: [llength $block_names] instances of [need FLAT_BLOCK_MODULE], expected $::env(FLAT_BLOCK_COUNT)"
}
foreach block $block_names {
  if {[llength [get_cells -quiet $block/*]] == 0} {
    error "flat_timing: $block has no cells, so its netlist was not linked"
  }
}

# PARASITICS
# Every level's own SPEF, the block's once for each instance. A run without both is a trial
# on unfinished views, and its summary says so.
set read_levels 0
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef [need_file $::env(FLAT_TOP_SPEF)]
  incr read_levels
}
if {[info exists ::env(FLAT_BLOCK_SPEF)] && $::env(FLAT_BLOCK_SPEF) ne ""} {
  foreach block $block_names {
    read_spef -path $block [need_file $::env(FLAT_BLOCK_SPEF)]
  }
  incr read_levels
}
set parasitics [lindex {none partial spef} $read_levels]

# A driver without parasitics counts only where its net has a load (the spare cells have
# none) and carries a signal. Tie cells drive constants, whose wires time nothing; the
# netlist writer may also rename such a net where the SPEF keeps the database's name.
report_parasitic_annotation -report_unannotated > "$prefix.annotation"
set unannotated 0
set constants 0
foreach line [split [read [set file [open "$prefix.annotation"]]] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr constants
    } else {
      incr unannotated
    }
  }
}
close $file
if {$parasitics eq "spef" && $unannotated > 0} {
  error "flat_timing: $unannotated loaded nets without parasitics, see $prefix.annotation"
}
if {$parasitics ne "spef" && (![info exists ::env(FLAT_ALLOW_NO_SPEF)] || $::env(FLAT_ALLOW_NO_SPEF) ne "1")} {
  error "flat_timing: SPEF of both levels needed, parasitics $parasitics"
}

# CONSTRAINTS
# The port budgets count from the registers' mean arrival once a clock tree is there.
set tree ideal
if {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
  set tree propagated
}
foreach sdc [need FLAT_SDC] {
  read_sdc [need_file $sdc]
}
if {$tree eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# CHECKS
set summary [open "$prefix.summary" w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "clocks $tree"
puts $summary "blocks [llength $block_names]"
puts $summary "unannotated_loaded_nets $unannotated"
puts $summary "unannotated_constant_nets $constants"
puts $summary "registers [llength [all_registers -edge_triggered]]"

if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > "$prefix.setup.rpt"
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > "$prefix.setup_ends.rpt"
  puts $summary "setup_wns [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns [format %.1f [total_negative_slack -max]]"
} else {
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > "$prefix.hold.rpt"
  report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end -digits 1 > "$prefix.hold_ends.rpt"
  puts $summary "hold_wns [format %.1f [worst_slack -min]]"
  puts $summary "hold_tns [format %.1f [total_negative_slack -min]]"
}

# CLOCK ARRIVAL AT EVERY REGISTER
# Insertion delay is taken midway between the early and late arrival of the rising edge at
# each register and macro clock pin, and skew as the spread of it over both levels.
report_clock_latency -digits 1 > "$prefix.latency.rpt"
report_clock_skew -setup -digits 1 > "$prefix.skew_setup.rpt"
report_clock_skew -hold -digits 1 > "$prefix.skew_hold.rpt"
set arrivals [open "$prefix.arrivals" w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "flat_timing: no clock arrival at [get_full_name $pin]"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $arrivals "$name [get_full_name $pin] $cell [format %.2f $early] [format %.2f $late]"
  }
}
close $arrivals
close $summary
puts "flat_timing: $mode $corner done, summary in $prefix.summary"
