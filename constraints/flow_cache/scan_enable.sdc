# MODE
# Read after shift.sdc, whose test_mode stays held high. scan_en is freed so that its paths to
# the scan flops' SE and the clock gates' SE are timed as a changing input, against the shift
# clocks and the shift port budget that shift.sdc already gives it for clk.
unset_case_analysis [get_ports scan_en]

# PORT BUDGETS
# Chain 23 shifts on ring_clk. scan_en also counts from ring_clk, so that its paths to the
# ring_clk flops are timed in that domain with their hold check, which the crossing bound of
# shift.sdc from clk to ring_clk leaves out.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
