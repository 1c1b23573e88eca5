include = "signoff/flow_slice.limits.toml"
design = "designs/flow_slice_eco.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flow_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_slice/shift.sdc"]

# Shift with scan_en free, so that its paths to every SE pin are timed
[[mode]]
name = "scan_enable"
sdc = ["constraints/flow_slice/shift.sdc", "constraints/flow_slice/scan_enable.sdc"]

[[timing.clock]]
name = ["clk"]
modes = ["scan_enable"]
period_ns = 10.0                   # the shift clock
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# Shares of the strip's paths outside the slice with a margin, derived in the slice
# implementation note
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.59]             # 554.7 ps in the far end slice

[[timing.port]]
name = ["rst_n", "now*", "aging_*", "flush_start"]
modes = ["func"]
input_ns = [0.0, 0.68]             # 649.0 ps to the far end slice

[[timing.port]]
name = ["evict_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]             # 419.5 ps

[[timing.port]]
name = ["evict_valid", "evict_data*"]
modes = ["func"]
output_ns = [0.0, 0.66]            # 627.5 ps from the end slices

[[timing.port]]
name = ["flush_busy", "event_*", "drop_*", "write_latency*"]
modes = ["func"]
output_ns = [0.0, 0.56]            # 50% of the period, above the 332.3 ps read

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.56]             # held low by case analysis

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.85]             # 815.7 ps

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.76]            # 727.8 ps

[[timing.port]]
name = ["desc_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 4.14]             # 4,104.7 ps

[[timing.port]]
name = ["rst_n", "now*", "aging_*", "flush_start"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 4.72]             # 4,689.8 ps, the reset's tree

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 4.29]             # 4,255.7 ps

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 4.2]             # 4,167.8 ps

[[timing.port]]
name = ["scan_en"]
modes = ["scan_enable"]
input_ns = [0.0, 7.0]              # the top's 4 ns at its port and up to 3 ns across the strip

[[timing.port]]
name = ["*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "scan_enable"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# POWER
# The buffer case's activity, as for the base
[power]
workload = "case=buffer"

# WAY MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and stitched into four chains after global placement"

# RESERVED DESCRIPTOR BITS
[[allow]]
what = "unread_input"
names = ["desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
         "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]"]
reason = "descriptor bits 95 to 88 are reserved and never read, as the interface specification states"

# ECO TARGETS
# Under 1% of the base slice's 34,314 instances (fill aside) added or moved
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 343

# FROZEN SINCE THE BASE
# The ECO may add and remove logic cells and move only the cells that it adds.
[frozen]
start = "build/flow_slice/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]

# VIEWS
# The patched netlist is the reference for equivalence, and the ECO's layout is judged.
[files]
synth = "build/eco/synth/flow_slice.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"
