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

# PROOFS
# Equal signatures only say that two nets agree on the random patterns. A condition that is
# true on few patterns, such as a saturated counter's wide AND, agrees with a net that lacks
# it, so a net taken on its signature is first proven equal by a SAT solver on both cones,
# with the same free inputs as the signatures. ECO_SAT names the solver command; it is given
# a DIMACS file and a proof file, exits 10 with a model and 20 with none.
proc eco_cnf_start {} {
  array unset ::cnf_lit
  array unset ::cnf_leaf
  set ::cnf_count 1
  set ::cnf_clauses {{-1}}
  set ::cnf_refused 0
}

proc eco_cnf_var {} {
  incr ::cnf_count
}

proc eco_cnf_leaf {name} {
  if {![info exists ::cnf_leaf($name)]} {
    set ::cnf_leaf($name) [eco_cnf_var]
  }
  return $::cnf_leaf($name)
}

proc eco_cnf_gate {op a b} {
  set out [eco_cnf_var]
  switch -- $op {
    and {
      lappend ::cnf_clauses [list -$out $a] [list -$out $b] [list $out [expr {-$a}] [expr {-$b}]]
    }
    or {
      lappend ::cnf_clauses [list $out [expr {-$a}]] [list $out [expr {-$b}]] [list -$out $a $b]
    }
    xor {
      lappend ::cnf_clauses [list -$out $a $b] [list -$out [expr {-$a}] [expr {-$b}]] \
        [list $out [expr {-$a}] $b] [list $out $a [expr {-$b}]]
    }
  }
  return $out
}

# Liberty function to a literal, by precedence: | + below ^ below & * below !
proc eco_cnf_function {function values} {
  set ::cnf_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]} $function]
  set ::cnf_position 0
  set literal [eco_cnf_or $values]
  if {$::cnf_position != [llength $::cnf_tokens]} {
    error "eco: function $function not read to its end"
  }
  return $literal
}

proc eco_cnf_peek {} {
  lindex $::cnf_tokens $::cnf_position
}

proc eco_cnf_or {values} {
  set left [eco_cnf_xor $values]
  while {[eco_cnf_peek] in {+ |}} {
    incr ::cnf_position
    set left [eco_cnf_gate or $left [eco_cnf_xor $values]]
  }
  return $left
}

proc eco_cnf_xor {values} {
  set left [eco_cnf_and $values]
  while {[eco_cnf_peek] eq "^"} {
    incr ::cnf_position
    set left [eco_cnf_gate xor $left [eco_cnf_and $values]]
  }
  return $left
}

proc eco_cnf_and {values} {
  set left [eco_cnf_not $values]
  while {[eco_cnf_peek] in {* &}} {
    incr ::cnf_position
    set left [eco_cnf_gate and $left [eco_cnf_not $values]]
  }
  return $left
}

proc eco_cnf_not {values} {
  set token [eco_cnf_peek]
  incr ::cnf_position
  switch -- $token {
    ! { return [expr {-[eco_cnf_not $values]}] }
    ( {
      set literal [eco_cnf_or $values]
      if {[eco_cnf_peek] ne ")"} {
        error "eco: unbalanced function"
      }
      incr ::cnf_position
      return $literal
    }
    0 { return 1 }
    1 { return -1 }
    default {
      if {![dict exists $values $token]} {
        error "eco: function input $token unknown"
      }
      return [dict get $values $token]
    }
  }
}

# The literal of a net, built from its cone as the signatures see it. A net whose value the
# search overrides stands for an edit still to come, and refuses the proof.
proc eco_cnf_net {side net} {
  if {[info exists ::cnf_lit($side,$net)]} {
    return $::cnf_lit($side,$net)
  }
  if {[info exists ::overrides($side,$net)]} {
    set ::cnf_refused 1
    set literal [eco_cnf_leaf override/$side/$net]
  } elseif {[info exists ::cut($side,$net)]} {
    set literal [eco_cnf_leaf cut/$::cut($side,$net)]
  } elseif {![info exists ::drivers($side,$net)]} {
    set literal 1
  } else {
    lassign $::drivers($side,$net) inst pin
    if {$inst eq "port"} {
      set literal [eco_cnf_leaf $pin]
    } else {
      set kind [dict get [eco_cell_outputs $::masters($side,$inst)] $pin]
      if {[lindex $kind 0] eq "state"} {
        set literal [eco_cnf_leaf [eco_key $inst]/$pin]
      } else {
        set values {}
        foreach input [lindex $kind 2] {
          if {[dict exists $::pins($side,$inst) $input]} {
            dict set values $input [eco_cnf_net $side [dict get $::pins($side,$inst) $input]]
          } else {
            dict set values $input 1
          }
        }
        set literal [eco_cnf_function [lindex $kind 3] $values]
      }
    }
  }
  set ::cnf_lit($side,$net) $literal
  return $literal
}

# The driver's value of a kept net, past the cut that its readers see
proc eco_cnf_driven {side net} {
  if {![info exists ::cut($side,$net)]} {
    return [eco_cnf_net $side $net]
  }
  set name $::cut($side,$net)
  unset ::cut($side,$net)
  set leaf [array get ::cnf_lit $side,$net]
  array unset ::cnf_lit $side,$net
  set literal [eco_cnf_net $side $net]
  set ::cut($side,$net) $name
  array unset ::cnf_lit $side,$net
  array set ::cnf_lit $leaf
  return $literal
}

# Runs the solver on the clauses with one more that asks for any of the literals. Returns
# unsat, or the model as a dict of variable to value.
proc eco_cnf_solve {wanted} {
  lappend ::cnf_clauses $wanted
  incr ::eco_proofs
  set path $::env(ECO_REPORTS)/proof.cnf
  set file [open $path w]
  puts $file "p cnf $::cnf_count [llength $::cnf_clauses]"
  foreach clause $::cnf_clauses {
    puts $file "[join $clause] 0"
  }
  close $file
  set ::cnf_clauses [lrange $::cnf_clauses 0 end-1]
  set status [catch {exec {*}$::env(ECO_SAT) $path $::env(ECO_REPORTS)/proof.lrat} output options]
  set code 0
  if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    } else {
      error "eco: the solver did not run: $output"
    }
  }
  if {$code == 20} {
    return unsat
  }
  if {$code != 10} {
    error "eco: the solver gave no answer (exit $code)"
  }
  set model [dict create]
  foreach line [split $output \n] {
    if {[string match "v *" $line]} {
      foreach literal [lrange $line 1 end] {
        if {$literal != 0} {
          dict set model [expr {abs($literal)}] [expr {$literal > 0}]
        }
      }
    }
  }
  set ::eco_model {}
  foreach {name variable} [array get ::cnf_leaf] {
    if {[dict exists $model $variable]} {
      lappend ::eco_model $name [dict get $model $variable]
    }
  }
  return $model
}

