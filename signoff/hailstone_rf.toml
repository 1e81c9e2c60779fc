include = "signoff/hailstone_rf.limits.toml"
# The top's timing audits are single-threaded and ran past the default
# 60-minute time-out on layout run 024 (func at SS, beside other runs), so
# every tool's time-out is tripled.
patience = 3
design = "designs/hailstone_rf.json"

[files]
synth = "build/hailstone_rf/synth/hailstone_rf.v"
def = "build/hailstone_rf/final/hailstone_rf.def"
gds = "build/hailstone_rf/final/hailstone_rf.gds"

# Macros
[[macro]]
name = "hrf_quad"
lef = "build/hrf_quad/views/hrf_quad.lef"
gds = "build/hrf_quad/final/hrf_quad.gds"
lib = { slow = "build/hrf_quad/views/hrf_quad_slow.lib", typical = "build/hrf_quad/views/hrf_quad_typical.lib", fast = "build/hrf_quad/views/hrf_quad_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hailstone_rf/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hailstone_rf/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hailstone_rf/shift.sdc"]

# The shift constraints keep the functional port delays, on clk for the ring
# ports as well
[[timing.port]]
name = "q*_disp_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "q*_opnd_*"
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "q*_wb_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "q*_ldone_*"
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "l1_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

[[timing.port]]
name = "sfu_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan port budgets
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_request.request$*"]
reason = "request of the ring-to-main command handshake, into u_request_sync in the main domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request.opcode_start$*"]
reason = "command opcode, held in a ring flop while the request is high and read on the main side only with the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_request.acknowledge$*"]
reason = "acknowledge of the command handshake, into u_acknowledge_sync in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_publish.request$*"]
reason = "request of the main-to-ring publish handshake, into u_request_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_publish.held*"]
reason = "published done, busy and fail bits, held while the request is high and copied in the ring domain only in the cycle its synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_publish.acknowledge$*"]
reason = "acknowledge of the publish handshake, into u_acknowledge_sync in the main domain"

# Lockup latches at both ends of the ring-domain segment of chain 71
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts between the main and ring domains' flops"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
