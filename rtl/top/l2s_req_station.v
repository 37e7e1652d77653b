// Station S1. In cycle 4 it joins the decision's bank command to its data,
// from ingress entry dec_slot or, for a fill, from fill buffer entry
// dec_fill_slot, and registers the result as one command bus for all four banks.
// The ECC_INJECT mask rides on the first data write after it was set.
module l2s_req_station (
    input          clk,
    input          rst_n,
    input          scan_en,

    // decision, cycle 4
    input          dec_valid,
    input  [3:0]   dec_bank_valid,
    input  [2:0]   dec_bank_op,
    input  [9:0]   dec_row,
    input  [32:0]  dec_line,
    input  [13:0]  dec_id,
    input          dec_data_fill,
    input  [1:0]   dec_sbuf_slot,
    input  [3:0]   dec_merge_valid,
    input  [7:0]   dec_merge_slot,
    input          dec_poison,
    input  [15:0]  dec_wb_entry,
    input          dec_cfg_valid,

    // data sources
    input  [255:0] ingress_data,
    input  [31:0]  ingress_byte_en,
    input  [255:0] fill_data,

    // error injection
    input  [31:0]  inject_mask,
    output         inject_used,

    // command bus, cycle 5
    output [3:0]   cmd_valid,
    output [2:0]   cmd_op,
    output [9:0]   cmd_row,
    output [32:0]  cmd_line,
    output [13:0]  cmd_id,
    output [255:0] cmd_data,
    output [31:0]  cmd_byte_en,
    output [1:0]   cmd_sbuf_slot,
    output [3:0]   cmd_merge_valid,
    output [7:0]   cmd_merge_slot,
    output         cmd_poison,
    output [31:0]  cmd_inject,
    output [15:0]  cmd_wb_entry
);

    localparam CMD_WRITE = 3'd1;
    localparam CMD_MERGE = 3'd2;
    localparam CMD_FILL = 3'd4;

    wire [3:0] bank_valid = dec_bank_valid & {4{dec_valid}};
    wire data_write = (dec_bank_op == CMD_WRITE) | (dec_bank_op == CMD_MERGE) | (dec_bank_op == CMD_FILL);

    // Configuration writes take their data from S1 as well, so S1 also loads
    // for a configuration access that sends nothing to the banks.
    wire load = (|bank_valid) | dec_cfg_valid;

    assign inject_used = (|bank_valid) & data_write;

    // Command valid
    reg [3:0] valid_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 4'd0;
        end else begin
            valid_q <= bank_valid;
        end
    end

    // Command and data
    wire station_clk;
    reg [2:0]   op_q;
    reg [9:0]   row_q;
    reg [32:0]  line_q;
    reg [13:0]  id_q;
    reg [255:0] data_q;
    reg [31:0]  byte_en_q;
    reg [1:0]   sbuf_slot_q;
    reg [3:0]   merge_valid_q;
    reg [7:0]   merge_slot_q;
    reg         poison_q;
    reg [31:0]  inject_q;
    reg [15:0]  wb_entry_q;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (station_clk)
    );

    always @(posedge station_clk) begin
        op_q <= dec_bank_op;
        row_q <= dec_row;
        line_q <= dec_line;
        id_q <= dec_id;
        data_q <= dec_data_fill ? fill_data : ingress_data;
        byte_en_q <= ingress_byte_en;
        sbuf_slot_q <= dec_sbuf_slot;
        merge_valid_q <= dec_merge_valid;
        merge_slot_q <= dec_merge_slot;
        poison_q <= dec_poison;
        inject_q <= inject_used ? inject_mask : 32'd0;
        wb_entry_q <= dec_wb_entry;
    end

    assign cmd_valid = valid_q;
    assign cmd_op = op_q;
    assign cmd_row = row_q;
    assign cmd_line = line_q;
    assign cmd_id = id_q;
    assign cmd_data = data_q;
    assign cmd_byte_en = byte_en_q;
    assign cmd_sbuf_slot = sbuf_slot_q;
    assign cmd_merge_valid = merge_valid_q;
    assign cmd_merge_slot = merge_slot_q;
    assign cmd_poison = poison_q;
    assign cmd_inject = inject_q;
    assign cmd_wb_entry = wb_entry_q;

endmodule
