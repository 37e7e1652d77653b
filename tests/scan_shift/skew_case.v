// Two short chains across a skewed and gated clock, which must shift without losing a bit
module scan_skew (clk, rst_n, scan_en, scan_in, scan_out);
    input       clk;
    input       rst_n;
    input       scan_en;
    input [1:0] scan_in;
    output [1:0] scan_out;

    wire clk_root;
    wire clk_branch;
    wire [5:0] clk_deep;
    wire clk_leaf;
    wire clk_gated;
    wire low;
    wire chain0_0;
    wire chain0_1;
    wire chain1_0;
    wire chain1_0_n;
    wire chain1_1;
    wire chain1_2;
    wire chain1_3;

    // Clock tree
    // The leaf is nine cells below clk, deeper than a flop and its scan mux, so a simulation whose flops update
    // within the time step lets the leaf flops see their new scan input and lose a bit.
    BUFx2_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
    BUFx2_ASAP7_75t_R clock_branch (.A(clk_root), .Y(clk_branch));
    BUFx4_ASAP7_75t_R clock_deep_0 (.A(clk_branch), .Y(clk_deep[0]));
    BUFx4_ASAP7_75t_R clock_deep_1 (.A(clk_deep[0]), .Y(clk_deep[1]));
    BUFx4_ASAP7_75t_L clock_deep_2 (.A(clk_deep[1]), .Y(clk_deep[2]));
    BUFx4_ASAP7_75t_L clock_deep_3 (.A(clk_deep[2]), .Y(clk_deep[3]));
    INVx2_ASAP7_75t_R clock_deep_4 (.A(clk_deep[3]), .Y(clk_deep[4]));
    INVx2_ASAP7_75t_R clock_deep_5 (.A(clk_deep[4]), .Y(clk_deep[5]));
    BUFx2_ASAP7_75t_L clock_leaf (.A(clk_deep[5]), .Y(clk_leaf));
    TIELOx1_ASAP7_75t_R tie_low (.L(low));
    ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(low), .SE(scan_en), .GCLK(clk_gated));

    // Chain 0, early clock into late clock and back
    SDFHx1_ASAP7_75t_R stage0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
    SDFHx1_ASAP7_75t_L stage0_1 (.CLK(clk_leaf), .D(rst_n), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
    SDFHx2_ASAP7_75t_SL stage0_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_1), .QN(scan_out[0]));

    // Chain 1, gated clock and an inverter between stages
    SDFHx1_ASAP7_75t_R stage1_0 (.CLK(clk_gated), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
    INVx1_ASAP7_75t_R invert (.A(chain1_0), .Y(chain1_0_n));
    SDFHx1_ASAP7_75t_R stage1_1 (.CLK(clk_leaf), .D(rst_n), .SE(scan_en), .SI(chain1_0_n), .QN(chain1_1));
    SDFHx1_ASAP7_75t_R stage1_2 (.CLK(clk_branch), .D(rst_n), .SE(scan_en), .SI(chain1_1), .QN(chain1_2));
    SDFHx1_ASAP7_75t_R stage1_3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_2), .QN(chain1_3));
    BUFx2_ASAP7_75t_R drive_out (.A(chain1_3), .Y(scan_out[1]));

endmodule
