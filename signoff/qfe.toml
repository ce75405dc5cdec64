include = ["signoff/qfe.limits.toml", "signoff/qfe_power.toml"]
design = "design.json"

# Time-outs stood at three times their base in run 34, and three runs on the final netlist reached
# them: the packet form of plan_b at 20 minutes (1,129 s of processor time on the synthesized
# netlist), the workload for power at 40 and the constraint audit at 60. The project's own checks
# ran beside that sign-off.
patience = 5

[vars]
build = "build/qfe"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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

# FORWARDED SAMPLE CLOCK
[[timing.clock]]
name = ["smp_clk"]
modes = ["plan_a"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["smp_clk"]
modes = ["plan_b"]
period_ns = 1.2549
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["smp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS OF THE PROJECT
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The tester changes scan_en within 2 ns of the falling edge of ck_scan.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [3.0, 7.0]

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

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["plan_a", "plan_b"]
reason = "in the functional modes scan_out carries the last flop of each chain and nothing reads it; a tester reads it only in shift, where every chain runs on ck_scan"

[[crossing]]
scheme = "other"
from = ["u_clock_control.enable_a", "u_clock_control.enable_b", "u_clock_control.u_reset_a.stage2",
        "u_clock_control.u_reset_b.stage2"]
to = ["u_clock_control.u_reset_core.stage1"]
modes = ["shift"]
reason = "in shift ck_scan clocks the core reset synchronizer, whose release condition joins the enables and reset states of the raw ck_a and ck_b sides; its two stages resolve the crossing as in the functional modes, and a glitch of the join while a side changes can at most assert the core reset for one ck_scan cycle, which reaches D inputs of scan flops alone (the synchronous resets of the core and the AHB side's core-running synchronizer)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_request", "u_ahb_slave.config_request", "u_ahb_slave.link_up", "u_ahb_slave.plan_q",
        "u_clock_control.enable_b", "u_clock_control.token_a", "u_clock_control.token_b",
        "u_clock_control.u_reset_core.stage2", "u_core_regs.access_ack", "u_core_regs.config_ack", "u_core_regs.link_ack",
        "u_ts_fifo.core_down", "u_ts_fifo.read_gray", "u_ts_fifo.ready_at_ts", "u_ts_fifo.ts_down",
        "u_ts_fifo.u_core_down_at_ts.stage2", "u_ts_fifo.u_ts_down_at_core.stage2", "u_ts_fifo.write_gray"]
gated_by = ["u_clock_control.u_reset_core.stage2", "u_ts_fifo.u_ts_reset.stage2"]
reason = "requests, acknowledges and link state of the AHB bridge, the plan bit, the mux handshake, the core reset state and the TS FIFO's Gray pointers, ready and down flags, each into a two-flop synchronizer; the TS FIFO's echo synchronizers are cleared by their own side's reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_control.u_reset_a.stage1", "u_clock_control.u_reset_a.stage2", "u_clock_control.u_reset_b.stage1",
      "u_clock_control.u_reset_b.stage2", "u_clock_control.u_reset_core.stage1", "u_clock_control.u_reset_core.stage2"]
reason = "asserted at once and released through synchronizers on raw ck_a, raw ck_b and ck_core"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["u_ts_fifo.u_ts_reset.stage1", "u_ts_fifo.u_ts_reset.stage2"]
reason = "asserted at once and released through a synchronizer on ts_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.config_*"]
reason = "channel and loop settings held while config_request crosses; the core registers load them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_write_data", "u_ahb_slave.access_word", "u_ahb_slave.access_bank", "u_ahb_slave.access_high",
        "u_ahb_slave.access_address", "u_ahb_slave.access_write"]
reason = "a core-side access held while access_request crosses; the core registers take it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_read_data"]
reason = "read data held until access_ack crosses back; the slave takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ts_fifo.storage"]
reason = "FIFO words, written before the Gray write pointer that covers them crosses to ts_clk"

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

# COVERAGE
[[coverage.exclude]]
module = "qfe_fft_twiddle"
text = ["5'd11: begin next_cosine", "5'd13: begin next_cosine", "5'd16: begin next_cosine",
        "5'd17: begin next_cosine", "5'd19: begin next_cosine", "5'd20: begin next_cosine"]
reason = "the only general twiddle stage is the 32-point one, whose exponent n3 (k1 + 2 k2) takes the values 0 to 10, 12, 14, 15, 18 and 21 only"

[[coverage.exclude]]
module = "qfe_rs_gf_power"
text = ["if (steps < 0) begin"]
reason = "the exponents are parameters of 0 or more, so a negative remainder never occurs"

[[coverage.exclude]]
module = "qfe_deinterleaver_engine"
text = ["default: begin"]
reason = "the sequencer has 14 states in four bits, and no transition names the two unused codes"

[[coverage.exclude]]
module = "qfe_rs_reader"
text = ["default: begin"]
reason = "the reader has three states in two bits, and no transition names the unused code"

[[coverage.exclude]]
module = "qfe_rs_solver"
text = ["default: phase <= IDLE;"]
reason = "the solver has seven phases in three bits, and no transition names the unused code"
