include = "signoff/dpx_top.limits.toml"
design = "designs/dpx_top.json"
related_clocks = [["clk", "axi_clk"]]
# The timing audit of the whole top runs past an hour on T14.
patience = 6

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

# RESERVED PORT BITS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The register slave answers only OKAY or SLVERR (Polder-DPX interface, Registers), so bit 0 of both response codes is always 0."

[[allow]]
what = "constant_output"
names = [
  "tm*_enq_desc[39]", "tm*_enq_desc[40]", "tm*_enq_desc[41]", "tm*_enq_desc[42]", "tm*_enq_desc[43]",
  "tm*_enq_desc[44]", "tm*_enq_desc[45]", "tm*_enq_desc[46]", "tm*_enq_desc[47]", "tm*_enq_desc[48]",
  "tm*_enq_desc[49]", "tm*_enq_desc[50]", "tm*_enq_desc[51]", "tm*_enq_desc[52]", "tm*_enq_desc[53]",
  "tm*_enq_desc[54]", "tm*_enq_desc[55]", "tm*_enq_desc[56]", "tm*_enq_desc[57]", "tm*_enq_desc[58]",
  "tm*_enq_desc[59]", "tm*_enq_desc[60]", "tm*_enq_desc[61]", "tm*_enq_desc[62]", "tm*_enq_desc[63]",
]
reason = "Bits 63:39 of the enqueue descriptor are zero (Polder-DPX interface, Enqueue link)."

[[allow]]
what = "unread_input"
names = [
  "tm*_deq_desc[35]", "tm*_deq_desc[36]", "tm*_deq_desc[37]", "tm*_deq_desc[38]", "tm*_deq_desc[39]",
]
reason = "Bits 39:35 of the dequeue descriptor are zero (Polder-DPX interface, Dequeue link), and the dequeue queue does not store them."

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "No register keeps bits 7:5 of write-data bytes 2 and 3 (Polder-DPX interface, Registers): template entry bytes hold bits 4:0 and the error flags end at bit 19, so the slave does not store them."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_sync.first"]
modes = ["func"]
reason = "The core reset is asynchronous at its pin and enters a two-flop synchronizer on clk."

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_sync.first"]
modes = ["func"]
reason = "The register reset is asynchronous at its pin and enters a two-flop synchronizer on axi_clk."

# POWER
# Activity is taken over the first 2,000 cycles of the workload run's
# measurement window, where traffic is sustained.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after synthesis and the chains are stitched after placement. The RTL wires scan bits 0 to 15 straight to the slices and ties bits 16 to 19 low. Each stitched chain passes through top flops on both sides of its slice, so a top flop drives every slice scan_in pin. A slice reads scan_in only while scan_en is high, so the comparison holds those pins at 0."
