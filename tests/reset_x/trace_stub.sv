module reset_x_trace;

  task automatic dump();
  endtask

endmodule
