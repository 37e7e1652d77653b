// Latch-based clock gate for this simulation only
module ICGx1_ASAP7_75t_R (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
