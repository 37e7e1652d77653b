// Hsiao (72,64) syndrome, single-bit correction and error flags of one word
module l2s_bank_ecc_decode (
    input  [63:0] data,
    input  [7:0]  check,
    output [63:0] corrected_data,
    output        corrected,
    output        uncorrectable
);

    // Same matrix as l2s_bank_ecc_encode
    localparam [63:0] ROW0 = 64'h5e000000001fffff;
    localparam [63:0] ROW1 = 64'hbc00000fffe0003f;
    localparam [63:0] ROW2 = 64'h79003ff003e007c1;
    localparam [63:0] ROW3 = 64'hf20fc0f03c207842;
    localparam [63:0] ROW4 = 64'he571c711c4438884;
    localparam [63:0] ROW5 = 64'hcbb65926488c9108;
    localparam [63:0] ROW6 = 64'h97daaa4a91152210;
    localparam [63:0] ROW7 = 64'h2fed348d221a4420;

    wire [7:0] syndrome;

    assign syndrome[0] = check[0] ^ (^(data & ROW0));
    assign syndrome[1] = check[1] ^ (^(data & ROW1));
    assign syndrome[2] = check[2] ^ (^(data & ROW2));
    assign syndrome[3] = check[3] ^ (^(data & ROW3));
    assign syndrome[4] = check[4] ^ (^(data & ROW4));
    assign syndrome[5] = check[5] ^ (^(data & ROW5));
    assign syndrome[6] = check[6] ^ (^(data & ROW6));
    assign syndrome[7] = check[7] ^ (^(data & ROW7));

    // Data bit flips
    wire [63:0] flip;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_column
            wire [7:0] column;
            assign column = {ROW7[bit_index], ROW6[bit_index], ROW5[bit_index], ROW4[bit_index],
                             ROW3[bit_index], ROW2[bit_index], ROW1[bit_index], ROW0[bit_index]};
            assign flip[bit_index] = (syndrome == column);
        end
    endgenerate

    assign corrected_data = data ^ flip;

    // Syndromes of a single-bit error, one bit for each of the 72 columns.
    // The flags are looked up from the syndrome alone, which is much
    // shallower than collecting the 64 column matches.
    localparam [255:0] SINGLE = 256'h0010020100090116000101964116166904010116011696692116166916696996;

    assign corrected = SINGLE[syndrome];
    assign uncorrectable = (syndrome != 8'd0) & ~SINGLE[syndrome];

endmodule
