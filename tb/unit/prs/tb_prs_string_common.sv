// cases come from python3 -m partmodel expand --rows, or are built below (names with a leading @)

localparam int MAX_WORDS = 65536;
localparam int MAX_ROWS  = 65536;

localparam logic [13*32-1:0] MULTIPLIERS = {
    32'hAE5F9157, 32'h47B5481D, 32'hDB0C2E0D, 32'h8EB44A87, 32'h67332667, 32'h152FECD9,
    32'h9159015B, 32'h629A292B, 32'hCBBB9D5D, 32'h27D4EB2F, 32'hC2B2AE3D, 32'h85EBCA77,
    32'h9E3779B1};

// parser error bits
localparam int ROW_LENGTH    = 0;
localparam int KEY_BEYOND    = 1;
localparam int TRUNCATED     = 2;
localparam int STRING_LENGTH = 4;
localparam int STRING_BEYOND = 5;
localparam int OVERRUN       = 6;

logic [63:0] batch_words [0:MAX_WORDS-1];
int          batch_length;
int          word_total;

int          key_columns_value;
int          column_offset [0:3];
int          column_width [0:3];
bit          column_string [0:3];
int          string_column;
int          string_offset;
int          string_limit;
int          partitions_value;
int          junk_width;

string       case_name;
bit          case_complete;
int          row_total;
int          case_length [0:MAX_ROWS-1];
int          case_partition [0:MAX_ROWS-1];
int          case_start [0:MAX_ROWS-1];
int          case_target [0:MAX_ROWS-1];
int          vector_partition;

// outcome: the error bit due, the byte at which its cause can first be seen, and a last row
// that may be dealt or not. A truncated row keeps its partition. A row whose string breaks a
// rule has started before its length byte is seen, and its partition is left open.
logic [6:0]  expected_error;
int          cause_byte;
int          optional_row;
bit          open_partition;

int passed = 0;
int failed = 0;

task automatic check(input bit condition, input string what);
    if (condition)
        passed++;
    else begin
        failed++;
        $display("FAIL: %s: %s", case_name, what);
    end
endtask

task automatic give_up(input string what);
    $display("FAIL: %s", what);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "prs string test failed");
endtask

task automatic open_file(input string path, output int handle);
    handle = $fopen(path, "r");
    if (handle == 0)
        give_up({"cannot open ", path});
endtask

function automatic logic [7:0] batch_byte(input int position);
    logic [63:0] word;
    if (position < 0 || position >= batch_length)
        return 8'd0;
    word = batch_words[position / 8];
    return word[8 * (position % 8) +: 8];
endfunction

// hash of the row at start as the specification defines it, apart from the model
function automatic logic [31:0] hash_of(input int start);
    logic [31:0] words [0:12];
    logic [31:0] hash;
    int k, n;
    for (int w = 0; w < 13; w++)
        words[w] = 32'd0;
    k = 0;
    for (int c = 0; c < key_columns_value; c++)
        if (!column_string[c])
            for (int b = 0; b < column_width[c]; b++) begin
                words[k / 4][8 * (k % 4) +: 8] = batch_byte(start + column_offset[c] + b);
                k++;
            end
    if (string_column >= 0) begin
        n = batch_byte(start + string_offset);
        if (n > 32)
            n = 32;
        for (int b = 0; b <= n; b++)
            words[4 + b / 4][8 * (b % 4) +: 8] = batch_byte(start + string_offset + b);
    end
    hash = 32'd0;
    for (int w = 0; w < 13; w++)
        hash += words[w] * MULTIPLIERS[32 * w +: 32];
    return hash;
endfunction

function automatic int partition_of(input logic [31:0] hash);
    logic [27:0] scaled;
    scaled = hash[31:14] * partitions_value[9:0];
    return scaled[26:18];
endfunction

// the first word of a row sits this many bytes into the row stream's first word in pass two
function automatic int row_shift();
    return (string_column >= 0) ? (8 - string_offset % 8) % 8 : 0;
endfunction

task automatic clear_descriptor();
    for (int c = 0; c < 4; c++) begin
        column_offset[c] = 0;
        column_width[c]  = 0;
        column_string[c] = 1'b0;
    end
    key_columns_value = 0;
    string_column = -1;
    string_offset = 0;
endtask

task automatic add_fixed(input int offset, input int width);
    column_offset[key_columns_value] = offset;
    column_width[key_columns_value]  = width;
    key_columns_value++;
