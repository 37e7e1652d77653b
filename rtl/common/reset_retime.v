// Synchronous reset retiming: rst_n reaches the output STAGES cycles later
module reset_retime #(
    parameter STAGES = 1
) (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    wire [STAGES:0] chain;

    assign chain[0] = rst_n_in;

    genvar index;
    generate
        for (index = 1; index <= STAGES; index = index + 1) begin : g_stage
            reg stage;
            always @(posedge clk) begin
                stage <= chain[index-1];
            end
            assign chain[index] = stage;
        end
    endgenerate

    assign rst_n_out = chain[STAGES];

endmodule