# equal, differs (the model's free inputs in ::eco_model) or refused
proc eco_prove {new_net old_net} {
  eco_cnf_start
  set miter [eco_cnf_gate xor [eco_cnf_net new $new_net] [eco_cnf_net old $old_net]]
  if {$::cnf_refused} {
    return refused
  }
  if {[eco_cnf_solve [list $miter]] eq "unsat"} {
    return equal
  }
  return differs
}

# Endpoints proven in batches: a batch whose miters the solver cannot set is equal, and one
# that it can loses the endpoints that the model shows, which are reported. Each item is
# {key new_net old_net}. Returns the items that differ.
proc eco_prove_endpoints {items} {
  set differing {}
  for {set first 0} {$first < [llength $items]} {incr first 64} {
    set batch [lrange $items $first [expr {$first + 63}]]
    while {[llength $batch]} {
      eco_cnf_start
      set miters {}
      foreach item $batch {
        lassign $item key new_net old_net
        if {[lindex $key 0] eq "net"} {
          lappend miters [eco_cnf_gate xor [eco_cnf_driven new $new_net] [eco_cnf_driven old $old_net]]
        } else {
          lappend miters [eco_cnf_gate xor [eco_cnf_net new $new_net] [eco_cnf_net old $old_net]]
        }
      }
      if {$::cnf_refused} {
        error "eco: a proof met a net whose value the search still overrides"
      }
      set model [eco_cnf_solve $miters]
      if {$model eq "unsat"} break
      set rest {}
      foreach item $batch miter $miters {
        if {[dict exists $model $miter] && [dict get $model $miter]} {
          lappend differing $item
          puts "eco: proof: [join [lindex $item 0] /] differs where [eco_model_text]"
        } else {
          lappend rest $item
        }
      }
      if {[llength $rest] == [llength $batch]} {
        error "eco: the solver's model shows no differing endpoint"
      }
      set batch $rest
    }
  }
  return $differing
}

# The model's leaves that are set, for the log
proc eco_model_text {} {
  set ones {}
  foreach {name value} $::eco_model {
    if {$value} {
      lappend ones $name
    }
  }
  set text "[llength $ones] of [expr {[llength $::eco_model] / 2}] free inputs are 1"
  if {[llength $ones] <= 40} {
    append text ": [join [lsort $ones] {, }]"
  }
  return $text
}

# CHECK
# Every endpoint must give the patched value on the signatures, and every endpoint behind a
# net in behind (or all, with "all") is proven equal. Returns the number of endpoints that
# differ or are missing.
proc eco_check {behind} {
  eco_forget old
  set endpoints_new [eco_endpoints new]
  set endpoints_old [eco_endpoints old]
  set wrong 0
  set items {}
  if {$behind ne "all"} {
    set ahead [eco_fanout $behind]
  }
  dict for {key net} $endpoints_new {
    if {[lindex $key 0] eq "port" && [string match scan_out* [lindex $key 1]]} continue
    if {![dict exists $endpoints_old $key]} {
      puts "eco: check: [join $key /] is missing"
      incr wrong
      continue
    }
    set old_net [dict get $endpoints_old $key]
    if {[eco_value new $key $net] != [eco_value old $key $old_net]} {
      puts "eco: check: [join $key /] differs on the signatures"
      incr wrong
    }
    if {$behind eq "all" || [dict exists $ahead $old_net]} {
      lappend items [list $key $net $old_net]
    }
  }
  set ::eco_proofs 0
  set differing [eco_prove_endpoints $items]
  incr wrong [llength $differing]
  puts "eco: check: [dict size $endpoints_new] endpoints on the signatures,\
    [llength $items] of them proven in $::eco_proofs solver runs, $wrong differ"
  return $wrong
}
