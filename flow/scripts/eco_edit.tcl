# EDITS ON THE DATABASE
# created: new cells in order; removed: names of swept cells; movable: cells that may be
# placed; touched: nets whose pins changed.
set ::created {}
set ::removed {}
set ::movable [dict create]
set ::touched [dict create]
set ::serial 0
set ::eco_refused_matches 0
set ::sweep {}

proc eco_snapshot {block} {
  set ::base_count 0
  set ::fill_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      if {[$master getName] ni $::fill_masters} {
        lappend ::fill_masters [$master getName]
      }
      continue
    }
    set ::base([$inst getName]) [list [$master getName] {*}[$inst getLocation]]
    incr ::base_count
  }
}

proc eco_fill_cells {} {
  if {![llength $::fill_masters]} {
    error "eco: the base database has no fill cells"
  }
  return $::fill_masters
}

proc eco_name {prefix} {
  incr ::serial
  return ${prefix}_$::serial
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

proc eco_odb_name {plain} {
  string map {[ \\[ ] \\]} $plain
}

proc eco_new_registers {} {
  set names {}
  foreach inst $::instances(new) {
    if {![dict get [eco_cell $::masters(new,$inst)] sequential]} continue
    if {![info exists ::old_names($inst)]} {
      lappend names $inst
    }
  }
  return $names
}

# REWORK POINTS
proc eco_root {side net} {
  while {[info exists ::drivers($side,$net)]} {
    lassign $::drivers($side,$net) inst pin
    if {$inst eq "port" || ![eco_is_buffer $::masters($side,$inst) $pin]} break
    set input [lindex [dict get [eco_cell_outputs $::masters($side,$inst)] $pin] 2 0]
    set net [dict get $::pins($side,$inst) $input]
  }
  return $net
}

proc eco_function_key {master pin} {
  set kind [dict get [eco_cell_outputs $master] $pin]
  if {[lindex $kind 0] ne "comb"} {
    return ""
  }
  list [lindex $kind 2] [string map {" " ""} [lindex $kind 3]]
}

proc eco_bits {value} {
  string length [string map {0 {}} [format %llb $value]]
}

# Nets of the database behind a net, through gates
proc eco_fanin {net} {
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen $net] || ![info exists ::drivers(old,$net)]} continue
    dict set seen $net 1
    lassign $::drivers(old,$net) inst pin
    if {$inst eq "port"} continue
    set kind [dict get [eco_cell_outputs $::masters(old,$inst)] $pin]
    if {[lindex $kind 0] ne "comb"} continue
    foreach input [lindex $kind 2] {
      if {[dict exists $::pins(old,$inst) $input]} {
        lappend front [dict get $::pins(old,$inst) $input]
      }
    }
  }
  dict keys $seen
}

# Nets of the database ahead of a set of nets, through gates
proc eco_fanout {nets} {
  set seen [dict create]
  set front $nets
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists ::readers(old,$net)]} continue
    foreach reader $::readers(old,$net) {
      lassign $reader inst pin
      dict for {output kind} [eco_cell_outputs $::masters(old,$inst)] {
        if {[lindex $kind 0] eq "comb" && [dict exists $::pins(old,$inst) $output]} {
          lappend front [dict get $::pins(old,$inst) $output]
        }
      }
    }
  }
  return $seen
}

# Patched nets behind the changed endpoints that no database net carries, inputs first
proc eco_unmatched {nets values} {
  array unset ::levels
  set found {}
  foreach net $nets {
    eco_level $net $values found
  }
  lsort -integer -index 1 $found
}

proc eco_level {net values found_name} {
  upvar $found_name found
  if {[info exists ::levels($net)]} {
    return $::levels($net)
  }
  set level 0
  set ::levels($net) 0
  if {[info exists ::drivers(new,$net)]} {
    lassign $::drivers(new,$net) inst pin
    if {$inst ne "port"} {
      set kind [dict get [eco_cell_outputs $::masters(new,$inst)] $pin]
      if {[lindex $kind 0] eq "comb"} {
        foreach input [lindex $kind 2] {
          set level [expr {max($level, 1 + [eco_level [dict get $::pins(new,$inst) $input] $values found])}]
        }
      }
    }
  }
  set ::levels($net) $level
  if {![dict exists $values [eco_signature new $net]]} {
    lappend found [list $net $level]
  }
  return $level
}

