// Integrated clock gate, which the kit's Liberty leaves without a function
/* verilator lint_off LATCH */
/* verilator lint_off COMBDLY */
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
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
