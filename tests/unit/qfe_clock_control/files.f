rtl/qfe_sync2.sv
rtl/qfe_reset_sync.sv
rtl/qfe_clock_gate.sv
rtl/qfe_clock_mux.sv
rtl/qfe_clock_control.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tests/unit/qfe_clock_control/qfe_clock_control_tb.sv
