// Victim way of a line miss: an empty way first, else pseudo-LRU, never a way with a fill in flight
module l2s_tag_victim (
    input  [7:0] empty,
    input  [7:0] busy,
    input  [6:0] lru,
    output [7:0] tree_select,
    output       empty_found,
    output [2:0] empty_way,
    output       all_busy
);

    // lowest empty way
    wire [7:0] open_empty = empty & ~busy;
    reg  [2:0] first_empty;
    always @* begin : p_first_empty
        integer way;

        first_empty = 3'd0;
        for (way = 7; way >= 0; way = way - 1) begin
            if (open_empty[way]) begin
                first_empty = way[2:0];
            end
        end
    end

    assign empty_found = |open_empty;
    assign empty_way = first_empty;

    // Tree walk. A node bit of one points at the upper half, and a subtree whose ways all wait on
    // fills is never entered. Every node decides in parallel and the way is formed as a one-hot
    // select, so the victim's row fields can be picked without a decoder.
    wire [1:0] half_busy = {&busy[7:4], &busy[3:0]};
    wire [3:0] pair_busy = {&busy[7:6], &busy[5:4], &busy[3:2], &busy[1:0]};

    wire   upper = half_busy[0] | (~half_busy[1] & lru[0]);
    wire   middle_low = pair_busy[0] | (~pair_busy[1] & lru[1]);
    wire   middle_high = pair_busy[2] | (~pair_busy[3] & lru[2]);
    wire [3:0] lower;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            assign lower[pair] = busy[2*pair] | (~busy[2*pair+1] & lru[3+pair]);
        end
    endgenerate

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : g_way
            localparam [2:0] INDEX = way;
            wire upper_match = upper == INDEX[2];
            wire middle_match = (INDEX[2] ? middle_high : middle_low) == INDEX[1];
            wire lower_match = lower[way/2] == INDEX[0];
            assign tree_select[way] = upper_match & middle_match & lower_match;
        end
    endgenerate

    assign all_busy = &busy;

endmodule
