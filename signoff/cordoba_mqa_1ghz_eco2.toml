# Top level sign-off, 1 GHz grade of the base outline, release 1.4 with engineering change 2
include = ["signoff/cordoba_mqa_1ghz_eco2.limits.toml", "flow/cordoba_mqa/power_sources_base.toml"]
design = "designs/cordoba_mqa_1ghz_eco2.json"

# The grade's layout after its post-route ECO
[files]
synth = "build/flow_top/synth_1ghz/cordoba_mqa.v"
def = "build/flow_top/results/asap7/cordoba_mqa/1ghz_eco/6_final.def"
gds = "build/flow_top/results/asap7/cordoba_mqa/1ghz_eco/6_final.gds"

# The bench's workload at the grade's period
[power]
workload = "test=workload +period_ns=1.0"


# Runs of engineering changes 1 and 2, one for each case, beside the released bench's twelve runs, which are as many
# as a bench may have. They run in the mutant and coverage checks, where each must pass with no mutant on, and in
# make eco2-bench-seeds.
[[extra_bench]]
top = "cordoba_mqa_tb"
files = ["build/eco2/src/tb/mqa_reference_model.sv", "build/eco2/src/tb/cordoba_mqa_tb.sv"]
plusargs = ["+test=crossed_equal", "+test=crossed_one_sided", "+test=crossed_pending", "+test=crossed_window", "+test=crossed_stall", "+test=crossed_shed", "+test=crossed_back_to_back", "+test=stale_dispatch", "+test=stale_order"]

[[mode]]
name = "func"
sdc = ["constraints/cordoba_mqa_1ghz.sdc"]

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
lef = "build/flow_slice/views_1ghz/mqa_slice.lef"
gds = "build/flow_slice/orfs/results/asap7/mqa_slice/1ghz_eco/6_final.gds"
lib = { slow = "build/flow_slice/views_1ghz/mqa_slice_slow.lib", typical = "build/flow_slice/views_1ghz/mqa_slice_typical.lib", fast = "build/flow_slice/views_1ghz/mqa_slice_fast.lib" }
report = "build/signoff/mqa_slice_1ghz_eco2/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; functional mode holds both scan controls low"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "shift"]
reason = "both reset pins are asynchronous and pass two-flop synchronizers in each domain; shift is searched now that scan_en is timed there, and the same synchronizers stand"

# Register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.acknowledge"]
reason = "the four-phase request and acknowledge of the register crossing, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
to = ["u_registers.write", "u_registers.wdata", "u_registers.address"]
reason = "held while the request is high; the core takes them only after its synchronized copy of the request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data"]
to = ["u_ahb.read_data"]
reason = "held while the acknowledge is high; the fabric side takes it only after its synchronized copy of the acknowledge rises"

# Fields that the formats fix at zero, and inputs that AHB-Lite word access ignores
[[allow]]
what = "constant_output"
names = ["egress_data[239]", "egress_data[240]", "egress_data[241]", "egress_data[242]", "egress_data[243]", "egress_data[244]", "egress_data[245]", "egress_data[246]", "egress_data[247]", "egress_data[248]", "egress_data[249]", "egress_data[250]", "egress_data[251]", "egress_data[252]", "egress_data[253]", "egress_data[254]", "egress_data[255]", "notice*_data[50]", "notice*_data[51]", "notice*_data[52]", "notice*_data[53]", "notice*_data[54]", "notice*_data[55]", "notice*_data[56]", "notice*_data[57]", "notice*_data[58]", "notice*_data[59]", "notice*_data[60]", "notice*_data[61]", "notice*_data[62]", "notice*_data[63]"]
reason = "bits 239 to 255 of the egress word and 50 to 63 of the notice word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "only aligned 32-bit word accesses are served, the slave ignores burst and protection information, and NONSEQ and SEQ transfers are served alike, so htrans[1] alone tells a transfer"