# Database nets that carry the inputs of a patched gate, and the outputs of the gates that
# read them: where a term was added, the old net is often one of these.
proc eco_neighbours {net} {
  lassign $::drivers(new,$net) inst pin
  if {$inst eq "port"} {
    return {}
  }
  set kind [dict get [eco_cell_outputs $::masters(new,$inst)] $pin]
  if {[lindex $kind 0] ne "comb"} {
    return {}
  }
  set found {}
  foreach input [lindex $kind 2] {
    set value [eco_signature new [dict get $::pins(new,$inst) $input]]
    if {![dict exists $::by_value $value]} continue
    set old [dict get $::by_value $value]
    lappend found $old
    if {![info exists ::readers(old,$old)]} continue
    foreach reader $::readers(old,$old) {
      lassign $reader reader_inst reader_pin
      dict for {output reader_kind} [eco_cell_outputs $::masters(old,$reader_inst)] {
        if {[lindex $reader_kind 0] eq "comb" && [dict exists $::pins(old,$reader_inst) $output]} {
          lappend found [dict get $::pins(old,$reader_inst) $output]
        }
      }
    }
  }
  lsort -unique $found
}

# Database nets by value, and by value outside the changed patterns
proc eco_values {keep} {
  set ::by_value [dict create]
  set ::by_kept [dict create]
  foreach name [array names ::drivers old,*] {
    set net [string range $name 4 end]
    if {[info exists ::excluded($net)]} continue
    set value [eco_signature old $net]
    if {![dict exists $::by_value $value]} {
      dict set ::by_value $value $net
    }
    dict lappend ::by_kept [expr {$value & $keep}] $net
  }
}

proc eco_endpoint_state {keys endpoints_new endpoints_old} {
  set state {}
  foreach key $keys {
    lappend state [expr {[eco_value new $key [dict get $endpoints_new $key]]
                         == [eco_value old $key [dict get $endpoints_old $key]]}]
  }
  return $state
}

# ADDED TERMS
# A late change often adds one term to a condition that synthesis has spread over several
# gates. Every database net whose value, with a new signal ANDed or ORed in, equals some
# patched net is a candidate. The candidates of one new signal and one gate kind are tried
# together, and taken if they mend more than four times the endpoints that they break.
proc eco_find_terms {block changed endpoints_new endpoints_old readers} {
  set sources [lmap key $changed {dict get $endpoints_new $key}]
  set unmatched [eco_unmatched $sources $::by_value]
  set wanted [dict create]
  set frontier {}
  foreach entry $unmatched {
    set net [lindex $entry 0]
    dict set wanted [eco_signature new $net] $net
    lassign $::drivers(new,$net) inst pin
    if {$inst eq "port"} continue
    set kind [dict get [eco_cell_outputs $::masters(new,$inst)] $pin]
    if {[lindex $kind 0] ne "comb"} continue
    set inputs_known 1
    foreach input [lindex $kind 2] {
      if {![dict exists $::by_value [eco_signature new [dict get $::pins(new,$inst) $input]]]} {
        set inputs_known 0
      }
    }
    if {$inputs_known && [llength $frontier] < 16} {
      lappend frontier $net
    }
  }
  puts "eco: [llength $frontier] new signals at the front of the change"

  set groups [dict create]
  foreach name [array names ::drivers old,*] {
    set old [string range $name 4 end]
    if {[info exists ::excluded($old)]} continue
    set value [eco_signature old $old]
    foreach term $frontier {
      set term_value [eco_signature new $term]
      set inverse [expr {$::eco_mask & ~$term_value}]
      foreach gate {and or and_not or_not} result [list [expr {$value & $term_value}] \
          [expr {$value | $term_value}] [expr {$value & $inverse}] [expr {$value | $inverse}]] {
        if {$result != $value && [dict exists $wanted $result]} {
          dict lappend groups [list $term $gate] $old
        }
      }
    }
  }

  set terms [dict create]
  foreach group [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
      [lmap {key nets} $groups {list $key $nets}]] {
    lassign $group key nets
    lassign $key term gate
    set term_value [eco_signature new $term]
    if {[string match *_not $gate]} {
      set term_value [expr {$::eco_mask & ~$term_value}]
    }
    set ahead [dict keys [eco_fanout $nets]]
    set keys {}
    foreach ahead_net $ahead {
      if {[dict exists $readers $ahead_net]} {
        lappend keys {*}[dict get $readers $ahead_net]
      }
    }
    set keys [lsort -unique $keys]
    if {![llength $keys]} continue
    set before [eco_endpoint_state $keys $endpoints_new $endpoints_old]
    foreach net $nets {
      set value [eco_signature old $net]
      set ::overrides(old,$net) [expr {[string match and* $gate] ? $value & $term_value : $value | $term_value}]
    }
    foreach ahead_net $ahead {
      if {![info exists ::overrides(old,$ahead_net)]} {
        unset -nocomplain ::signatures(old,$ahead_net)
      }
    }
    foreach net $nets {
      unset ::signatures(old,$net)
    }
    set after [eco_endpoint_state $keys $endpoints_new $endpoints_old]
    set mended 0
    set broken 0
    foreach was $before now $after {
      if {!$was && $now} {incr mended}
      if {$was && !$now} {incr broken}
    }
    puts "eco: term $gate $term on [llength $nets] nets would mend $mended endpoints and break $broken"
    if {$mended > 4 * $broken} {
      foreach net $nets {
        dict set terms $net [list $term $gate $::overrides(old,$net)]
      }
      puts "eco: term $gate $term on [llength $nets] nets mends $mended endpoints, breaks $broken"
      foreach ahead_net $ahead {
        if {![info exists ::excluded($ahead_net)] && [info exists ::drivers(old,$ahead_net)]} {
          dict set ::by_value [eco_signature old $ahead_net] $ahead_net
        }
      }
      continue
    }
    foreach net $nets {
      unset ::overrides(old,$net)
    }
    foreach ahead_net $ahead {
      unset -nocomplain ::signatures(old,$ahead_net)
    }
  }
  return $terms
}

