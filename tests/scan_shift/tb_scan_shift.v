// Scan shift testbench: DUT, CHAINS, CYCLES and TRACE come from the command line
module tb_scan_shift;

    reg               clk = 1'b0;
    reg               rst_n = 1'b1;
    reg               scan_en = 1'b1;
    reg  [`CHAINS-1:0] scan_in = {`CHAINS{1'b0}};
    wire [`CHAINS-1:0] scan_out;
    reg  [`CHAINS-1:0] sampled;
    reg  [63:0]       state = 64'h9e3779b97f4a7c15;
    integer           cycle;
    integer           trace;

    `DUT dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5 clk = ~clk;

    // Pattern and trace
    // scan_in changes on the falling edge, half a period away from the capturing edge. Line n of the trace holds
    // scan_out as sampled at falling edge n and the scan_in bits applied right after it.
    initial begin
        trace = $fopen(`TRACE, "w");
        for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            sampled = scan_out;
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            scan_in = state[`CHAINS-1:0];
            $fdisplay(trace, "%b %b", scan_in, sampled);
        end
        $fclose(trace);
        $finish;
    end

endmodule
