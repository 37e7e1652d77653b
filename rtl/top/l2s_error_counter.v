// Saturating 32-bit error counter. Each cycle it adds a registered count of
// at most four, or loads a written value instead. The low four bits take the
// add, and the upper 28 bits step by one on its carry. We keep a registered
// all-ones flag for each four-bit group of the upper bits, so the carry into a
// group is a short AND of flops rather than a 28-bit chain.
module l2s_error_counter (
    input         clk,
    input         rst_n,
    input  [2:0]  add,
    input         write,
    input  [31:0] write_data,
    output [31:0] count
);

    reg [31:0] count_q;
    reg [6:0]  group_full;

    // Low bits
    wire [4:0] low_sum = {1'b0, count_q[3:0]} + {2'd0, add};
    wire       carry = low_sum[4];
    wire       saturate = carry & (&group_full);

    // Upper groups
    wire [27:0] upper_next;
    wire [6:0]  full_next;
    wire [6:0]  written_full;

    genvar group;
    generate
        for (group = 0; group < 7; group = group + 1) begin : g_group
            wire [3:0] nibble = count_q[4*group+7:4*group+4];
            wire       step;

            if (group == 0) begin : g_first
                assign step = carry;
            end else begin : g_rest
                assign step = carry & (&group_full[group-1:0]);
            end

            assign upper_next[4*group+3:4*group] = nibble + {3'd0, step};
            assign full_next[group] = step ? (nibble == 4'hE) : (nibble == 4'hF);
            assign written_full[group] = &write_data[4*group+7:4*group+4];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 32'd0;
            group_full <= 7'd0;
        end else if (write) begin
            count_q <= write_data;
            group_full <= written_full;
        end else if (saturate) begin
            count_q <= 32'hFFFFFFFF;
            group_full <= 7'h7F;
        end else begin
            count_q <= {upper_next, low_sum[3:0]};
            group_full <= full_next;
        end
    end

    assign count = count_q;

endmodule
