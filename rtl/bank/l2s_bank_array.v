// Sector array of one bank, four quarters of 256 rows, and its raw read register
module l2s_bank_array (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          read_enable,
    input  [9:0]   read_row,
    input          write_enable,
    input  [9:0]   write_row,
    input  [287:0] write_data,
    output [287:0] read_data
);

    // Address and quarter enables
    wire       access = write_enable | read_enable;
    wire [9:0] row = write_enable ? write_row : read_row;

    wire [3:0] quarter_select;

    assign quarter_select[0] = access & (row[9:8] == 2'd0);
    assign quarter_select[1] = access & (row[9:8] == 2'd1);
    assign quarter_select[2] = access & (row[9:8] == 2'd2);
    assign quarter_select[3] = access & (row[9:8] == 2'd3);

    // Macros
    wire [4*288-1:0] quarter_data;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            sram_256x128 u_low (
                .clk        (clk),
                .enable     (quarter_select[quarter]),
                .write      (write_enable),
                .address    (row[7:0]),
                .write_data (write_data[127:0]),
                .read_data  (quarter_data[quarter*288 +: 128])
            );

            sram_256x128 u_high (
                .clk        (clk),
                .enable     (quarter_select[quarter]),
                .write      (write_enable),
                .address    (row[7:0]),
                .write_data (write_data[255:128]),
                .read_data  (quarter_data[quarter*288+128 +: 128])
            );

            sram_256x32 u_check (
                .clk        (clk),
                .enable     (quarter_select[quarter]),
                .write      (write_enable),
                .address    (row[7:0]),
                .write_data (write_data[287:256]),
                .read_data  (quarter_data[quarter*288+256 +: 32])
            );
        end
    endgenerate

    // Quarter read last cycle
    reg [3:0] read_quarter;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_quarter <= 4'd0;
        end else begin
            read_quarter <= quarter_select & {4{~write_enable}};
        end
    end

    // Raw data register. The select is an AND-OR on a registered one-hot
    // quarter, so the macro outputs see only one gate before the flops.
    // Quarters 0 and 1, and quarters 2 and 3, face each other across one
    // channel in the floorplan, so each pair is joined first and kept as a
    // net of its own: no gate then takes inputs from two channels, which
    // would need a west-to-east wire across a macro column.
    wire raw_clk;

    clock_gate u_raw_gate (
        .clk       (clk),
        .enable    (|read_quarter),
        .scan_en   (scan_en),
        .gated_clk (raw_clk)
    );

    (* keep *) wire [287:0] pair_01 = (quarter_data[0 +: 288] & {288{read_quarter[0]}})
                                    | (quarter_data[288 +: 288] & {288{read_quarter[1]}});
    (* keep *) wire [287:0] pair_23 = (quarter_data[576 +: 288] & {288{read_quarter[2]}})
                                    | (quarter_data[864 +: 288] & {288{read_quarter[3]}});

    reg [287:0] raw_data;

    always @(posedge raw_clk) begin
        raw_data <= pair_01 | pair_23;
    end

    assign read_data = raw_data;

endmodule
