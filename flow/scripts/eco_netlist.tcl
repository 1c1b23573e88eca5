# NETLIST VIEWS
# Both sides of the comparison are held alike: the patched netlist under the side "new",
# the database under "old". For each side, drivers(side,net) is {inst pin} or {port name},
# and readers(side,net) a list of {inst pin}. Names are compared without escapes.
interp recursionlimit {} 20000

proc eco_plain {name} {
  string map {\\ {}} $name
}

# Register names lose the suffix that synthesis gives by flop kind ($_DFF_P_, $_SDFF_PP1_),
# because a changed function can change the kind.
proc eco_key {name} {
  regsub {\$_[A-Z0-9_]+_$} [eco_plain $name] {} key
  return $key
}

# Flat netlist from synthesis: one instance a statement, pins named, no assigns
proc eco_read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {- direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {, " "} $names]] {
      if {$name eq ""} continue
      if {$range eq ""} {
        lappend ports $direction $name
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports $direction "$name\[$bit\]"
        }
      }
    }
  }
  set ::named(new) {}
  foreach {- range name} [regexp -all -inline {\n\s*wire\s+(\[\d+:\d+\])?\s*(\\\S+|[\w$]+)\s*;} $text] {
    set name [eco_plain $name]
    if {[regexp {^_\d+_$} $name]} continue
    if {$range eq ""} {
      lappend ::named(new) $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ::named(new) "$name\[$bit\]"
      }
    }
  }
  foreach {direction name} $ports {
    if {$direction eq "input"} {
      set ::drivers(new,$name) [list port $name]
    } else {
      lappend ::outputs(new) $name
    }
  }
  set pattern {\n  (\w+)\s+(\\\S+|[\w$]+)\s*\(((?:\s*\.\w+\([^()]*\),?)*)\s*\);}
  set count 0
  foreach {- master name body} [regexp -all -inline $pattern $text] {
    set name [eco_key $name]
    set ::masters(new,$name) $master
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {$net eq ""} continue
      if {[string index $net 0] eq "\{"} {
        set bits [lreverse [split [string trim $net "{} "] ,]]
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          dict set pins "$pin\[$bit\]" [eco_plain [string trim [lindex $bits $bit]]]
        }
        continue
      }
      set net [eco_plain $net]
      dict set pins $pin $net
    }
    set ::pins(new,$name) $pins
    lappend ::instances(new) $name
    incr count
  }
  foreach name $::instances(new) {
    set outputs [eco_cell_outputs $::masters(new,$name)]
    dict for {pin net} $::pins(new,$name) {
      if {[dict exists $outputs $pin]} {
        set ::drivers(new,$net) [list $name $pin]
      } else {
        lappend ::readers(new,$net) [list $name $pin]
      }
    }
  }
  return $count
}

# The database as it stands, in the same form
proc eco_read_database {block} {
  array unset ::drivers old,*
  array unset ::readers old,*
  array unset ::pins old,*
  array unset ::masters old,*
  array unset ::old_names
  set ::instances(old) {}
  set ::outputs(old) {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set ::drivers(old,[$net getName]) [list port [$bterm getName]]
    } else {
      lappend ::outputs(old) [$bterm getName]
      set ::port_nets(old,[$bterm getName]) [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    set name [$inst getName]
    set ::old_names([eco_key $name]) $name
    set ::masters(old,$name) [$master getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      dict set pins $pin [$net getName]
      if {[$iterm isOutputSignal]} {
        set ::drivers(old,[$net getName]) [list $name $pin]
      } else {
        lappend ::readers(old,[$net getName]) [list $name $pin]
      }
    }
    set ::pins(old,$name) $pins
    lappend ::instances(old) $name
  }
  eco_find_cuts $block
}

# KEPT NETS
# A net that synthesis kept by name, and that a gate drives in both the patched netlist and
# the database, cuts the comparison. Its readers see a free input on both sides, and its
# own driver becomes an endpoint, so that a changed condition there stays one change.
proc eco_find_cuts {block} {
  array unset ::cut
  set ::cuts {}
  if {![info exists ::named(new)]} return
  foreach name $::named(new) {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![info exists ::drivers(new,$name)]} continue
    set old [$net getName]
    if {![info exists ::drivers(old,$old)]} continue
    set gated 1
    foreach side {new old} side_net [list $name $old] {
      lassign $::drivers($side,$side_net) inst pin
      if {$inst eq "port"
          || [lindex [dict get [eco_cell_outputs $::masters($side,$inst)] $pin] 0] ne "comb"} {
        set gated 0
      }
    }
    if {!$gated} continue
    set ::cut(new,$name) $name
    set ::cut(old,$old) $name
    set ::cut_nets($name) [list $name $old]
    lappend ::cuts $name
  }
}

