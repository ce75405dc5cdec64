rtl/qfe_sync2.sv
rtl/qfe_sync2_clear.sv
rtl/qfe_reset_sync.sv
rtl/qfe_ts_fifo.sv
tests/unit/qfe_ts_fifo/qfe_ts_fifo_tb.sv
