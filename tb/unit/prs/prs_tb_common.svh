// case files come from python3 -m partmodel expand --rows

localparam int MAX_WORDS = 65536;
localparam int MAX_ROWS  = 65536;

logic [63:0] batch_words [0:MAX_WORDS-1];
int          batch_length;
int          word_total;
int          key_columns_value;
int          column_offset [0:3];
int          column_width [0:3];
int          partitions_value;
string       status_line;
int          row_total;
int          case_length [0:MAX_ROWS-1];
int          case_lane [0:MAX_ROWS-1];
int          case_partition [0:MAX_ROWS-1];
int          case_start [0:MAX_ROWS-1];
int          case_target [0:MAX_ROWS-1];
logic [3:0]  expected_error;
int          extra_row;

int passed = 0;
int failed = 0;

task automatic check(input bit condition, input string what);
    if (condition)
        passed++;
    else begin
        failed++;
        $display("FAIL: %s", what);
    end
endtask

function automatic int open_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
        $display("FAIL: cannot open %s", path);
        $fatal(1, "prs unit test failed");
    end
    return handle;
endfunction

function automatic logic [7:0] batch_byte(input int position);
    logic [63:0] word;
    if (position >= batch_length)
        return 8'd0;
    word = batch_words[position / 8];
    return word[8 * (position % 8) +: 8];
endfunction

// the hash computed again from the batch bytes, independent of the model
function automatic int partition_of(input int start);
    logic [31:0] words [0:3];
    logic [31:0] hash;
    logic [27:0] scaled;
    int k;
    for (int w = 0; w < 4; w++)
        words[w] = 32'd0;
    k = 0;
    for (int c = 0; c < key_columns_value; c++)
        for (int b = 0; b < column_width[c]; b++) begin
            words[k / 4][8 * (k % 4) +: 8] = batch_byte(start + column_offset[c] + b);
            k++;
        end
    hash = words[0] * 32'h9E3779B1 + words[1] * 32'h85EBCA77 +
           words[2] * 32'hC2B2AE3D + words[3] * 32'h27D4EB2F;
    scaled = hash[31:14] * partitions_value[9:0];
    return scaled[26:18];
endfunction

task automatic load_case(input string directory);
    int handle, count, c, index;
    int r, length, lane, partition, start, target, position;
    logic [31:0] hash;

    handle = open_file({directory, "/descriptor.txt"});
    count = $fscanf(handle, "columns %d\n", key_columns_value);
    if (count != 1) begin $display("FAIL: bad descriptor in %s", directory); $fatal(1, "prs unit test failed"); end
    for (c = 0; c < 4; c++) begin
        column_offset[c] = 0;
        column_width[c]  = 0;
    end
    for (c = 0; c < key_columns_value; c++)
        count = $fscanf(handle, "%d %d\n", column_offset[c], column_width[c]);
    count = $fscanf(handle, "P %d\n", partitions_value);
    if (count != 1) begin $display("FAIL: bad partition count in %s", directory); $fatal(1, "prs unit test failed"); end
    $fclose(handle);

    handle = open_file({directory, "/batch.len"});
    count = $fscanf(handle, "%d", batch_length);
    $fclose(handle);
    if (count != 1 || batch_length > 8 * MAX_WORDS) begin
        $display("FAIL: bad batch length in %s", directory);
        $fatal(1, "prs unit test failed");
    end
    word_total = (batch_length + 7) / 8;
    for (index = 0; index < word_total; index++)
        batch_words[index] = 64'bx;
    if (word_total > 0)
        $readmemh({directory, "/batch.hex"}, batch_words, 0, word_total - 1);
    for (index = 0; index < word_total; index++)
        if ($isunknown(batch_words[index])) begin
            $display("FAIL: batch.hex short in %s", directory);
            $fatal(1, "prs unit test failed");
        end

    handle = open_file({directory, "/expect.txt"});
    count = $fgets(status_line, handle);
    $fclose(handle);
    if (count == 0) begin $display("FAIL: empty expect.txt in %s", directory); $fatal(1, "prs unit test failed"); end

    handle = open_file({directory, "/rows.txt"});
    row_total = 0;
    while (handle != 0) begin
        count = $fscanf(handle, "%d %d %d %d %h %d %d\n", r, length, lane, partition, hash, start, target);
        if (count == 7) begin
            if (r != row_total || row_total >= MAX_ROWS) begin
                $display("FAIL: rows.txt out of order in %s", directory);
                $fatal(1, "prs unit test failed");
            end
            case_length[r]    = length;
            case_lane[r]      = lane;
            case_partition[r] = partition;
            case_start[r]     = start;
            case_target[r]    = target;
            row_total++;
        end else if (count > 0) begin
            $display("FAIL: unparsed line in rows.txt of %s", directory);
            $fatal(1, "prs unit test failed");
        end else
            break;
    end
    $fclose(handle);

    for (index = 0; index < row_total; index++)
        if (case_partition[index] != partition_of(case_start[index]))
            begin $display("FAIL: model and testbench hash differ at row %0d", index); $fatal(1, "prs unit test failed"); end

    // the failing row decides which error bit is due. A row cut off by the end of the batch
    // is still dealt, padded with zero bytes, when its length field is whole and legal.
    expected_error = 4'b0000;
    extra_row = 0;
    if (status_line.substr(0, 5) == "FAILED") begin
        position = 0;
        for (index = 0; index < row_total; index++)
            position += case_length[index];
        if (status_line.substr(7, 20) == "KEY_BEYOND_ROW")
            expected_error = 4'b0010;
        else if (position + 1 < batch_length) begin
            length = batch_byte(position) | (batch_byte(position + 1) << 8);
            expected_error = (length < 8 || length > 4096) ? 4'b0001 : 4'b0100;
            if (expected_error == 4'b0100) begin
                extra_row = 1;
                case_length[row_total]    = length;
                case_lane[row_total]      = row_total % 4;
                case_start[row_total]     = position;
                case_partition[row_total] = partition_of(position);
                case_target[row_total]    = -1;
            end
        end else
            expected_error = 4'b0100;
    end
    $display("case %s: %0d bytes, %0d rows, %s", directory, batch_length, row_total,
             status_line.substr(0, status_line.len() - 2));
endtask

function automatic logic [47:0] offsets_flat();
    logic [47:0] flat;
    for (int c = 0; c < 4; c++)
        flat[12 * c +: 12] = column_offset[c][11:0];
    return flat;
endfunction

function automatic logic [19:0] widths_flat();
    logic [19:0] flat;
    for (int c = 0; c < 4; c++)
        flat[5 * c +: 5] = column_width[c][4:0];
    return flat;
endfunction
