# ARGUMENTS

lassign $argv level out_dir threads sdc
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

switch $level {
  slice {
    set top flow_slice
    set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
    set boxes {}
    set reset_flops DFFASRHQN*
  }
  top {
    set top flow_cache
    set macro_libs $::env(TOP_MACRO_LIBS)
    set boxes [list flow_slice]
    set reset_flops {}
  }
  default {
    error "level must be slice or top, not $level"
  }
}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner, RVT first since the first library sets the units (ps, fF).
# The SRAM views are in ns and pF, so they come last.
foreach vt {R L SL} vt_long {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_long}_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_long}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# The platform's congestion list, and every sequential cell that has no scan twin. DFFHQN
# is the only flip-flop left for synchronous logic, so that the scan swap to SDFH keeps
# polarity. The top keeps DFFASRHQN for its reset synchronizers. ICGx1 is instantiated by
# the clock gate wrapper.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* {*}$reset_flops]

# DESIGN RULES
# Registers keep their names, their polarity and their equal twins, so that sign-off's
# check of the RTL and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNITS
# A trial run for the cell count of each unit keeps every module, with logic still optimised
# across their borders, and reports the cells by module.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# READ
read_rtl -top $top {*}[concat {*}[lmap box $boxes {list -blackbox $box}]] {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIZE
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
if {$by_unit} {
  report_cell_usage > $out_dir/units.txt
}
report_checks -path_count 20 > $out_dir/checks.txt

# NETLIST AND RECORDS
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
