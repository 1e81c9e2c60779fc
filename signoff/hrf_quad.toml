include = "signoff/hrf_quad.limits.toml"
design = "designs/hrf_quad.json"

[files]
synth = "build/hrf_quad/synth/hrf_quad.v"
def = "build/hrf_quad/final/hrf_quad.def"
gds = "build/hrf_quad/final/hrf_quad.gds"

# Macros
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The bench runs the whole top, whose staging macros need their model here.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hrf_quad/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hrf_quad/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrf_quad/shift.sdc"]

# Port budgets of the partition: the top's budget plus its port buffer and
# strip wire on the outer edge, about half the cycle on the inner edge. The
# shift constraints keep the same port delays.
[[timing.port]]
name = "disp_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.383]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "opnd_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "wb_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ldone_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.383]

[[timing.port]]
name = "lret_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "bist_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Test pin that the quadrant does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the quadrant has no test clock mux; the port stays so that both levels have the same test pins"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The quadrant's own bench: bist_idle through the quadrant's resets, which
# the top's bench cannot reach since START waits 63 cycles after a reset
[[extra_bench]]
top = "hrf_quad_tb"
files = ["tb/hrf_fault_pkg.sv", "tb/hrf_quad_tb.sv"]
plusargs = ["+seed=1"]
