# CLOCK
set period 1119.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The way macros have a typical view only, so they take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The flow sets SCAN_EN_FREE, so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptors, straight from the parser pins
set descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 480 $descriptor
set_input_delay {*}$outside -min 0 $descriptor

# Reset, time and configuration from top registers, 40% of the period
set from_top [get_ports {rst_n now[*] aging_enable aging_timeout[*] flush_start evict_ready}]
set_input_delay {*}$outside -max 448 $from_top
set_input_delay {*}$outside -min 0 $from_top

# Evictions, events and flush status to top registers, 50% of the period
set to_top [get_ports {evict_valid evict_data[*] flush_busy event_* drop_packets[*] drop_bytes[*] write_latency[*]}]
set_output_delay {*}$outside -max 560 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Scan ports, as at the top
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 560 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
