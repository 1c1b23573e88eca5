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
# Each is the largest share outside the slice over the four slice positions, as flat timing
# of the strip reads it from the slice registers' mean clock arrival, plus the 30 ps setup
# uncertainty, and rounded up to 10 ps (derived in the slice implementation note). The
# minimums are the smallest share less the 8 ps hold uncertainty, where that is below zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptors, from the parser pins across the top's port buffers
set descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 590 $descriptor
set_input_delay {*}$outside -min -30 $descriptor

# Reset, time and configuration, from top registers as far as the far end slice
set from_top [get_ports {rst_n now[*] aging_enable aging_timeout[*] flush_start}]
set_input_delay {*}$outside -max 680 $from_top
set_input_delay {*}$outside -min 0 $from_top

# Eviction ready, from the eviction buffer's register
set_input_delay {*}$outside -max 450 [get_ports evict_ready]
set_input_delay {*}$outside -min 0 [get_ports evict_ready]

# Evictions, across the next slice and a channel for the end slices
set evictions [get_ports {evict_valid evict_data[*]}]
set_output_delay {*}$outside -max 660 $evictions
set_output_delay {*}$outside -min -40 $evictions

# Flush status, events and drop counts, to top registers
set flush [get_ports flush_busy]
set_output_delay {*}$outside -max 560 $flush
set_output_delay {*}$outside -min -20 $flush
set counts [get_ports {event_* drop_packets[*] drop_bytes[*] write_latency[*]}]
set_output_delay {*}$outside -max 560 $counts
set_output_delay {*}$outside -min -50 $counts

# Scan ports, from and to the top's scan pins
set_input_delay {*}$outside -max 560 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 850 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 760 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
