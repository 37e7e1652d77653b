// Store buffer of four sectors with byte enables, and the merge of a fill
module l2s_bank_store_buffer (
    input          clk,
    input          scan_en,
    input          write_enable,
    input  [1:0]   write_slot,
    input  [255:0] write_data,
    input  [31:0]  write_byte_en,
    input  [3:0]   merge_used,
    input  [5:0]   merge_after,
    input  [255:0] fill_data,
    output [255:0] merged_data
);

    // Entries
    wire [4*256-1:0] entry_data;
    wire [4*32-1:0]  entry_byte_en;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire        entry_clk;
            reg [255:0] data;
            reg [31:0]  byte_en;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable & (write_slot == slot)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
                byte_en <= write_byte_en;
            end

            assign entry_data[slot*256 +: 256] = data;
            assign entry_byte_en[slot*32 +: 32] = byte_en;
        end
    endgenerate

    // Entry applied after another, from the order worked out at the input
    reg [15:0] later;
    integer    entry;
    integer    other;
    integer    pair;

    always @(*) begin
        pair = 0;
        later = 16'd0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            for (other = entry + 1; other < 4; other = other + 1) begin
                later[4*other+entry] = merge_used[entry] & merge_used[other] & merge_after[pair];
                later[4*entry+other] = merge_used[entry] & merge_used[other] & ~merge_after[pair];
                pair = pair + 1;
            end
        end
    end

    // Byte select: the latest entry that enables the byte wins
    reg [255:0] merged;
    reg [3:0]   take;
    reg         taken;
    integer     byte_index;

    always @(*) begin
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                take[entry] = merge_used[entry] & entry_byte_en[32*entry+byte_index];
                for (other = 0; other < 4; other = other + 1) begin
                    if (later[4*other+entry] && entry_byte_en[32*other+byte_index]) begin
                        take[entry] = 1'b0;
                    end
                end
            end
            taken = |take;
            merged[8*byte_index +: 8] = (fill_data[8*byte_index +: 8] & {8{~taken}})
                                      | (entry_data[8*byte_index +: 8] & {8{take[0]}})
                                      | (entry_data[256+8*byte_index +: 8] & {8{take[1]}})
                                      | (entry_data[512+8*byte_index +: 8] & {8{take[2]}})
                                      | (entry_data[768+8*byte_index +: 8] & {8{take[3]}});
        end
    end

    assign merged_data = merged;

endmodule
