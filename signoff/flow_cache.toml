include = "signoff/flow_cache.limits.toml"
design = "designs/flow_cache.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flow_cache/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_cache/shift.sdc"]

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
lef = "build/flow_slice/abstract/flow_slice.lef"
gds = "build/flow_slice/orfs/results/asap7/flow_slice/base/6_final.gds"
lib = { slow = "build/flow_slice/abstract/flow_slice_slow.lib", typical = "build/flow_slice/abstract/flow_slice_typical.lib", fast = "build/flow_slice/abstract/flow_slice_fast.lib" }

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
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the reset pins drive the logic directly as test inputs"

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

# FILES
[files]
synth = "build/flow_cache/synth/flow_cache.v"
def = "build/flow_cache/orfs/results/asap7/flow_cache/base/3_place.def"
