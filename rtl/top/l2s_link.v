// Link-up outputs and the request and fill buffer credit pulses
module l2s_link (
    input  clk,
    input  rst_n,
    input  ready,
    input  commit,
    input  fill_release,
    input  fill_drop,
    output link_up,
    output req_link_up,
    output rsp_link_up,
    output mem_link_up,
    output req_credit,
    output mem_rsp_credit
);

    reg       link_up_q;
    reg       req_link_up_q;
    reg       rsp_link_up_q;
    reg       mem_link_up_q;
    reg [3:0] req_owed;
    reg       req_credit_q;
    reg [2:0] fill_owed;
    reg       fill_credit_q;

    wire rise = ready & ~link_up_q;
    wire req_send = req_owed != 4'd0;
    wire fill_send = fill_owed != 3'd0;

    // Link-up
    // One register for the slice's own use and one for each link's output, so that each output's register can
    // stand beside its pins: one register for all three edges missed the east edge's output budget by 103.7 ps
    // (release-2). The four are equal, and keep stops synthesis from merging them.
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            link_up_q <= 1'b0;
        end else begin
            link_up_q <= ready;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            req_link_up_q <= 1'b0;
        end else begin
            req_link_up_q <= ready;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_link_up_q <= 1'b0;
        end else begin
            rsp_link_up_q <= ready;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_link_up_q <= 1'b0;
        end else begin
            mem_link_up_q <= ready;
        end
    end

    // Request credits
    // A commit sends its pulse straight from the decision, so the credit
    // leaves in cycle 5. Only pulses that meet a busy cycle wait in req_owed.
    wire req_pulse = commit | req_send;

    always @(posedge clk) begin
        if (!rst_n || !ready) begin
            req_owed <= 4'd0;
        end else if (rise) begin
            req_owed <= 4'd8;
        end else begin
            req_owed <= req_owed - {3'd0, req_send & ~commit};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            req_credit_q <= 1'b0;
        end else begin
            req_credit_q <= req_pulse;
        end
    end

    // Fill buffer credits
    always @(posedge clk) begin
        if (!rst_n || !ready) begin
            fill_owed <= 3'd0;
        end else if (rise) begin
            fill_owed <= 3'd4;
        end else begin
            fill_owed <= fill_owed + {2'd0, fill_release} + {2'd0, fill_drop} - {2'd0, fill_send};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_credit_q <= 1'b0;
        end else begin
            fill_credit_q <= fill_send;
        end
    end

    assign link_up = link_up_q;
    assign req_link_up = req_link_up_q;
    assign rsp_link_up = rsp_link_up_q;
    assign mem_link_up = mem_link_up_q;
    assign req_credit = req_credit_q;
    assign mem_rsp_credit = fill_credit_q;

endmodule
