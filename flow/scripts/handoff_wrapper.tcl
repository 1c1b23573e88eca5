proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_wrapper: $name is not set"
  }
  return $::env($name)
}

# VIEW AS A CELL
# The cells' Liberty is read for the driving cell of the inputs alone.
foreach lib [need HANDOFF_LIBS] {
  read_liberty $lib
}
read_liberty [need HANDOFF_VIEW]
read_verilog [need HANDOFF_WRAPPER_NETLIST]
link_design [need HANDOFF_WRAPPER]

# The clocks are propagated to take the clock driver's delay into the view's clock pin.
read_sdc [need HANDOFF_WRAPPER_SDC]

# PORT SLACK
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open [need HANDOFF_PORTS] w]
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {$slack eq "INF" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
  }
  puts $out "port [get_full_name $port] [get_property $port direction] [join $slacks]"
}
close $out
puts [format "handoff_wrapper: %s setup %.1f hold %.1f ps" [file tail $::env(HANDOFF_VIEW)] [worst_slack -max] [worst_slack -min]]
