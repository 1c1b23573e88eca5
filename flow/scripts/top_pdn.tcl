# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and straps on M5 where the top has rows. M6 to M9 run over the whole
# strip. M8 and M9 carry power only, so they are filled with straps of 2.0 um, the widest the
# rules allow, 1.0 um apart (wide-metal spacing). In each pair the ground strap lies at the
# offset and the power strap one width and spacing above it, or to its right.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A slice takes its current through its M5 straps, which are only 0.12 um wide and run its
# full height. An M6 pair and an M8 pair are centred on the slices' middle row, so that no
# point of a strap lies more than half a pitch from a feed and the middle is fed directly.
# Sign-off's drop analysis also lumps each strap's current at its middle. The grid counts
# its offsets from the core's south edge, a row above the die's, so that row is taken off.
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flow_slice"} {
    set box [$inst getBBox]
    set slice_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    break
  }
}
set core_y0 [expr {[[$block getCoreArea] yMin] / double($microns)}]
set m6_offset [expr {fmod($slice_middle - 0.192, 5.4) - $core_y0}]
set m8_offset [expr {fmod($slice_middle - 1.5, 6.0) + 6.0 - $core_y0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset

# The bumps feed one M9 strap of each rail in every 21.6 um, VSS at x = 4.0 and VDD at
# x = 6.0 (modulo 21.6), so the M9 pairs repeat every 7.2 um with those points on them.
# With the slices of the narrowed reads the drop on VSS reached 1.52% beside the queue
# macros, 15 um from the nearest VSS bump, against the top's 1.5%, so the straps are
# 2.6 um wide rather than 2.0; both bump points still lie on their straps.
add_pdn_stripe -grid top -layer M9 -width 2.6 -spacing 1.0 -pitch 7.2 -offset 3.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice's supply pins are its M5 straps, which the top's M6 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells flow_slice
add_pdn_connect -grid slices -layers {M5 M6}

# MEMORIES
# Their supply pins are M4 bars across the macro, which the M5 straps cross. A queue macro
# draws about 6 mW on 6.08 by 16.8 um, so the queue macros get M5 straps of their own,
# 0.312 um wide at 0.96 um, and M7 straps over them, which tie the top's M6 straps to M8
# wherever the column of macros falls. The line buffer keeps the top's pitch, since the AXI
# pins under it leave on M5.
define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid line_buffer -layers {M4 M5}
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid queue -layer M5 -width 0.312 -spacing 0.072 -pitch 0.96 -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.072 -pitch 2.56 -offset 0.5
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}
