# Top level sign-off
include = ["signoff/cordoba_mqa.limits.toml", "flow/cordoba_mqa/power_sources_base.toml"]
design = "design.json"

[files]
synth = "build/flow_top/synth_base/cordoba_mqa.v"
def = "build/flow_top/results/asap7/cordoba_mqa/base/6_final.def"
gds = "build/flow_top/results/asap7/cordoba_mqa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cordoba_mqa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cordoba_mqa_shift.sdc"]

# Scan pins: north edge, held still in functional mode, a quarter of the 10 ns shift cycle each way in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "mqa_slice"
lef = "build/flow_slice/views/mqa_slice.lef"
gds = "build/flow_slice/orfs/results/asap7/mqa_slice/base/6_final.gds"
lib = { slow = "build/flow_slice/views/mqa_slice_slow.lib", typical = "build/flow_slice/views/mqa_slice_typical.lib", fast = "build/flow_slice/views/mqa_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; functional mode holds both scan controls low"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass two-flop synchronizers in each domain"
