// Tag partition. One operation a cycle reads its set from the nine tag memories in cycle 1, is
// compared in cycle 2 with the writes that the read could not see, and is decided in cycle 3 into
// a bank command, a miss, a join onto a fill's list or a rewind of the ingress. The decision
// register drives the partition outputs and writes the memories in cycle 4. Fills, list steps and
// the walker and sweep steps of the epoch unit go down the same pipeline.
module l2s_tag (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [5:0]   scan_in,
    output [5:0]   scan_out,

    // issue from the top's issue mux, cycle 1
    input          iss_valid,
    input  [1:0]   iss_source,
    input  [2:0]   iss_op,
    input          iss_full,
    input  [34:0]  iss_addr,
    input  [13:0]  iss_id,
    input  [2:0]   iss_slot,
    input  [3:0]   iss_mshr,
    input  [1:0]   iss_fill_slot,
    input          iss_poison,
    output         claim,
    output         claim_urgent,
    output         stall,

    // decision register, cycle 4
    output         dec_valid,
    output [1:0]   dec_source,
    output [2:0]   dec_slot,
    output         dec_commit,
    output         dec_rewind,
    output         dec_rsp_return,
    output [3:0]   dec_bank_return,
    output [3:0]   dec_bank_valid,
    output [2:0]   dec_bank_op,
    output [9:0]   dec_row,
    output [34:0]  dec_addr,
    output [13:0]  dec_id,
    output         dec_data_fill,
    output [1:0]   dec_fill_slot,
    output         dec_fill_release,
    output [1:0]   dec_sbuf_slot,
    output [3:0]   dec_merge_valid,
    output [7:0]   dec_merge_slot,
    output         dec_poison,
    output [15:0]  dec_wb_entry,
    output         dec_rsp_valid,
    output [1:0]   dec_rsp_status,
    output         dec_cfg_valid,
    output         dec_cfg_write,
    output         dec_miss_valid,
    output [3:0]   dec_miss_mshr,

    // release acknowledge
    output         rel_ack_valid,
    output [13:0]  rel_ack_id,

    // memory port
    input          wb_sent_valid,
    input  [3:0]   wb_sent_entry,

    // status
    output         ready,
    output [7:0]   epoch_current,
    output [7:0]   epoch_floor,
    output [7:0]   epoch_release,
    output [7:0]   epoch_acquire,
    output         epoch_acquire_valid,
    output         walk_active,
    output         sweep_active
);

    localparam CLASS_INGRESS = 3'd0;
    localparam CLASS_FILL    = 3'd1;
    localparam CLASS_LIST    = 3'd2;
    localparam CLASS_WALK    = 3'd3;
    localparam CLASS_SWEEP   = 3'd4;
    localparam CLASS_IDLE    = 3'd5;

    localparam OP_LOAD         = 3'd0;
    localparam OP_STORE        = 3'd1;
    localparam OP_ACQUIRE      = 3'd2;
    localparam OP_RELEASE      = 3'd3;
    localparam OP_CONFIG_READ  = 3'd4;
    localparam OP_CONFIG_WRITE = 3'd5;

    localparam BANK_READ     = 3'd0;
    localparam BANK_WRITE    = 3'd1;
    localparam BANK_MERGE    = 3'd2;
    localparam BANK_BUFFER   = 3'd3;
    localparam BANK_FILL     = 3'd4;
    localparam BANK_FILLREAD = 3'd5;
    localparam BANK_EVICT    = 3'd6;

    localparam STATUS_OK            = 2'd0;
    localparam STATUS_UNCORRECTABLE = 2'd2;
    localparam STATUS_ERROR         = 2'd3;

    localparam CAUSE_REPLAY    = 4'd0;
    localparam CAUSE_LANDED    = 4'd1;
    localparam CAUSE_ANY_FILL  = 4'd2;
    localparam CAUSE_MSHR      = 4'd3;
    localparam CAUSE_BUFFER    = 4'd4;
    localparam CAUSE_WRITEBACK = 4'd5;
    localparam CAUSE_ROOM      = 4'd6;
    localparam CAUSE_EPOCH     = 4'd7;
    localparam CAUSE_RELEASE   = 4'd8;

    // Reset and array clear
    wire reset_n;

    reset_retime #(.STAGES(1)) u_reset_retime (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (reset_n)
    );

    // The memories' write port is registered, so the last set is written a cycle after the count
    // ends, and ready waits for it.
    reg       clearing;
    reg [6:0] clear_set;
    reg       clear_last;
    reg       ready_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            clear_set <= 7'd0;
            clear_last <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            if (clearing) begin
                clear_set <= clear_set + 7'd1;
            end
            if (clearing & (&clear_set)) begin
                clearing <= 1'b0;
            end
            clear_last <= clearing & (&clear_set);
            if (clear_last) begin
                ready_q <= 1'b1;
            end
        end
    end

    // Epoch unit
    wire [7:0]  current;
    wire [1:0]  floor;
    wire [7:0]  acquire_epoch;
    wire        acquire_valid;
    wire [7:0]  bound;
    wire        wrap;
    wire        queue_full;
    wire        acquire_drop;
    wire        walk_running;
    wire [9:0]  walk_position;
    wire        walk_position_retry;
    wire        walk_position_valid;
    wire        sweep_visit;
    wire [9:0]  sweep_position;
    wire        sweep_position_retry;
    wire        sweep_position_valid;

    // MSHRs
    wire [7:0]  mshr_fill;
    wire [31:0] mshr_index;
    wire [7:0]  mshr_stale;
    wire [7:0]  mshr_busy;
    wire [34:0] read_address;
    wire [2:0]  read_way;
    wire [7:0]  read_epoch;
    wire        read_entry_store;
    wire [13:0] read_entry_id;
    wire [7:0]  op_store_epoch;
    wire [2:0]  op_count;
    wire        op_has_load;
    wire        op_has_store;
    wire        op_poisoned;
    wire [3:0]  op_list_store;
    wire [7:0]  op_list_slot;
    wire        free_valid;
    wire [3:0]  free_index;
    wire [15:0] mshr_live;
    wire        store_waiting;
    wire        old_epoch_pending;
    wire        claim_urgent_q;
    wire        urgent_any;
    wire [3:0]  urgent_index;
    wire [1:0]  urgent_entry;

    // write-back table
    wire        writeback_match;
    wire [11:0] writeback_entries;
    wire        evict_room;
    wire [15:0] evict_entries;
    wire [3:0]  bank_free;
    wire [11:0] writeback_valid;
    wire [11:0] writeback_sent;

    // decision
    reg         decide_commit;
    reg         decide_rewind;
    reg  [3:0]  decide_cause;
    reg  [3:0]  decide_argument;
    reg         decide_rsp_return;
    reg  [3:0]  decide_bank_valid;
    reg  [2:0]  decide_bank_op;
    wire [9:0]  decide_row;
    wire [34:0] decide_address;
    wire [13:0] decide_id;
    reg         decide_data_fill;
    reg         decide_fill_release;
    reg  [3:0]  decide_merge_valid;
    reg         decide_rsp_valid;
    reg  [1:0]  decide_rsp_status;
    reg         decide_cfg_valid;
    reg         decide_miss_valid;
    wire [6:0]  write_set;
    wire [2:0]  write_way;
    reg         write_tag_enable;
    reg  [3:0]  write_valid_enable;
    reg  [3:0]  write_valid;
    reg  [3:0]  write_dirty_enable;
    reg  [3:0]  write_dirty;
    reg  [3:0]  write_stamp_enable;
    reg  [31:0] write_stamp;
    reg  [6:0]  write_lru_enable;
    reg  [6:0]  write_lru;
    reg         do_allocate;
    reg         do_join;
    reg         do_fill;
    reg         do_list;
    reg         do_evict;
    reg         do_buffer;
    reg         do_acquire;
    reg         do_release;
    reg         do_walk_retry;
    reg         do_sweep_retry;

    // write in the decision register, and the one that landed a cycle earlier
    reg         recent_enable;
    reg  [6:0]  recent_set;
    reg  [2:0]  recent_way;
    reg  [7:0]  recent_way_select;
    reg         recent_tag_enable;
    reg  [25:0] recent_tag;
    reg  [3:0]  recent_valid_enable;
    reg  [3:0]  recent_valid;
    reg  [3:0]  recent_dirty_enable;
    reg  [3:0]  recent_dirty;
    reg  [3:0]  recent_stamp_enable;
    reg  [31:0] recent_stamp;
    reg  [6:0]  recent_lru_enable;
    reg  [6:0]  recent_lru;
    reg         recent_acquire;
    reg         recent_release;
    reg         landed_tag_enable;
    reg  [25:0] landed_tag;
    reg  [3:0]  landed_valid_enable;
    reg  [3:0]  landed_valid;
    reg  [3:0]  landed_dirty_enable;
    reg  [3:0]  landed_dirty;
    reg  [3:0]  landed_stamp_enable;
    reg  [31:0] landed_stamp;
    reg  [6:0]  landed_lru_enable;
    reg  [6:0]  landed_lru;

    // compare register
    reg        compare_valid;
    reg        compare_killed;
    reg [2:0]  compare_class;
    reg [2:0]  compare_op;
    reg        compare_full;
    reg [34:0] compare_address;
    reg [13:0] compare_id;
    reg [2:0]  compare_slot;
    reg [6:0]  compare_set;
    reg [3:0]  compare_mshr;
    reg [34:0] compare_op_address;
    reg [2:0]  compare_op_way;
    reg [7:0]  compare_op_epoch;
    reg        compare_entry_store;
    reg [13:0] compare_entry_id;
    reg [1:0]  compare_entry;
    reg [1:0]  compare_fill_slot;
    reg        compare_poison;
    reg        compare_line_hit;
    reg [2:0]  compare_way;
    reg        compare_sector_valid;
    reg        compare_sector_dirty;
    reg        compare_sector_stale;
    reg        compare_fill_hit;
    reg [3:0]  compare_fill_index;
    reg        compare_fill_stale;
    reg        compare_all_busy;
    reg [2:0]  compare_evict_way;
    reg [25:0] compare_evict_tag;
    reg [3:0]  compare_evict_mask;
    reg [3:0]  compare_walk_mask;
    reg [3:0]  compare_step_valid;
    reg [3:0]  compare_step_dirty;
    reg [31:0] compare_step_stamps;
    reg        compare_writeback_match;
    reg [11:0] compare_writeback_entries;
    reg        compare_previous_set;

    wire rewind = decide_rewind;

    // Issue, cycle 1
    wire       sweep_ready = sweep_visit & sweep_position_valid;
    wire       walk_ready = walk_running & walk_position_valid;
    wire [2:0] step_class = sweep_visit ? (sweep_ready ? CLASS_SWEEP : CLASS_IDLE) : (walk_ready ? CLASS_WALK : CLASS_IDLE);
    wire [9:0] step_position = sweep_visit ? sweep_position : walk_position;

    // The issue mux drives the set straight into the macros' read address, and every set compare
    // that the compare stage needs is made here against the same address. These are the only
    // paths from partition inputs that reach logic before a register. Source 3 is never issued,
    // so bit 1 alone tells the tag's own operations.
    wire [6:0] read_set = iss_source[1] ? step_position[9:3] : iss_addr[8:2];
    wire       recent_match = iss_source[1] ? (write_set == step_position[9:3]) : (write_set == iss_addr[8:2]);
    wire       landed_match = iss_source[1] ? (recent_set == step_position[9:3]) : (recent_set == iss_addr[8:2]);

    // Lookup register, cycle 2
    reg        lookup_valid;
    reg        lookup_rewound;
    reg        lookup_step_retry;
    reg [1:0]  lookup_source;
    reg [2:0]  lookup_op;
    reg        lookup_full;
    reg [34:0] lookup_address;
    reg [13:0] lookup_id;
    reg [2:0]  lookup_slot;
    reg [6:0]  lookup_set;
    reg        lookup_recent_match;
    reg        lookup_landed_match;
    reg        lookup_landed_enable;
    reg [7:0]  lookup_landed_way;
    reg [3:0]  lookup_fill_mshr;
    reg [1:0]  lookup_fill_slot;
    reg        lookup_poison;
    reg        lookup_urgent_claim;
    reg        lookup_urgent_any;
    reg [3:0]  lookup_urgent_mshr;
    reg [1:0]  lookup_entry;
    reg [2:0]  lookup_step_class;
    reg [2:0]  lookup_way;

    always @(posedge clk) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            lookup_rewound <= 1'b0;
        end else begin
            lookup_valid <= iss_valid;
            lookup_rewound <= rewind;
        end
        lookup_source <= iss_source;
        lookup_op <= iss_op;
        lookup_full <= iss_full;
        lookup_address <= iss_addr;
        lookup_id <= iss_id;
        lookup_slot <= iss_slot;
        lookup_set <= read_set;
        lookup_recent_match <= recent_match;
        lookup_landed_match <= landed_match;
        lookup_landed_enable <= recent_enable;
        lookup_landed_way <= recent_way_select;
        lookup_fill_mshr <= iss_mshr;
        lookup_fill_slot <= iss_fill_slot;
        lookup_poison <= iss_poison;
        lookup_urgent_claim <= claim_urgent_q;
        lookup_urgent_any <= urgent_any;
        lookup_urgent_mshr <= urgent_index;
        lookup_entry <= urgent_entry;
        lookup_step_class <= step_class;
        lookup_step_retry <= sweep_visit ? sweep_position_retry : walk_position_retry;
        lookup_way <= step_position[2:0];
    end

    // What the tag's own operation is, from the claim it was granted on: source 2 is the urgent
    // claim and source 3 the normal one. A list step finds no list when the claim outlived the list
    // by a cycle.
    reg  [2:0] lookup_class;
    always @* begin
        case (lookup_source)
            2'd0: lookup_class = CLASS_INGRESS;
            2'd1: lookup_class = CLASS_FILL;
            2'd2: lookup_class = (lookup_urgent_claim & lookup_urgent_any) ? CLASS_LIST : CLASS_IDLE;
            default: lookup_class = lookup_step_class;
        endcase
    end

    wire lookup_killed = lookup_rewound & (lookup_source == 2'd0);
    wire lookup_list = lookup_valid & (lookup_class == CLASS_LIST);
    wire lookup_walk = lookup_valid & (lookup_class == CLASS_WALK);
    wire lookup_sweep = lookup_valid & (lookup_class == CLASS_SWEEP);

    // Arrays
    wire [255:0] tag_rows;
    wire [63:0]  state_row;
    wire [255:0] stamp_rows;

    l2s_tag_arrays u_arrays (
        .clk                (clk),
        .read_set           (read_set),
        .tag_rows           (tag_rows),
        .state_row          (state_row),
        .stamp_rows         (stamp_rows),
        .clear              (clearing),
        .clear_set          (clear_set),
        .write_set          (write_set),
        .write_way          (write_way),
        .write_tag_enable   (write_tag_enable),
        .write_tag          (compare_address[34:9]),
        .write_valid_enable (write_valid_enable),
        .write_valid        (write_valid),
        .write_dirty_enable (write_dirty_enable),
        .write_dirty        (write_dirty),
        .write_stamp_enable (write_stamp_enable),
        .write_stamp        (write_stamp),
        .write_lru_enable   (write_lru_enable),
        .write_lru          (write_lru)
    );

    // Compare, cycle 2
    wire [3:0]  lookup_mshr = (lookup_class == CLASS_FILL) ? lookup_fill_mshr : lookup_urgent_mshr;
    wire [25:0] lookup_tag = lookup_address[34:9];
    wire [1:0]  lookup_sector = lookup_address[1:0];
    wire        lookup_ingress = lookup_class == CLASS_INGRESS;
    wire        recent_here = recent_enable & lookup_recent_match;
    wire        landed_here = lookup_landed_enable & lookup_landed_match;
    wire [7:0]  landed_select = {8{landed_here}} & lookup_landed_way;

    wire [207:0] tags;
    wire [31:0]  valid;
    wire [31:0]  dirty;
    wire [255:0] stamps;
    wire [6:0]   lru;
    wire [7:0]   hit;
    wire [7:0]   stamp_stale;

    l2s_tag_rows u_rows (
        .tag_rows            (tag_rows),
        .state_row           (state_row),
        .stamp_rows          (stamp_rows),
        .tag                 (lookup_tag),
        .sector              (lookup_sector),
        .acquire_epoch       (acquire_epoch),
        .acquire_valid       (acquire_valid),
        .floor               (floor),
        .recent_select       ({8{recent_here}} & recent_way_select),
        .recent_lru_here     (recent_here),
        .recent_tag_enable   (recent_tag_enable),
        .recent_tag          (recent_tag),
        .recent_valid_enable (recent_valid_enable),
        .recent_valid        (recent_valid),
        .recent_dirty_enable (recent_dirty_enable),
        .recent_dirty        (recent_dirty),
        .recent_stamp_enable (recent_stamp_enable),
        .recent_stamp        (recent_stamp),
        .recent_lru_enable   (recent_lru_enable),
        .recent_lru          (recent_lru),
        .landed_select       (landed_select),
        .landed_lru_here     (landed_here),
        .landed_tag_enable   (landed_tag_enable),
        .landed_tag          (landed_tag),
        .landed_valid_enable (landed_valid_enable),
        .landed_valid        (landed_valid),
        .landed_dirty_enable (landed_dirty_enable),
        .landed_dirty        (landed_dirty),
        .landed_stamp_enable (landed_stamp_enable),
        .landed_stamp        (landed_stamp),
        .landed_lru_enable   (landed_lru_enable),
        .landed_lru          (landed_lru),
        .tags                (tags),
        .valid               (valid),
        .dirty               (dirty),
        .stamps              (stamps),
        .lru                 (lru),
        .hit                 (hit),
        .stamp_stale         (stamp_stale)
    );

    // per way
    wire [7:0] empty;
    wire [7:0] sector_valid;
    wire [7:0] sector_dirty;
    wire [7:0] sector_stale;
    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_way
            wire [3:0] way_valid = valid[4*column +: 4];
            wire [3:0] way_dirty = dirty[4*column +: 4];
            assign empty[column] = ~(|way_valid);
            assign sector_valid[column] = way_valid[lookup_sector];
            assign sector_dirty[column] = way_dirty[lookup_sector];
            assign sector_stale[column] = sector_valid[column] & ~sector_dirty[column] & stamp_stale[column];
        end
    endgenerate

    // At most one way holds a tag, so the hit way is encoded without priority.
    wire [2:0] hit_way = {hit[4] | hit[5] | hit[6] | hit[7], hit[2] | hit[3] | hit[6] | hit[7], hit[1] | hit[3] | hit[5] | hit[7]};

    wire [7:0] tree_select;
    wire       empty_found;
    wire [2:0] empty_way;
    wire       all_busy;

    l2s_tag_victim u_victim (
        .empty       (empty),
        .busy        (mshr_busy),
        .lru         (lru),
        .tree_select (tree_select),
        .empty_found (empty_found),
        .empty_way   (empty_way),
        .all_busy    (all_busy)
    );

    // Only the tree's choice can need write-backs, since an empty way has no dirty sector, so the
    // row fields are picked by the tree alone and the empty way only overrides the way number.
    reg [2:0]  tree_way;
    reg [25:0] victim_tag;
    reg [3:0]  victim_valid;
    reg [3:0]  victim_dirty;
    always @* begin : p_victim_tag
        integer way;

        tree_way = 3'd0;
        victim_tag = 26'd0;
        victim_valid = 4'd0;
        victim_dirty = 4'd0;
        for (way = 0; way < 8; way = way + 1) begin
            if (tree_select[way]) begin
                tree_way = tree_way | way[2:0];
                victim_tag = victim_tag | tags[26*way +: 26];
                victim_valid = victim_valid | valid[4*way +: 4];
                victim_dirty = victim_dirty | dirty[4*way +: 4];
            end
        end
    end

    wire [2:0] victim = empty_found ? empty_way : tree_way;
    wire [3:0] victim_mask = empty_found ? 4'd0 : (victim_valid & victim_dirty);

    // Way that a walker or sweep step visits
    reg [25:0] step_tag;
    reg [3:0]  step_valid;
    reg [3:0]  step_dirty;
    reg [31:0] step_stamps;
    always @* begin : p_step_tag
        integer way;

        step_tag = 26'd0;
        step_valid = 4'd0;
        step_dirty = 4'd0;
        step_stamps = 32'd0;
        for (way = 0; way < 8; way = way + 1) begin
            if (lookup_way == way[2:0]) begin
                step_tag = step_tag | tags[26*way +: 26];
                step_valid = step_valid | valid[4*way +: 4];
                step_dirty = step_dirty | dirty[4*way +: 4];
                step_stamps = step_stamps | stamps[32*way +: 32];
            end
        end
    end

    // Walker bound check of the visited way. The bound is compared with the stamps as read and as
    // written, and the bypass picks among the results, as for the tag compare.
    reg [31:0] read_step_stamps;
    always @* begin : p_read_step_stamps
        integer way;

        read_step_stamps = 32'd0;
        for (way = 0; way < 8; way = way + 1) begin
            if (lookup_way == way[2:0]) begin
                read_step_stamps = read_step_stamps | stamp_rows[32*way +: 32];
            end
        end
    end

    wire       recent_step = recent_here & recent_way_select[lookup_way];
    wire       landed_step = landed_select[lookup_way];
    wire [3:0] read_bound;
    wire [3:0] recent_bound;
    wire [3:0] landed_bound;
    wire [3:0] step_bound;

    genvar bound_sector;
    generate
        for (bound_sector = 0; bound_sector < 4; bound_sector = bound_sector + 1) begin : g_bound
            l2s_tag_age u_read_age (
                .stamp     (read_step_stamps[8*bound_sector +: 8]),
                .reference (bound),
                .floor     (floor),
                .not_newer (read_bound[bound_sector])
            );

            l2s_tag_age u_recent_age (
                .stamp     (recent_stamp[8*bound_sector +: 8]),
                .reference (bound),
                .floor     (floor),
                .not_newer (recent_bound[bound_sector])
            );

            l2s_tag_age u_landed_age (
                .stamp     (landed_stamp[8*bound_sector +: 8]),
                .reference (bound),
                .floor     (floor),
                .not_newer (landed_bound[bound_sector])
            );

            wire landed_merged = (landed_step & landed_stamp_enable[bound_sector]) ? landed_bound[bound_sector] : read_bound[bound_sector];
            assign step_bound[bound_sector] = (recent_step & recent_stamp_enable[bound_sector]) ? recent_bound[bound_sector] : landed_merged;
        end
    endgenerate

    wire [3:0] walk_mask = step_valid & step_dirty & step_bound;

    // fill in flight on the hit way
    reg [3:0] fill_index;
    always @* begin : p_fill_index
        integer way;

        fill_index = 4'd0;
        for (way = 0; way < 8; way = way + 1) begin
            if (hit[way]) begin
                fill_index = fill_index | mshr_index[4*way +: 4];
            end
        end
    end

    // Compare register, cycle 3
    always @(posedge clk) begin
        if (!reset_n) begin
            compare_valid <= 1'b0;
            compare_killed <= 1'b0;
        end else begin
            compare_valid <= lookup_valid;
            compare_killed <= lookup_killed | (lookup_ingress & rewind);
        end
        compare_class <= lookup_class;
        compare_op <= lookup_op;
        compare_full <= lookup_full;
        compare_address <= lookup_address;
        compare_id <= lookup_id;
        compare_slot <= lookup_slot;
        compare_set <= lookup_set;
        compare_mshr <= lookup_mshr;
        compare_op_address <= read_address;
        compare_op_way <= read_way;
        compare_op_epoch <= read_epoch;
        compare_entry_store <= read_entry_store;
        compare_entry_id <= read_entry_id;
        compare_entry <= lookup_entry;
        compare_fill_slot <= lookup_fill_slot;
        compare_poison <= lookup_poison;
        compare_line_hit <= |hit;
        compare_way <= lookup_ingress ? hit_way : lookup_way;
        compare_sector_valid <= |(hit & sector_valid);
        compare_sector_dirty <= |(hit & sector_dirty);
        compare_sector_stale <= |(hit & sector_stale);
        compare_fill_hit <= |(hit & mshr_fill);
        compare_fill_index <= fill_index;
        compare_fill_stale <= |(hit & mshr_stale);
        compare_all_busy <= all_busy;
        compare_evict_way <= lookup_ingress ? victim : lookup_way;
        compare_evict_tag <= lookup_ingress ? victim_tag : step_tag;
        compare_evict_mask <= victim_mask;
        compare_walk_mask <= walk_mask;
        compare_step_valid <= step_valid;
        compare_step_dirty <= step_dirty;
        compare_step_stamps <= step_stamps;
        compare_writeback_match <= writeback_match;
        compare_writeback_entries <= writeback_entries;
        compare_previous_set <= write_set == lookup_set;
    end

    // Decide, cycle 3
    wire       decide_ingress = compare_class == CLASS_INGRESS;
    wire       is_store = compare_op == OP_STORE;
    wire       full_store = is_store & compare_full;
    wire [3:0] op_index = decide_ingress ? compare_fill_index : compare_mshr;
    wire [1:0] sector_index = decide_ingress ? compare_address[1:0] : compare_op_address[1:0];
    wire [3:0] sector_select = 4'd1 << sector_index;
    wire       op_live = |(mshr_live & (16'd1 << op_index));

    assign write_set = (compare_class == CLASS_FILL) ? compare_op_address[8:2] : compare_set;

    wire line_allocate = decide_ingress & ((compare_op == OP_LOAD) | (compare_op == OP_STORE)) & ~compare_line_hit;
    assign write_way = (compare_class == CLASS_FILL) ? compare_op_way : (line_allocate ? compare_evict_way : compare_way);

    // Sweep checks of the visited way, against the floor and acquire of this cycle
    wire [3:0] step_acquired;
    genvar step_sector;
    generate
        for (step_sector = 0; step_sector < 4; step_sector = step_sector + 1) begin : g_step
            l2s_tag_age u_acquire_age (
                .stamp     (compare_step_stamps[8*step_sector +: 8]),
                .reference (acquire_epoch),
                .floor     (floor),
                .not_newer (step_acquired[step_sector])
            );
        end
    endgenerate

    reg [3:0] sweep_old;
    always @* begin : p_sweep_old
        integer sector;

        for (sector = 0; sector < 4; sector = sector + 1) begin
            sweep_old[sector] = compare_step_valid[sector] & (compare_step_stamps[8*sector+6 +: 2] == floor);
        end
    end

    wire [3:0] sweep_invalid = sweep_old & step_acquired & {4{acquire_valid}};

    reg [3:0] evict_mask;
    always @* begin
        case (compare_class)
            CLASS_INGRESS: evict_mask = compare_evict_mask;
            CLASS_WALK:    evict_mask = compare_walk_mask;
            CLASS_SWEEP:   evict_mask = sweep_old & compare_step_dirty;
            default:       evict_mask = 4'd0;
        endcase
    end

    // Sectors of a walker or sweep step that can be written back now, and those it is done with
    wire [3:0] step_evict = evict_mask & bank_free;
    wire [3:0] step_done = ~(evict_mask & ~bank_free);
    wire       step_complete = &step_done;
    wire [3:0] allocate_mask = decide_ingress ? evict_mask : step_evict;

    // Store buffer entries, four in each bank
    reg  [15:0] buffer_busy;
    wire [3:0]  bank_buffers = buffer_busy[4*sector_index +: 4];
    wire        buffer_free = ~(&bank_buffers);
    reg  [1:0]  buffer_slot;
    always @* begin : p_buffer_slot
        integer slot;

        buffer_slot = 2'd0;
        for (slot = 3; slot >= 0; slot = slot - 1) begin
            if (~bank_buffers[slot]) begin
                buffer_slot = slot[1:0];
            end
        end
    end

    // The operation one ahead wrote in the cycle this one compared, so its write is not in the
    // compare register. A load or store whose sector it wrote, or a line miss in a set it wrote,
    // is replayed, and a walker or sweep step on a way it wrote is tried again. So is a walker step
    // right behind a release, because the bound moved after its compare.
    wire       recent_same_set = recent_enable & compare_previous_set;
    wire       recent_same_way = recent_same_set & (recent_way == compare_way);
    wire [3:0] recent_sector_write = recent_valid_enable | recent_dirty_enable | recent_stamp_enable;
    wire       recent_state_write = recent_tag_enable | (|recent_sector_write);
    wire       hit_hazard = recent_same_way & (recent_tag_enable | recent_sector_write[compare_address[1:0]]);
    wire       lookup_hazard = compare_line_hit ? hit_hazard : recent_same_set;
    wire       step_hazard = (recent_same_way & recent_state_write) | (recent_release & (compare_class == CLASS_WALK));

    // An acquire one ahead has made every clean sector and every fill in flight too old.
    wire sector_fresh = compare_sector_valid & ~compare_sector_stale & ~(recent_acquire & ~compare_sector_dirty);
    wire fill_stale = compare_fill_stale | recent_acquire;

    // LRU touch of the hit way and of the victim
    wire [6:0] touch_hit_mask = 7'd1 | (7'd2 << compare_way[2]) | (7'd8 << compare_way[2:1]);
    wire [6:0] touch_hit_value = {{4{~compare_way[0]}}, {2{~compare_way[1]}}, ~compare_way[2]};
    wire [6:0] touch_victim_mask = 7'd1 | (7'd2 << compare_evict_way[2]) | (7'd8 << compare_evict_way[2:1]);
    wire [6:0] touch_victim_value = {{4{~compare_evict_way[0]}}, {2{~compare_evict_way[1]}}, ~compare_evict_way[2]};

    // Command fields that do not depend on the outcome. The bank valid bits alone say whether a
    // command is sent, so these need no resource check and stay off the decision's long paths.
    wire own_list = compare_class == CLASS_LIST;
    wire command_evicts = line_allocate | (compare_class == CLASS_WALK) | (compare_class == CLASS_SWEEP);
    wire command_mshr = (compare_class == CLASS_FILL) | own_list;

    assign decide_address = command_mshr ? compare_op_address : (command_evicts ? {compare_evict_tag, compare_set, 2'b00} : compare_address);
    assign decide_row = command_mshr ? {compare_op_way, compare_op_address[8:2]} : {write_way, compare_set};
    assign decide_id = own_list ? compare_entry_id : compare_id;

    always @* begin
        case (compare_class)
            CLASS_INGRESS: begin
                if (line_allocate) begin
                    decide_bank_op = BANK_EVICT;
                end else if (compare_line_hit & sector_fresh) begin
                    decide_bank_op = ~is_store ? BANK_READ : (compare_full ? BANK_WRITE : BANK_MERGE);
                end else if (full_store & ~compare_fill_hit) begin
                    decide_bank_op = BANK_WRITE;
                end else begin
                    decide_bank_op = BANK_BUFFER;
                end
            end
            CLASS_FILL: decide_bank_op = BANK_FILL;
            CLASS_LIST: decide_bank_op = BANK_FILLREAD;
            default:    decide_bank_op = BANK_EVICT;
        endcase
    end

    always @* begin
        decide_commit = 1'b0;
        decide_rewind = 1'b0;
        decide_cause = CAUSE_REPLAY;
        decide_argument = 4'd0;
        decide_rsp_return = 1'b1;
        decide_bank_valid = 4'd0;
        decide_data_fill = 1'b0;
        decide_fill_release = 1'b0;
        decide_merge_valid = 4'd0;
        decide_rsp_valid = 1'b0;
        decide_rsp_status = STATUS_OK;
        decide_cfg_valid = 1'b0;
        decide_miss_valid = 1'b0;
        write_tag_enable = 1'b0;
        write_valid_enable = 4'd0;
        write_valid = 4'd0;
        write_dirty_enable = 4'd0;
        write_dirty = 4'd0;
        write_stamp_enable = 4'd0;
        write_stamp = {4{current}};
        write_lru_enable = 7'd0;
        write_lru = touch_hit_value;
        do_allocate = 1'b0;
        do_join = 1'b0;
        do_fill = 1'b0;
        do_list = 1'b0;
        do_evict = 1'b0;
        do_buffer = 1'b0;
        do_acquire = 1'b0;
        do_release = 1'b0;
        do_walk_retry = 1'b0;
        do_sweep_retry = 1'b0;

        if (compare_valid & ~compare_killed) begin
            case (compare_class)
                CLASS_INGRESS: begin
                    case (compare_op)
                        OP_LOAD, OP_STORE: begin
                            if (lookup_hazard) begin
                                decide_rewind = 1'b1;
                            end else if (compare_line_hit & sector_fresh) begin
                                // hit
                                decide_commit = 1'b1;
                                decide_rsp_return = 1'b0;
                                decide_bank_valid = sector_select;
                                write_lru_enable = touch_hit_mask;
                                if (is_store & ~compare_sector_dirty) begin
                                    write_dirty_enable = sector_select;
                                    write_dirty = sector_select;
                                    write_stamp_enable = sector_select;
                                end
                            end else if (compare_line_hit & compare_fill_hit) begin
                                // join the list of the fill in flight
                                decide_argument = compare_fill_index;
                                if (~full_store & fill_stale) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_LANDED;
                                end else if (op_count == 3'd4) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_LANDED;
                                end else if (is_store & op_has_load) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_LANDED;
                                end else if (is_store & ~buffer_free) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_BUFFER;
                                    decide_argument = {2'd0, sector_index};
                                end else begin
                                    decide_commit = 1'b1;
                                    do_join = 1'b1;
                                    do_buffer = is_store;
                                    decide_bank_valid = is_store ? sector_select : 4'd0;
                                end
                            end else if (compare_line_hit & full_store) begin
                                // full-sector store over a missing or aged-out sector
                                decide_commit = 1'b1;
                                decide_rsp_return = 1'b0;
                                decide_bank_valid = sector_select;
                                write_lru_enable = touch_hit_mask;
                                write_valid_enable = sector_select;
                                write_valid = sector_select;
                                write_dirty_enable = sector_select;
                                write_dirty = sector_select;
                                write_stamp_enable = sector_select;
                            end else if (compare_line_hit) begin
                                // sector miss
                                if (compare_writeback_match) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_WRITEBACK;
                                end else if (~free_valid) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_MSHR;
                                end else if (is_store & ~buffer_free) begin
                                    decide_rewind = 1'b1;
                                    decide_cause = CAUSE_BUFFER;
                                    decide_argument = {2'd0, sector_index};
                                end else begin
                                    decide_commit = 1'b1;
                                    do_allocate = 1'b1;
                                    do_buffer = is_store;
                                    decide_miss_valid = 1'b1;
                                    decide_bank_valid = is_store ? sector_select : 4'd0;
                                    write_lru_enable = touch_hit_mask;
                                    write_valid_enable = sector_select;
                                    write_dirty_enable = sector_select;
                                end
                            end else if (compare_all_busy) begin
                                decide_rewind = 1'b1;
                                decide_cause = CAUSE_ANY_FILL;
                            end else if (~evict_room) begin
                                decide_rewind = 1'b1;
                                decide_cause = CAUSE_ROOM;
                                decide_argument = evict_mask;
                            end else begin
                                // Line miss: write back the victim's dirty sectors, take the way
                                // for the new tag and replay the request as a sector miss.
                                decide_rewind = 1'b1;
                                do_evict = |evict_mask;
                                decide_bank_valid = evict_mask;
                                write_tag_enable = 1'b1;
                                write_valid_enable = 4'b1111;
                                write_dirty_enable = 4'b1111;
                                write_lru_enable = touch_victim_mask;
                                write_lru = touch_victim_value;
                            end
                        end

                        OP_ACQUIRE: begin
                            if (wrap) begin
                                decide_rewind = 1'b1;
                                decide_cause = CAUSE_EPOCH;
                            end else begin
                                decide_commit = 1'b1;
                                decide_rsp_return = 1'b0;
                                decide_rsp_valid = 1'b1;
                                do_acquire = 1'b1;
                            end
                        end

                        OP_RELEASE: begin
                            if (store_waiting | wrap | queue_full) begin
                                decide_rewind = 1'b1;
                                decide_cause = CAUSE_RELEASE;
                            end else begin
                                // The credit stays with the release until its acknowledge.
                                decide_commit = 1'b1;
                                decide_rsp_return = 1'b0;
                                do_release = 1'b1;
                            end
                        end

                        OP_CONFIG_READ, OP_CONFIG_WRITE: begin
                            decide_commit = 1'b1;
                            decide_rsp_return = 1'b0;
                            decide_cfg_valid = 1'b1;
                        end

                        default: begin
                            decide_commit = 1'b1;
                            decide_rsp_return = 1'b0;
                            decide_rsp_valid = 1'b1;
                            decide_rsp_status = STATUS_ERROR;
                        end
                    endcase
                end

                CLASS_FILL: begin
                    decide_fill_release = 1'b1;
                    if (op_live) begin
                        do_fill = 1'b1;
                        decide_bank_valid = sector_select;
                        decide_data_fill = 1'b1;
                        decide_merge_valid = op_list_store;
                        write_valid_enable = sector_select;
                        write_valid = sector_select;
                        write_dirty_enable = sector_select;
                        write_dirty = op_has_store ? sector_select : 4'd0;
                        write_stamp_enable = sector_select;
                        write_stamp = op_has_store ? {4{op_store_epoch}} : {4{compare_op_epoch}};
                    end
                end

                CLASS_LIST: begin
                    do_list = 1'b1;
                    decide_rsp_return = 1'b0;
                    if (compare_entry_store) begin
                        decide_rsp_valid = 1'b1;
                        decide_rsp_status = op_poisoned ? STATUS_UNCORRECTABLE : STATUS_OK;
                    end else begin
                        decide_bank_valid = sector_select;
                    end
                end

                // A step writes back the sectors whose banks have a free write-back entry, so
                // that entries are used as soon as they free up rather than four at a time. A
                // step that leaves sectors behind, or that conflicts with the operation one
                // ahead, puts its way back for another visit.
                CLASS_WALK: begin
                    if (walk_running & step_hazard) begin
                        do_walk_retry = 1'b1;
                    end else if (walk_running) begin
                        do_walk_retry = ~step_complete;
                        do_evict = |step_evict;
                        decide_bank_valid = step_evict;
                        write_dirty_enable = step_evict;
                    end
                end

                CLASS_SWEEP: begin
                    if (sweep_visit & step_hazard) begin
                        do_sweep_retry = 1'b1;
                    end else if (sweep_visit) begin
                        do_sweep_retry = ~step_complete;
                        do_evict = |step_evict;
                        decide_bank_valid = step_evict;
                        write_valid_enable = sweep_invalid & step_done;
                        write_dirty_enable = sweep_old & step_done;
                        write_stamp_enable = sweep_old & ~sweep_invalid & step_done;
                        write_stamp = {4{floor + 2'd1, 6'b0}};
                    end
                end

                default: begin
                end
            endcase
        end
    end

    wire write_any = write_tag_enable | (|write_valid_enable) | (|write_dirty_enable) | (|write_stamp_enable) | (|write_lru_enable);

    // MSHRs
    l2s_tag_mshr u_mshr (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .issue_set         (iss_addr[8:2]),
        .look_sector       (lookup_sector),
        .look_fill         (mshr_fill),
        .look_index        (mshr_index),
        .look_stale        (mshr_stale),
        .look_busy         (mshr_busy),
        .read_index        (lookup_mshr),
        .read_entry        (lookup_entry),
        .read_address      (read_address),
        .read_way          (read_way),
        .read_epoch        (read_epoch),
        .read_entry_store  (read_entry_store),
        .read_entry_id     (read_entry_id),
        .op_index          (op_index),
        .op_entry          (compare_entry),
        .op_store_epoch    (op_store_epoch),
        .op_count          (op_count),
        .op_has_load       (op_has_load),
        .op_has_store      (op_has_store),
        .op_poisoned       (op_poisoned),
        .op_list_store     (op_list_store),
        .op_list_slot      (op_list_slot),
        .allocate          (do_allocate),
        .allocate_address  (compare_address),
        .allocate_way      (compare_way),
        .attach            (do_join),
        .fill              (do_fill),
        .fill_poison       (compare_poison),
        .list_step         (do_list),
        .request_store     (is_store),
        .request_id        (compare_id),
        .request_slot      (buffer_slot),
        .epoch_now         (current),
        .acquire           (do_acquire),
        .acquire_drop      (acquire_drop),
        .free_valid        (free_valid),
        .free_index        (free_index),
        .live              (mshr_live),
        .store_waiting     (store_waiting),
        .floor             (floor),
        .old_epoch_pending (old_epoch_pending),
        .advance           (lookup_list),
        .advance_index     (lookup_urgent_mshr),
        .urgent_any        (urgent_any),
        .claim_urgent      (claim_urgent_q),
        .urgent_index      (urgent_index),
        .urgent_entry      (urgent_entry)
    );

    // Write-back table
    l2s_tag_wbtable u_wbtable (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .sent_valid    (wb_sent_valid),
        .sent_entry    (wb_sent_entry),
        .look_address  (lookup_address),
        .look_match    (writeback_match),
        .look_entries  (writeback_entries),
        .evict_mask    (allocate_mask),
        .evict_room    (evict_room),
        .evict_entries (evict_entries),
        .evict         (do_evict),
        .evict_line    ({compare_evict_tag, compare_set}),
        .bank_free     (bank_free),
        .valid_entries (writeback_valid),
        .sent_entries  (writeback_sent)
    );

    // Epoch unit
    wire [7:0] status_current;
    wire [7:0] status_floor;
    wire [7:0] status_release;
    wire [7:0] status_acquire;
    wire status_acquire_valid;
    wire walk_status;
    wire sweep_status;
    wire ack_valid;
    wire [13:0] ack_id;

    l2s_tag_epoch u_epoch (
        .clk               (clk),
        .rst_n             (reset_n),
        .acquire_commit    (do_acquire),
        .release_commit    (do_release),
        .release_id        (compare_id),
        .walk_advance      (lookup_walk & ~lookup_step_retry),
        .walk_consume      (lookup_walk & lookup_step_retry),
        .walk_in_flight    (lookup_walk | (compare_valid & (compare_class == CLASS_WALK))),
        .walk_retry        (do_walk_retry),
        .sweep_advance     (lookup_sweep & ~lookup_step_retry),
        .sweep_consume     (lookup_sweep & lookup_step_retry),
        .sweep_in_flight   (lookup_sweep | (compare_valid & (compare_class == CLASS_SWEEP))),
        .sweep_retry       (do_sweep_retry),
        .retry_position    ({compare_set, compare_way}),
        .writeback_valid   (writeback_valid),
        .writeback_sent    (writeback_sent),
        .old_epoch_pending (old_epoch_pending),
        .current           (current),
        .floor             (floor),
        .acquire_epoch     (acquire_epoch),
        .acquire_valid     (acquire_valid),
        .bound             (bound),
        .wrap              (wrap),
        .queue_full        (queue_full),
        .acquire_drop      (acquire_drop),
        .walk_running      (walk_running),
        .walk_position     (walk_position),
        .walk_position_retry  (walk_position_retry),
        .walk_position_valid  (walk_position_valid),
        .sweep_visit       (sweep_visit),
        .sweep_position    (sweep_position),
        .sweep_position_retry (sweep_position_retry),
        .sweep_position_valid (sweep_position_valid),
        .status_current       (status_current),
        .status_floor         (status_floor),
        .status_release       (status_release),
        .status_acquire       (status_acquire),
        .status_acquire_valid (status_acquire_valid),
        .walk_status       (walk_status),
        .sweep_status      (sweep_status),
        .ack_valid         (ack_valid),
        .ack_id            (ack_id)
    );

    // Store buffer bookkeeping: taken by a BUFFER, given back by the fill that merges it
    reg [15:0] buffer_release;
    always @* begin : p_buffer_release
        integer entry;

        buffer_release = 16'd0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (do_fill & op_list_store[entry]) begin
                buffer_release[{sector_index, op_list_slot[2*entry +: 2]}] = 1'b1;
            end
        end
    end

    wire [15:0] buffer_take = do_buffer ? (16'd1 << {sector_index, buffer_slot}) : 16'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_busy <= 16'd0;
        end else begin
            buffer_busy <= (buffer_busy | buffer_take) & ~buffer_release;
        end
    end

    // Stall, held from the rewind until its cause has cleared
    reg       stall_q;
    reg [3:0] cause_q;
    reg [3:0] argument_q;
    reg [11:0] writebacks_q;   // write-back entries that a write-back stall waits on
    reg       cause_clear;
    always @* begin
        case (cause_q)
            CAUSE_LANDED:    cause_clear = ~mshr_live[argument_q];
            CAUSE_ANY_FILL:  cause_clear = do_fill;
            CAUSE_MSHR:      cause_clear = free_valid;
            CAUSE_BUFFER:    cause_clear = ~(&buffer_busy[4*argument_q[1:0] +: 4]);
            CAUSE_WRITEBACK: cause_clear = ~|(writebacks_q & writeback_valid);
            CAUSE_ROOM:      cause_clear = &(bank_free | ~argument_q);
            CAUSE_EPOCH:     cause_clear = ~wrap;
            CAUSE_RELEASE:   cause_clear = ~(store_waiting | wrap | queue_full);
            default:         cause_clear = 1'b1;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stall_q <= 1'b0;
        end else if (decide_rewind) begin
            stall_q <= 1'b1;
        end else if (cause_clear) begin
            stall_q <= 1'b0;
        end
        if (decide_rewind) begin
            cause_q <= decide_cause;
            argument_q <= decide_argument;
        end
        // An entry that leaves is dropped from the mask, so an entry taken again at once by another
        // sector's write-back does not hold the stall.
        if (decide_rewind) begin
            writebacks_q <= compare_writeback_entries & ~writeback_sent;
        end else begin
            writebacks_q <= writebacks_q & ~writeback_sent;
        end
    end

    // Normal claim for walker and sweep steps
    reg  claim_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            claim_q <= 1'b0;
        end else begin
            claim_q <= ready_q & (sweep_ready | walk_ready) & (|bank_free);
        end
    end

    // Decision register, cycle 4
    reg        dec_valid_q;
    reg [1:0]  dec_source_q;
    reg [2:0]  dec_slot_q;
    reg        dec_commit_q;
    reg        dec_rewind_q;
    reg        dec_rsp_return_q;
    reg [3:0]  dec_bank_return_q;
    reg [3:0]  dec_bank_valid_q;
    reg [2:0]  dec_bank_op_q;
    reg [9:0]  dec_row_q;
    reg [34:0] dec_addr_q;
    reg [13:0] dec_id_q;
    reg        dec_data_fill_q;
    reg [1:0]  dec_fill_slot_q;
    reg        dec_fill_release_q;
    reg [1:0]  dec_sbuf_slot_q;
    reg [3:0]  dec_merge_valid_q;
    reg [7:0]  dec_merge_slot_q;
    reg        dec_poison_q;
    reg [15:0] dec_wb_entry_q;
    reg        dec_rsp_valid_q;
    reg [1:0]  dec_rsp_status_q;
    reg        dec_cfg_valid_q;
    reg        dec_cfg_write_q;
    reg        dec_miss_valid_q;
    reg [3:0]  dec_miss_mshr_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            dec_valid_q <= 1'b0;
            dec_commit_q <= 1'b0;
            dec_rewind_q <= 1'b0;
            dec_rsp_return_q <= 1'b0;
            dec_bank_return_q <= 4'd0;
            dec_bank_valid_q <= 4'd0;
            dec_data_fill_q <= 1'b0;
            dec_fill_release_q <= 1'b0;
            dec_merge_valid_q <= 4'd0;
            dec_rsp_valid_q <= 1'b0;
            dec_cfg_valid_q <= 1'b0;
            dec_miss_valid_q <= 1'b0;
            recent_enable <= 1'b0;
            recent_acquire <= 1'b0;
            recent_release <= 1'b0;
        end else begin
            dec_valid_q <= compare_valid;
            dec_commit_q <= decide_commit;
            dec_rewind_q <= decide_rewind;
            dec_rsp_return_q <= compare_valid & decide_rsp_return;
            dec_bank_return_q <= compare_valid ? ~decide_bank_valid : 4'd0;
            dec_bank_valid_q <= decide_bank_valid;
            dec_data_fill_q <= decide_data_fill;
            dec_fill_release_q <= decide_fill_release;
            dec_merge_valid_q <= decide_merge_valid;
            dec_rsp_valid_q <= decide_rsp_valid;
            dec_cfg_valid_q <= decide_cfg_valid;
            dec_miss_valid_q <= decide_miss_valid;
            recent_enable <= write_any;
            recent_acquire <= do_acquire;
            recent_release <= do_release;
        end
        dec_source_q <= decide_ingress ? 2'd0 : ((compare_class == CLASS_FILL) ? 2'd1 : 2'd2);
        dec_slot_q <= compare_slot;
        dec_bank_op_q <= decide_bank_op;
        dec_row_q <= decide_row;
        dec_addr_q <= decide_address;
        dec_id_q <= decide_id;
        dec_fill_slot_q <= compare_fill_slot;
        dec_sbuf_slot_q <= buffer_slot;
        dec_merge_slot_q <= op_list_slot;
        dec_poison_q <= compare_poison;
        dec_wb_entry_q <= evict_entries;
        dec_rsp_status_q <= decide_rsp_status;
        dec_cfg_write_q <= compare_op == OP_CONFIG_WRITE;
        dec_miss_mshr_q <= free_index;
        recent_set <= write_set;
        recent_way <= write_way;
        recent_way_select <= 8'd1 << write_way;
        recent_tag_enable <= write_tag_enable;
        recent_tag <= compare_address[34:9];
        recent_valid_enable <= write_valid_enable;
        recent_valid <= write_valid;
        recent_dirty_enable <= write_dirty_enable;
        recent_dirty <= write_dirty;
        recent_stamp_enable <= write_stamp_enable;
        recent_stamp <= write_stamp;
        recent_lru_enable <= write_lru_enable;
        recent_lru <= write_lru;
    end

    // The write that lands at the end of cycle 4 is kept one more cycle for the bypass.
    always @(posedge clk) begin
        landed_tag_enable <= recent_tag_enable;
        landed_tag <= recent_tag;
        landed_valid_enable <= recent_valid_enable;
        landed_valid <= recent_valid;
        landed_dirty_enable <= recent_dirty_enable;
        landed_dirty <= recent_dirty;
        landed_stamp_enable <= recent_stamp_enable;
        landed_stamp <= recent_stamp;
        landed_lru_enable <= recent_lru_enable;
        landed_lru <= recent_lru;
    end

    // Outputs
    wire unused_scan = ^scan_in;

    assign scan_out = 6'b0;
    assign claim = claim_q;
    assign claim_urgent = claim_urgent_q;
    assign stall = stall_q;
    assign ready = ready_q;

    assign dec_valid = dec_valid_q;
    assign dec_source = dec_source_q;
    assign dec_slot = dec_slot_q;
    assign dec_commit = dec_commit_q;
    assign dec_rewind = dec_rewind_q;
    assign dec_rsp_return = dec_rsp_return_q;
    assign dec_bank_return = dec_bank_return_q;
    assign dec_bank_valid = dec_bank_valid_q;
    assign dec_bank_op = dec_bank_op_q;
    assign dec_row = dec_row_q;
    assign dec_addr = dec_addr_q;
    assign dec_id = dec_id_q;
    assign dec_data_fill = dec_data_fill_q;
    assign dec_fill_slot = dec_fill_slot_q;
    assign dec_fill_release = dec_fill_release_q;
    assign dec_sbuf_slot = dec_sbuf_slot_q;
    assign dec_merge_valid = dec_merge_valid_q;
    assign dec_merge_slot = dec_merge_slot_q;
    assign dec_poison = dec_poison_q;
    assign dec_wb_entry = dec_wb_entry_q;
    assign dec_rsp_valid = dec_rsp_valid_q;
    assign dec_rsp_status = dec_rsp_status_q;
    assign dec_cfg_valid = dec_cfg_valid_q;
    assign dec_cfg_write = dec_cfg_write_q;
    assign dec_miss_valid = dec_miss_valid_q;
    assign dec_miss_mshr = dec_miss_mshr_q;

    assign rel_ack_valid = ack_valid;
    assign rel_ack_id = ack_id;

    assign epoch_current = status_current;
    assign epoch_floor = status_floor;
    assign epoch_release = status_release;
    assign epoch_acquire = status_acquire;
    assign epoch_acquire_valid = status_acquire_valid;
    assign walk_active = walk_status;
    assign sweep_active = sweep_status;

endmodule
