{
  "top": "qfe",
  "files": [
    "rtl/qfe.sv",
    "rtl/qfe_ahb_slave.sv",
    "rtl/qfe_arbiter.sv",
    "rtl/qfe_bank_array.sv",
    "rtl/qfe_channelizer.sv",
    "rtl/qfe_channelizer_coefficients.sv",
    "rtl/qfe_clock_control.sv",
    "rtl/qfe_clock_gate.sv",
    "rtl/qfe_clock_mux.sv",
    "rtl/qfe_core_regs.sv",
    "rtl/qfe_deinterleaver.sv",
    "rtl/qfe_deinterleaver_engine.sv",
    "rtl/qfe_deinterleaver_maintenance.sv",
    "rtl/qfe_demod_core.sv",
    "rtl/qfe_demod_front.sv",
    "rtl/qfe_derandomizer.sv",
    "rtl/qfe_equalizer_lane.sv",
    "rtl/qfe_farrow.sv",
    "rtl/qfe_fec_front.sv",
    "rtl/qfe_fft32.sv",
    "rtl/qfe_fft_stage.sv",
    "rtl/qfe_fft_twiddle.sv",
    "rtl/qfe_framer.sv",
    "rtl/qfe_framer_beats.sv",
    "rtl/qfe_framer_hunter.sv",
    "rtl/qfe_reset_sync.sv",
    "rtl/qfe_rs_decoder.sv",
    "rtl/qfe_rs_gf_mul.sv",
    "rtl/qfe_rs_gf_power.sv",
    "rtl/qfe_rs_input.sv",
    "rtl/qfe_rs_output.sv",
    "rtl/qfe_rs_reader.sv",
    "rtl/qfe_rs_solver.sv",
    "rtl/qfe_sample_in.sv",
    "rtl/qfe_slicer.sv",
    "rtl/qfe_sram_128x64.sv",
    "rtl/qfe_sram_2048x39.sv",
    "rtl/qfe_sram_64x256.sv",
    "rtl/qfe_sync2.sv", "rtl/qfe_sync2_clear.sv",
    "rtl/qfe_sync_ac.sv",
    "rtl/qfe_sync_b.sv",
    "rtl/qfe_test_clock_mux.sv",
    "rtl/qfe_timing_divider.sv",
    "rtl/qfe_timing_loop.sv",
    "rtl/qfe_trellis.sv",
    "rtl/qfe_trellis_acs.sv",
    "rtl/qfe_ts_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_a",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "ck_b",
      "period_ns": 1.2549,
      "target_ns": 1.2549
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ts_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ck_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "qfe_tb",
    "files": [
      "tb/qfe_tb_ahb_master.sv",
      "tb/qfe_tb_ts_sink.sv",
      "tb/qfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 200,
    "plusargs": [
      "+test=workload",
      "+test=rs_errors +budget_us=1000",
      "+test=registers",
      "+test=resets +budget_us=80",
      "+test=plan_switch +budget_us=130",
      "+test=backpressure +budget_us=60",
      "+test=plan_b +budget_us=600",
      "+test=plan_b_noise +budget_us=600",
      "+test=plan_b +form=packets +budget_us=3650",
      "+test=sync_faults",
      "+test=acquisition", "+test=carrier_offset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/j83.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plan_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}