# REWORK POINTS
# The change reaches the endpoints through a few nets of the database that must carry new
# values. A candidate for a patched net is a database net of equal value on every pattern
# where no endpoint changed. It is taken if giving it the patched value mends more than four
# times the endpoints that it breaks. A broken endpoint then gets a cone of its own.
proc eco_find_points {block changed endpoints_new endpoints_old} {
  set differ 0
  foreach key $changed {
    set differ [expr {$differ | ([eco_value new $key [dict get $endpoints_new $key]]
                                 ^ [eco_value old $key [dict get $endpoints_old $key]])}]
  }
  set keep [expr {$::eco_mask & ~$differ}]
  puts "eco: the change shows on [eco_bits $differ] of $::eco_width patterns"

  array unset ::excluded
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      set ::excluded([$net getName]) 1
    }
  }
  set readers [dict create]
  dict for {key net} $endpoints_old {
    if {[dict exists $endpoints_new $key]} {
      dict lappend readers $net $key
    }
  }
  eco_values $keep
  set ::terms [eco_find_terms $block $changed $endpoints_new $endpoints_old $readers]
  set sources [lmap key $changed {dict get $endpoints_new $key}]
  set unmatched [eco_unmatched $sources $::by_value]
  puts "eco: [llength $unmatched] patched nets behind the changed endpoints have no match"

  set points [dict create]
  foreach entry $unmatched {
    set net [lindex $entry 0]
    set value [eco_signature new $net]
    if {[dict exists $::by_value $value]} continue
    set kept [expr {$value & $keep}]
    set candidates [eco_neighbours $net]
    if {[dict exists $::by_kept $kept]} {
      lappend candidates {*}[lrange [dict get $::by_kept $kept] 0 3]
    }
    foreach candidate $candidates {
      if {[dict exists $points $candidate]} continue
      set ahead [dict keys [eco_fanout [list $candidate]]]
      set keys {}
      foreach ahead_net $ahead {
        if {[dict exists $readers $ahead_net]} {
          lappend keys {*}[dict get $readers $ahead_net]
        }
      }
      if {![llength $keys]} continue
      set before [eco_endpoint_state $keys $endpoints_new $endpoints_old]
      set ::overrides(old,$candidate) $value
      foreach ahead_net $ahead {
        unset -nocomplain ::signatures(old,$ahead_net)
      }
      set after [eco_endpoint_state $keys $endpoints_new $endpoints_old]
      set mended 0
      set broken 0
      foreach was $before now $after {
        if {!$was && $now} {incr mended}
        if {$was && !$now} {incr broken}
      }
      if {$mended > 4 * $broken} {
        dict set points $candidate $net
        puts "eco: point $candidate takes patched $net, mends $mended endpoints, breaks $broken"
        foreach ahead_net $ahead {
          if {![info exists ::excluded($ahead_net)] && [info exists ::drivers(old,$ahead_net)]} {
            dict set ::by_value [eco_signature old $ahead_net] $ahead_net
          }
        }
        break
      }
      unset ::overrides(old,$candidate)
      foreach ahead_net $ahead {
        unset -nocomplain ::signatures(old,$ahead_net)
      }
    }
  }
  dict for {net entry} $::terms {
    unset ::overrides(old,$net)
  }
  array unset ::overrides old,*
  eco_forget old
  return $points
}

