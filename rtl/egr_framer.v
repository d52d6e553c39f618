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
    input  wire        line_allowed,
    input  wire        seq_load,
    input  wire [15:0] seq_base,
    input  wire        build_load,
    input  wire [15:0] build_base,
    output reg  [15:0] build_seq,

    output reg         mark_valid,
    output reg  [1:0]  mark_slot,
    output reg  [15:0] mark_seq,
    input  wire        mark_ready,

    output reg         status_start,
    output reg         table_start,
    output reg  [15:0] status_seq,

    output reg         word_valid,
    output reg  [39:0] word_data,
    output reg         word_first,
    output reg         word_last
);

    localparam [7:0] TYPE_FULL = 8'hF1;
    localparam [7:0] TYPE_PARTIAL = 8'hF2;
    localparam [7:0] TYPE_TABLE = 8'hF3;
    localparam [7:0] TYPE_STATUS = 8'hF4;

    localparam [2:0] GEN_SELECT = 3'd0;
    localparam [2:0] GEN_PREFIX = 3'd1;
    localparam [2:0] GEN_PREPARE = 3'd2;
    localparam [2:0] GEN_HEAD = 3'd3;
    localparam [2:0] GEN_DATA = 3'd4;
    localparam [2:0] GEN_POP = 3'd5;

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

    // {whole words completed, byte phase mod 5} after a chunk of count bytes, as a table so it
    // stays off the carry chains
    function [4:0] phase_step;
        input [2:0] phase;
        input [3:0] count;
        integer p;
        integer c;
        reg [4:0] sum;
        begin
            phase_step = 5'd0;
            for (p = 0; p < 5; p = p + 1)
                for (c = 0; c < 9; c = c + 1)
                    if ({29'd0, phase} == p && {28'd0, count} == c) begin
                        sum = p[4:0] + c[4:0];
                        phase_step = sum >= 5'd10 ? {2'd2, sum[2:0] - 3'd2}
                                     : sum >= 5'd5 ? {2'd1, sum[2:0] - 3'd5} : sum;
                    end
        end
    endfunction

    // packer flags for whole words and a part word, full at 4 bytes, in order out valid, take now,
    // take after a pop, and the upper insert place now and after a pop. A take needs room for up to
    // 8 bytes and no frame end held, other than one that the pop sends.
    function [4:0] pack_flags;
        input [1:0] words;
        input phase_full;
        input last;
        begin
            pack_flags[4] = words != 2'd0;
            pack_flags[3] = (words == 2'd0 || (words == 2'd1 && !phase_full)) && !last;
            pack_flags[2] = (words <= 2'd1 || (words == 2'd2 && !phase_full)) && (!last || words == 2'd1);
            pack_flags[1] = words == 2'd1;
            pack_flags[0] = words == 2'd2;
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
    // a second count of build_seq for the headers. build_seq is placed beside the sender, which
    // takes it for the window check, and the headers are built next to the line FIFO, so a
    // header that took build_seq crossed the egress unit in one tx_clk cycle.
    reg [15:0] header_seq;
    // the sender's seq_load, registered here for header_seq. build_seq loads from the sender's
    // own registered copy (build_load), which is placed beside it, on the same clock.
    reg seq_load_q;
    reg [15:0] seq_base_q;
    reg [2:0] gen_prefix;
    reg [5:0] gen_words;
    reg [3:0] gen_last_count;
    reg [63:0] gen_last_mask;
    reg [5:0] message_words;
    reg [3:0] message_last_count;
    reg [63:0] message_last_mask;
    reg [5:0] line_words;

    // chunk outputs are registered per state, so a chunk leaves through one mux
    reg gen_head;
    reg gen_data;
    reg [63:0] head_word;
    reg [63:0] head_high;
    reg [3:0] chunk_bytes;
    reg [3:0] head_high_count;
    reg head_more;
    reg head_last;
    reg words_zero;
    reg data_last;
    reg [3:0] data_count;
    reg [63:0] data_mask;
    reg [2:0] gen_phase;

    wire chunk_ready;
    wire chunk_valid;
    wire [63:0] chunk_data;
    wire [3:0] chunk_count;
    wire chunk_last;

    wire [3:0] line_kind = line_data[63:60];
    wire [2:0] line_first_word = line_data[57:55];
    wire [2:0] line_last_word = line_data[51:49];
    wire [3:0] partial_words = {1'b0, line_last_word} - {1'b0, line_first_word} + 4'd1;
    wire [9:0] message_bytes = {message_data[45:44], message_data[55:48]};
    reg [1:0] residue_top;
    reg [2:0] residue_high;
    reg [2:0] residue_low;
    reg mark_room;

    wire select_message = gen_state == GEN_SELECT && frame_allowed && message_valid;
    // a word that is not a header at a frame boundary is dropped to regain framing
    wire select_line = gen_state == GEN_SELECT && !message_valid && line_valid
                       && (!line_first || (line_allowed && (line_kind != 4'd3 || mark_room)));
    wire data_source_valid = gen_message ? message_valid : line_valid;
    wire [63:0] data_source = gen_message ? message_data : line_data;

    assign chunk_valid = gen_head || (gen_data && data_source_valid);
    assign chunk_data = gen_head ? head_word : data_source & data_mask;
    assign chunk_count = chunk_bytes;
    assign chunk_last = gen_head ? head_last : data_last;

    wire head_accept = gen_head && chunk_ready;
    wire data_accept = gen_data && data_source_valid && chunk_ready;
    wire chunk_accept = chunk_valid && chunk_ready;
    wire [4:0] chunk_step = phase_step(gen_phase, chunk_count);
    reg [2:0] line_prefix;
    reg [4:0] line_header_bytes;
    reg [2:0] message_prefix;
    reg [4:0] message_header_bytes;
    wire [2:0] prepare_prefix = gen_message ? message_prefix : line_prefix;
    wire [4:0] prepare_header_bytes = gen_message ? message_header_bytes : line_header_bytes;
    wire [5:0] prepare_words = gen_message ? message_words : line_words;
    wire prepare_words_zero = gen_message && message_words == 6'd0;
    wire [127:0] header_message = {104'd0, gen_seq, gen_type} << {message_prefix, 3'b000};
    wire [127:0] header_partial = {56'd0, 2'b00, gen_last_byte, 2'b00, gen_first_byte,
                                   gen_address, gen_seq, TYPE_PARTIAL} << {line_prefix, 3'b000};
    wire [127:0] header_full = {40'd0, gen_address, gen_seq, TYPE_FULL, 32'd0};
    wire [127:0] header = gen_message ? header_message : gen_full ? header_full : header_partial;
    wire next_last = gen_words == 6'd2;

    // the header leaves its queue a clock after the choice, so the queue handshake stays shallow
    reg pop_message;
    reg pop_line;

    assign message_ready = pop_message || (gen_data && gen_message && message_valid && chunk_ready);
    assign line_ready = pop_line || (gen_data && !gen_message && line_valid && chunk_ready);

    always @(posedge clk) begin
        mark_valid <= 1'b0;
        // one clock late, so a mark in flight counts as taken
        mark_room <= mark_ready && !mark_valid;
        pop_message <= select_message;
        pop_line <= select_line;
        status_start <= gen_state == GEN_PREFIX && gen_type == TYPE_STATUS;
        table_start <= gen_state == GEN_PREFIX && gen_type == TYPE_TABLE;
        // build_seq still equals gen_seq in the prefix step, and gen_seq stays out of the sender
        status_seq <= build_seq;

        if (chunk_accept)
            gen_phase <= chunk_step[2:0];

        case (gen_state)
            GEN_SELECT: begin
                gen_type <= message_data[63:56];
                residue_top <= message_bytes[9:8];
                residue_high <= nibble_residue(message_bytes[7:4]);
                residue_low <= nibble_residue(message_bytes[3:0]);
                gen_address <= line_data[31:0];
                gen_first_byte <= line_data[57:52];
                gen_last_byte <= line_data[51:46];
                gen_seq <= header_seq;
                // the mark fields load at every choice and count only with mark_valid
                mark_slot <= line_data[59:58];
                mark_seq <= build_seq - 16'd1;
                message_words <= message_bytes[8:3] + {5'd0, message_bytes[2:0] != 3'd0};
                message_last_count <= (message_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, message_bytes[2:0]};
                message_last_mask <= (message_bytes[2:0] == 3'd0) ? {64{1'b1}}
                                     : ~({64{1'b1}} << {message_bytes[2:0], 3'b000});
                line_words <= line_kind == 4'd1 ? 6'd8 : {2'd0, partial_words};
                gen_full <= line_kind == 4'd1;
                // a line header needs no residues, so its prefix is set here and the prefix step is skipped
                line_prefix <= line_kind == 4'd1 ? 3'd4 : partial_prefix_of(line_last_word - line_first_word);
                line_header_bytes <= line_kind == 4'd1 ? 5'd11
                                     : {2'd0, partial_prefix_of(line_last_word - line_first_word)} + 5'd9;
                if (select_message) begin
                    gen_message <= 1'b1;
                    gen_state <= GEN_PREFIX;
                end else if (select_line && line_first) begin
                    gen_message <= 1'b0;
                    if (line_kind == 4'd1 || line_kind == 4'd2)
                        gen_state <= GEN_PREPARE;
                    else begin
                        gen_state <= GEN_POP;
                        if (line_kind == 4'd3)
                            mark_valid <= 1'b1;
                    end
                end else if (select_line) begin
                    gen_state <= GEN_POP;
                end
            end
            GEN_POP:
                gen_state <= GEN_SELECT;
            GEN_PREFIX: begin
                message_prefix <= message_prefix_of(residue_top, residue_high, residue_low);
                message_header_bytes <= {2'd0, message_prefix_of(residue_top, residue_high, residue_low)} + 5'd3;
                build_seq <= build_seq + 16'd1;
                header_seq <= header_seq + 16'd1;
                gen_state <= GEN_PREPARE;
            end
            GEN_PREPARE: begin
                // a message counted its number in the prefix step
                if (!gen_message) begin
                    build_seq <= build_seq + 16'd1;
                    header_seq <= header_seq + 16'd1;
                end
                gen_prefix <= prepare_prefix;
                head_word <= header[63:0];
                head_high <= header[127:64];
                head_more <= prepare_header_bytes > 5'd8;
                chunk_bytes <= prepare_header_bytes > 5'd8 ? 4'd8 : prepare_header_bytes[3:0];
                head_high_count <= prepare_header_bytes[3:0] - 4'd8;
                head_last <= prepare_header_bytes <= 5'd8 && prepare_words_zero;
                words_zero <= prepare_words_zero;
                gen_words <= prepare_words;
                gen_last_count <= gen_message ? message_last_count : 4'd8;
                gen_last_mask <= gen_message ? message_last_mask : {64{1'b1}};
                data_last <= prepare_words == 6'd1;
                data_count <= prepare_words != 6'd1 ? 4'd8 : gen_message ? message_last_count : 4'd8;
                data_mask <= prepare_words != 6'd1 || !gen_message ? {64{1'b1}} : message_last_mask;
                gen_phase <= 3'd0;
                gen_head <= 1'b1;
                gen_state <= GEN_HEAD;
            end
            GEN_HEAD:
                if (head_accept) begin
                    head_word <= head_high;
                    chunk_bytes <= head_more ? head_high_count : data_count;
                    head_more <= 1'b0;
                    head_last <= words_zero;
                    if (!head_more) begin
                        gen_head <= 1'b0;
                        gen_data <= !words_zero;
                        gen_state <= words_zero ? GEN_SELECT : GEN_DATA;
                    end
                end
            default:
                if (data_accept) begin
                    gen_words <= gen_words - 6'd1;
                    data_last <= next_last;
                    chunk_bytes <= next_last ? gen_last_count : 4'd8;
                    data_mask <= next_last ? gen_last_mask : {64{1'b1}};
                    if (data_last) begin
                        gen_data <= 1'b0;
                        gen_state <= GEN_SELECT;
                    end
                end
        endcase

        if (build_load)
            build_seq <= build_base;
        if (seq_load_q)
            header_seq <= seq_base_q;

        if (rst) begin
            gen_state <= GEN_SELECT;
            gen_head <= 1'b0;
            gen_data <= 1'b0;
            build_seq <= 16'd0;
            header_seq <= 16'd0;
            mark_valid <= 1'b0;
            mark_room <= 1'b0;
            status_start <= 1'b0;
            table_start <= 1'b0;
            pop_message <= 1'b0;
            pop_line <= 1'b0;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        seq_load_q <= seq_load && !rst;
        seq_base_q <= seq_base;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && (build_load !== seq_load_q || (seq_load_q && build_base !== seq_base_q)))
            $error("egr_framer: build_load %b, seq_load_q %b, build_base %h, seq_base_q %h",
                   build_load, seq_load_q, build_base, seq_base_q);
`endif

    // two-entry chunk queue on pointers, so a write never waits for the packer's decision
    reg [63:0] queue_data [0:1];
    reg [1:0] queue_last;
    reg [2:0] queue_prefix [0:1];
    reg [2:0] queue_phase [0:1];
    reg [4:0] queue_step [0:1];
    reg queue_write;
    reg queue_read;
    reg [1:0] queue_fill;

    wire stage_load;
    // a flag of its own, so the stage load is formed from flops alone
    reg queue_valid;
    wire [1:0] queue_fill_next = queue_fill + {1'b0, chunk_accept} - {1'b0, stage_load};
    wire [63:0] head_data = queue_data[queue_read];
    wire [2:0] head_phase = queue_phase[queue_read];
    wire [4:0] head_step = queue_step[queue_read];

    // the fill never passes 2, so bit 1 alone means full
    assign chunk_ready = !queue_fill[1];

    always @(posedge clk) begin
        if (chunk_accept) begin
            queue_data[queue_write] <= chunk_data;
            queue_last[queue_write] <= chunk_last;
            queue_prefix[queue_write] <= gen_prefix;
            queue_phase[queue_write] <= gen_phase;
            queue_step[queue_write] <= chunk_step;
            queue_write <= !queue_write;
        end
        if (stage_load)
            queue_read <= !queue_read;
        queue_fill <= queue_fill_next;
        queue_valid <= queue_fill_next != 2'd0;
        if (rst) begin
            queue_fill <= 2'd0;
            queue_valid <= 1'b0;
            queue_write <= 1'b0;
            queue_read <= 1'b0;
        end
    end

    // rotate stage: a chunk is moved to its byte phase within the 5-byte word before the packer
    // sees it, so the packer inserts at one of two fixed places
    reg stage_valid;
    reg [103:0] stage_data;
    reg stage_last;
    reg [2:0] stage_prefix;
    reg [1:0] stage_carry;
    reg stage_phase_full;

    wire pack_take;
    assign stage_load = queue_valid && (!stage_valid || pack_take);

    always @(posedge clk) begin
        if (stage_load) begin
            stage_data <= {40'd0, head_data} << {head_phase, 3'b000};
            stage_last <= queue_last[queue_read];
            stage_prefix <= queue_prefix[queue_read];
            stage_carry <= head_step[4:3];
            stage_phase_full <= head_step[2:0] == 3'd4;
        end
        if (stage_load)
            stage_valid <= 1'b1;
        else if (pack_take)
            stage_valid <= 1'b0;
        if (rst)
            stage_valid <= 1'b0;
    end

    // byte packer, one frame at a time, holding pack_words whole words and a part word
    reg [127:0] pack_buffer;
    reg [1:0] pack_words;
    reg pack_phase_full;
    reg pack_out_valid;
    reg pack_take_now;
    reg pack_take_after_pop;
    reg pack_high;
    reg pack_high_after_pop;
    reg pack_last;
    reg pack_first;
    reg [2:0] pack_prefix;
    // the state part of the crc after a frame's first word, taken at its first pop
    reg [31:0] pack_crc_first;
    reg pack_frame_prefix_set;

    wire pack_out_last = pack_last && pack_words == 2'd1;
    // registered with the flags as out valid and no crc slot held
    reg pack_pop;
    wire pack_frame_end = pack_pop && pack_out_last;

    // the next frame's first chunk may enter on the clock that pops the last word of this one. Both
    // take decisions are registered a clock ahead, so the take is one select by the pop.
    assign pack_take = stage_valid && (pack_pop ? pack_take_after_pop : pack_take_now);

    // flags for every outcome of pop and take are formed from registers, and the late pop and take
    // only select. The held flags are the flag registers themselves.
    wire pack_last_pop = pack_last && pack_words != 2'd1;
    wire [1:0] words_pop = pack_words - 2'd1;
    wire [1:0] words_take = pack_words + stage_carry;
    wire [1:0] words_both = pack_words - 2'd1 + stage_carry;
    wire [1:0] words_next = pack_pop ? (pack_take ? words_both : words_pop) : (pack_take ? words_take : pack_words);
    wire phase_full_next = pack_take ? stage_phase_full : pack_phase_full;
    wire [4:0] flags_hold = {pack_out_valid, pack_take_now, pack_take_after_pop, pack_high, pack_high_after_pop};
    wire [4:0] flags_pop = pack_flags(words_pop, pack_phase_full, pack_last_pop);
    wire [4:0] flags_take = pack_flags(words_take, stage_phase_full, pack_last || stage_last);
    wire [4:0] flags_both = pack_flags(words_both, stage_phase_full, pack_last_pop || stage_last);
    wire [4:0] flags_next = pack_pop ? (pack_take ? flags_both : flags_pop) : (pack_take ? flags_take : flags_hold);

    wire [127:0] buffer_shifted = pack_pop ? {40'd0, pack_buffer[127:40]} : pack_buffer;
    wire insert_high = pack_pop ? pack_high_after_pop : pack_high;
    wire [127:0] insert = insert_high ? {stage_data[87:0], 40'd0} : {24'd0, stage_data};

    always @(posedge clk) begin
        if (pack_frame_end) begin
            pack_last <= 1'b0;
            pack_frame_prefix_set <= 1'b0;
        end

        if (pack_pop)
            pack_first <= pack_out_last;

        if (pack_pop || pack_take)
            pack_buffer <= buffer_shifted | (pack_take ? insert : 128'd0);
        pack_words <= words_next;
        pack_phase_full <= phase_full_next;
        {pack_out_valid, pack_take_now, pack_take_after_pop, pack_high, pack_high_after_pop} <= flags_next;

        // the prefix follows the stage until a frame's first chunk is taken, so the late take
        // steers only the flag
        if (!pack_frame_prefix_set || pack_frame_end) begin
            pack_prefix <= stage_prefix;
            pack_crc_first <= crc_step(crc_start(stage_prefix), 40'd0);
        end
        if (pack_take) begin
            if (stage_last)
                pack_last <= 1'b1;
            if (!pack_frame_prefix_set || pack_frame_end)
                pack_frame_prefix_set <= 1'b1;
        end

        if (rst) begin
            pack_words <= 2'd0;
            pack_phase_full <= 1'b0;
            {pack_out_valid, pack_take_now, pack_take_after_pop, pack_high, pack_high_after_pop} <= 5'b01100;
            pack_last <= 1'b0;
            pack_first <= 1'b1;
            pack_frame_prefix_set <= 1'b0;
            pack_buffer <= 128'd0;
        end
    end

    // crc over the prefixed stream, then realign to the frame start
    reg crc_slot;
    reg flush_pending;
    reg [39:0] previous;
    reg [2:0] frame_prefix;
    reg first_pending;

    wire [39:0] pack_word = pack_buffer[39:0];
    // the crc is kept as the carried state and the last word's own term, whose XOR is the crc, so
    // each update is one XOR level shallower
    reg [31:0] crc_state;
    reg [31:0] crc_data;
    wire [31:0] crc_state_next;
    wire [31:0] crc_data_next;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : crc_bit
            localparam [71:0] MASK = crc_mask(bit_index[4:0]);
            assign crc_state_next[bit_index] = ^({crc_state, crc_data} & {MASK[31:0], MASK[31:0]});
            assign crc_data_next[bit_index] = ^(pack_word & MASK[71:32]);
        end
    endgenerate
    wire [39:0] crc_bytes = {8'd0, ~(crc_state ^ crc_data)};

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

    // output words are chosen first and realigned a clock later
    reg out_valid;
    reg out_first;
    reg out_last;
    reg [71:0] out_pair;
    reg [2:0] out_prefix;

    always @(posedge clk) begin
        word_valid <= out_valid;
        word_first <= out_first;
        word_last <= out_last;
        word_data <= realign(out_pair, out_prefix);
        if (rst)
            word_valid <= 1'b0;
    end

    always @(posedge clk) begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
        out_last <= 1'b0;
        out_prefix <= frame_prefix;

        // a frame that ends on a word boundary leaves no flush word, so the next frame's first pop
        // can share its crc slot
        pack_pop <= flags_next[4] && !(pack_frame_end && frame_prefix != 3'd4);

        if (crc_slot) begin
            crc_slot <= 1'b0;
            out_valid <= 1'b1;
            out_pair <= {crc_bytes[31:0], previous};
            out_last <= frame_prefix == 3'd4;
            previous <= crc_bytes;
            flush_pending <= frame_prefix != 3'd4;
        end

        // a pop in the crc slot is always the first of a frame, with no flush pending
        if (pack_pop) begin
            crc_state <= pack_first ? pack_crc_first : crc_state_next;
            crc_data <= crc_data_next;
            previous <= pack_word;
            if (pack_first) begin
                frame_prefix <= pack_prefix;
                first_pending <= 1'b1;
                if (flush_pending) begin
                    out_valid <= 1'b1;
                    out_pair <= {32'd0, previous};
                    out_last <= 1'b1;
                    flush_pending <= 1'b0;
                end
            end else begin
                out_valid <= 1'b1;
                out_pair <= {pack_word[31:0], previous};
                out_first <= first_pending;
                first_pending <= 1'b0;
            end
            if (pack_out_last)
                crc_slot <= 1'b1;
        end else if (flush_pending) begin
            out_valid <= 1'b1;
            out_pair <= {32'd0, previous};
            out_last <= 1'b1;
            flush_pending <= 1'b0;
        end

        if (rst) begin
            crc_slot <= 1'b0;
            pack_pop <= 1'b0;
            flush_pending <= 1'b0;
            first_pending <= 1'b0;
            out_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
