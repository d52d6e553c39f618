`timescale 1ps/1ps

module tb_clocks (
    output logic ref_clk,
    output logic rst_n
);

  // 100 MHz board oscillator
  realtime ref_half = 5000.0;

  initial begin
    ref_clk = 1'b0;
    forever #(ref_half) ref_clk = ~ref_clk;
  end

  initial rst_n = 1'b0;

  task automatic hold_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic rst_n_low();
    rst_n = 1'b0;
  endtask

  // release on a ref_clk edge so the caller can act in the same cycle
  task automatic release_reset();
    @(posedge ref_clk);
    rst_n = 1'b1;
  endtask

endmodule
