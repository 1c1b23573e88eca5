# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and straps on M5 where the top has rows. M6 and M7 straps run the whole
# strip at a wide pitch, so that most of both layers stays free for the buses over the slices.
# M8 and M9 carry the supply from above, and their straps are the block's supply pins. Straps
# of 1.6 um on those layers need 1.0 um between them, the wide-metal spacing.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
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
# Their supply pins are M4 bars across the macro, which the M5 straps cross. A queue macro is
# only 6.08 um wide, so the top's 5.4 um pitch left it one strap pair at most, and the flow's
# drop analysis put 10% on its pins. The queue macros get M5 straps of their own at 1.35 um,
# tied to the M6 straps above. The line buffer keeps the top's pitch, since the AXI pins under
# it leave on M5.
define_pdn_grid -name line_buffer -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid line_buffer -layers {M4 M5}
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
