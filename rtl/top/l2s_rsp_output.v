// Response output register and response credit capture, in the east strip
module l2s_rsp_output (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          link_up,

    // from S2
    input          select_valid,
    input  [1:0]   select_status,
    input  [13:0]  select_id,
    input  [255:0] select_data,

    // response pins
    output         rsp_valid,
    output [1:0]   rsp_status,
    output [13:0]  rsp_id,
    output [255:0] rsp_data,
    input          rsp_credit,

    // registered credit pulse to the issue counters
    output         credit_pulse
);

    wire output_clk;
    reg         valid_q;
    reg [1:0]   status_q;
    reg [13:0]  id_q;
    reg [255:0] data_q;
    reg         credit_q;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (select_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            valid_q <= select_valid;
            credit_q <= rsp_credit & link_up;
        end
    end

    always @(posedge output_clk) begin
        status_q <= select_status;
        id_q <= select_id;
        data_q <= select_data;
    end

    assign rsp_valid = valid_q;
    assign rsp_status = status_q;
    assign rsp_id = id_q;
    assign rsp_data = data_q;
    assign credit_pulse = credit_q;

endmodule
