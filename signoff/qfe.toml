include = ["signoff/qfe.limits.toml", "signoff/qfe_power.toml"]
design = "design.json"

[files]
synth = "build/qfe/synth.v"
def = "build/qfe/6_final.def"
gds = "build/qfe/6_final.gds"

# MODES
[[mode]]
name = "plan_a"
sdc = ["constraints/plan_a.sdc"]

[[mode]]
name = "plan_b"
sdc = ["constraints/plan_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OF THE PROJECT
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The functional ports keep their budgets in shift, where ck_scan clocks every domain.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["ts_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "transfers are 32-bit only and address bits [1:0] are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells IDLE and BUSY from NONSEQ and SEQ, and the slave treats SEQ as NONSEQ"

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
