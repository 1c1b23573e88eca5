proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "handoff_timing: cannot read $path"
  }
  return $path
}

set level [need HANDOFF_LEVEL]
set mode [need HANDOFF_MODE]
set corner [need HANDOFF_CORNER]
set report [need HANDOFF_REPORT]
set spef [need_file [need HANDOFF_SPEF]]

# LIBRARIES AND NETLIST
# One corner's views a session, as sign-off times them, so that no other corner leaks into
# the figures.
foreach lef [need HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [need HANDOFF_NETLIST]]
link_design $level

# PARASITICS AND CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, so the wires are read ahead
# of the constraints. The SPEF is read again after them, because a load that the SDC sets
# later is timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
foreach sdc [need HANDOFF_SDC] {
  read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]
read_spef $spef

# ANNOTATION
# A loaded net without parasitics stops the report. Tie cells and unconnected outputs aside.
set annotation [need HANDOFF_ANNOTATION]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set file [open $annotation]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
close $file
if {$unannotated > 0} {
  error "handoff_timing: $unannotated loaded nets without parasitics, see $annotation"
}

# CONSTRAINTS AS TIMED
# The port budgets stand here against the reference register chosen at this corner.
write_sdc -no_timestamp [need HANDOFF_TIMED_SDC]

# REPORT
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set out [open $report w]
puts $out "Timing of $level for hand-off"
puts $out "Revision: [need HANDOFF_REVISION]"
puts $out "Mode: $mode"
puts $out "Corner: $corner (one corner loaded)"
puts $out "Netlist: $::env(HANDOFF_NETLIST)"
puts $out "Parasitics: $spef, [need HANDOFF_SPEF_ORIGIN]"
foreach sdc $::env(HANDOFF_SDC) {
  puts $out "Constraints: $sdc, clocks propagated"
}
foreach lib $::env(HANDOFF_LIBS) {
  puts $out "Liberty: $lib"
}
puts $out "Loaded nets without parasitics: $unannotated"
puts $out [format "Setup: worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
puts $out [format "Hold: worst slack %.1f ps, total negative slack %.1f ps" $hold_wns $hold_tns]
puts $out ""
close $out
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts [format "handoff_timing: %s %s %s setup %.1f hold %.1f ps" $level $mode $corner $setup_wns $hold_wns]

# PORT SLACK
# Each port's worst setup and hold slack, for the comparison with the views. The clock's arrival
# at its reference register is taken from the output checks, where it is the capture: early for
# setup and late for hold. An input launches from the same two arrivals the other way round.
if {[info exists ::env(HANDOFF_PORTS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set arrivals {}
  set out [open $::env(HANDOFF_PORTS) w]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [expr {$slack eq "INF" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
      if {[get_property $port direction] ne "output"} {
        continue
      }
      foreach end [find_timing_paths -to $port -path_delay $side] {
        if {[$end is_output_delay]} {
          dict set arrivals [get_name [$end target_clk]] $side [sta::time_sta_ui [$end target_clk_delay]]
        }
      }
    }
    puts $out "port [get_full_name $port] [get_property $port direction] [join $slacks]"
  }
  dict for {clock sides} $arrivals {
    puts $out [format "arrival %s %.2f %.2f" $clock [dict get $sides max] [dict get $sides min]]
  }
  close $out
}
