`default_nettype none

module egr_framer (
    input  wire        clk,
    input  wire        rst,

    input  wire        line_valid,
    output wire        line_ready,
    input  wire [63:0] line_data,
    input  wire        line_first,

    input  wire        message_valid,
    output wire        message_ready,
    input  wire [63:0] message_data,

    input  wire        frame_allowed,
    input  wire        seq_load,
    input  wire [15:0] seq_base,
    output reg  [15:0] build_seq,

    output reg         mark_valid,
    output reg  [1:0]  mark_slot,
    output reg  [15:0] mark_seq,
    input  wire        mark_ready,

    output reg         word_valid,
    output reg  [39:0] word_data,
    output reg         word_first,
    output reg         word_last
);

    localparam [7:0] TYPE_FULL = 8'hF1;
    localparam [7:0] TYPE_PARTIAL = 8'hF2;

    localparam [2:0] GEN_SELECT = 3'd0;
    localparam [2:0] GEN_PREFIX = 3'd1;
    localparam [2:0] GEN_PREPARE = 3'd2;
    localparam [2:0] GEN_HEAD0 = 3'd3;
    localparam [2:0] GEN_HEAD1 = 3'd4;
    localparam [2:0] GEN_DATA = 3'd5;
    localparam [2:0] GEN_POP = 3'd6;

    function [31:0] crc_step;
        input [31:0] crc;
        input [39:0] data;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 40; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
            crc_step = c;
        end
    endfunction

    // column j of the step matrix over {data, crc}, so each crc bit is one flat XOR
    function [71:0] crc_mask;
        input [4:0] j;
        integer k;
        reg [31:0] column;
        begin
            for (k = 0; k < 32; k = k + 1) begin
                column = crc_step(32'd1 << k, 40'd0);
                crc_mask[k] = column[j];
            end
            for (k = 0; k < 40; k = k + 1) begin
                column = crc_step(32'd0, 40'd1 << k);
                crc_mask[32 + k] = column[j];
            end
        end
    endfunction

    // register value that p leading zero bytes turn into the all-ones start value
    function [31:0] crc_start;
        input [2:0] prefix;
        begin
            case (prefix)
                3'd1: crc_start = 32'hF0958FD9;
                3'd2: crc_start = 32'h9A1C9D90;
                3'd3: crc_start = 32'hA32E2681;
                3'd4: crc_start = 32'h9226F562;
                default: crc_start = 32'hFFFFFFFF;
            endcase
        end
    endfunction

    function [2:0] nibble_residue;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd5, 4'd10, 4'd15: nibble_residue = 3'd0;
                4'd1, 4'd6, 4'd11: nibble_residue = 3'd1;
                4'd2, 4'd7, 4'd12: nibble_residue = 3'd2;
                4'd3, 4'd8, 4'd13: nibble_residue = 3'd3;
                default: nibble_residue = 3'd4;
            endcase
        end
    endfunction

    // zero bytes ahead of a frame of 3 + n bytes that end it on a word boundary, from the
    // residues of n's nibbles and bits 9:8, because 16 and 256 are 1 mod 5
    function [2:0] message_prefix_of;
        input [1:0] top;
        input [2:0] high;
        input [2:0] low;
        reg [3:0] sum;
        begin
            sum = {2'b00, top} + {1'b0, high} + {1'b0, low};
            case (sum)
                4'd0, 4'd5, 4'd10: message_prefix_of = 3'd2;
                4'd1, 4'd6, 4'd11: message_prefix_of = 3'd1;
                4'd2, 4'd7: message_prefix_of = 3'd0;
                4'd3, 4'd8: message_prefix_of = 3'd4;
                default: message_prefix_of = 3'd3;
            endcase
        end
    endfunction

    // the same for a partial write of 9 + 8w bytes, w = span + 1
    function [2:0] partial_prefix_of;
        input [2:0] span;
        begin
            case (span)
                3'd0, 3'd5: partial_prefix_of = 3'd3;
                3'd1, 3'd6: partial_prefix_of = 3'd0;
                3'd2, 3'd7: partial_prefix_of = 3'd2;
                3'd3: partial_prefix_of = 3'd4;
                default: partial_prefix_of = 3'd1;
            endcase
        end
    endfunction

    // chunk generator
    reg [2:0] gen_state;
    reg gen_message;
    reg gen_full;
    reg [7:0] gen_type;
    reg [31:0] gen_address;
    reg [5:0] gen_first_byte;
    reg [5:0] gen_last_byte;
    reg [15:0] gen_seq;
    reg [2:0] gen_prefix;
    reg [127:0] gen_header;
    reg [4:0] gen_header_bytes;
    reg [5:0] gen_words;
    reg [3:0] gen_last_count;

    wire chunk_ready;
    reg chunk_valid;
    reg [63:0] chunk_data;
    reg [3:0] chunk_count;
    reg chunk_last;

    wire [3:0] line_kind = line_data[63:60];
    wire [2:0] line_first_word = line_data[57:55];
    wire [2:0] line_last_word = line_data[51:49];
    wire [3:0] partial_words = {1'b0, line_last_word} - {1'b0, line_first_word} + 4'd1;
    wire [9:0] message_bytes = {message_data[45:44], message_data[55:48]};
    reg [1:0] residue_top;
    reg [2:0] residue_high;
    reg [2:0] residue_low;
    reg [2:0] span;

    wire select_message = gen_state == GEN_SELECT && frame_allowed && message_valid;
    // a word that is not a header at a frame boundary is dropped to regain framing
    wire select_line = gen_state == GEN_SELECT && !message_valid && line_valid
                       && (!line_first || (frame_allowed && (line_kind != 4'd3 || mark_ready)));
    wire data_source_valid = gen_message ? message_valid : line_valid;
    wire [63:0] data_source = gen_message ? message_data : line_data;

    always @(*) begin
        chunk_valid = 1'b0;
        chunk_data = 64'd0;
        chunk_count = 4'd0;
        chunk_last = 1'b0;
        case (gen_state)
            GEN_HEAD0: begin
                chunk_valid = 1'b1;
                chunk_data = gen_header[63:0];
                if (gen_header_bytes > 5'd8) begin
                    chunk_count = 4'd8;
                end else begin
                    chunk_count = gen_header_bytes[3:0];
                    chunk_last = gen_words == 6'd0;
                end
            end
            GEN_HEAD1: begin
                chunk_valid = 1'b1;
                chunk_data = gen_header[127:64];
                chunk_count = gen_header_bytes[3:0] - 4'd8;
                chunk_last = gen_words == 6'd0;
            end
            GEN_DATA: begin
                chunk_valid = data_source_valid;
                chunk_last = gen_words == 6'd1;
                chunk_count = chunk_last ? gen_last_count : 4'd8;
                chunk_data = data_source;
                if (chunk_last && gen_last_count != 4'd8)
                    chunk_data = data_source & ~({64{1'b1}} << {gen_last_count[2:0], 3'b000});
            end
            default: ;
        endcase
    end

    wire chunk_accept = chunk_valid && chunk_ready;
    wire data_accept = gen_state == GEN_DATA && chunk_accept;

    // the header leaves its queue a clock after the choice, so the queue handshake stays shallow
    reg pop_message;
    reg pop_line;

    assign message_ready = pop_message || (data_accept && gen_message);
    assign line_ready = pop_line || (data_accept && !gen_message);

    always @(posedge clk) begin
        mark_valid <= 1'b0;
        pop_message <= select_message;
        pop_line <= select_line;

        case (gen_state)
            GEN_SELECT: begin
                gen_type <= message_data[63:56];
                residue_top <= message_bytes[9:8];
                residue_high <= nibble_residue(message_bytes[7:4]);
                residue_low <= nibble_residue(message_bytes[3:0]);
                span <= line_last_word - line_first_word;
                gen_address <= line_data[31:0];
                gen_first_byte <= line_data[57:52];
                gen_last_byte <= line_data[51:46];
                gen_seq <= build_seq;
                if (select_message) begin
                    gen_message <= 1'b1;
                    gen_words <= message_bytes[8:3] + {5'd0, message_bytes[2:0] != 3'd0};
                    gen_last_count <= (message_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, message_bytes[2:0]};
                    build_seq <= build_seq + 16'd1;
                    gen_state <= GEN_PREFIX;
                end else if (select_line && line_first) begin
                    gen_message <= 1'b0;
                    gen_last_count <= 4'd8;
                    gen_full <= line_kind == 4'd1;
                    if (line_kind == 4'd1) begin
                        gen_words <= 6'd8;
                        build_seq <= build_seq + 16'd1;
                        gen_state <= GEN_PREFIX;
                    end else if (line_kind == 4'd2) begin
                        gen_words <= {2'd0, partial_words};
                        build_seq <= build_seq + 16'd1;
                        gen_state <= GEN_PREFIX;
                    end else begin
                        gen_state <= GEN_POP;
                        if (line_kind == 4'd3) begin
                            mark_valid <= 1'b1;
                            mark_slot <= line_data[59:58];
                            mark_seq <= build_seq - 16'd1;
                        end
                    end
                end else if (select_line) begin
                    gen_state <= GEN_POP;
                end
            end
            GEN_POP:
                gen_state <= GEN_SELECT;
            GEN_PREFIX: begin
                if (gen_message) begin
                    gen_prefix <= message_prefix_of(residue_top, residue_high, residue_low);
                    gen_header_bytes <= {2'd0, message_prefix_of(residue_top, residue_high, residue_low)} + 5'd3;
                end else if (gen_full) begin
                    gen_prefix <= 3'd4;
                    gen_header_bytes <= 5'd11;
                end else begin
                    gen_prefix <= partial_prefix_of(span);
                    gen_header_bytes <= {2'd0, partial_prefix_of(span)} + 5'd9;
                end
                gen_state <= GEN_PREPARE;
            end
            GEN_PREPARE: begin
                if (gen_message)
                    gen_header <= {104'd0, gen_seq, gen_type} << {gen_prefix, 3'b000};
                else if (gen_full)
                    gen_header <= {40'd0, gen_address, gen_seq, TYPE_FULL, 32'd0};
                else
                    gen_header <= {56'd0, 2'b00, gen_last_byte, 2'b00, gen_first_byte,
                                   gen_address, gen_seq, TYPE_PARTIAL} << {gen_prefix, 3'b000};
                gen_state <= GEN_HEAD0;
            end
            GEN_HEAD0:
                if (chunk_accept)
                    gen_state <= gen_header_bytes > 5'd8 ? GEN_HEAD1 :
                                 gen_words == 6'd0 ? GEN_SELECT : GEN_DATA;
            GEN_HEAD1:
                if (chunk_accept)
                    gen_state <= gen_words == 6'd0 ? GEN_SELECT : GEN_DATA;
            default:
                if (chunk_accept) begin
                    gen_words <= gen_words - 6'd1;
                    if (chunk_last)
                        gen_state <= GEN_SELECT;
                end
        endcase

        if (seq_load)
            build_seq <= seq_base;

        if (rst) begin
            gen_state <= GEN_SELECT;
            build_seq <= 16'd0;
            mark_valid <= 1'b0;
            pop_message <= 1'b0;
            pop_line <= 1'b0;
        end
    end

    // two-entry chunk queue, so the packer works from registers and the generator sees a registered ready
    reg [63:0] queue_data [0:1];
    reg [3:0] queue_count [0:1];
    reg [1:0] queue_last;
    reg [2:0] queue_prefix [0:1];
    reg [1:0] queue_fill;

    wire queue_take;
    wire queue_shift = queue_take && queue_fill == 2'd2;
    wire queue_slot = !(queue_fill == 2'd0 || (queue_fill == 2'd1 && queue_take));

    assign chunk_ready = queue_fill != 2'd2;

    always @(posedge clk) begin
        if (queue_shift) begin
            queue_data[0] <= queue_data[1];
            queue_count[0] <= queue_count[1];
            queue_last[0] <= queue_last[1];
            queue_prefix[0] <= queue_prefix[1];
        end
        if (chunk_accept) begin
            queue_data[queue_slot] <= chunk_data;
            queue_count[queue_slot] <= chunk_count;
            queue_last[queue_slot] <= chunk_last;
            queue_prefix[queue_slot] <= gen_prefix;
        end
        queue_fill <= queue_fill + {1'b0, chunk_accept} - {1'b0, queue_take};
        if (rst)
            queue_fill <= 2'd0;
    end

    // a table rather than a subtractor keeps the carry chain off the pop path
    function [4:0] minus5;
        input [4:0] count;
        begin
            case (count)
                5'd5: minus5 = 5'd0;
                5'd6: minus5 = 5'd1;
                5'd7: minus5 = 5'd2;
                5'd8: minus5 = 5'd3;
                5'd9: minus5 = 5'd4;
                5'd10: minus5 = 5'd5;
                5'd11: minus5 = 5'd6;
                5'd12: minus5 = 5'd7;
                5'd13: minus5 = 5'd8;
                5'd14: minus5 = 5'd9;
                5'd15: minus5 = 5'd10;
                5'd16: minus5 = 5'd11;
                default: minus5 = 5'd0;
            endcase
        end
    endfunction

    // byte packer, one frame at a time
    reg [127:0] pack_buffer;
    reg [4:0] pack_count;
    reg pack_out_valid;
    reg pack_room;
    reg pack_room_after_pop;
    reg pack_last;
    reg pack_first;
    reg [2:0] pack_prefix;
    reg pack_frame_prefix_set;

    wire pack_out_last = pack_last && pack_count == 5'd5;
    wire pack_out_ready;
    wire pack_pop = pack_out_valid && pack_out_ready;
    wire [4:0] pack_less = minus5(pack_count);

    // every outcome of pop and take is formed from registers, and the late pop and take only select
    wire [4:0] count_hold = pack_count;
    wire [4:0] count_pop = pack_less;
    wire [4:0] count_take = pack_count + {1'b0, queue_count[0]};
    wire [4:0] count_both = pack_less + {1'b0, queue_count[0]};
    wire [127:0] insert_hold = pack_buffer | ({64'd0, queue_data[0]} << {pack_count[3:0], 3'b000});
    wire [127:0] insert_pop = {40'd0, pack_buffer[127:40]} | ({64'd0, queue_data[0]} << {pack_less[3:0], 3'b000});

    assign queue_take = queue_fill != 2'd0 && !pack_last && (pack_pop ? pack_room_after_pop : pack_room);

    wire [4:0] pack_next = pack_pop ? (queue_take ? count_both : count_pop) : (queue_take ? count_take : count_hold);

    always @(posedge clk) begin
        if (pack_pop && pack_out_last) begin
            pack_last <= 1'b0;
            pack_frame_prefix_set <= 1'b0;
        end

        if (pack_pop)
            pack_first <= pack_out_last;

        if (pack_pop)
            pack_buffer <= queue_take ? insert_pop : {40'd0, pack_buffer[127:40]};
        else if (queue_take)
            pack_buffer <= insert_hold;
        pack_count <= pack_next;
        pack_out_valid <= pack_next[4] || pack_next[3] || (pack_next[2] && (pack_next[1] || pack_next[0]));
        pack_room <= !pack_next[4] && (!pack_next[3] || pack_next[2:0] == 3'd0);
        pack_room_after_pop <= !pack_next[4] && !(pack_next[3] && pack_next[2] && (pack_next[1] || pack_next[0]));

        if (queue_take) begin
            if (queue_last[0])
                pack_last <= 1'b1;
            if (!pack_frame_prefix_set) begin
                pack_prefix <= queue_prefix[0];
                pack_frame_prefix_set <= 1'b1;
            end
        end

        if (rst) begin
            pack_count <= 5'd0;
            pack_out_valid <= 1'b0;
            pack_room <= 1'b1;
            pack_room_after_pop <= 1'b1;
            pack_last <= 1'b0;
            pack_first <= 1'b1;
            pack_frame_prefix_set <= 1'b0;
            pack_buffer <= 128'd0;
        end
    end

    // crc over the prefixed stream, then realign to the frame start
    reg [31:0] crc;
    reg crc_slot;
    reg flush_pending;
    reg [39:0] previous;
    reg [2:0] frame_prefix;
    reg first_pending;

    assign pack_out_ready = !crc_slot;

    wire [39:0] pack_word = pack_buffer[39:0];
    wire [31:0] crc_next;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : crc_bit
            localparam [71:0] MASK = crc_mask(bit_index[4:0]);
            assign crc_next[bit_index] = ^({pack_word, crc} & MASK);
        end
    endgenerate
    wire [39:0] crc_bytes = {8'd0, ~crc};

    function [39:0] realign;
        input [71:0] pair;
        input [2:0] prefix;
        begin
            case (prefix)
                3'd1: realign = pair[47:8];
                3'd2: realign = pair[55:16];
                3'd3: realign = pair[63:24];
                3'd4: realign = pair[71:32];
                default: realign = pair[39:0];
            endcase
        end
    endfunction

    always @(posedge clk) begin
        word_valid <= 1'b0;
        word_first <= 1'b0;
        word_last <= 1'b0;

        if (crc_slot) begin
            crc_slot <= 1'b0;
            word_valid <= 1'b1;
            word_data <= realign({crc_bytes[31:0], previous}, frame_prefix);
            word_last <= frame_prefix == 3'd4;
            previous <= crc_bytes;
            flush_pending <= frame_prefix != 3'd4;
        end else if (pack_pop) begin
            crc <= crc_next;
            previous <= pack_word;
            if (pack_first) begin
                frame_prefix <= pack_prefix;
                first_pending <= 1'b1;
                if (flush_pending) begin
                    word_valid <= 1'b1;
                    word_data <= realign({32'd0, previous}, frame_prefix);
                    word_last <= 1'b1;
                    flush_pending <= 1'b0;
                end
            end else begin
                word_valid <= 1'b1;
                word_data <= realign({pack_word[31:0], previous}, frame_prefix);
                word_first <= first_pending;
                first_pending <= 1'b0;
            end
            if (pack_out_last)
                crc_slot <= 1'b1;
        end else if (flush_pending) begin
            word_valid <= 1'b1;
            word_data <= realign({32'd0, previous}, frame_prefix);
            word_last <= 1'b1;
            flush_pending <= 1'b0;
        end

        // the first chunk of a frame is taken no earlier than the previous frame's crc slot,
        // and the frame's first pop comes a clock later
        if (queue_take && !pack_frame_prefix_set)
            crc <= crc_start(queue_prefix[0]);

        if (rst) begin
            crc_slot <= 1'b0;
            flush_pending <= 1'b0;
            first_pending <= 1'b0;
            word_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
