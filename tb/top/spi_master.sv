`timescale 1ps/1ps

module spi_master (
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  wire  miso
);
  import tb_pkg::*;

  // 10 MHz, mode 0, most significant bit first
  realtime half = 50000.0;
  realtime gap = 200000.0;
  bit busy;
  int transactions;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    busy = 1'b0;
  end

  task automatic acquire();
    while (busy)
      @(negedge busy);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  task automatic shift_byte(input bit [7:0] out, output logic [7:0] in);
    for (int k = 7; k >= 0; k--) begin
      mosi = out[k];
      #(half);
      sclk = 1'b1;
      in[k] = miso;
      #(half);
      sclk = 1'b0;
    end
  endtask

  task automatic write_reg(input bit [7:0] address, input bit [31:0] value);
    logic [7:0] ignored;
    acquire();
    cs_n = 1'b0;
    shift_byte(8'h02, ignored);
    shift_byte(address, ignored);
    for (int k = 3; k >= 0; k--)
      shift_byte(value[8 * k +: 8], ignored);
    #(half);
    cs_n = 1'b1;
    mosi = 1'b0;
    transactions++;
    debug($sformatf("spi write %02x = %08x", address, value));
    #(gap);
    release_bus();
  endtask

  task automatic read_reg(input bit [7:0] address, output logic [31:0] value);
    logic [7:0] ignored;
    logic [7:0] in;
    acquire();
    cs_n = 1'b0;
    shift_byte(8'h03, ignored);
    shift_byte(address, ignored);
    shift_byte(8'h00, ignored);
    for (int k = 3; k >= 0; k--) begin
      shift_byte(8'h00, in);
      value[8 * k +: 8] = in;
    end
    #(half);
    cs_n = 1'b1;
    transactions++;
    if (^value === 1'bx)
      fail($sformatf("spi read %02x returned unknown bits %08x", address, value));
    debug($sformatf("spi read %02x = %08x", address, value));
    #(gap);
    release_bus();
  endtask

  // a transaction cut short after the address byte
  task automatic aborted(input bit [7:0] command, input bit [7:0] address);
    logic [7:0] ignored;
    acquire();
    cs_n = 1'b0;
    shift_byte(command, ignored);
    shift_byte(address, ignored);
    #(half);
    cs_n = 1'b1;
    #(gap);
    release_bus();
  endtask

  task automatic aborted_write(input bit [7:0] address);
    aborted(8'h02, address);
  endtask

  task automatic aborted_read(input bit [7:0] address);
    aborted(8'h03, address);
  endtask

endmodule
