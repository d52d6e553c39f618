`default_nettype none

module ing_framer (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] word,
    input  wire        training,
    input  wire        link_up,
    input  wire        retrain,
    input  wire [3:0]  retrain_cause,
    input  wire        load_number,
    input  wire [15:0] load_value,

    output reg         error,
    output reg         marker_pending,
    output reg  [15:0] next_number,
    output reg  [15:0] committed_frames,

    output reg         write,
    output reg  [70:0] write_data,
    output reg         commit,
    output reg         rollback,
    input  wire        write_full
);

    localparam [31:0] IDLE = 32'hB4B4B4B4;

    localparam [3:0] CAUSE_CRC = 4'd1;
    localparam [3:0] CAUSE_FRAMING = 4'd2;
    localparam [3:0] CAUSE_ALIGNMENT = 4'd3;
    localparam [3:0] CAUSE_OVERFLOW = 4'd4;

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_BEGIN = 2'd1;
    localparam [1:0] KIND_END = 2'd2;
    localparam [1:0] KIND_MARKER = 2'd3;

    localparam [3:0] TYPE_BEGIN = 4'd1;
    localparam [3:0] TYPE_DATA = 4'd2;
    localparam [3:0] TYPE_END = 4'd3;

    // crc-32 of 32 zero bits, reflected, so crc(c ^ w) = shift(c) ^ shift(w)
    function [31:0] crc_shift;
        input [31:0] value;
        integer i;
        reg [31:0] c;
        begin
            c = value;
            for (i = 0; i < 32; i = i + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_shift = c;
        end
    endfunction

    // bit i of the shifted CRC as one flat XOR over its own mask, which maps
    // to fewer LUT levels than the bit-serial form
    function [31:0] crc_mask;
        input [4:0] row;
        integer column;
        reg [31:0] image;
        begin
            for (column = 0; column < 32; column = column + 1) begin
                image = crc_shift(32'd1 << column);
                crc_mask[column] = image[row];
            end
        end
    endfunction

    // classify
    reg [31:0] current;
    reg [31:0] current_shifted;
    reg is_idle;
    reg header_bad;
    reg data_header;
    always @(posedge clk) begin
        current <= word;
        is_idle <= word == IDLE;
        data_header <= word[23:20] == TYPE_DATA;
        header_bad <= word != IDLE &&
                      !(word[31:24] == 8'hFB && word[19:10] == 10'd0 && !word[9] &&
                        (word[23:20] == TYPE_DATA ||
                         ((word[23:20] == TYPE_BEGIN || word[23:20] == TYPE_END) && word[8:0] == 9'd7)));
    end

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] PAYLOAD = 2'd1;
    localparam [1:0] CHECK = 2'd2;

    reg [1:0] state;
    reg halted;
    reg [31:0] crc;
    reg [1:0] frame_kind;
    reg frame_data;
    reg [3:0] last_count;
    reg [6:0] words_left;
    reg last_word;
    reg upper_half;
    reg take_current;
    reg take_upper;
    reg [31:0] lower;
    reg overflow;
    reg checked;
    reg frame_good;
    reg frame_begin;
    reg frame_end;
    reg frame_short;
    reg batch_open;
    reg [15:0] open_number;
    reg [15:0] begin_number;
    reg short_seen;
    reg short_if_commit;
    reg [15:0] marker_number;
    reg marker_open;
    reg [3:0] marker_cause;

    wire active = link_up && !halted;

    wire [31:0] crc_stepped;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : crc_row
            localparam [31:0] MASK = crc_mask(bit_index);
            assign crc_stepped[bit_index] = ^(crc & MASK) ^ current_shifted[bit_index];

            always @(posedge clk)
                current_shifted[bit_index] <= ^(word & MASK);
        end
    endgenerate

    // The CRC compare is registered, so a frame is committed in the clock
    // after its CRC word, together with the first word that follows it.
    // The batch state below is the state after that commit, and what a
    // commit would leave is registered at the CRC word.
    wire commit_now = active && checked && frame_good;
    reg [15:0] begin_plus_one;
    reg [15:0] next_plus_one;
    reg open_if_commit;
    reg [15:0] open_number_if_commit;
    reg [15:0] next_if_commit;
    reg [15:0] marker_if_commit;
    reg [15:0] next_on_fault_if_commit;
    wire open_after = commit_now ? open_if_commit : batch_open;

    // Faults act one clock after they are seen, and the frame logic runs on
    // for that clock, which is harmless because its writes are rolled back.
    // A header that follows a CRC word is judged against the short-frame flag
    // as it will be after that frame commits, taken at the CRC word, so the
    // header check does not wait for the commit decision. A frame whose CRC
    // fails is a CRC fault whatever its header follower.
    wire short_before = checked ? short_if_commit : short_seen;
    wire header_fault = state == HUNT && (header_bad || (data_header && short_before));
    wire crc_fault = checked && !frame_good;
    wire retrain_fault = link_up && retrain && !halted;
    wire fault = retrain_fault || (active && (crc_fault || header_fault));

    // the cause matters only on a fault, so it is decoded without the header check
    wire [3:0] fault_cause = retrain_fault ? retrain_cause :
                             crc_fault ? (overflow ? CAUSE_OVERFLOW : CAUSE_CRC) :
                             training ? CAUSE_ALIGNMENT : CAUSE_FRAMING;

    reg failing;
    reg [3:0] failing_cause;
    reg failing_retrain;
    always @(posedge clk) begin
        failing <= fault && !failing;
        failing_cause <= fault_cause;
        failing_retrain <= retrain_fault;
        if (rst)
            failing <= 1'b0;
    end

    // The increments are registered. A begin frame's number is loaded two
    // clocks before its CRC word, and next_number changes only on a commit,
    // a fault or the load after reset, none of which is followed by a CRC
    // word or a fault with no open batch in the next clock.
    always @(posedge clk) begin
        begin_plus_one <= begin_number + 16'd1;
        next_plus_one <= next_number + 16'd1;
    end

    // The buffer samples write_data only with write, so the word is built
    // every clock without an enable. A pending marker holds off every payload
    // write, because the framer stays halted until the marker is written.
    always @(posedge clk) begin
        if (marker_pending)
            write_data <= {1'b1, KIND_MARKER, 4'd0, 32'd0, marker_number, 7'd0, marker_open, 4'd0, marker_cause};
        else
            write_data <= {last_word, frame_kind, !frame_data ? 4'd0 : last_word ? last_count : 4'd8,
                           take_upper ? current : 32'd0,
                           take_current ? current : lower};
    end

    always @(posedge clk) begin
        write <= 1'b0;
        commit <= 1'b0;
        rollback <= 1'b0;
        error <= 1'b0;
        checked <= 1'b0;

        if (!link_up)
            halted <= 1'b0;

        if (commit_now && !failing) begin
            commit <= 1'b1;
            committed_frames <= committed_frames + 16'd1;
            batch_open <= open_if_commit;
            open_number <= open_number_if_commit;
            next_number <= next_if_commit;
            short_seen <= short_if_commit;
        end

        // The register rests at the initial value, so the header word takes
        // the same update as the payload and the feedback has no mux.
        if (active && (state == PAYLOAD || (state == HUNT && !is_idle)))
            crc <= crc_stepped;
        else
            crc <= 32'hFFFFFFFF;

        // frames
        if (active) begin
            case (state)
                HUNT: begin
                    if (!is_idle) begin
                        state <= PAYLOAD;
                        frame_kind <= current[23:20] == TYPE_BEGIN ? KIND_BEGIN :
                                      current[23:20] == TYPE_END ? KIND_END : KIND_DATA;
                        frame_data <= data_header;
                        frame_begin <= current[23:20] == TYPE_BEGIN;
                        frame_end <= current[23:20] == TYPE_END;
                        frame_short <= data_header && current[2:0] != 3'd7;
                        last_count <= {1'b0, current[2:0]} + 4'd1;
                        words_left <= current[8:2];
                        last_word <= current[8:2] == 7'd0;
                        upper_half <= 1'b0;
                        take_current <= current[23:20] != TYPE_BEGIN && current[23:20] != TYPE_END;
                        take_upper <= 1'b0;
                        overflow <= 1'b0;
                    end
                end

                // a write that finds the buffer full is dropped, and the
                // frame fails at its end
                PAYLOAD: begin
                    upper_half <= !upper_half;
                    take_current <= frame_kind == KIND_DATA && upper_half;
                    take_upper <= frame_kind == KIND_DATA && !upper_half;
                    lower <= frame_kind == KIND_BEGIN ? {current[31:16], 14'd0, current[1:0]} :
                             frame_kind == KIND_END ? {5'd0, |current[31:26], current[25:0]} : current;
                    if (!upper_half)
                        begin_number <= current[31:16];
                    if (upper_half || last_word) begin
                        write <= !write_full;
                        overflow <= overflow || write_full;
                    end
                    words_left <= words_left - 7'd1;
                    last_word <= words_left == 7'd1;
                    if (last_word)
                        state <= CHECK;
                end

                default: begin
                    state <= HUNT;
                    checked <= 1'b1;
                    frame_good <= current == ~crc && !overflow;
                    short_if_commit <= frame_short || (short_seen && !frame_begin && !frame_end);
                    open_if_commit <= frame_begin || (batch_open && !frame_end);
                    open_number_if_commit <= frame_begin ? begin_number : open_number;
                    next_if_commit <= frame_begin ? begin_plus_one : next_number;
                    marker_if_commit <= frame_begin ? begin_number :
                                        batch_open && !frame_end ? open_number : next_number;
                    next_on_fault_if_commit <= frame_begin ? begin_plus_one :
                                               batch_open && !frame_end ? next_number : next_plus_one;
                end
            endcase
        end

        // an error names the open batch, or consumes the next number
        if (failing) begin
            state <= HUNT;
            halted <= 1'b1;
            rollback <= 1'b1;
            error <= !failing_retrain;
            marker_pending <= 1'b1;
            marker_cause <= failing_cause;
            marker_open <= open_after;
            short_seen <= 1'b0;
            batch_open <= 1'b0;
            if (commit_now) begin
                marker_number <= marker_if_commit;
                next_number <= next_on_fault_if_commit;
            end else if (batch_open) begin
                marker_number <= open_number;
            end else begin
                marker_number <= next_number;
                next_number <= next_plus_one;
            end
            if (commit_now) begin
                commit <= 1'b1;
                committed_frames <= committed_frames + 16'd1;
                rollback <= 1'b0;
            end
        end else if (marker_pending && !rollback && !write_full) begin
            write <= 1'b1;
            commit <= 1'b1;
            committed_frames <= committed_frames + 16'd1;
            marker_pending <= 1'b0;
        end

        if (!active) begin
            state <= HUNT;
            checked <= 1'b0;
        end

        if (load_number)
            next_number <= load_value;

        if (rst) begin
            state <= HUNT;
            halted <= 1'b0;
            checked <= 1'b0;
            batch_open <= 1'b0;
            short_seen <= 1'b0;
            marker_pending <= 1'b0;
            committed_frames <= 16'd0;
            write <= 1'b0;
            commit <= 1'b0;
            rollback <= 1'b0;
            error <= 1'b0;
        end
    end

endmodule

`default_nettype wire
