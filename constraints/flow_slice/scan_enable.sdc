# MODE
# Read after shift.sdc. scan_en is freed so that its paths to the scan flops' SE and the clock
# gates' SE are timed as a changing input, against the shift clock and the shift port budget
# that shift.sdc already gives it.
unset_case_analysis [get_ports scan_en]