endtask

task automatic add_string(input int offset, input int maximum);
    column_offset[key_columns_value] = offset;
    column_width[key_columns_value]  = junk_width;
    column_string[key_columns_value] = 1'b1;
    string_column = key_columns_value;
    string_offset = offset;
    string_limit  = maximum;
    key_columns_value++;
endtask

// built-in batches
logic [7:0] build_bytes [0:8*MAX_WORDS-1];
int         build_length;
int         build_seed;

function automatic int draw(input int top);
    return $unsigned($urandom(build_seed)) % (top + 1);
endfunction

task automatic put_byte(input logic [7:0] value);
    build_bytes[build_length] = value;
    build_length++;
endtask

task automatic put_hex(input string text);
    string pair;
    logic [7:0] value;
    int count;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
        pair = text.substr(i, i + 1);
        count = $sscanf(pair, "%h", value);
        put_byte(value);
    end
endtask

// a legal row of the given length and string length under the current descriptor
task automatic put_row(input int length, input int string_bytes);
    int start;
    start = build_length;
    put_byte(length[7:0]);
    put_byte(length[15:8]);
    for (int b = 2; b < length; b++)
        put_byte(8'(draw(255)));
    if (string_column >= 0)
        build_bytes[start + string_offset] = string_bytes[7:0];
endtask

// a legal row as short as the key allows, with a random string
task automatic put_short_row();
    int n, length;
    n = draw(string_limit);
    length = 8;
    for (int c = 0; c < key_columns_value; c++)
        if (!column_string[c] && column_offset[c] + column_width[c] > length)
            length = column_offset[c] + column_width[c];
    if (string_offset + 1 + n > length)
        length = string_offset + 1 + n;
    put_row(length + draw(12), n);
endtask

task automatic finish_build();
    batch_length = build_length;
    word_total = (batch_length + 7) / 8;
    for (int w = 0; w < word_total; w++)
        for (int b = 0; b < 8; b++)
            batch_words[w][8 * b +: 8] = (8 * w + b < batch_length) ? build_bytes[8 * w + b] : 8'd0;
endtask

// walk the rows that precede failing_start, which must be the start of the failing row
task automatic walk_rows(input int failing_start);
    int position, length;
    position = 0;
    row_total = 0;
    while (position < failing_start) begin
        length = batch_byte(position) | (batch_byte(position + 1) << 8);
        case_length[row_total]    = length;
        case_start[row_total]     = position;
        case_partition[row_total] = partition_of(hash_of(position));
        case_target[row_total]    = -1;
        row_total++;
        position += length;
    end
    if (position != failing_start)
        give_up($sformatf("built-in %s: rows do not end at byte %0d", case_name, failing_start));
endtask

// the six hash vectors of the specification: columns, row bytes, h and p at P = 1, 7 and 512
logic [31:0] vector_hash;
int          vector_parts [0:2];

task automatic vector_row(input int number);
    clear_descriptor();
    build_length = 0;
    case (number)
        1: begin
            add_string(2, 32);
            put_hex("0800005a5a5a5a5a");
            vector_hash = 32'h00000000;
            vector_parts[0] = 0; vector_parts[1] = 0; vector_parts[2] = 0;
        end
        2: begin
            add_string(2, 32);
            put_hex("080003616263ffff");
            vector_hash = 32'hAE6D1517;
            vector_parts[0] = 0; vector_parts[1] = 4; vector_parts[2] = 348;
        end
        3: begin
            add_string(2, 32);
            put_hex("09000461626300ffff");
            vector_hash = 32'h7A28B274;
            vector_parts[0] = 0; vector_parts[1] = 3; vector_parts[2] = 244;
        end
        4: begin
            add_fixed(2, 4);
            add_string(6, 32);
            put_hex("27000100000020");
            for (int b = 1; b <= 32; b++)
                put_byte(b[7:0]);
            vector_hash = 32'h21D86B41;
            vector_parts[0] = 0; vector_parts[1] = 0; vector_parts[2] = 67;
        end
        5: begin
            add_string(2, 8);
            add_fixed(12, 2);
            put_hex("0e000241425a5a5a5a5a5a5a3412");
            vector_hash = 32'hD63901AE;
            vector_parts[0] = 0; vector_parts[1] = 5; vector_parts[2] = 428;
        end
        default: begin
            add_fixed(2, 16);
            add_string(18, 32);
            put_hex("3300");
            repeat (16) put_byte(8'hFF);
            put_byte(8'h20);
            repeat (32) put_byte(8'hFF);
            vector_hash = 32'h3C91383E;
            vector_parts[0] = 0; vector_parts[1] = 1; vector_parts[2] = 121;
        end
    endcase
    finish_build();
endtask

task automatic check_vectors();
    int sizes [0:2];
    sizes[0] = 1;
    sizes[1] = 7;
    sizes[2] = 512;
    for (int number = 1; number <= 6; number++) begin
        vector_row(number);
        if (hash_of(0) !== vector_hash)
            give_up($sformatf("testbench hash of vector %0d is %h, expected %h", number, hash_of(0),
                              vector_hash));
        for (int k = 0; k < 3; k++) begin
            partitions_value = sizes[k];
            if (partition_of(vector_hash) != vector_parts[k])
                give_up($sformatf("testbench partition of vector %0d at P = %0d", number, sizes[k]));
        end
    end
endtask

// @cut-pP-lL-nN-sS: a string column (5, 12) at P = 512, legal rows up to byte 8q + P, then a row of
// L bytes with n = N of which only S bytes are sent, all in the last word
task automatic build_cut(input string name);
    int position, length, n, sent, count, failing, fill;
    count = $sscanf(name.substr(4, name.len() - 1), "-p%d-l%d-n%d-s%d", position, length, n, sent);
    if (count != 4 || position < 0 || position > 7 || sent < 1 || position + sent > 8 ||
        sent > length || length < 8 || length > 4096 || n < 0 || n > 255)
        give_up({"unknown built-in case ", name});
    partitions_value = 512;
    add_string(5, 12);
    repeat (12 + draw(7)) put_short_row();
    fill = 8 + ((position - build_length) % 8 + 8) % 8;
    put_row(fill, 0);
    failing = build_length;
    put_row(length, n);
    build_length = failing + sent;
    finish_build();

    // outcome by the rules of the interface manual, in the order the walk meets them
    if (sent >= length && string_offset + 1 + n <= length && n <= string_limit) begin
        walk_rows(batch_length);
        case_complete = 1'b1;
        return;
    end
    walk_rows(failing);
    optional_row = 1;
    if (sent <= string_offset) begin
        expected_error[TRUNCATED] = 1'b1;
        cause_byte = batch_length - 1;
    end else if (n > string_limit || string_offset + 1 + n > length) begin
        expected_error[(n > string_limit) ? STRING_LENGTH : STRING_BEYOND] = 1'b1;
        cause_byte = failing + string_offset;
    end else begin
        expected_error[TRUNCATED] = 1'b1;
        cause_byte = batch_length - 1;
    end
    open_partition = !expected_error[TRUNCATED] || string_offset + 1 + n > sent;
    case_length[row_total]    = length;
    case_start[row_total]     = failing;
    case_partition[row_total] = open_partition ? 0 : partition_of(hash_of(failing));
    case_target[row_total]    = -1;
endtask

task automatic build_case(input string name);
    int number, size, failing, count;
    string tail;

    case_complete  = 1'b0;
    expected_error = 7'd0;
    cause_byte     = -1;
    optional_row   = 0;
    open_partition = 1'b0;
    vector_partition = -1;
    partitions_value = 7;
    build_length = 0;
    clear_descriptor();

    if (name.substr(0, 6) == "@vector") begin
        tail = name.substr(7, name.len() - 1);
        count = $sscanf(tail, "%dp%d", number, size);
        if (count != 2 || number < 1 || number > 6 || !(size == 1 || size == 7 || size == 512))
            give_up({"unknown built-in case ", name});
        vector_row(number);
        partitions_value = size;
        vector_partition = vector_parts[(size == 1) ? 0 : (size == 7) ? 1 : 2];
        walk_rows(batch_length);
        case_complete = 1'b1;
        return;
    end

    build_seed = 1;
    for (int i = 0; i < name.len(); i++)
        build_seed = build_seed * 31 + name[i];
    if (name.substr(0, 3) == "@cut") begin
        build_cut(name);
        return;
    end
    if (name == "@order") begin
        // two bad rows in consecutive lanes: the first in stream order is reported
        add_string(2, 8);
        repeat (9) put_short_row();
        failing = build_length;
        put_hex("0a0008a5a5a5a5a5a5a5");
        put_hex("140009a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5");
        repeat (3) put_short_row();
        expected_error[STRING_BEYOND] = 1'b1;
        cause_byte = failing + 2;
    end else if (name == "@both") begin
        // n above m and past the row's end in one row
        add_string(2, 8);
        repeat (21) put_short_row();
        failing = build_length;
        put_hex("0a0009a5a5a5a5a5a5a5");
        repeat (3) put_short_row();
        expected_error[STRING_LENGTH] = 1'b1;
        cause_byte = failing + 2;
    end else if (name == "@length") begin
        // a bad row length wins over a string that breaks its maximum in the same row
        add_string(2, 8);
        repeat (14) put_short_row();
        failing = build_length;
        put_row(4200, 200);
        repeat (3) put_short_row();
        expected_error[ROW_LENGTH] = 1'b1;
        cause_byte = failing + 1;
    end else if (name == "@long") begin
        // n far above m: no more than m string bytes may be queued, so no overrun follows
        add_string(2, 8);
        repeat (20) put_short_row();
        failing = build_length;
        put_row(300, 200);
        repeat (5) put_short_row();
        expected_error[STRING_LENGTH] = 1'b1;
        cause_byte = failing + 2;
    end else if (name == "@fixed_beyond") begin
        // a fixed column past the row's end behind a string that fits
        add_string(2, 8);
        add_fixed(12, 4);
        repeat (17) put_short_row();
        failing = build_length;
        put_row(14, 3);
        repeat (3) put_short_row();
        expected_error[KEY_BEYOND] = 1'b1;
        cause_byte = failing + 1;
    end else if (name == "@truncated") begin
        // a truncated last row whose string is whole: reported at the end, dealt or not
        add_string(2, 8);
        repeat (10) put_short_row();
        failing = build_length;
        put_row(40, 5);
        build_length = failing + 20;
        expected_error[TRUNCATED] = 1'b1;
        optional_row = 1;
    end else
        give_up({"unknown built-in case ", name});

    finish_build();
    cause_byte = (cause_byte < 0) ? batch_length - 1 : cause_byte;
    walk_rows(failing);
    if (expected_error[STRING_LENGTH] || expected_error[STRING_BEYOND]) begin
        optional_row = 1;
        open_partition = 1'b1;
    end
    if (optional_row) begin
        case_length[row_total]    = batch_byte(failing) | (batch_byte(failing + 1) << 8);
        case_start[row_total]     = failing;
        case_partition[row_total] = open_partition ? 0 : partition_of(hash_of(failing));
        case_target[row_total]    = -1;
    end
endtask

task automatic load_files(input string directory);
    int handle, count, index, offset, width, maximum, value;
    int r, length, lane, partition, start, target, position;
    logic [31:0] hash;
    string line, status_line, cause;

    clear_descriptor();
    open_file({directory, "/descriptor.txt"}, handle);
    count = $fscanf(handle, "columns %d\n", value);
    if (count != 1 || value < 1 || value > 4)
        give_up({"bad descriptor in ", directory});
    for (int c = 0; c < value; c++) begin
        count = $fgets(line, handle);
        if ($sscanf(line, "%d string %d", offset, maximum) == 2)
            add_string(offset, maximum);
        else if ($sscanf(line, "%d %d", offset, width) == 2)
            add_fixed(offset, width);
        else
            give_up({"bad column line in ", directory});
    end
    count = $fscanf(handle, "P %d\n", partitions_value);
    if (count != 1)
        give_up({"bad partition count in ", directory});
    $fclose(handle);

    open_file({directory, "/batch.len"}, handle);
    count = $fscanf(handle, "%d", batch_length);
    $fclose(handle);
    if (count != 1 || batch_length > 8 * MAX_WORDS)
        give_up({"bad batch length in ", directory});
    word_total = (batch_length + 7) / 8;
    for (index = 0; index < word_total; index++)
        batch_words[index] = 64'bx;
    if (word_total > 0)
        $readmemh({directory, "/batch.hex"}, batch_words, 0, word_total - 1);
    for (index = 0; index < word_total; index++)
        if ($isunknown(batch_words[index]))
            give_up({"batch.hex short in ", directory});

    open_file({directory, "/expect.txt"}, handle);
    count = $fgets(status_line, handle);
    $fclose(handle);
    if (count == 0)
        give_up({"empty expect.txt in ", directory});

    open_file({directory, "/rows.txt"}, handle);
    row_total = 0;
    while (1) begin
        count = $fscanf(handle, "%d %d %d %d %h %d %d\n", r, length, lane, partition, hash, start, target);
        if (count == 7) begin
            if (r != row_total || row_total >= MAX_ROWS)
                give_up({"rows.txt out of order in ", directory});
            case_length[r]    = length;
            case_partition[r] = partition;
            case_start[r]     = start;
            case_target[r]    = target;
            if (hash_of(start) !== hash || partition_of(hash) != partition)
                give_up($sformatf("model and testbench hash differ at row %0d of %s", r, directory));
            row_total++;
        end else if (count > 0)
            give_up({"unparsed line in rows.txt of ", directory});
        else
            break;
    end
    $fclose(handle);

    // the failing row decides the error bit and the byte where its cause is seen
    expected_error = 7'd0;
    cause_byte = -1;
    optional_row = 0;
    open_partition = 1'b0;
    case_complete = status_line.substr(0, 7) == "COMPLETE";
    if (!case_complete) begin
        if (status_line.substr(0, 6) != "FAILED ")
            give_up({"unknown outcome in ", directory});
        cause = status_line.substr(7, status_line.len() - 2);
        position = 0;
        for (index = 0; index < row_total; index++)
            position += case_length[index];
        length = batch_byte(position) | (batch_byte(position + 1) << 8);
        if (cause == "KEY_BEYOND_ROW") begin
            expected_error[KEY_BEYOND] = 1'b1;
            cause_byte = position + 1;
        end else if (cause == "STRING_LENGTH" || cause == "STRING_BEYOND_ROW") begin
            expected_error[(cause == "STRING_LENGTH") ? STRING_LENGTH : STRING_BEYOND] = 1'b1;
            cause_byte = position + string_offset;
            optional_row = 1;
            open_partition = 1'b1;
            case_length[row_total]    = length;
            case_start[row_total]     = position;
            case_partition[row_total] = 0;
            case_target[row_total]    = -1;
        end else if (cause == "ROW_LENGTH" && position + 1 < batch_length && length >= 8 && length <= 4096) begin
            expected_error[TRUNCATED] = 1'b1;
            cause_byte = batch_length - 1;
            optional_row = 1;
            case_length[row_total]    = length;
            case_start[row_total]     = position;
            case_partition[row_total] = partition_of(hash_of(position));
            case_target[row_total]    = -1;
        end else if (cause == "ROW_LENGTH") begin
            expected_error[(position + 1 < batch_length) ? ROW_LENGTH : TRUNCATED] = 1'b1;
            cause_byte = (position + 1 < batch_length) ? position + 1 : batch_length - 1;
        end else
            give_up({"cause ", cause, " has no parser error bit, in ", directory});
    end
endtask

task automatic load_case(input string name);
    string outcome;
    int slash;
    slash = -1;
    for (int i = 0; i < name.len(); i++)
        if (name[i] == "/")
            slash = i;
    case_name = name.substr(slash + 1, name.len() - 1);
    vector_partition = -1;
    if (name.substr(0, 0) == "@")
        build_case(name);
    else
        load_files(name);
    // a built-in batch can be printed as hex, to run it through the model by hand
    if (name.substr(0, 0) == "@" && $test$plusargs("dump")) begin
        outcome = "";
        for (int i = 0; i < batch_length; i++)
            outcome = {outcome, $sformatf("%02x", batch_byte(i))};
        $display("dump %s: %s", name, outcome);
    end
    outcome = "complete";
    if (!case_complete)
        outcome = $sformatf("error %b from byte %0d", expected_error, cause_byte);
    $display("case %s: %0d bytes, %0d rows, %0d columns, string column %0d at %0d (m %0d), P %0d, %s",
             name, batch_length, row_total, key_columns_value, string_column, string_offset,
             string_limit, partitions_value, outcome);
endtask

// lane starts and ends as pass two sees them
int lane_start [0:3][0:511];
int lane_end [0:3][0:511];

task automatic lane_table();
    int bytes [0:3][0:511];
    int running;
    for (int l = 0; l < 4; l++)
        for (int q = 0; q < 512; q++)
            bytes[l][q] = 0;
    for (int r = 0; r < row_total + optional_row; r++)
        bytes[r % 4][case_partition[r]] += case_length[r];
    running = 0;
    for (int q = 0; q < 512; q++)
        for (int l = 0; l < 4; l++) begin
            lane_start[l][q] = case_complete ? running : 0;
            if (case_complete)
                running += bytes[l][q];
            // the table of a failed batch is not known, so its rows never overflow
            lane_end[l][q] = case_complete ? lane_start[l][q] + bytes[l][q] : 32'h03FFFFFF;
        end
endtask

function automatic logic [47:0] offsets_flat();
    logic [47:0] flat;
    flat = 48'd0;
    for (int c = 0; c < key_columns_value; c++)
        flat[12 * c +: 12] = column_offset[c][11:0];
    return flat;
endfunction

function automatic logic [19:0] widths_flat();
    logic [19:0] flat;
    flat = 20'd0;
    for (int c = 0; c < key_columns_value; c++)
        flat[5 * c +: 5] = column_width[c][4:0];
    return flat;
endfunction

function automatic logic [3:0] strings_flat();
    logic [3:0] flat;
    flat = 4'd0;
    if (string_column >= 0)
        flat[string_column] = 1'b1;
    return flat;
endfunction

// the hasher of lane 0 held busy from the testbench, so that the next key overruns it
`ifndef HOLD_HASHER
`define HOLD_HASHER force dut.lane[0].unit.hasher.take = 1'b0
`define FREE_HASHER release dut.lane[0].unit.hasher.take
`endif

int gap_percent;
int reset_after;
int hold_after;
int hold_clocks;
bit rate_check;

task automatic read_options();
    if (!$value$plusargs("gap=%d", gap_percent))
        gap_percent = 0;
    if (!$value$plusargs("reset_after=%d", reset_after))
        reset_after = 0;
    if (!$value$plusargs("hold_after=%d", hold_after))
        hold_after = 0;
    if (!$value$plusargs("hold_clocks=%d", hold_clocks))
        hold_clocks = 64;
    // the width field of a string column is ignored, so it carries a value that no width has
    if (!$value$plusargs("string_width=%d", junk_width))
        junk_width = 31;
    rate_check = $test$plusargs("rate");
endtask

int cycle = 0;
always @(posedge clk) cycle++;

task automatic start_up();
    // inputs change a little after the edge, so no simulator race decides what the edge sees
    repeat (4) @(posedge clk);
    #1;
    rst <= 1'b0;
    @(posedge clk);
    #1;
endtask

task automatic apply_descriptor();
    key_columns <= key_columns_value[2:0];
    key_offset  <= offsets_flat();
    key_width   <= widths_flat();
    key_string  <= strings_flat();
    // a slot without a string column keeps whatever maximum was written last
    if (string_column >= 0)
        string_maximum <= string_limit[5:0];
    partitions  <= partitions_value[9:0];
endtask

// error against the stream: no bit before its cause has been handed over, no bit other than
// the one due, and no overrun unless the hasher is held
int  taken_bytes = 0;
int  since_first = 0;
bit  watching = 1'b0;
bit  hold_started = 1'b0;
int  early_errors = 0;
int  wrong_bits = 0;
int  overrun_clocks = 0;
int  error_cycle = -1;
int  done_count = 0;

always @(negedge clk)
    if (rst) begin
        watching = 1'b0;
    end else begin
        if (done)
            done_count++;
        if (in_valid && in_ready) begin
            if (in_first) begin
                taken_bytes = in_count;
                since_first = 0;
                watching = 1'b1;
            end else
                taken_bytes += in_count;
        end
        since_first++;
        // a clock or two for the sticky bits to clear after the first word is taken
        if (watching && since_first >= 3) begin
            if ((error & 7'b0110111) != 7'd0) begin
                if (error_cycle < 0)
                    error_cycle = cycle;
                if (cause_byte < 0 || taken_bytes <= cause_byte)
                    early_errors++;
            end
            if ((error & 7'b0110111 & ~expected_error) != 7'd0)
                wrong_bits++;
            if (error[OVERRUN] && !hold_started)
                overrun_clocks++;
        end
    end

event hold_event;

always @(hold_event) begin
    hold_started = 1'b1;
    `HOLD_HASHER;
    repeat (hold_clocks) @(posedge clk);
    #1;
    `FREE_HASHER;
end

int stall_cycles;
int first_cycle;
int last_cycle;
int cause_cycle;

task automatic drive_batch(input int number, output bit was_reset);
    int index, total;
    total = (word_total == 0) ? 1 : word_total;
    stall_cycles = 0;
    was_reset = 1'b0;
    watching = 1'b0;
    hold_started = 1'b0;
    early_errors = 0;
    wrong_bits = 0;
    overrun_clocks = 0;
    error_cycle = -1;
    cause_cycle = -1;
    done_count = 0;
    index = 0;
    while (index < total) begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
            in_valid <= 1'b0;
            @(posedge clk);
            #1;
            continue;
        end
        in_valid <= 1'b1;
        in_data  <= (word_total == 0) ? 64'd0 : batch_words[index];
        in_count <= (word_total == 0) ? 4'd0 :
                    (index == total - 1) ? batch_length - 8 * index : 4'd8;
        in_first <= index == 0;
        in_last  <= index == total - 1;
        @(negedge clk);
        while (!in_ready) begin
            stall_cycles++;
            if (stall_cycles > 20000)
                give_up($sformatf("%s: in_ready low for 20,000 clocks at word %0d", case_name, index));
            @(negedge clk);
        end
        if (index == 0)
            first_cycle = cycle;
        if (cause_byte >= 0 && cause_byte / 8 == index)
            cause_cycle = cycle;
        @(posedge clk);
        #1;
        last_cycle = cycle;
        index++;
        if (number == 0 && hold_after > 0 && index == hold_after)
            -> hold_event;
        if (number == 0 && reset_after > 0 && index == reset_after) begin
            in_valid <= 1'b0;
            rst <= 1'b1;
            repeat (3) begin
                @(posedge clk);
                #1;
                check(!in_ready, "in_ready low in reset");
            end
            rst <= 1'b0;
            // in_ready is a flop that rises a clock after the reset ends
            @(posedge clk);
            #1;
            was_reset = 1'b1;
            return;
        end
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last  <= 1'b0;
endtask

function automatic int wait_limit();
    return 2000 + 4 * word_total;
endfunction

task automatic wait_done(input int limit, output int done_at);
    done_at = -1;
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
        @(negedge clk);
        if (done) begin
            done_at = cycle;
            break;
        end
    end
endtask

task automatic check_outcome(input bit forced, input int done_at);
    logic [6:0] due;
    int clocks;
    due = expected_error;
    // rows behind a lost key in pass two can run past their region
    if (forced) begin
        due[OVERRUN] = 1'b1;
        due[3] = error[3];
    end
    check(done_at >= 0, "done after the last word");
    check(done_count == 1, $sformatf("one done pulse, saw %0d", done_count));
    check(error == due, $sformatf("error %b, expected %b", error, due));
    if (cause_byte >= 0)
        check(early_errors == 0,
              $sformatf("error set on %0d clocks before the word holding byte %0d was taken",
                        early_errors, cause_byte));
    else
        check(early_errors == 0, $sformatf("error set on %0d clocks of a good batch", early_errors));
    check(wrong_bits == 0, $sformatf("another error bit than %b on %0d clocks", expected_error, wrong_bits));
    check(overrun_clocks == 0, $sformatf("hasher overrun (error bit 6) on %0d clocks", overrun_clocks));
    check(byte_count == batch_length, $sformatf("byte_count %0d, expected %0d", byte_count, batch_length));
    check(in_ready, "in_ready again after done");
    if (cause_byte >= 0 && error_cycle >= 0 && cause_cycle >= 0)
        $display("error raised %0d clocks after the word holding byte %0d was taken",
                 error_cycle - cause_cycle, cause_byte);
    clocks = last_cycle - first_cycle + 1;
    if (word_total > 0)
        $display("rate: %s: %0d rows, %0d words in %0d clocks, %0.3f rows a clock against %0.3f at one word a clock, %0d stalls",
                 case_name, row_total, word_total, clocks, real'(row_total) / real'(clocks),
                 real'(row_total) / real'(word_total), stall_cycles);
    // a fixed wait at the batch start for the descriptor decode, then one word a clock
    if (rate_check && gap_percent == 0)
        check(stall_cycles <= 24, $sformatf("%0d stall cycles, at most 24", stall_cycles));
endtask

task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
        $fatal(1, "prs string test failed");
    $finish(0);
endtask

initial begin
    #20ms;
    give_up("time-out");
end
