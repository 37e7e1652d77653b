// Integrated clock gate, which the kit's Liberty leaves without a function, in each threshold flavour that the
// levels use (the bank's input gate is of the fastest one since the eleventh pass)
/* verilator lint_off LATCH */
/* verilator lint_off COMBDLY */
module icg_model (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// One module per flavour, each the model above
`define ICG_FLAVOUR(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input  ENA; \
    input  SE; \
    input  CLK; \
    icg_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`ICG_FLAVOUR(ICGx1_ASAP7_75t_R)
`ICG_FLAVOUR(ICGx1_ASAP7_75t_L)
`ICG_FLAVOUR(ICGx1_ASAP7_75t_SL)
