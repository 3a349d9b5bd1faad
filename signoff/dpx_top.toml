include = "signoff/dpx_top.limits.toml"
design = "designs/dpx_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dpx_top/1_synth.v"
odb = "build/dpx_top/6_final.odb"
gds = "build/dpx_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpx_top.sdc"]

# PORT BUDGETS
# Scan ports in both modes, and the functional ports in shift mode at their
# functional budgets.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egr*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tm*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "dpx_slice"
lef = "build/dpx_slice/dpx_slice.lef"
gds = "build/dpx_slice/6_final.gds"
lib = { slow = "build/dpx_slice/dpx_slice_slow.lib", typical = "build/dpx_slice/dpx_slice_typical.lib", fast = "build/dpx_slice/dpx_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "In shift mode scan_en selects the scan input of every synchronizer stage, so neither reset pin is sampled while the chains shift."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset is asynchronous at its pin and enters a two-flop synchronizer on clk."

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "The register reset is asynchronous at its pin and enters a two-flop synchronizer on axi_clk."

# POWER
# Activity is taken over the sustained window of the workload run.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL ties scan_out low. Scan flops are swapped in after synthesis and the chains are stitched after placement."
