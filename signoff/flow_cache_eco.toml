include = "signoff/flow_cache.limits.toml"
design = "designs/flow_cache_eco.json"

# A full run at the top takes long, mostly in drc, so every tool gets twice its time
patience = 2

# The revised slice's views, and its own whole run
[vars]
slice_views = "build/eco/top/slice_views"
slice_report = "build/signoff/flow_slice_eco/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flow_cache/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_cache/shift.sdc"]

# Shift with scan_en free and test_mode still held, so that its paths to every SE pin are timed
[[mode]]
name = "scan_enable"
sdc = ["constraints/flow_cache/shift.sdc", "constraints/flow_cache/scan_enable.sdc"]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["scan_enable"]
period_ns = 10.0                   # the shift clocks
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
modes = ["scan_enable"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "flow_slice"
lef = "$slice_views/flow_slice.lef"
gds = "build/eco/final.gds"
report = "$slice_report"
lib = { slow = "$slice_views/flow_slice_slow.lib", typical = "$slice_views/flow_slice_typical.lib", fast = "$slice_views/flow_slice_fast.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rlast", "axi_rdata[233]", "axi_rdata[234]",
  "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]", "axi_rdata[238]", "axi_rdata[239]",
  "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]",
  "axi_rdata[245]", "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]",
  "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]",
  "axi_rdata[255]"]
reason = "the engine reads only bit 1 of BRESP and RRESP, which SLVERR and DECERR both set, never RLAST of its single-beat reads, and no line bit above 232, since the export cause (234:233) is 0 in every line and bits 255:235 are zero in the line format"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "scan_enable"]
reason = "test_mode bypasses both reset synchronizers, so in shift the reset pins drive the logic directly as test inputs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "with test_mode low the slices' reset is core_reset_stage1_n, a plain clk register; synthesis maps the test bypass as OA222 (!test_mode | rst_n) & (test_mode | stage1) & (rst_n | stage1), whose last factor is redundant, so rst_n reaches the slice pins by structure only and cannot move them; each slice registers its reset again"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins assert asynchronously and release through reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge", "u_registers.core_active"]
reason = "request and acknowledge of the ring handshake and the core's reset state, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header", "u_ring_node.request_write_data", "u_registers.response_data", "u_registers.response_status"]
reason = "held stable while the request or the acknowledge that follows them is high"

