// Output queue, response credits and output register of a bank. Results
// arrive from the check stage and leave in order, one a cycle. A response
// needs a credit from S2 and a write-back needs none. Issue reserves a place
// for each output before the read starts, so a result can always be queued.
module l2s_bank_output (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          reserve,
    output         room,

    input          result_valid,
    input          result_dest,
    input  [13:0]  result_id,
    input  [1:0]   result_status,
    input  [255:0] result_data,
    input  [34:0]  result_addr,
    input  [3:0]   result_wb_entry,

    output         out_valid,
    output         out_dest,
    output [13:0]  out_id,
    output [1:0]   out_status,
    output [255:0] out_data,
    output [34:0]  out_addr,
    output [3:0]   out_wb_entry,
    input          out_credit
);

    // One output can sit in each of the array and check stages and one more
    // can be issued in the same cycle, so three places keep issue at one a
    // cycle when credits come back in time.
    localparam [1:0] QUEUE_DEPTH = 2'd3;
    localparam WIDTH = 312;

    wire [WIDTH-1:0] result = {result_dest, result_id, result_status, result_data, result_addr, result_wb_entry};

    // Output queue
    wire             queue_empty;
    wire [WIDTH-1:0] queue_head;
    wire             send;

    l2s_bank_fifo #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (WIDTH)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (result_valid & ~(queue_empty & send)),
        .push_data (result),
        .pop       (~queue_empty & send),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    wire [WIDTH-1:0] head = queue_empty ? result : queue_head;
    wire             head_valid = ~queue_empty | result_valid;
    wire             head_dest = head[WIDTH-1];

    // Response credits
    reg       credit_pulse;
    reg [2:0] credits;

    wire credit_held = (credits != 3'd0) | credit_pulse;

    assign send = head_valid & (head_dest | credit_held);

    wire spend = send & ~head_dest;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credits <= 3'd0;
        end else begin
            credit_pulse <= out_credit;
            if (credit_pulse && !spend) begin
                credits <= credits + 3'd1;
            end else if (!credit_pulse && spend) begin
                credits <= credits - 3'd1;
            end
        end
    end

    // Places reserved from issue until the output register
    reg [1:0] reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 2'd0;
        end else if (reserve && !send) begin
            reserved <= reserved + 2'd1;
        end else if (!reserve && send) begin
            reserved <= reserved - 2'd1;
        end
    end

    assign room = (reserved != QUEUE_DEPTH);

    // Output register
    reg             valid_reg;
    reg [WIDTH-1:0] output_reg;
    wire            output_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
        end else begin
            valid_reg <= send;
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        output_reg <= head;
    end

    assign out_valid = valid_reg;
    assign {out_dest, out_id, out_status, out_data, out_addr, out_wb_entry} = output_reg;

endmodule
