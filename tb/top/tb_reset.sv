`timescale 1ps/1ps

module tb_reset;

  reg ref_clk = 1'b0;
  reg rst_n = 1'b0;
  reg rx_clk = 1'b0;
  reg [7:0] rx_data = 8'd0;

  wire spi_miso;
  wire irq_n;
  wire [3:0] led;
  wire rx_status;
  wire tx_clk;
  wire [9:0] tx_data;
  wire [3:0] sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram0_ba, sdram1_ba, sdram2_ba, sdram3_ba;
  wire [12:0] sdram0_a, sdram1_a, sdram2_a, sdram3_a;
  wire [31:0] sdram0_dq, sdram1_dq, sdram2_dq, sdram3_dq;

  always #5000 ref_clk = ~ref_clk;

  // forwarded ingress clock sending training words, so the rx domain has a clock
  always #1667 rx_clk = ~rx_clk;

  irbid_top dut (
      .ref_clk(ref_clk), .rst_n(rst_n),
      .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
      .irq_n(irq_n), .led(led),
      .rx_clk(rx_clk), .rx_data(rx_data), .rx_status(rx_status),
      .tx_clk(tx_clk), .tx_data(tx_data), .tx_status(1'b1),
      .sdram0_clk(sdram_clk[0]), .sdram0_cs_n(sdram_cs_n[0]), .sdram0_ras_n(sdram_ras_n[0]),
      .sdram0_cas_n(sdram_cas_n[0]), .sdram0_we_n(sdram_we_n[0]), .sdram0_ba(sdram0_ba),
      .sdram0_a(sdram0_a), .sdram0_dq(sdram0_dq),
      .sdram1_clk(sdram_clk[1]), .sdram1_cs_n(sdram_cs_n[1]), .sdram1_ras_n(sdram_ras_n[1]),
      .sdram1_cas_n(sdram_cas_n[1]), .sdram1_we_n(sdram_we_n[1]), .sdram1_ba(sdram1_ba),
      .sdram1_a(sdram1_a), .sdram1_dq(sdram1_dq),
      .sdram2_clk(sdram_clk[2]), .sdram2_cs_n(sdram_cs_n[2]), .sdram2_ras_n(sdram_ras_n[2]),
      .sdram2_cas_n(sdram_cas_n[2]), .sdram2_we_n(sdram_we_n[2]), .sdram2_ba(sdram2_ba),
      .sdram2_a(sdram2_a), .sdram2_dq(sdram2_dq),
      .sdram3_clk(sdram_clk[3]), .sdram3_cs_n(sdram_cs_n[3]), .sdram3_ras_n(sdram_ras_n[3]),
      .sdram3_cas_n(sdram_cas_n[3]), .sdram3_we_n(sdram_we_n[3]), .sdram3_ba(sdram3_ba),
      .sdram3_a(sdram3_a), .sdram3_dq(sdram3_dq));

  sdram_model sdram0 (.clk(sdram_clk[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
      .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram0_ba), .a(sdram0_a), .dq(sdram0_dq));
  sdram_model sdram1 (.clk(sdram_clk[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
      .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram1_ba), .a(sdram1_a), .dq(sdram1_dq));
  sdram_model sdram2 (.clk(sdram_clk[2]), .cs_n(sdram_cs_n[2]), .ras_n(sdram_ras_n[2]),
      .cas_n(sdram_cas_n[2]), .we_n(sdram_we_n[2]), .ba(sdram2_ba), .a(sdram2_a), .dq(sdram2_dq));
  sdram_model sdram3 (.clk(sdram_clk[3]), .cs_n(sdram_cs_n[3]), .ras_n(sdram_ras_n[3]),
      .cas_n(sdram_cas_n[3]), .we_n(sdram_we_n[3]), .ba(sdram3_ba), .a(sdram3_a), .dq(sdram3_dq));

  // irq_n is open drain, so Z is legal there and X is not
  wire [15:0] single = {spi_miso, led, rx_status, tx_clk, tx_data};
  wire [19:0] command = {sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [59:0] address = {sdram0_ba, sdram0_a, sdram1_ba, sdram1_a, sdram2_ba, sdram2_a,
                         sdram3_ba, sdram3_a};

  integer bad;
  integer samples;
  integer filter_errors;

  // rst_n filter, seen on the board and core resets
  integer board_rises = 0;
  integer core_rises = 0;

  always @(posedge dut.board_rst)
    board_rises = board_rises + 1;

  always @(posedge dut.core_rst)
    core_rises = core_rises + 1;

  task pulse_rst_n;
    input real length;
    input expect_reset;
    integer board_before;
    integer core_before;
    begin
      board_before = board_rises;
      core_before = core_rises;
      @(posedge ref_clk);
      #3000;
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
      #2000000;
      $display("[%0t] %0.0f ns low on rst_n: %0d rising edges of the board reset, %0d of the core reset",
               $time, length / 1000.0, board_rises - board_before, core_rises - core_before);
      if (expect_reset ? board_rises != board_before + 1 || core_rises == core_before
                       : board_rises != board_before || core_rises != core_before) begin
        if (expect_reset)
          $display("[%0t] ERROR a %0.0f ns pulse did not reset the card", $time, length / 1000.0);
        else
          $display("[%0t] ERROR a %0.0f ns pulse was not ignored", $time, length / 1000.0);
        filter_errors = filter_errors + 1;
      end
      if (dut.board_rst !== 1'b0 || dut.core_rst !== 1'b0) begin
        $display("[%0t] ERROR board reset %b and core reset %b 2 us after a %0.0f ns pulse", $time,
                 dut.board_rst, dut.core_rst, length / 1000.0);
        filter_errors = filter_errors + 1;
      end
    end
  endtask

  task check_outputs;
    begin
      samples = samples + 1;
      if ((^single) === 1'bx || (^command) === 1'bx || (^address) === 1'bx || irq_n === 1'bx) begin
        if (bad < 10)
          $display("[%0t] ERROR unknown output: misc %b command %b address %h irq_n %b", $time,
                   single, command, address, irq_n);
        bad = bad + 1;
      end
    end
  endtask

  initial begin
    bad = 0;
    samples = 0;
    #2000000;
    rst_n = 1'b1;

    // PLL lock and reset release take some microseconds, then every output must be known
    #30000000;
    repeat (2000) begin
      check_outputs;
      #5000;
    end
    $display("%0d samples, %0d with an unknown output", samples, bad);

    // a 60 ns pulse is ignored and a 110 ns one resets the card, after which
    // the outputs must be known again
    filter_errors = 0;
    pulse_rst_n(60000.0, 1'b0);
    pulse_rst_n(110000.0, 1'b1);
    repeat (400) begin
      check_outputs;
      #5000;
    end
    $display("%0d samples in all, %0d with an unknown output, %0d filter errors", samples, bad,
             filter_errors);
    $display("%0d passed, %0d failed", (bad == 0 ? 1 : 0) + (filter_errors == 0 ? 1 : 0),
             (bad != 0 ? 1 : 0) + (filter_errors != 0 ? 1 : 0));
    $finish;
  end

endmodule