# POWER
# Flip-chip bumps of 16 um in two rows (y 30.78 and 92.34 um), each rail every 43.2 um along a
# row and staggered between the rows. Each bump feeds the M9 strap of its rail under it, at
# its centre and 6 um either side.
[power]
sources.VDD = [
  ["M9", 6.0, 24.78], ["M9", 6.0, 30.78], ["M9", 6.0, 36.78], ["M9", 49.2, 24.78], ["M9", 49.2, 30.78], ["M9", 49.2, 36.78],
  ["M9", 92.4, 24.78], ["M9", 92.4, 30.78], ["M9", 92.4, 36.78], ["M9", 135.6, 24.78], ["M9", 135.6, 30.78], ["M9", 135.6, 36.78],
  ["M9", 178.8, 24.78], ["M9", 178.8, 30.78], ["M9", 178.8, 36.78], ["M9", 222.0, 24.78], ["M9", 222.0, 30.78], ["M9", 222.0, 36.78],
  ["M9", 265.2, 24.78], ["M9", 265.2, 30.78], ["M9", 265.2, 36.78], ["M9", 308.4, 24.78], ["M9", 308.4, 30.78], ["M9", 308.4, 36.78],
  ["M9", 351.6, 24.78], ["M9", 351.6, 30.78], ["M9", 351.6, 36.78], ["M9", 394.8, 24.78], ["M9", 394.8, 30.78], ["M9", 394.8, 36.78],
  ["M9", 438.0, 24.78], ["M9", 438.0, 30.78], ["M9", 438.0, 36.78], ["M9", 481.2, 24.78], ["M9", 481.2, 30.78], ["M9", 481.2, 36.78],
  ["M9", 524.4, 24.78], ["M9", 524.4, 30.78], ["M9", 524.4, 36.78], ["M9", 567.6, 24.78], ["M9", 567.6, 30.78], ["M9", 567.6, 36.78],
  ["M9", 610.8, 24.78], ["M9", 610.8, 30.78], ["M9", 610.8, 36.78], ["M9", 654.0, 24.78], ["M9", 654.0, 30.78], ["M9", 654.0, 36.78],
  ["M9", 697.2, 24.78], ["M9", 697.2, 30.78], ["M9", 697.2, 36.78], ["M9", 740.4, 24.78], ["M9", 740.4, 30.78], ["M9", 740.4, 36.78],
  ["M9", 27.6, 86.34], ["M9", 27.6, 92.34], ["M9", 27.6, 98.34], ["M9", 70.8, 86.34], ["M9", 70.8, 92.34], ["M9", 70.8, 98.34],
  ["M9", 114.0, 86.34], ["M9", 114.0, 92.34], ["M9", 114.0, 98.34], ["M9", 157.2, 86.34], ["M9", 157.2, 92.34], ["M9", 157.2, 98.34],
  ["M9", 200.4, 86.34], ["M9", 200.4, 92.34], ["M9", 200.4, 98.34], ["M9", 243.6, 86.34], ["M9", 243.6, 92.34], ["M9", 243.6, 98.34],
  ["M9", 286.8, 86.34], ["M9", 286.8, 92.34], ["M9", 286.8, 98.34], ["M9", 330.0, 86.34], ["M9", 330.0, 92.34], ["M9", 330.0, 98.34],
  ["M9", 373.2, 86.34], ["M9", 373.2, 92.34], ["M9", 373.2, 98.34], ["M9", 416.4, 86.34], ["M9", 416.4, 92.34], ["M9", 416.4, 98.34],
  ["M9", 459.6, 86.34], ["M9", 459.6, 92.34], ["M9", 459.6, 98.34], ["M9", 502.8, 86.34], ["M9", 502.8, 92.34], ["M9", 502.8, 98.34],
  ["M9", 546.0, 86.34], ["M9", 546.0, 92.34], ["M9", 546.0, 98.34], ["M9", 589.2, 86.34], ["M9", 589.2, 92.34], ["M9", 589.2, 98.34],
  ["M9", 632.4, 86.34], ["M9", 632.4, 92.34], ["M9", 632.4, 98.34], ["M9", 675.6, 86.34], ["M9", 675.6, 92.34], ["M9", 675.6, 98.34],
  ["M9", 718.8, 86.34], ["M9", 718.8, 92.34], ["M9", 718.8, 98.34],
]
sources.VSS = [
  ["M9", 25.6, 24.78], ["M9", 25.6, 30.78], ["M9", 25.6, 36.78], ["M9", 68.8, 24.78], ["M9", 68.8, 30.78], ["M9", 68.8, 36.78],
  ["M9", 112.0, 24.78], ["M9", 112.0, 30.78], ["M9", 112.0, 36.78], ["M9", 155.2, 24.78], ["M9", 155.2, 30.78], ["M9", 155.2, 36.78],
  ["M9", 198.4, 24.78], ["M9", 198.4, 30.78], ["M9", 198.4, 36.78], ["M9", 241.6, 24.78], ["M9", 241.6, 30.78], ["M9", 241.6, 36.78],
  ["M9", 284.8, 24.78], ["M9", 284.8, 30.78], ["M9", 284.8, 36.78], ["M9", 328.0, 24.78], ["M9", 328.0, 30.78], ["M9", 328.0, 36.78],
  ["M9", 371.2, 24.78], ["M9", 371.2, 30.78], ["M9", 371.2, 36.78], ["M9", 414.4, 24.78], ["M9", 414.4, 30.78], ["M9", 414.4, 36.78],
  ["M9", 457.6, 24.78], ["M9", 457.6, 30.78], ["M9", 457.6, 36.78], ["M9", 500.8, 24.78], ["M9", 500.8, 30.78], ["M9", 500.8, 36.78],
  ["M9", 544.0, 24.78], ["M9", 544.0, 30.78], ["M9", 544.0, 36.78], ["M9", 587.2, 24.78], ["M9", 587.2, 30.78], ["M9", 587.2, 36.78],
  ["M9", 630.4, 24.78], ["M9", 630.4, 30.78], ["M9", 630.4, 36.78], ["M9", 673.6, 24.78], ["M9", 673.6, 30.78], ["M9", 673.6, 36.78],
  ["M9", 716.8, 24.78], ["M9", 716.8, 30.78], ["M9", 716.8, 36.78], ["M9", 4.0, 86.34], ["M9", 4.0, 92.34], ["M9", 4.0, 98.34],
  ["M9", 47.2, 86.34], ["M9", 47.2, 92.34], ["M9", 47.2, 98.34], ["M9", 90.4, 86.34], ["M9", 90.4, 92.34], ["M9", 90.4, 98.34],
  ["M9", 133.6, 86.34], ["M9", 133.6, 92.34], ["M9", 133.6, 98.34], ["M9", 176.8, 86.34], ["M9", 176.8, 92.34], ["M9", 176.8, 98.34],
  ["M9", 220.0, 86.34], ["M9", 220.0, 92.34], ["M9", 220.0, 98.34], ["M9", 263.2, 86.34], ["M9", 263.2, 92.34], ["M9", 263.2, 98.34],
  ["M9", 306.4, 86.34], ["M9", 306.4, 92.34], ["M9", 306.4, 98.34], ["M9", 349.6, 86.34], ["M9", 349.6, 92.34], ["M9", 349.6, 98.34],
  ["M9", 392.8, 86.34], ["M9", 392.8, 92.34], ["M9", 392.8, 98.34], ["M9", 436.0, 86.34], ["M9", 436.0, 92.34], ["M9", 436.0, 98.34],
  ["M9", 479.2, 86.34], ["M9", 479.2, 92.34], ["M9", 479.2, 98.34], ["M9", 522.4, 86.34], ["M9", 522.4, 92.34], ["M9", 522.4, 98.34],
  ["M9", 565.6, 86.34], ["M9", 565.6, 92.34], ["M9", 565.6, 98.34], ["M9", 608.8, 86.34], ["M9", 608.8, 92.34], ["M9", 608.8, 98.34],
  ["M9", 652.0, 86.34], ["M9", 652.0, 92.34], ["M9", 652.0, 98.34], ["M9", 695.2, 86.34], ["M9", 695.2, 92.34], ["M9", 695.2, 98.34],
  ["M9", 738.4, 86.34], ["M9", 738.4, 92.34], ["M9", 738.4, 98.34],
]

# FILES
[files]
synth = "build/flow_cache/synth/flow_cache.v"
def = "build/eco/top/orfs/results/asap7/flow_cache/base/6_final.def"
gds = "build/eco/top/orfs/results/asap7/flow_cache/base/6_final.gds"
