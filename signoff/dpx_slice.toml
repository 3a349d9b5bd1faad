include = "signoff/dpx_slice.limits.toml"
design = "designs/dpx_slice.json"
# The clock check of the routed slice ran past its 25-minute time-out on R10.
patience = 3

[files]
synth = "build/dpx_slice/1_synth.v"
odb = "build/dpx_slice/6_final.odb"
gds = "build/dpx_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpx_slice.sdc"]

# PORT BUDGETS
# The north and south ports carry the top's budget plus 75 ps for the top's
# buffers, band ports face a top register across a short wire, and scan ports
# allow 400 ps of top wire from the west edge.
[[timing.port]]
name = "ing*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egr*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.400]
output_ns = [0.0, 2.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The top's buffer-manager RAMs are part of the bench around this slice.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# POWER
# Activity is taken over the first 2,000 cycles of the workload run's
# measurement window, where traffic is sustained.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL ties scan_out low. Scan flops are swapped in after synthesis and the chains are stitched after placement."