# INDEX OF USABLE NETS
# Signature to database net, one index for copies that feed rework points (nothing ahead of
# a point, to avoid loops) and one for copies that feed endpoints. A net that a buffer drives
# is taken only where no other carries the value.
proc eco_index {block points} {
  set ahead [eco_fanout $points]
  foreach mode {rework endpoint} {
    array unset ::index $mode,*
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL} || ![info exists ::drivers(old,$name)]} continue
    if {[$net isDoNotTouch] && ![info exists ::cut(old,$name)]} continue
    lassign $::drivers(old,$name) inst pin
    set buffered 0
    if {$inst ne "port"} {
      set db_inst [$block findInst $inst]
      if {[$db_inst isDoNotTouch]} continue
      set buffered [eco_is_buffer $::masters(old,$inst) $pin]
    }
    set value [eco_signature old $name]
    foreach mode {rework endpoint} {
      if {$mode eq "rework" && [dict exists $ahead $name]} continue
      if {![info exists ::index($mode,$value)] || (!$buffered && [lindex $::index($mode,$value) 1])} {
        set ::index($mode,$value) [list $name $buffered]
      }
    }
  }
}

# COPY
# The database net that carries a patched net's value, found or built from the patched cone
proc eco_copy {block net mode} {
  if {[info exists ::copies($mode,$net)]} {
    return $::copies($mode,$net)
  }
  set value [eco_signature new $net]
  if {[info exists ::index($mode,$value)]} {
    set result [lindex $::index($mode,$value) 0]
    if {[info exists ::redirect($result)]} {
      set verdict refused
    } else {
      set verdict [eco_prove $net $result]
    }
    puts "eco: match $net to $result: $verdict"
    if {$verdict eq "differs"} {
      puts "eco:   differs where [eco_model_text]"
    }
    if {$verdict eq "equal"} {
      set ::copies($mode,$net) $result
      return $result
    }
    incr ::eco_refused_matches
  }
  if {![info exists ::drivers(new,$net)]} {
    error "eco: patched net $net has no driver"
  }
  lassign $::drivers(new,$net) inst pin
  if {$inst eq "port"} {
    error "eco: port $pin is not in the database"
  }
  set master $::masters(new,$inst)
  set kind [dict get [eco_cell_outputs $master] $pin]
  if {[lindex $kind 0] eq "state"} {
    set result [eco_register_output $block $inst $pin]
  } elseif {[eco_is_buffer $master $pin]} {
    set result [eco_copy $block [dict get $::pins(new,$inst) [lindex $kind 2 0]] $mode]
  } else {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name eco_cell]]
    lappend ::created [$cell getName]
    dict set ::movable [$cell getName] 1
    set output [odb::dbNet_create $block [eco_name eco_net]]
    [$cell findITerm $pin] connect $output
    eco_touch $output
    foreach input [lindex $kind 2] {
      set source [eco_copy $block [dict get $::pins(new,$inst) $input] $mode]
      [$cell findITerm $input] connect [$block findNet $source]
    }
    set result [$output getName]
  }
  set ::copies($mode,$net) $result
  return $result
}

# Readers and ports of a database net move to the net that now carries its value.
proc eco_drive_net {block name source} {
  if {$name eq $source} return
  set net [$block findNet $name]
  set target [$block findNet $source]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect $iterm $target
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $target
  }
  eco_touch $net
  lappend ::sweep $net
}

proc eco_drive_endpoint {block key source} {
  lassign $key inst pin
  set target [$block findNet $source]
  if {$inst eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $target
  } else {
    set iterm [[$block findInst $::old_names($inst)] findITerm $pin]
    set old [$iterm getNet]
    eco_connect $iterm $target
  }
  if {$old ne "NULL"} {
    lappend ::sweep $old
  }
}

