// Hsiao (72,64) check bits of one 64-bit word
module l2s_bank_ecc_encode (
    input  [63:0] data,
    output [7:0]  check
);

    // Rows of the check matrix. Data columns 0 to 55 are the 56 weight-3
    // patterns in order, columns 56 to 63 weight-5, so every row has 26 ones.
    localparam [63:0] ROW0 = 64'h5e000000001fffff;
    localparam [63:0] ROW1 = 64'hbc00000fffe0003f;
    localparam [63:0] ROW2 = 64'h79003ff003e007c1;
    localparam [63:0] ROW3 = 64'hf20fc0f03c207842;
    localparam [63:0] ROW4 = 64'he571c711c4438884;
    localparam [63:0] ROW5 = 64'hcbb65926488c9108;
    localparam [63:0] ROW6 = 64'h97daaa4a91152210;
    localparam [63:0] ROW7 = 64'h2fed348d221a4420;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);
    assign check[7] = ^(data & ROW7);

endmodule
