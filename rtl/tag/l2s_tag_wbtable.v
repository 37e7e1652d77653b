// Write-back table: sector addresses of the write-backs that have not left on the memory link
module l2s_tag_wbtable (
    input          clk,
    input          rst_n,
    input          scan_en,

    // memory port
    input          sent_valid,
    input  [3:0]   sent_entry,

    // lookup in the compare stage
    input  [34:0]  look_address,
    output         look_match,
    output [11:0]  look_entries,

    // entries for an eviction, one for each bank in evict_mask
    input  [3:0]   evict_mask,
    output         evict_room,
    output [15:0]  evict_entries,
    input          evict,
    input  [32:0]  evict_line,

    output [3:0]   bank_free,
    output [11:0]  valid_entries,
    output [11:0]  sent_entries
);

    reg         sent_valid_q;
    reg  [3:0]  sent_entry_q;
    reg  [11:0] valid_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid_q <= 1'b0;
        end else begin
            sent_valid_q <= sent_valid;
        end
        sent_entry_q <= sent_entry;
    end

    wire [11:0] sent_decoded = sent_valid_q ? (12'd1 << sent_entry_q) : 12'd0;
    assign sent_entries = sent_decoded;

    // Bank b owns entries 3b to 3b+2, since a write-back takes one entry in the bank that reads it.
    // This keeps the free search to three bits, off the decision's critical path. An entry reported
    // sent in this cycle is free again at once.
    wire [11:0] allocated;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [3:0] BASE = 3 * bank;
            wire [2:0] free = ~valid_q[3*bank +: 3] | sent_decoded[3*bank +: 3];
            wire [1:0] first = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
            assign bank_free[bank] = |free;
            assign evict_entries[4*bank +: 4] = BASE + {2'd0, first};
            assign allocated[3*bank +: 3] = (evict & evict_mask[bank]) ? (3'd1 << first) : 3'd0;
        end
    endgenerate

    assign evict_room = &(bank_free | ~evict_mask);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 12'd0;
        end else begin
            valid_q <= (valid_q & ~sent_decoded) | allocated;
        end
    end

    assign valid_entries = valid_q;

    // Addresses, one clock gate per entry
    wire [419:0] addresses;

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : g_entry
            localparam integer OWNER = index / 3;
            wire entry_clock;
            reg [34:0] address;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (allocated[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                address <= {evict_line, OWNER[1:0]};
            end

            assign addresses[35*index +: 35] = address;
        end
    endgenerate

    // Lookup. A sector can hold two write-backs at once (written back, stored again and written back
    // again before the first has left), so the lookup gives the mask of every matching entry.
    wire [11:0] match_entries;

    generate
        for (index = 0; index < 12; index = index + 1) begin : g_match
            assign match_entries[index] = valid_q[index] & (addresses[35*index +: 35] == look_address);
        end
    endgenerate

    assign look_match = |match_entries;
    assign look_entries = match_entries;

endmodule