# A kept net keeps its name and readers and takes a copy of its patched driver. The old
# driver is left without a reader, so that the sweep takes its cone.
proc eco_drive_kept {block name} {
  lassign $::cut_nets($name) new_net old_net
  set kept [$block findNet $old_net]
  set held [$kept isDoNotTouch]
  $kept setDoNotTouch 0
  foreach iterm [$kept getITerms] {
    if {[$iterm isOutputSignal]} {
      set unread [odb::dbNet_create $block [eco_name eco_net]]
      eco_connect $iterm $unread
      lappend ::sweep $unread
    }
  }
  lassign $::drivers(new,$new_net) inst pin
  set master $::masters(new,$inst)
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name eco_cell]]
  lappend ::created [$cell getName]
  dict set ::movable [$cell getName] 1
  [$cell findITerm $pin] connect $kept
  eco_touch $kept
  foreach input [lindex [dict get [eco_cell_outputs $master] $pin] 2] {
    set source [eco_copy $block [dict get $::pins(new,$inst) $input] endpoint]
    [$cell findITerm $input] connect [$block findNet $source]
    eco_touch [$block findNet $source]
  }
  $kept setDoNotTouch $held
  puts "eco: kept net $name driven by [$cell getName] ($master)"
}

# NEW REGISTERS
# A patched DFFHQN becomes the SDFH of the same drive and threshold, as the scan swap does.
proc eco_register_output {block name pin} {
  if {[info exists ::old_names($name)]} {
    set inst [$block findInst $::old_names($name)]
  } else {
    set inst [eco_new_register $block $name]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name eco_net]]
    $iterm connect $net
    eco_touch $net
  }
  [$iterm getNet] getName
}

proc eco_new_register {block name} {
  set odb_name [eco_odb_name $name]
  set inst [$block findInst $odb_name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set master $::masters(new,$name)
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $odb_name]
  set ::old_names($name) $odb_name
  lappend ::created $odb_name
  dict set ::movable $odb_name 1
  return $inst
}

proc eco_connect_register {block name} {
  set inst [eco_new_register $block $name]
  eco_register_output $block $name QN
  set cell [eco_cell $::masters(new,$name)]
  dict for {pin net} $::pins(new,$name) {
    if {$pin in [dict get $cell clocks] || [dict exists [dict get $cell outputs] $pin]} continue
    set source [eco_copy $block $net endpoint]
    eco_connect [$inst findITerm $pin] [$block findNet $source]
  }
}

# DEAD CELLS
# A cell none of whose outputs is read any more goes, and so on back along its inputs.
proc eco_sweep {block} {
  set front {}
  foreach net $::sweep {
    lappend front [$net getName]
  }
  while {[llength $front]} {
    set name [lindex $front end]
    set front [lrange $front 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set read 1
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$read} continue
    foreach inst $drivers {
      if {[$inst isDoNotTouch] || [dict get [eco_cell [[$inst getMaster] getName]] sequential]} continue
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set live 1
        }
      }
      if {$live} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [[$iterm getNet] getName]
          eco_touch [$iterm getNet]
        }
      }
      set inst_name [$inst getName]
      if {[info exists ::base($inst_name)]} {
        lappend ::removed $inst_name
      } else {
        set ::created [lsearch -all -inline -not -exact $::created $inst_name]
        dict unset ::movable $inst_name
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
    }
  }
}

# PLACES OF NEW CELLS
# The median of the placed cells that a new cell drives or is driven by, which gives its
# wires the least length. Readers of its input nets that it does not drive are left out, as
# they pulled a cone's cells tens of microns away from its path. Chains of new cells are
# placed in passes, and the whole set is settled again once every cell has a place.
proc eco_median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}
}

proc eco_neighbour_places {block inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  list $xs $ys
}

proc eco_place_targets {block} {
  set waiting $::created
  for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set still {}
    foreach name $waiting {
      set inst [$block findInst $name]
      lassign [eco_neighbour_places $block $inst] xs ys
      if {![llength $xs]} {
        lappend still $name
        continue
      }
      $inst setLocation [eco_median $xs] [eco_median $ys]
      $inst setPlacementStatus PLACED
    }
    set waiting $still
  }
  if {[llength $waiting]} {
    error "eco: no place found for [llength $waiting] new cells"
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    foreach name $::created {
      set inst [$block findInst $name]
      lassign [eco_neighbour_places $block $inst] xs ys
      $inst setLocation [eco_median $xs] [eco_median $ys]
    }
  }
}

