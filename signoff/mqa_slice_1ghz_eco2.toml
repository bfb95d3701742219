# Slice partition sign-off, 1 GHz grade of the base outline, release 1.4 with engineering change 2
include = "signoff/mqa_slice_1ghz_eco2.limits.toml"
design = "designs/mqa_slice_1ghz_eco2.json"

# The grade's layout after its post-route ECO
[files]
synth = "build/flow_slice/synth_1ghz/mqa_slice.v"
def = "build/flow_slice/orfs/results/asap7/mqa_slice/1ghz_eco/6_final.def"
gds = "build/flow_slice/orfs/results/asap7/mqa_slice/1ghz_eco/6_final.gds"

# The bench's workload at the grade's period
[power]
workload = "test=workload +period_ns=1.0"


# Runs of engineering changes 1 and 2, one for each case, beside the released bench's twelve runs, which are as many
# as a bench may have. They run in the mutant and coverage checks, where each must pass with no mutant on, and in
# make eco2-bench-seeds.
[[extra_bench]]
top = "cordoba_mqa_tb"
files = ["build/eco2/src/rtl/mqa_ring_ram.sv", "build/eco2/src/rtl/mqa_reset_unit.sv", "build/eco2/src/rtl/mqa_west_port.sv", "build/eco2/src/rtl/mqa_merger.sv", "build/eco2/src/rtl/mqa_egress.sv", "build/eco2/src/rtl/mqa_replay.sv", "build/eco2/src/rtl/mqa_overload.sv", "build/eco2/src/rtl/mqa_ahb_slave.sv", "build/eco2/src/rtl/mqa_register_block.sv", "build/eco2/src/rtl/cordoba_mqa.sv", "build/eco2/src/tb/mqa_reference_model.sv", "build/eco2/src/tb/cordoba_mqa_tb.sv"]
plusargs = ["+test=crossed_equal", "+test=crossed_one_sided", "+test=crossed_pending", "+test=crossed_window", "+test=crossed_stall", "+test=crossed_shed", "+test=crossed_back_to_back", "+test=stale_dispatch", "+test=stale_order"]

[[mode]]
name = "func"
sdc = ["constraints/mqa_slice_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqa_slice_1ghz_shift.sdc"]

# Slice port budgets at 1 GHz, derived in the slice budget document
[[timing.port]]
name = "entry_ready"
modes = ["func"]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.015, 0.500]
output_ns = [0.0, 0.500]

# Scan ports come from the tester's pins through the top, with no register of the top's before them
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Ring macro of the top, needed by the top's bench in which the slice is tested
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest slice configuration word, LIMIT, has 20 bits; the configuration bus is the 32-bit register word"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; functional mode holds both scan controls low"
