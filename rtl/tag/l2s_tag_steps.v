// Position of the walker or the sweep, with the ways that still have to be visited again.
// A granted step takes the oldest way waiting for a retry, else the next new position. The step
// is seen in the lookup stage a cycle after its grant, so the choice for the current cycle
// already counts that step as taken. New positions stop at stop_at, counted in positions taken,
// and settled says that every way taken before it has been finished.
module l2s_tag_steps (
    input         clk,
    input         rst_n,

    input         restart,
    input         advance,
    input         consume,
    input         retry,
    input  [9:0]  retry_position,
    input         in_flight,
    input  [10:0] stop_at,

    output [9:0]  position,
    output        position_retry,
    output        position_valid,
    output [10:0] taken,
    output        settled
);

    reg [9:0]  next_q;
    reg [10:0] taken_q;
    reg [29:0] waiting;
    reg [1:0]  count;

    // The choice for a step granted in this cycle. At most three steps are in the pipeline, and a
    // new position is taken only when no way waits, so three entries are enough.
    wire [1:0]  count_left = count - {1'b0, consume};
    wire [9:0]  head_left = consume ? waiting[19:10] : waiting[9:0];
    wire [10:0] taken_now = taken_q + {10'd0, advance};

    assign position_retry = count_left != 2'd0;
    assign position = position_retry ? head_left : (next_q + {9'd0, advance});
    assign position_valid = position_retry | (taken_now != stop_at);
    assign taken = taken_q;
    assign settled = (taken_q == stop_at) & (count == 2'd0) & ~in_flight;

    // queue after this cycle's step and retry
    reg [29:0] waiting_next;
    reg [1:0]  count_next;
    always @* begin
        waiting_next = consume ? {10'd0, waiting[29:10]} : waiting;
        count_next = count_left;
        if (retry) begin
            case (count_left)
                2'd0: waiting_next[9:0] = retry_position;
                2'd1: waiting_next[19:10] = retry_position;
                default: waiting_next[29:20] = retry_position;
            endcase
            count_next = count_left + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_q <= 10'd0;
            taken_q <= 11'd0;
            count <= 2'd0;
        end else if (restart) begin
            next_q <= 10'd0;
            taken_q <= 11'd0;
            count <= 2'd0;
        end else begin
            if (advance) begin
                next_q <= next_q + 10'd1;
                taken_q <= taken_q + 11'd1;
            end
            count <= count_next;
        end
        waiting <= waiting_next;
    end

endmodule