# SPARES
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_use_spares {block reach} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch] && [eco_spare_free $inst]} {
      set master [[$inst getMaster] getName]
      if {[dict get [eco_cell $master] sequential]} continue
      lappend spares $inst
    }
  }
  set used 0
  foreach name $::created {
    set cell [$block findInst $name]
    set master [[$cell getMaster] getName]
    if {[dict get [eco_cell $master] sequential]} continue
    set outputs [dict keys [eco_cell_outputs $master]]
    set key [lmap pin $outputs {eco_function_key $master $pin}]
    lassign [$cell getLocation] x y
    set best ""
    foreach spare $spares {
      set spare_master [[$spare getMaster] getName]
      if {[dict keys [eco_cell_outputs $spare_master]] ne $outputs} continue
      if {[lmap pin $outputs {eco_function_key $spare_master $pin}] ne $key} continue
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    set spares [lsearch -all -inline -not -exact $spares $best]
    $best setDoNotTouch 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      set spare_pin [$best findITerm $pin]
      set tie [$spare_pin getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
      }
      $iterm disconnect
      eco_connect $spare_pin $net
      if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        lappend ::spare_ties [$tie getName]
      }
    }
    set ::created [lsearch -all -inline -not -exact $::created $name]
    dict unset ::movable $name
    odb::dbInst_destroy $cell
    lappend ::spares_used [$best getName]
    incr used
  }

  # A tie cell that no longer feeds a spare input goes, with its net.
  foreach name [lsort -unique [concat {} [expr {[info exists ::spare_ties] ? $::spare_ties : {}}]]] {
    set tie [$block findNet $name]
    if {$tie eq "NULL"} continue
    set read 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        set read 1
      }
    }
    if {$read} continue
    foreach iterm [$tie getITerms] {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      lappend ::removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    dict unset ::touched $name
    odb::dbNet_destroy $tie
  }
  return $used
}

# CLOCK LEAF
# The clock root of a register: back through buffers and inverters to a clock gate or port
proc eco_clock_root {side net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists ::drivers($side,$net)]} {
      return ""
    }
    lassign $::drivers($side,$net) inst pin
    if {$inst eq "port"} {
      return port/$pin
    }
    set master $::masters($side,$inst)
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [eco_plain $inst]/$pin
    }
    set net [dict get $::pins($side,$inst) A]
  }
  return ""
}

proc eco_clock_leaf {block name} {
  set inst [$block findInst $::old_names($name)]
  set clock [dict get $::pins(new,$name) CLK]
  set root [eco_clock_root new $clock]
  eco_read_database $block
  lassign [$inst getLocation] x y
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [$iterm getInst]
        incr sinks
      }
    }
    if {!$sinks || [eco_clock_root old [$net getName]] ne $root} continue
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $root for $name"
  }
  eco_connect [$inst findITerm CLK] $best
  puts "eco: $name on clock leaf [$best getName]"
}

# SCAN
# The new flop follows the nearest chain flop: it takes that flop's QN net on its SI and
# feeds the SI pins that the net fed. SDFH drives QN only, so the chain gains one inversion,
# like every other stage.
proc eco_scan_insert {block name} {
  set inst [$block findInst $::old_names($name)]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
    set si_readers 0
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        incr si_readers
      }
    }
    if {$si_readers != 1} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop near $name"
  }
  set chain [[$best findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$chain getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      eco_connect $iterm $output
    }
  }
  eco_connect [$inst findITerm SI] $chain
  eco_connect [$inst findITerm SE] [[$best findITerm SE] getNet]
  puts "eco: $name follows [$best getName] in its chain"
}

