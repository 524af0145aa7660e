// Configuration change flag left unknown after reset, as it would be without one.
module xprop_unknown_flag;

  initial begin
    wait (wlr_xprop_tb.dut.u_registers.rst_n === 1'b1);
    @(negedge wlr_xprop_tb.core_clk);
    wlr_xprop_tb.dut.u_registers.changed = 1'bx;
  end

endmodule
