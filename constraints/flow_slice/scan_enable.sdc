# MODE
# Read after shift.sdc. scan_en is freed so that its paths to the scan flops' SE and the clock
# gates' SE are timed as a changing input, against the shift clock and the shift port budget
# that shift.sdc already gives it.
unset_case_analysis [get_ports scan_en]

# PORT BUDGETS
# scan_en leaves the top's port up to 40% of the shift period after the clock and crosses the
# strip through the top's buffers, which took up to 2.35 ns to the far slice in release 1.1's
# flat timing. Its budget here is the sum, rounded up.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 7000 [get_ports scan_en]