# TIMING OF THE CHANGED ENDPOINTS
proc eco_endpoint_pins {block} {
  set pins {}
  foreach name $::created {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc eco_worst {property} {
  set worst 1e9
  foreach pin [eco_endpoint_pins [ord::get_db_block]] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_worst_setup {} {
  eco_worst slack_max
}

proc eco_worst_hold {} {
  eco_worst slack_min
}

proc eco_report_endpoints {block stage} {
  puts [format "eco: %s, worst slack through new cells: setup %.1f ps, hold %.1f ps" \
    $stage [eco_worst_setup] [eco_worst_hold]]
  set pins [eco_endpoint_pins $block]
  if {[llength $pins]} {
    report_checks -through $pins -path_delay max -fields {slew cap fanout} -digits 1 \
      > $::env(ECO_REPORTS)/${stage}_setup.rpt
  }
}

# REPAIR OF THE NEW CELLS ALONE
# On placement estimates repair reaches paths all over the routed slice, so every cell but
# the new ones, and every net but theirs, is held while it runs. Returns what it held.
proc eco_hold_base {block} {
  set held {}
  set driven [dict create]
  foreach name $::created {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set driven [[$iterm getNet] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::movable [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $driven [$net getName]] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Only new and resized cells may move, so the rest is locked meanwhile.
proc eco_legalize_new {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::base($name)]
        && ![dict exists $::movable $name]
        && [lindex $::base($name) 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# WIRES
# Every net of a new, moved or resized cell, and every net whose pins changed
proc eco_destroy_wires {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[info exists ::base($name)]} {
      lassign $::base($name) master x y
      if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  set count 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# DISTURBANCE
proc eco_disturbance {block rerouted path} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set present $name 1
    if {![info exists ::base($name)]} {
      incr added
      continue
    }
    lassign $::base($name) master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  foreach name [array names ::base] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set share [expr {100.0 * ($added + $moved) / $::base_count}]
  set file [open $path w]
  foreach {label value} [list "base instances" $::base_count "cells added" $added \
      "cells removed" $removed "cells resized" $resized "cells moved" $moved \
      "nets rerouted" $rerouted "spares used" [llength [lsort -unique [concat {} [expr {[info exists ::spares_used] ? $::spares_used : {}}]]]]] {
    puts $file [format "%-16s %6d  %5.2f%%" $label $value [expr {100.0 * $value / $::base_count}]]
  }
  puts $file [format "%-16s %6s  %5.2f%%" "added or moved" "" $share]
  close $file
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    puts "eco: $line"
  }
  close $file
  if {$share >= 1.0} {
    error [format "eco: %.2f%% of the instances added or moved, over the 1%% limit" $share]
  }
}

# An added term: the old driver moves to a new net, and a gate of that net and the term
# drives the old one, so that its readers and buffers stay.
proc eco_add_term {block name term gate} {
  set net [$block findNet $name]
  set source [$block findNet [eco_copy $block $term rework]]
  if {[string match *_not $gate]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] [eco_name eco_cell]]
    set inverted [odb::dbNet_create $block [eco_name eco_net]]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $inverted
    lappend ::created [$inverter getName]
    dict set ::movable [$inverter getName] 1
    eco_touch $source
    set source $inverted
  }
  set core [odb::dbNet_create $block [eco_name eco_net]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $iterm $core
    }
  }
  set master [expr {[string match and* $gate] ? "AND2x2_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name eco_cell]]
  [$cell findITerm A] connect $core
  [$cell findITerm B] connect $source
  [$cell findITerm Y] connect $net
  eco_touch $source
  eco_touch $net
  lappend ::created [$cell getName]
  dict set ::movable [$cell getName] 1
}

# LIMITS AFTER ROUTING
# The driver of each pin over its slew or capacitance limit takes the next faster threshold
# of its own cell (R, then L, then SL). The footprint is the same, so no wire changes.
proc eco_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  lsort -unique $pins
}

proc eco_faster_drivers {block} {
  set drivers [dict create]
  foreach name [eco_limit_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isOutputSignal]} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} continue
      set iterm $driver
    }
    dict set drivers [$iterm getInst] $name
  }
  set swapped 0
  dict for {inst name} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} continue
    set faster [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
    $inst swapMaster $faster
    puts "eco: [$inst getName] to [$faster getName] for $name"
    incr swapped
  }
  return $swapped
}

