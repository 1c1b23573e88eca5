set db [ord::get_db]
set block [ord::get_db_block]

# FLOPS LEFT PLAIN
# A level may name instance patterns in ::scan_plain, such as synchronizer first stages.
if {![info exists ::scan_plain]} {
  set ::scan_plain {}
}
proc scan_plain_instance {name} {
  foreach pattern $::scan_plain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE NET
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store D and drive QN,
# so the netlist keeps its polarity. SI takes the D net until the chains are stitched, which
# leaves the function the same for either value of scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[scan_plain_instance $name]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}

# CHECK
# Flip-flops with an asynchronous reset have no scan twin and stay out of the chains.
set left {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell] && ![string match DFFASRHQN* $cell] && ![scan_plain_instance [$inst getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_swap: [llength $left] flip-flops without a scan twin remain, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"
