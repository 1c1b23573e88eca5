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

# SCAN ENABLE ACROSS THE HIERARCHY
# Only the scan_enable mode lets scan_en change. Each SE pin of a scan flop or clock gate
# inside the blocks is timed from the top's port, and each block's scan_en pin gets its
# delivery: the arrival from clk at the pin's loads inside the block, less the mean clock
# arrival at the block's own registers, which is where the block's port budget counts from.
# The ring_clk launch of scan_en is left out of the delivery, since it reaches the blocks
# only as a crossing bounded without clock latency.
if {$mode eq "scan_enable"} {
  set scan_port [get_ports scan_en]
  set block_clock clk
  if {$corner eq "slow"} {
    set delay max
    set check setup
  } else {
    set delay min
    set check hold
  }
  set scan_report [open "$prefix.scan_en" w]
  puts $scan_report "# scan_en from the top's port to the SE pins of the blocks, $mode at the $corner corner, $check slack"
  puts $scan_report [format "# %-9s %-8s %-12s %6s %8s %10s  %s" kind block class pins reached slack_ps worst_pin]

  set unreached {}
  set worst_slack ""
  set pin_count 0
  set reached_count 0
  foreach block $block_names {
    set class_pins(clock_gates) {}
    set class_pins(scan_flops) {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $block/*] -filter "name == SE"] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend class_pins(clock_gates) $pin
      } else {
        lappend class_pins(scan_flops) $pin
      }
    }
    foreach class {clock_gates scan_flops} {
      set pins $class_pins($class)
      set slacks [dict create]
      if {[llength $pins] > 0} {
        foreach path [find_timing_paths -from $scan_port -to $pins -path_delay $delay \
            -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set endpoint [get_full_name [get_property $path endpoint]]
          set slack [get_property $path slack]
          if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
          }
        }
      }
      set worst {"" -}
      set reached 0
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $slacks $name]} {
          lappend unreached $name
          continue
        }
        incr reached
        set slack [dict get $slacks $name]
        if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $name]
        }
      }
      set slack_text [expr {[lindex $worst 0] eq "" ? "-" : [format %.1f [lindex $worst 0]]}]
      puts $scan_report [format "  %-9s %-8s %-12s %6d %8d %10s  %s" se $block $class [llength $pins] $reached \
        $slack_text [lindex $worst 1]]
      incr pin_count [llength $pins]
      incr reached_count $reached
      if {[lindex $worst 0] ne "" && ($worst_slack eq "" || [lindex $worst 0] < $worst_slack)} {
        set worst_slack [lindex $worst 0]
      }
    }
  }

  # Delivery at each block's pin
  # The latest arrival over both edges at the slow corner and the earliest at the fast one
  foreach block $block_names {
    set clock_sum($block) 0.0
    set clock_count($block) 0
  }
  foreach pin [all_registers -clock $block_clock -rise_clock $block_clock -edge_triggered -clock_pins] {
    set block [lindex [split [get_full_name $pin] /] 0]
    if {$block ni $block_names || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clock_sum($block) [expr {$clock_sum($block) + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr clock_count($block)
  }
  puts $scan_report [format "# %-9s %-8s %-28s %-4s %10s %13s %11s" kind block entry_pin edge arrival_ps clock_mean_ps delivery_ps]
  set worst_delivery ""
  file delete "$prefix.scan_en_paths.rpt"
  foreach block $block_names {
    set entry {"" - -}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $block/scan_en] -filter "direction == input"] {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -from $scan_port -${edge}_through $load -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
          if {[get_full_name [get_property $path startpoint_clock]] ne $block_clock} {
            continue
          }
          foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] ne [get_full_name $load]} {
              continue
            }
            set arrival [get_property $point arrival]
            if {[lindex $entry 0] eq "" || ($delay eq "max" ? $arrival > [lindex $entry 0] : $arrival < [lindex $entry 0])} {
              set entry [list $arrival [get_full_name $load] $edge]
            }
          }
        }
      }
      report_checks -from $scan_port -through $load -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> "$prefix.scan_en_paths.rpt"
    }
    lassign $entry arrival load edge
    if {$arrival eq "" || $clock_count($block) == 0} {
      puts $scan_report [format "  %-9s %-8s %-28s %-4s %10s %13s %11s" delivery $block $load $edge - - -]
      continue
    }
    set mean [expr {$clock_sum($block) / $clock_count($block)}]
    set delivery [expr {$arrival - $mean}]
    puts $scan_report [format "  %-9s %-8s %-28s %-4s %10.1f %13.1f %11.1f" delivery $block $load $edge $arrival $mean $delivery]
    if {$worst_delivery eq "" || ($delay eq "max" ? $delivery > $worst_delivery : $delivery < $worst_delivery)} {
      set worst_delivery $delivery
    }
  }

  foreach name $unreached {
    puts $scan_report "  unreached $name"
  }
  puts $scan_report "end"
  close $scan_report
  puts $summary "scan_en_pins $pin_count"
  puts $summary "scan_en_reached $reached_count"
  puts $summary "scan_en_${check}_wns [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}]"
  puts $summary "scan_en_delivery_$delay [expr {$worst_delivery eq "" ? "-" : [format %.1f $worst_delivery]}]"
}

# BLOCK BOUNDARIES
# Every pin of a block is timed through on both edges. Each group of pins, as the block's port
# budgets group them, reports its worst slack and its largest share outside the block at the
# slow corner, or its smallest at the fast one, with the pin and path it came from. Shares count
# from the mean clock arrival at the block's registers, and the block's pin wire counts outside:
#   input          arrival at the first cell inside, less the mean
#   output, max    period and mean, less the arrival at the last cell inside and the setup slack
#   output, min    hold slack and mean, less the arrival at the last cell inside, so the -min
#                  output delay at which the block alone would see the strip's hold slack
# Only paths from clk to clk count. The others reach the blocks as crossings or as the reset's
# assertion, under bounds without clock latency, where no budget of the block applies.
# This section runs last, because it makes thousands of path ends and the timer's get_property
# then fails on the points of some of them. Points are read with their own methods instead.
set boundary_delay [expr {$corner eq "slow" ? "max" : "min"}]
set boundary_clock [get_clocks clk]
set boundary_groups {
  descriptors input {desc_valid desc_data*}
  controls input {rst_n now* aging_* flush_start}
  evict_ready input {evict_ready}
  evictions output {evict_valid evict_data*}
  flush_busy output {flush_busy}
  events output {event_* write_latency*}
  drops output {drop_packets* drop_bytes*}
  scan_in input {scan_in*}
  scan_out output {scan_out*}
  scan_en input {scan_en}
}
set boundary_clock_pins {clk}
set period [get_property $boundary_clock period]

foreach block $block_names {
  set mean_sum 0.0
  set mean_count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[string first "$block/" [get_full_name $pin]] == 0} {
      set mean_sum [expr {$mean_sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr mean_count
    }
  }
  if {!$mean_count} {
    error "flat_timing: no registers on clk in $block"
  }
  set block_mean($block) [expr {$mean_sum / $mean_count}]
}

proc clocked_by {path clock} {
  foreach side {startpoint_clock endpoint_clock} {
    set edge_clock [get_property $path $side]
    if {$edge_clock eq "" || [get_full_name $edge_clock] ne $clock} {
      return 0
    }
  }
  return 1
}

proc outside_share {path pin block direction delay period mean} {
  set crossings {}
  set was_inside ""
  foreach point [$path points] {
    set inside [expr {[string first "$block/" [get_full_name [$point pin]]] == 0}]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$direction eq "input" && $inside && $was_inside eq "0"} {
      lappend crossings $arrival
    }
    if {$direction eq "output" && !$inside && $was_inside eq "1"} {
      lappend crossings $last_arrival
    }
    set was_inside $inside
    set last_arrival $arrival
  }
  if {[llength $crossings] != 1} {
    error "flat_timing: a path through [get_full_name $pin] crosses the boundary of $block [llength $crossings] times as an $direction"
  }
  set crossing [lindex $crossings 0]
  set slack [get_property $path slack]
  if {$direction eq "input"} {
    return [expr {$crossing - $mean}]
  } elseif {$delay eq "max"} {
    return [expr {$period + $mean - $crossing - $slack}]
  }
  return [expr {$mean + $slack - $crossing}]
}

# Pins without paths, such as scan_en under case analysis, would warn on every query
suppress_message STA 3440
set boundary [open "$prefix.boundary" w]
puts $boundary "# Ports of each block from the mean clock arrival at its registers, $mode at the $corner corner"
puts $boundary "delay $boundary_delay"
puts $boundary [format "# %-8s %-11s %4s %5s %7s %9s %10s  %-18s %s" \
  block ports pins timed mean_ps slack_ps outside_ps pin path]
foreach block $block_names {
  set mean $block_mean($block)
  set grouped {}
  foreach {group direction patterns} $boundary_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $block/$pattern] {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "flat_timing: $block has no pins of $group"
    }

    set worst_slack ""
    set extreme {}
    set timed 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne $direction} {
        error "flat_timing: $name is no $direction, so it does not belong to $group"
      }
      lappend grouped $name
      set counted 0
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_through $pin -path_delay $boundary_delay -group_path_count 1]
        # A path from a port without a clock or from ring_clk can be the worst of the clk group
        # and hide the worst path from clk, so clk is then asked for on its own.
        set clocked 0
        foreach path $paths {
          incr clocked [clocked_by $path clk]
        }
        if {[llength $paths] && !$clocked} {
          lappend paths {*}[find_timing_paths -${edge}_through $pin -from $boundary_clock -to $boundary_clock \
            -path_delay $boundary_delay -group_path_count 1]
        }
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
          }
          if {![clocked_by $path clk]} {
            continue
          }
          set share [outside_share $path $pin $block $direction $boundary_delay $period $mean]
          incr counted
          if {![llength $extreme] || ($boundary_delay eq "max" ? $share > [lindex $extreme 0] : $share < [lindex $extreme 0])} {
            set extreme [list $share [string range $name [string length $block/] end] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
      }
      if {$counted} {
        incr timed
      }
    }

    if {![llength $extreme]} {
      set slack_text [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}]
      puts $boundary [format "  %-8s %-11s %4d %5d %7.1f %9s %10s  %-18s %s" $block $group [llength $pins] 0 $mean \
        $slack_text - - "no timed path from clk to clk in $mode"]
      continue
    }
    lassign $extreme share pin_name from to
    puts $boundary [format "  %-8s %-11s %4d %5d %7.1f %9.1f %10.1f  %-18s %s to %s" $block $group [llength $pins] $timed \
      $mean $worst_slack $share $pin_name $from $to]
  }

  foreach pin [get_pins $block/*] {
    set name [get_full_name $pin]
    if {$name ni $grouped && [string range $name [string length $block/] end] ni $boundary_clock_pins} {
      error "flat_timing: $name is in no group of ports"
    }
  }
}
puts $boundary "end"
close $boundary
unsuppress_message STA 3440

close $summary
puts "flat_timing: $mode $corner done, summary in $prefix.summary"