# Nets of every cell that the base does not hold as it is, and every net touched on the way
proc eco_changed_nets {block} {
  set nets $::touched
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[info exists ::base($name)] && [lindex $::base($name) 0] eq [$master getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict keys $nets
}

# ONE TERM ON AN ENDPOINT
# Where the patched endpoint is its old value with one patched signal ANDed or ORed in, the
# edit is that one gate behind the old logic, which keeps the old path and its timing. The
# candidates are found on the signatures, shallowest first, and each is proven before it is
# taken. Returns {term gate} or nothing.
proc eco_depth {net} {
  if {[info exists ::depths($net)]} {
    return $::depths($net)
  }
  set ::depths($net) 0
  set depth 0
  if {[info exists ::drivers(new,$net)] && ![info exists ::cut(new,$net)]} {
    lassign $::drivers(new,$net) inst pin
    if {$inst ne "port"} {
      set kind [dict get [eco_cell_outputs $::masters(new,$inst)] $pin]
      if {[lindex $kind 0] eq "comb"} {
        foreach input [lindex $kind 2] {
          if {[dict exists $::pins(new,$inst) $input]} {
            set depth [expr {max($depth, 1 + [eco_depth [dict get $::pins(new,$inst) $input]])}]
          }
        }
      }
    }
  }
  set ::depths($net) $depth
}

proc eco_find_term {key new_net old_net} {
  set new_value [eco_value new $key $new_net]
  set old_value [eco_value old $key $old_net]
  set candidates {}
  foreach name [array names ::drivers new,*] {
    set term [string range $name 4 end]
    set value [eco_signature new $term]
    set inverse [expr {$::eco_mask & ~$value}]
    foreach gate {or and or_not and_not} result [list [expr {$old_value | $value}] \
        [expr {$old_value & $value}] [expr {$old_value | $inverse}] [expr {$old_value & $inverse}]] {
      if {$result == $new_value} {
        lappend candidates [list $term $gate [eco_depth $term]]
      }
    }
  }
  foreach candidate [lrange [lsort -integer -index 2 $candidates] 0 7] {
    lassign $candidate term gate
    eco_cnf_start
    if {[lindex $key 0] eq "net"} {
      set new_literal [eco_cnf_driven new $new_net]
      set old_literal [eco_cnf_driven old $old_net]
    } else {
      set new_literal [eco_cnf_net new $new_net]
      set old_literal [eco_cnf_net old $old_net]
    }
    set term_literal [eco_cnf_net new $term]
    if {[string match *_not $gate]} {
      set term_literal [expr {-$term_literal}]
    }
    set combined [eco_cnf_gate [expr {[string match and* $gate] ? "and" : "or"}] $old_literal $term_literal]
    set miter [eco_cnf_gate xor $new_literal $combined]
    if {$::cnf_refused} continue
    if {[eco_cnf_solve [list $miter]] eq "unsat"} {
      puts "eco: [join $key /] is its old value $gate $term (depth [lindex $candidate 2]), proven"
      return [list $term $gate]
    }
    puts "eco: [join $key /] as its old value $gate $term: refused by the solver"
  }
  return {}
}

# The gate that joins a database net and a copied term, on a net of its own
proc eco_term_gate {block core term gate} {
  set source [$block findNet [eco_copy $block $term endpoint]]
  eco_touch $source
  if {[string match *_not $gate]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] [eco_name eco_cell]]
    set inverted [odb::dbNet_create $block [eco_name eco_net]]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $inverted
    lappend ::created [$inverter getName]
    dict set ::movable [$inverter getName] 1
    set source $inverted
  }
  set master [expr {[string match and* $gate] ? "AND2x2_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_name eco_cell]]
  set output [odb::dbNet_create $block [eco_name eco_net]]
  [$cell findITerm A] connect $core
  [$cell findITerm B] connect $source
  [$cell findITerm Y] connect $output
  eco_touch $core
  eco_touch $output
  lappend ::created [$cell getName]
  dict set ::movable [$cell getName] 1
  return $output
}

# A kept net's old driver moves to a net of its own, and the gate drives the kept net.
proc eco_term_kept {block name term gate} {
  lassign $::cut_nets($name) new_net old_net
  set kept [$block findNet $old_net]
  set held [$kept isDoNotTouch]
  $kept setDoNotTouch 0
  set core [odb::dbNet_create $block [eco_name eco_net]]
  foreach iterm [$kept getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $iterm $core
    }
  }
  set output [eco_term_gate $block $core $term $gate]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $iterm $kept
    }
  }
  odb::dbNet_destroy $output
  $kept setDoNotTouch $held
}

# A register or macro input reads the gate, and the other readers of its old net keep it.
proc eco_term_endpoint {block key term gate} {
  lassign $key inst pin
  set iterm [[$block findInst $::old_names($inst)] findITerm $pin]
  set output [eco_term_gate $block [$iterm getNet] $term $gate]
  eco_connect $iterm $output
}
