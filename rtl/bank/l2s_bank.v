// The bank partition holds one sector position of every line in 1024 rows of
// four SEC-DED words. Commands are registered, kept in order in the bank queue
// (bypassed when it is empty) and issued one a cycle to the single-port
// array, and reads leave the output register three cycles after issue.
// Every write, the write-back of a read-modify-write included, takes the
// array four cycles after issue, and a read waits while its row has one to come.
module l2s_bank #(
    parameter QUEUE_DEPTH = 10
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    // command from station S1
    input          cmd_valid,
    input  [2:0]   cmd_op,
    input  [9:0]   cmd_row,
    input  [34:0]  cmd_addr,
    input  [13:0]  cmd_id,
    input  [255:0] cmd_data,
    input  [31:0]  cmd_byte_en,
    input  [1:0]   cmd_sbuf_slot,
    input  [3:0]   cmd_merge_valid,
    input  [7:0]   cmd_merge_slot,
    input          cmd_poison,
    input  [31:0]  cmd_inject,
    input  [3:0]   cmd_wb_entry,
    output         cmd_slot_free,

    // output bus to S2 and the memory port
    output         out_valid,
    output         out_dest,
    output [13:0]  out_id,
    output [1:0]   out_status,
    output [255:0] out_data,
    output [34:0]  out_addr,
    output [3:0]   out_wb_entry,
    input          out_credit
);

    localparam [2:0] OP_READ = 3'd0;
    localparam [2:0] OP_WRITE = 3'd1;
    localparam [2:0] OP_MERGE = 3'd2;
    localparam [2:0] OP_BUFFER = 3'd3;
    localparam [2:0] OP_FILL = 3'd4;
    localparam [2:0] OP_FILLREAD = 3'd5;
    localparam [2:0] OP_EVICT = 3'd6;

    localparam CONTROL_WIDTH = 94;
    localparam PAYLOAD_WIDTH = 288;
    localparam COMMAND_WIDTH = CONTROL_WIDTH + PAYLOAD_WIDTH;

    // Reset and scan
    wire bank_rst_n;

    reset_retime #(
        .STAGES (1)
    ) u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (bank_rst_n)
    );

    assign scan_out = 8'b0;

    wire unused_scan = ^scan_in;

    // Input register
    reg input_valid;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= cmd_valid;
        end
    end

    wire input_clk;

    clock_gate u_input_gate (
        .clk       (clk),
        .enable    (cmd_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    reg [2:0]   input_op;
    reg [9:0]   input_row;
    reg [34:0]  input_addr;
    reg [13:0]  input_id;
    reg [255:0] input_data;
    reg [31:0]  input_byte_en;
    reg [1:0]   input_sbuf_slot;
    reg [3:0]   input_merge_valid;
    reg [7:0]   input_merge_slot;
    reg         input_poison;
    reg [31:0]  input_inject;
    reg [3:0]   input_wb_entry;

    always @(posedge input_clk) begin
        input_op <= cmd_op;
        input_row <= cmd_row;
        input_addr <= cmd_addr;
        input_id <= cmd_id;
        input_data <= cmd_data;
        input_byte_en <= cmd_byte_en;
        input_sbuf_slot <= cmd_sbuf_slot;
        input_merge_valid <= cmd_merge_valid;
        input_merge_slot <= cmd_merge_slot;
        input_poison <= cmd_poison;
        input_inject <= cmd_inject;
        input_wb_entry <= cmd_wb_entry;
    end

    // Merge order of a fill, worked out here to keep it out of the merge
    // cycle. The list is applied in order, so an entry named twice counts
    // only at its later position.
    reg [3:0] input_merge_used;
    reg [7:0] input_merge_rank;
    integer   entry;
    integer   position;

    always @(*) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            input_merge_used[entry] = 1'b0;
            input_merge_rank[2*entry +: 2] = 2'd0;
            for (position = 0; position < 4; position = position + 1) begin
                if (input_merge_valid[position] && input_merge_slot[2*position +: 2] == entry[1:0]) begin
                    input_merge_used[entry] = 1'b1;
                    input_merge_rank[2*entry +: 2] = position[1:0];
                end
            end
        end
    end

    // Higher entry of each pair applied after the lower one, with the pairs
    // in the order (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3)
    wire [5:0] input_merge_after;

    assign input_merge_after[0] = input_merge_rank[3:2] > input_merge_rank[1:0];
    assign input_merge_after[1] = input_merge_rank[5:4] > input_merge_rank[1:0];
    assign input_merge_after[2] = input_merge_rank[7:6] > input_merge_rank[1:0];
    assign input_merge_after[3] = input_merge_rank[5:4] > input_merge_rank[3:2];
    assign input_merge_after[4] = input_merge_rank[7:6] > input_merge_rank[3:2];
    assign input_merge_after[5] = input_merge_rank[7:6] > input_merge_rank[5:4];

    // Command packing. BUFFER and FILL carry their store buffer fields in the
    // id field and EVICT its write-back entry in the byte enables, because
    // none of them uses the field it borrows.
    wire [13:0] input_id_field = (input_op == OP_FILL) ? {3'd0, input_merge_used, input_merge_after, input_poison}
                               : (input_op == OP_BUFFER) ? {12'd0, input_sbuf_slot}
                               : input_id;

    wire [31:0] input_mask_field = (input_op == OP_EVICT) ? {28'd0, input_wb_entry} : input_byte_en;

    wire [COMMAND_WIDTH-1:0] input_command = {input_inject, input_data, input_mask_field, input_addr, input_id_field, input_row, input_op};

    // Bank queue
    wire                     queue_empty;
    wire [COMMAND_WIDTH-1:0] queue_head;
    wire                     issue;

    l2s_bank_fifo #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (COMMAND_WIDTH)
    ) u_queue (
        .clk       (clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .push      (input_valid & ~(queue_empty & issue)),
        .push_data (input_command),
        .pop       (~queue_empty & issue),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    // Issue select
    wire                     issue_valid = ~queue_empty | input_valid;
    wire [COMMAND_WIDTH-1:0] issue_command = queue_empty ? input_command : queue_head;
    wire [2:0]               issue_op = issue_command[2:0];
    wire [9:0]               issue_row = issue_command[12:3];

    wire issue_read = (issue_op == OP_READ) | (issue_op == OP_MERGE) | (issue_op == OP_EVICT);
    wire issue_output = (issue_op != OP_BUFFER) & (issue_op != OP_FILL);
    wire issue_payload = (issue_op == OP_WRITE) | (issue_op == OP_MERGE) | (issue_op == OP_BUFFER) | (issue_op == OP_FILL);

    // Rows with a write still to come. Both candidates are compared and the
    // result selected late, so the wide bypass select stays off this path.
    reg        array_valid;
    wire       array_write;
    wire [9:0] array_row;
    reg        check_valid;
    wire       check_write;
    wire [9:0] check_row;
    reg        encode_valid;
    reg  [9:0] encode_row;

    wire [9:0] head_row = queue_head[12:3];

    wire input_hazard = (array_valid & array_write & (array_row == input_row))
                      | (check_valid & check_write & (check_row == input_row))
                      | (encode_valid & (encode_row == input_row));

    wire head_hazard = (array_valid & array_write & (array_row == head_row))
                     | (check_valid & check_write & (check_row == head_row))
                     | (encode_valid & (encode_row == head_row));

    wire hazard = queue_empty ? input_hazard : head_hazard;

    // Issue
    reg  write_valid;
    wire output_room;

    wire read_ready = ~write_valid & output_room;

    assign issue = issue_valid & (issue_read ? (read_ready & ~hazard) : (output_room | ~issue_output));

    // The macros are enabled without the hazard compare, to keep it off the
    // address path. A read held by the compare just reads again next cycle.
    wire macro_read = issue_valid & issue_read & read_ready;

    // Queue slots given back. The depth is at most 10, so four bits hold the count.
    localparam [3:0] SLOT_COUNT = QUEUE_DEPTH[3:0];

    reg [3:0] slot_owed;
    reg       slot_free;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            slot_owed <= SLOT_COUNT;
            slot_free <= 1'b0;
        end else begin
            slot_free <= issue | (slot_owed != 4'd0);
            if (!issue && slot_owed != 4'd0) begin
                slot_owed <= slot_owed - 4'd1;
            end
        end
    end

    assign cmd_slot_free = slot_free;

    // Array stage
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            array_valid <= 1'b0;
        end else begin
            array_valid <= issue;
        end
    end

    // Data and inject are loaded only for the commands that carry them, so a
    // stream of reads leaves the wide part of the stage registers still.
    wire array_control_clk;
    wire array_payload_clk;

    clock_gate u_array_control_gate (
        .clk       (clk),
        .enable    (issue),
        .scan_en   (scan_en),
        .gated_clk (array_control_clk)
    );

    clock_gate u_array_payload_gate (
        .clk       (clk),
        .enable    (issue & issue_payload),
        .scan_en   (scan_en),
        .gated_clk (array_payload_clk)
    );

    reg [CONTROL_WIDTH-1:0] array_control;
    reg [PAYLOAD_WIDTH-1:0] array_payload;

    always @(posedge array_control_clk) begin
        array_control <= issue_command[CONTROL_WIDTH-1:0];
    end

    always @(posedge array_payload_clk) begin
        array_payload <= issue_command[COMMAND_WIDTH-1:CONTROL_WIDTH];
    end

    wire [2:0]   array_op;
    wire [13:0]  array_id;
    wire [34:0]  array_addr;
    wire [31:0]  array_mask;
    wire [255:0] array_data;
    wire [31:0]  array_inject;

    assign {array_mask, array_addr, array_id, array_row, array_op} = array_control;
    assign {array_inject, array_data} = array_payload;

    assign array_write = (array_op == OP_WRITE) | (array_op == OP_MERGE) | (array_op == OP_FILL);

    wire array_buffer = array_valid & (array_op == OP_BUFFER);
    wire array_fill = array_valid & (array_op == OP_FILL);

    // Store buffer and fill merge
    wire [255:0] array_merged;

    l2s_bank_store_buffer u_store_buffer (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (array_buffer),
        .write_slot    (array_id[1:0]),
        .write_data    (array_data),
        .write_byte_en (array_mask),
        .merge_used    (array_id[10:7] & {4{array_fill}}),
        .merge_after   (array_id[6:1]),
        .fill_data     (array_data),
        .merged_data   (array_merged)
    );

    // Fill register
    wire fill_clk;

    clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (array_fill),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    reg [255:0] fill_data;
    reg         fill_poison;

    always @(posedge fill_clk) begin
        fill_data <= array_merged;
        fill_poison <= array_id[0];
    end

    // Check stage
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= array_valid;
        end
    end

    wire check_control_clk;
    wire check_payload_clk;

    clock_gate u_check_control_gate (
        .clk       (clk),
        .enable    (array_valid),
        .scan_en   (scan_en),
        .gated_clk (check_control_clk)
    );

    clock_gate u_check_payload_gate (
        .clk       (clk),
        .enable    (array_valid & array_write),
        .scan_en   (scan_en),
        .gated_clk (check_payload_clk)
    );

    reg [CONTROL_WIDTH-1:0] check_control;
    reg [PAYLOAD_WIDTH-1:0] check_payload;

    always @(posedge check_control_clk) begin
        check_control <= {array_mask, array_addr, array_id, array_row, array_op};
    end

    always @(posedge check_payload_clk) begin
        check_payload <= {array_inject, array_merged};
    end

    wire [2:0]   check_op;
    wire [13:0]  check_id;
    wire [34:0]  check_addr;
    wire [31:0]  check_mask;
    wire [255:0] check_data;
    wire [31:0]  check_inject;

    assign {check_mask, check_addr, check_id, check_row, check_op} = check_control;
    assign {check_inject, check_data} = check_payload;

    assign check_write = (check_op == OP_WRITE) | (check_op == OP_MERGE) | (check_op == OP_FILL);

    wire check_read = (check_op == OP_READ) | (check_op == OP_MERGE) | (check_op == OP_EVICT);
    wire check_sector = (check_op == OP_READ) | (check_op == OP_EVICT);
    wire check_merge = (check_op == OP_MERGE);
    wire check_fill = (check_op == OP_FILL);
    wire check_fillread = (check_op == OP_FILLREAD);

    // Correction
    wire [287:0] raw_data;
    wire [255:0] corrected_data;
    wire [3:0]   word_corrected;
    wire [3:0]   word_uncorrectable;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_decode
            l2s_bank_ecc_decode u_decode (
                .data           (raw_data[64*word +: 64]),
                .check          (raw_data[256+8*word +: 8]),
                .corrected_data (corrected_data[64*word +: 64]),
                .corrected      (word_corrected[word]),
                .uncorrectable  (word_uncorrectable[word])
            );
        end
    endgenerate

    wire [1:0] read_status = (|word_uncorrectable) ? 2'd2 : (|word_corrected) ? 2'd1 : 2'd0;

    // Result to the output bus
    wire [1:0] result_status = check_read ? read_status
                             : (check_fillread & fill_poison) ? 2'd2
                             : 2'd0;

    wire [255:0] result_data = (corrected_data & {256{check_sector}}) | (fill_data & {256{check_fillread}});

    l2s_bank_output u_output (
        .clk             (clk),
        .rst_n           (bank_rst_n),
        .scan_en         (scan_en),
        .reserve         (issue & issue_output),
        .room            (output_room),
        .result_valid    (check_valid & (check_op != OP_BUFFER) & ~check_fill),
        .result_dest     (check_op == OP_EVICT),
        .result_id       (check_id),
        .result_status   (result_status),
        .result_data     (result_data),
        .result_addr     (check_addr),
        .result_wb_entry (check_mask[3:0]),
        .out_valid       (out_valid),
        .out_dest        (out_dest),
        .out_id          (out_id),
        .out_status      (out_status),
        .out_data        (out_data),
        .out_addr        (out_addr),
        .out_wb_entry    (out_wb_entry),
        .out_credit      (out_credit)
    );

    // Store bytes over the corrected sector
    wire [255:0] write_sector;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_merge
            assign write_sector[8*byte_index +: 8] = (check_merge & ~check_mask[byte_index]) ? corrected_data[8*byte_index +: 8]
                                                   : check_data[8*byte_index +: 8];
        end
    endgenerate

    // An uncorrectable word read by a MERGE goes back poisoned
    wire [3:0] write_poison = check_merge ? word_uncorrectable : {4{check_fill & check_id[0]}};

    // Encode stage
    wire encode_load = check_valid & check_write;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            encode_valid <= 1'b0;
        end else begin
            encode_valid <= encode_load;
        end
    end

    wire encode_clk;

    clock_gate u_encode_gate (
        .clk       (clk),
        .enable    (encode_load),
        .scan_en   (scan_en),
        .gated_clk (encode_clk)
    );

    reg [255:0] encode_data;
    reg [3:0]   encode_poison;
    reg [31:0]  encode_inject;

    always @(posedge encode_clk) begin
        encode_row <= check_row;
        encode_data <= write_sector;
        encode_poison <= write_poison;
        encode_inject <= check_inject;
    end

    // Poison inverts check bits 0 and 1 of the word, which then reads as a double error
    wire [31:0] encode_check;

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_encode
            wire [7:0] check;

            l2s_bank_ecc_encode u_encode (
                .data  (encode_data[64*word +: 64]),
                .check (check)
            );

            assign encode_check[8*word +: 8] = check ^ encode_inject[8*word +: 8] ^ {6'd0, {2{encode_poison[word]}}};
        end
    endgenerate

    // Write stage
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= encode_valid;
        end
    end

    wire write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (encode_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    reg [9:0]   write_row;
    reg [287:0] write_word;

    always @(posedge write_clk) begin
        write_row <= encode_row;
        write_word <= {encode_check, encode_data};
    end

    // Sector array
    l2s_bank_array u_array (
        .clk          (clk),
        .rst_n        (bank_rst_n),
        .scan_en      (scan_en),
        .read_enable  (macro_read),
        .read_row     (issue_row),
        .write_enable (write_valid),
        .write_row    (write_row),
        .write_data   (write_word),
        .read_data    (raw_data)
    );

endmodule
