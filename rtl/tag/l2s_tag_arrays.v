// Tag, state and stamp memories of the tag partition, with their registered write ports
module l2s_tag_arrays (
    input          clk,

    input  [6:0]   read_set,
    output [255:0] tag_rows,
    output [63:0]  state_row,
    output [255:0] stamp_rows,

    // write for the next cycle: the array clear, else the decision's write of one way
    input          clear,
    input  [6:0]   clear_set,
    input  [6:0]   write_set,
    input  [2:0]   write_way,
    input          write_tag_enable,
    input  [25:0]  write_tag,
    input  [3:0]   write_valid_enable,
    input  [3:0]   write_valid,
    input  [3:0]   write_dirty_enable,
    input  [3:0]   write_dirty,
    input  [3:0]   write_stamp_enable,
    input  [31:0]  write_stamp,
    input  [6:0]   write_lru_enable,
    input  [6:0]   write_lru
);

    // Each macro's enable and mask come from flops of their own, so that they can be placed at
    // the macro, and the clear is folded in before these flops.
    reg  [6:0]  address_q;
    reg  [3:0]  tag_enable_q;
    reg  [7:0]  tag_half_q;
    reg  [31:0] valid_half_q;
    reg  [30:0] tag_data_q;
    reg  [3:0]  stamp_enable_q;
    reg  [31:0] stamp_half_q;
    reg  [31:0] stamp_data_q;
    reg         state_enable_q;
    reg  [31:0] dirty_mask_q;
    reg  [6:0]  lru_mask_q;
    reg         spare_mask_q;
    reg  [3:0]  dirty_data_q;
    reg  [6:0]  lru_data_q;

    wire [7:0] way_select = 8'd1 << write_way;
    wire [3:0] pair_select = 4'd1 << write_way[2:1];
    wire       tag_write = write_tag_enable | (|write_valid_enable);
    wire       stamp_write = |write_stamp_enable;

    always @(posedge clk) begin : p_port
        integer way;

        address_q <= clear ? clear_set : write_set;
        tag_enable_q <= clear ? 4'b1111 : (tag_write ? pair_select : 4'b0000);
        stamp_enable_q <= clear ? 4'b1111 : (stamp_write ? pair_select : 4'b0000);
        state_enable_q <= clear | (|write_dirty_enable) | (|write_lru_enable);
        for (way = 0; way < 8; way = way + 1) begin
            tag_half_q[way] <= clear | (way_select[way] & write_tag_enable);
            valid_half_q[4*way +: 4] <= clear ? 4'b1111 : (way_select[way] ? write_valid_enable : 4'b0000);
            stamp_half_q[4*way +: 4] <= clear ? 4'b1111 : (way_select[way] ? write_stamp_enable : 4'b0000);
            dirty_mask_q[4*way +: 4] <= clear ? 4'b1111 : (way_select[way] ? write_dirty_enable : 4'b0000);
        end
        lru_mask_q <= clear ? 7'h7f : write_lru_enable;
        spare_mask_q <= clear;
        tag_data_q <= clear ? 31'd0 : {1'b1, write_valid, write_tag};
        stamp_data_q <= clear ? 32'd0 : write_stamp;
        dirty_data_q <= clear ? 4'd0 : write_dirty;
        lru_data_q <= clear ? 7'd0 : write_lru;
    end

    // Macros 0 to 3: per way a 26-bit tag, the sector valid bits, the line valid bit and a spare
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire [31:0] tag_mask_low = {tag_half_q[2*pair], tag_half_q[2*pair], valid_half_q[8*pair +: 4], {26{tag_half_q[2*pair]}}};
            wire [31:0] tag_mask_high = {tag_half_q[2*pair+1], tag_half_q[2*pair+1], valid_half_q[8*pair+4 +: 4], {26{tag_half_q[2*pair+1]}}};
            wire [31:0] stamp_mask_low = {{8{stamp_half_q[8*pair+3]}}, {8{stamp_half_q[8*pair+2]}}, {8{stamp_half_q[8*pair+1]}}, {8{stamp_half_q[8*pair]}}};
            wire [31:0] stamp_mask_high = {{8{stamp_half_q[8*pair+7]}}, {8{stamp_half_q[8*pair+6]}}, {8{stamp_half_q[8*pair+5]}}, {8{stamp_half_q[8*pair+4]}}};

            regfile_128x64 u_tag (
                .clk           (clk),
                .read_enable   (1'b1),
                .read_address  (read_set),
                .read_data     (tag_rows[64*pair +: 64]),
                .write_enable  (tag_enable_q[pair]),
                .write_address (address_q),
                .write_data    ({1'b0, tag_data_q, 1'b0, tag_data_q}),
                .write_mask    ({tag_mask_high, tag_mask_low})
            );

            // Macros 5 to 8: one byte of stamp per sector
            regfile_128x64 u_stamp (
                .clk           (clk),
                .read_enable   (1'b1),
                .read_address  (read_set),
                .read_data     (stamp_rows[64*pair +: 64]),
                .write_enable  (stamp_enable_q[pair]),
                .write_address (address_q),
                .write_data    ({stamp_data_q, stamp_data_q}),
                .write_mask    ({stamp_mask_high, stamp_mask_low})
            );
        end
    endgenerate

    // Macro 4: dirty bits (bit 4*way+sector) and the pseudo-LRU tree
    regfile_128x64 u_state (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (read_set),
        .read_data     (state_row),
        .write_enable  (state_enable_q),
        .write_address (address_q),
        .write_data    ({25'b0, lru_data_q, {8{dirty_data_q}}}),
        .write_mask    ({{25{spare_mask_q}}, lru_mask_q, dirty_mask_q})
    );

endmodule
