`timescale 1ps/1ps

package tb_crossings_pkg;
  // clocks of the taking side after the other side's reset was sampled there.
  // The handshake needs one clock of the side in reset and two of the other,
  // and one is left for edges that fall together.
  localparam int FAR_LIMIT = 4;
  int fired;

  function automatic void violation(string text);
    fired++;
    tb_pkg::fail($sformatf("crossing check: %s", text));
  endfunction
endpackage

// far side's reset as counted in clocks of the near side
module far_reset_watch (
    input wire near_clk,
    input wire far_clk,
    input wire far_rst,
    output int held
);
  bit seen;

  always @(posedge far_clk or negedge far_rst)
    seen <= far_rst;

  initial held = 0;
  always @(posedge near_clk)
    held <= (seen && far_rst) ? held + 1 : 0;
endmodule

module fifo_reset_check #(
    parameter int WIDTH = 64
) (
    input wire             write_clk,
    input wire             write_rst,
    input wire             write_valid,
    input wire             write_ready,
    input wire [WIDTH-1:0] write_data,
    input wire             read_clk,
    input wire             read_rst,
    input wire             read_valid,
    input wire             read_offer,
    input wire             read_ready,
    input wire [WIDTH-1:0] read_data
);
  import tb_crossings_pkg::*;

  localparam bit [WIDTH-1:0] PATTERN = {(WIDTH + 7) / 8{8'hA5}};

  // a probe forces read_valid low, and the FIFO's own offer stands in for it meanwhile
  bit probing;
  wire read_take = (probing ? read_offer : read_valid) && read_ready;

  int read_held;
  int write_held;
  int write_accepts;
  int read_accepts;
  bit [WIDTH-1:0] last_read;

  far_reset_watch read_side (.near_clk(write_clk), .far_clk(read_clk), .far_rst(read_rst), .held(read_held));
  far_reset_watch write_side (.near_clk(read_clk), .far_clk(write_clk), .far_rst(write_rst), .held(write_held));

  always @(posedge write_clk)
    if (write_valid && write_ready) begin
      if (write_rst)
        violation($sformatf("%m: write taken in reset"));
      else if (read_held >= FAR_LIMIT)
        violation($sformatf("%m: write taken %0d clocks into a read-side reset", read_held));
      write_accepts++;
    end

  always @(posedge read_clk)
    if (read_take) begin
      if (read_rst)
        violation($sformatf("%m: read taken in reset"));
      else if (write_held >= FAR_LIMIT)
        violation($sformatf("%m: read taken %0d clocks into a write-side reset", write_held));
      last_read <= read_data;
      read_accepts++;
    end
endmodule

// The framer's write is a register, so on the clock at which an asynchronous
// reset is first sampled a write can still be present. That edge also resets
// both pointers, so the word is dropped, and only later writes count.
module frame_buffer_check (
    input wire        write_clk,
    input wire        write_rst,
    input wire        write,
    input wire        read_clk,
    input wire        read_rst,
    input wire        read_offer,
    input wire        read_ready,
    input wire [70:0] read_data
);
  import tb_crossings_pkg::*;

  // the probe pattern is a data word that does not end a frame, so it is never counted as a frame place
  localparam bit [70:0] PATTERN = {1'b0, 2'd0, 4'd8, 64'h5AA5_0FF0_C33C_9669};

  int read_held;
  int write_held;
  int write_accepts;
  int read_accepts;
  bit [70:0] last_read;
  bit write_rst_before;

  far_reset_watch read_side (.near_clk(write_clk), .far_clk(read_clk), .far_rst(read_rst), .held(read_held));
  far_reset_watch write_side (.near_clk(read_clk), .far_clk(write_clk), .far_rst(write_rst), .held(write_held));

  always @(posedge write_clk) begin
    write_rst_before <= write_rst;
    if (write) begin
      if (write_rst && write_rst_before)
        violation($sformatf("%m: write taken in reset"));
      else if (!write_rst && read_held >= FAR_LIMIT)
        violation($sformatf("%m: write taken %0d clocks into a read-side reset", read_held));
      if (!write_rst)
        write_accepts++;
    end
  end

  always @(posedge read_clk)
    if (read_offer && read_ready) begin
      if (read_rst)
        violation($sformatf("%m: read taken in reset"));
      else if (write_held >= FAR_LIMIT)
        violation($sformatf("%m: read taken %0d clocks into a write-side reset", write_held));
      last_read <= read_data;
      read_accepts++;
    end
endmodule

module pulse_reset_check (
    input wire source_clk,
    input wire source_rst,
    input wire dest_clk,
    input wire dest_rst,
    input wire dest_pulse
);
  import tb_crossings_pkg::*;

  int source_held;

  far_reset_watch source_side (.near_clk(dest_clk), .far_clk(source_clk), .far_rst(source_rst),
                               .held(source_held));

  always @(posedge dest_clk)
    if (dest_pulse) begin
      if (dest_rst)
        violation($sformatf("%m: pulse delivered in reset"));
      else if (source_held >= FAR_LIMIT)
        violation($sformatf("%m: pulse delivered %0d clocks into a source reset", source_held));
    end
endmodule

bind cdc_fifo fifo_reset_check #(.WIDTH(WIDTH)) reset_check (
    .write_clk(write_clk), .write_rst(write_rst), .write_valid(write_valid), .write_ready(write_ready),
    .write_data(write_data), .read_clk(read_clk), .read_rst(read_rst), .read_valid(read_valid),
    .read_offer(output_valid && !read_rst && !write_request_r && !read_block_q), .read_ready(read_ready),
    .read_data(output_data));

bind ing_frame_buffer frame_buffer_check reset_check (
    .write_clk(write_clk), .write_rst(write_rst), .write(write), .read_clk(read_clk), .read_rst(read_rst),
    .read_offer(out_valid), .read_ready(read_ready), .read_data(out_data));

bind cdc_pulse pulse_reset_check reset_check (
    .source_clk(source_clk), .source_rst(source_rst), .dest_clk(dest_clk), .dest_rst(dest_rst),
    .dest_pulse(dest_pulse));

// Ports of the units that gate a crossing with a reset of their own: the
// egress link's core side while the gearbox restarts, and the ingress batch
// port while the rx domain is held.
module unit_port_check (
    input wire core_clk,
    input wire tx_clk,
    input wire tx_rst,
    input wire rx_clk,
    input wire rx_rst,
    input wire line_take,
    input wire message_take,
    input wire event_take,
    input wire batch_take
);
  import tb_crossings_pkg::*;

  int tx_held;
  int rx_held;

  far_reset_watch tx_side (.near_clk(core_clk), .far_clk(tx_clk), .far_rst(tx_rst), .held(tx_held));
  far_reset_watch rx_side (.near_clk(core_clk), .far_clk(rx_clk), .far_rst(rx_rst), .held(rx_held));

  always @(posedge core_clk) begin
    if (tx_held >= FAR_LIMIT && line_take)
      violation($sformatf("%m: line word taken %0d clocks into a tx reset", tx_held));
    if (tx_held >= FAR_LIMIT && message_take)
      violation($sformatf("%m: message word taken %0d clocks into a tx reset", tx_held));
    if (tx_held >= FAR_LIMIT && event_take)
      violation($sformatf("%m: event taken %0d clocks into a tx reset", tx_held));
    if (rx_held >= FAR_LIMIT && batch_take)
      violation($sformatf("%m: batch word taken %0d clocks into an rx reset", rx_held));
  end
endmodule

bind irbid_top unit_port_check unit_ports (
    .core_clk(core_clk), .tx_clk(egress.tx_clk), .tx_rst(egress.core.tx_rst),
    .rx_clk(ingress.rx_clk), .rx_rst(ingress.core.rx_rst),
    .line_take(line_valid && line_ready), .message_take(message_valid && message_ready),
    .event_take(event_valid), .batch_take(batch_valid && batch_ready));