# CELL FUNCTIONS
# Each output of a cell is comb (with a compiled function), state (a register, latch,
# clock gate or macro output) or none.
proc eco_cell {master} {
  if {[info exists ::cell_info($master)]} {
    return $::cell_info($master)
  }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set outputs {}
  set inputs {}
  set clocks {}
  if {$lib_cell ne ""} {
    foreach port [get_lib_pins -of_objects $lib_cell] {
      set direction [get_property $port direction]
      set pin [get_property $port name]
      if {$direction eq "input"} {
        lappend inputs $pin
        if {[get_property $port is_register_clock] || [get_property $port is_clock]} {
          lappend clocks $pin
        }
      } elseif {$direction eq "output"} {
        dict set outputs $pin [get_property $port function]
      }
    }
  }
  set kinds {}
  set sequential [expr {$lib_cell eq "" || [llength $clocks] > 0}]
  dict for {pin function} $outputs {
    if {[eco_function_expr $function $inputs] eq ""} {
      set sequential 1
    }
  }
  dict for {pin function} $outputs {
    set body [eco_function_expr $function $inputs]
    if {$sequential || $body eq ""} {
      dict set kinds $pin [list state]
    } else {
      set proc_name ::eco_function::${master}::$pin
      namespace eval ::eco_function::$master {}
      proc $proc_name $inputs "expr {($body) & \$::eco_mask}"
      dict set kinds $pin [list comb $proc_name $inputs $function]
    }
  }
  set ::cell_info($master) [dict create outputs $kinds inputs $inputs clocks $clocks \
    sequential $sequential]
  return $::cell_info($master)
}

proc eco_cell_outputs {master} {
  dict get [eco_cell $master] outputs
}

# Liberty function to a Tcl expression on bit vectors
proc eco_function_expr {function inputs} {
  if {$function eq ""} {
    return ""
  }
  set body ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]} $function] {
    switch -- $token {
      ! { append body "~" }
      * - & { append body " & " }
      + - | { append body " | " }
      ^ { append body " ^ " }
      ( - ) { append body $token }
      0 { append body 0 }
      1 { append body "\$::eco_mask" }
      default {
        if {$token ni $inputs} {
          return ""
        }
        append body "\$$token"
      }
    }
  }
  return $body
}

proc eco_is_buffer {master pin} {
  set kind [dict get [eco_cell_outputs $master] $pin]
  expr {[lindex $kind 0] eq "comb" && [llength [lindex $kind 2]] == 1
        && [string trim [lindex $kind 3] " ()"] eq [lindex $kind 2 0]}
}

# FUNCTIONAL SIGNATURES
# Free inputs (ports, register and macro outputs) take 1024 pseudo-random bits seeded by
# their name, so that both sides see the same values. Every other net takes the value of
# its cone. Mixing by multiplication keeps the seeds of related names unrelated.
set ::eco_width 1024
set ::eco_mask [expr {(1 << $::eco_width) - 1}]

proc eco_random {name} {
  if {[info exists ::randoms($name)]} {
    return $::randoms($name)
  }
  set state [zlib crc32 $name]
  set value 0
  for {set word 0} {$word < $::eco_width / 64} {incr word} {
    set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    set mixed [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set mixed [expr {(($mixed ^ ($mixed >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {($value << 64) | ($mixed ^ ($mixed >> 31))}]
  }
  set ::randoms($name) $value
  return $value
}

proc eco_signature {side net} {
  if {[info exists ::signatures($side,$net)]} {
    return $::signatures($side,$net)
  }
  if {[info exists ::overrides($side,$net)]} {
    set value $::overrides($side,$net)
  } elseif {[info exists ::cut($side,$net)]} {
    set value [eco_random cut/$::cut($side,$net)]
  } else {
    set value [eco_driven $side $net]
  }
  set ::signatures($side,$net) $value
  return $value
}

# The value that a net's driver gives it, kept net or not
proc eco_driven {side net} {
  if {![info exists ::drivers($side,$net)]} {
    return 0
  }
  lassign $::drivers($side,$net) inst pin
  if {$inst eq "port"} {
    return [eco_random $pin]
  }
  set kind [dict get [eco_cell_outputs $::masters($side,$inst)] $pin]
  if {[lindex $kind 0] eq "state"} {
    return [eco_random [eco_key $inst]/$pin]
  }
  set arguments {}
  foreach input [lindex $kind 2] {
    if {[dict exists $::pins($side,$inst) $input]} {
      lappend arguments [eco_signature $side [dict get $::pins($side,$inst) $input]]
    } else {
      lappend arguments 0
    }
  }
  [lindex $kind 1] {*}$arguments
}

# An endpoint's value: its net's, or for a kept net the value of its driver
proc eco_value {side key net} {
  if {[lindex $key 0] eq "net"} {
    return [eco_driven $side $net]
  }
  eco_signature $side $net
}

proc eco_forget {side} {
  array unset ::signatures $side,*
}

# ENDPOINTS
# Every input of a register, clock gate or macro but its clock, every output port and every
# kept net. A key is {inst pin}, {port name} or {net name}, named as in the patched netlist.
proc eco_endpoints {side} {
  set endpoints {}
  foreach inst $::instances($side) {
    set cell [eco_cell $::masters($side,$inst)]
    if {![dict get $cell sequential]} continue
    dict for {pin net} $::pins($side,$inst) {
      if {$pin in [dict get $cell clocks] || [dict exists [dict get $cell outputs] $pin]} continue
      dict set endpoints [list [eco_key $inst] $pin] $net
    }
  }
  foreach port $::outputs($side) {
    if {$side eq "new"} {
      dict set endpoints [list port $port] $port
    } else {
      dict set endpoints [list port $port] $::port_nets(old,$port)
    }
  }
  foreach name $::cuts {
    dict set endpoints [list net $name] [lindex $::cut_nets($name) [expr {$side eq "old"}]]
  }
  return $endpoints
}
