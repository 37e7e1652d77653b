// Epoch order from the floor: stamp is at or before reference
module l2s_tag_age (
    input  [7:0] stamp,
    input  [7:0] reference,
    input  [1:0] floor,
    output       not_newer
);

    // The floor is a multiple of 64, so only the top two bits move.
    wire [1:0] stamp_quarter = stamp[7:6] - floor;
    wire [1:0] reference_quarter = reference[7:6] - floor;

    assign not_newer = {stamp_quarter, stamp[5:0]} <= {reference_quarter, reference[5:0]};

endmodule
