// Rows of one set as read, with the two writes that the read could not see applied. Tags and
// stamps are compared as read and as written, and the bypass selects between the results, so that
// no multiplexer stands between the macros and the comparators.
module l2s_tag_rows (
    input  [255:0] tag_rows,
    input  [63:0]  state_row,
    input  [255:0] stamp_rows,

    // request
    input  [25:0]  tag,
    input  [1:0]   sector,
    input  [7:0]   acquire_epoch,
    input          acquire_valid,
    input  [1:0]   floor,

    // write in the decision register, which lands at the end of this cycle
    input  [7:0]   recent_select,
    input          recent_lru_here,
    input          recent_tag_enable,
    input  [25:0]  recent_tag,
    input  [3:0]   recent_valid_enable,
    input  [3:0]   recent_valid,
    input  [3:0]   recent_dirty_enable,
    input  [3:0]   recent_dirty,
    input  [3:0]   recent_stamp_enable,
    input  [31:0]  recent_stamp,
    input  [6:0]   recent_lru_enable,
    input  [6:0]   recent_lru,

    // write that landed at the end of the last cycle
    input  [7:0]   landed_select,
    input          landed_lru_here,
    input          landed_tag_enable,
    input  [25:0]  landed_tag,
    input  [3:0]   landed_valid_enable,
    input  [3:0]   landed_valid,
    input  [3:0]   landed_dirty_enable,
    input  [3:0]   landed_dirty,
    input  [3:0]   landed_stamp_enable,
    input  [31:0]  landed_stamp,
    input  [6:0]   landed_lru_enable,
    input  [6:0]   landed_lru,

    // merged rows
    output [207:0] tags,
    output [31:0]  valid,
    output [31:0]  dirty,
    output [255:0] stamps,
    output [6:0]   lru,

    // per way: the line holds the tag, and the request's sector stamp is at or before the acquire
    output [7:0]   hit,
    output [7:0]   stamp_stale
);

    wire unused_state = ^state_row[63:39];

    // comparisons against the two writes
    wire recent_tag_hit = recent_tag == tag;
    wire landed_tag_hit = landed_tag == tag;
    wire [7:0] recent_sector_stamp = recent_stamp[8*sector +: 8];
    wire [7:0] landed_sector_stamp = landed_stamp[8*sector +: 8];
    wire recent_not_newer;
    wire landed_not_newer;

    l2s_tag_age u_recent_age (
        .stamp     (recent_sector_stamp),
        .reference (acquire_epoch),
        .floor     (floor),
        .not_newer (recent_not_newer)
    );

    l2s_tag_age u_landed_age (
        .stamp     (landed_sector_stamp),
        .reference (acquire_epoch),
        .floor     (floor),
        .not_newer (landed_not_newer)
    );

    genvar way;
    genvar bit_index;
    genvar node;
    generate
        for (way = 0; way < 8; way = way + 1) begin : g_way
            wire [31:0] tag_word = tag_rows[32*way +: 32];
            wire [31:0] stamp_word = stamp_rows[32*way +: 32];
            wire unused_spare = tag_word[31];
            wire recent_tag_here = recent_select[way] & recent_tag_enable;
            wire landed_tag_here = landed_select[way] & landed_tag_enable;

            // tag
            wire [25:0] landed_tag_merged = landed_tag_here ? landed_tag : tag_word[25:0];
            assign tags[26*way +: 26] = recent_tag_here ? recent_tag : landed_tag_merged;

            wire read_hit = tag_word[30] & (tag_word[25:0] == tag);
            wire landed_hit = landed_tag_here ? landed_tag_hit : read_hit;
            assign hit[way] = recent_tag_here ? recent_tag_hit : landed_hit;

            // stamp of the request's sector against the acquire
            wire [7:0] read_sector_stamp = stamp_word[8*sector +: 8];
            wire read_not_newer;

            l2s_tag_age u_age (
                .stamp     (read_sector_stamp),
                .reference (acquire_epoch),
                .floor     (floor),
                .not_newer (read_not_newer)
            );

            wire landed_stamp_here = landed_select[way] & landed_stamp_enable[sector];
            wire recent_stamp_here = recent_select[way] & recent_stamp_enable[sector];
            wire landed_stale = landed_stamp_here ? landed_not_newer : read_not_newer;
            assign stamp_stale[way] = acquire_valid & (recent_stamp_here ? recent_not_newer : landed_stale);

            // sector state and stamps
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sector
                wire landed_valid_merged = (landed_select[way] & landed_valid_enable[bit_index]) ? landed_valid[bit_index] : tag_word[26+bit_index];
                wire landed_dirty_merged = (landed_select[way] & landed_dirty_enable[bit_index]) ? landed_dirty[bit_index] : state_row[4*way+bit_index];
                wire [7:0] landed_stamp_merged = (landed_select[way] & landed_stamp_enable[bit_index]) ? landed_stamp[8*bit_index +: 8] : stamp_word[8*bit_index +: 8];
                assign valid[4*way+bit_index] = (recent_select[way] & recent_valid_enable[bit_index]) ? recent_valid[bit_index] : landed_valid_merged;
                assign dirty[4*way+bit_index] = (recent_select[way] & recent_dirty_enable[bit_index]) ? recent_dirty[bit_index] : landed_dirty_merged;
                assign stamps[32*way+8*bit_index +: 8] = (recent_select[way] & recent_stamp_enable[bit_index]) ? recent_stamp[8*bit_index +: 8] : landed_stamp_merged;
            end
        end

        for (node = 0; node < 7; node = node + 1) begin : g_lru
            wire landed_lru_merged = (landed_lru_here & landed_lru_enable[node]) ? landed_lru[node] : state_row[32+node];
            assign lru[node] = (recent_lru_here & recent_lru_enable[node]) ? recent_lru[node] : landed_lru_merged;
        end
    endgenerate

endmodule
