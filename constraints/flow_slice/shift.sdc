# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The way macros have a typical view only, so they take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift holds scan_en high, so every flip-flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# 40% of the shift period outside the slice, and more where flat timing of the strip reads a
# larger share: the descriptors, the reset's tree across the strip and the scan chains. The
# minimums are those of the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

set descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 4140 $descriptor
set_input_delay {*}$outside -min -30 $descriptor
set_input_delay {*}$outside -max 4720 [get_ports {rst_n now[*] aging_enable aging_timeout[*] flush_start}]
set_input_delay {*}$outside -max 4290 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports flush_busy]
set_output_delay {*}$outside -min -50 [get_ports {event_* drop_packets[*] drop_bytes[*] write_latency[*]}]
