// Sixteen miss status holding registers, each with a list of up to four requests waiting on its fill
module l2s_tag_mshr (
    input             clk,
    input             rst_n,
    input             scan_en,

    // set of the ingress request in cycle 1, then the lookup in the compare stage with one result
    // per way of the set
    input      [6:0]  issue_set,
    input      [1:0]  look_sector,
    output reg [7:0]  look_fill,
    output reg [31:0] look_index,
    output reg [7:0]  look_stale,
    output reg [7:0]  look_busy,

    // The register of a fill or list step, read in the compare stage. These fields do not change
    // while the fill or its list is in the pipeline.
    input      [3:0]  read_index,
    input      [1:0]  read_entry,
    output reg [34:0] read_address,
    output reg [2:0]  read_way,
    output reg [7:0]  read_epoch,
    output            read_entry_store,
    output     [13:0] read_entry_id,

    // the register named by the operation in the decision stage
    input      [3:0]  op_index,
    input      [1:0]  op_entry,
    output reg [7:0]  op_store_epoch,
    output reg [2:0]  op_count,
    output            op_has_load,
    output            op_has_store,
    output            op_poisoned,
    output reg [3:0]  op_list_store,
    output reg [7:0]  op_list_slot,

    // updates from the decision stage
    input             allocate,
    input      [34:0] allocate_address,
    input      [2:0]  allocate_way,
    input             attach,
    input             fill,
    input             fill_poison,
    input             list_step,
    input             request_store,
    input      [13:0] request_id,
    input      [1:0]  request_slot,
    input      [7:0]  epoch_now,
    input             acquire,
    input             acquire_drop,

    // status
    output reg        free_valid,
    output reg [3:0]  free_index,
    output     [15:0] live,
    output            store_waiting,
    input      [1:0]  floor,
    output            old_epoch_pending,

    // waiting lists going down the pipeline, advanced by a list step in the lookup stage
    input             advance,
    input      [3:0]  advance_index,
    output            claim_urgent,
    output            urgent_any,
    output reg [3:0]  urgent_index,
    output reg [1:0]  urgent_entry
);

    reg  [15:0] allocated;
    reg  [15:0] draining;
    reg  [15:0] stale;
    reg  [15:0] has_load;
    reg  [15:0] has_store;
    reg  [15:0] poisoned;
    reg  [47:0] counts;
    reg  [47:0] heads;
    reg  [127:0] store_epochs;
    reg         claim_urgent_q;

    wire [559:0] addresses;
    wire [47:0]  ways;
    wire [127:0] epochs;
    wire [63:0]  entry_stores;
    wire [895:0] entry_ids;
    wire [127:0] entry_slots;

    assign live = allocated & ~draining;

    // free register
    always @* begin : p_free_valid
        integer index;

        free_valid = 1'b0;
        free_index = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (~allocated[index]) begin
                free_valid = 1'b1;
                free_index = index[3:0];
            end
        end
    end

    // Lists with entries still to send down the pipeline. A list step granted in the last cycle
    // is in the lookup stage and counts as sent.
    wire [15:0] advance_select = advance ? (16'd1 << advance_index) : 16'd0;
    reg  [47:0] effective_heads;
    reg  [15:0] pending;
    always @* begin : p_pending
        integer index;

        for (index = 0; index < 16; index = index + 1) begin
            effective_heads[3*index +: 3] = heads[3*index +: 3] + {2'd0, advance_select[index]};
            pending[index] = draining[index] & (effective_heads[3*index +: 3] != counts[3*index +: 3]);
        end
    end

    assign urgent_any = |pending;

    always @* begin : p_urgent_index
        integer index;

        urgent_index = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (pending[index]) begin
                urgent_index = index[3:0];
            end
        end
    end

    // selects
    wire [15:0] op_select = 16'd1 << op_index;
    wire [15:0] allocate_select = allocate ? (16'd1 << free_index) : 16'd0;
    wire [15:0] attach_select = attach ? op_select : 16'd0;
    wire [15:0] fill_select = fill ? op_select : 16'd0;
    wire        last_entry = ({1'b0, op_entry} + 3'd1) == op_count;
    wire [15:0] retire_select = (list_step & last_entry) ? op_select : 16'd0;

    // control state
    reg  [15:0] allocated_next;
    reg  [15:0] draining_next;
    reg  [15:0] stale_next;
    reg  [15:0] has_load_next;
    reg  [15:0] has_store_next;
    reg  [15:0] poisoned_next;
    reg  [47:0] counts_next;
    reg  [47:0] heads_next;
    reg  [127:0] store_epochs_next;

    always @* begin : p_allocated_next
        integer index;

        allocated_next = (allocated | allocate_select) & ~retire_select;
        draining_next = (draining | fill_select) & ~retire_select;
        has_load_next = has_load;
        has_store_next = has_store;
        poisoned_next = poisoned;
        counts_next = counts;
        heads_next = effective_heads;
        store_epochs_next = store_epochs;

        // An acquire makes every fill in flight too old, since its read left before it.
        if (acquire) begin
            stale_next = allocated;
        end else if (acquire_drop) begin
            stale_next = 16'd0;
        end else begin
            stale_next = stale & ~allocate_select;
        end

        for (index = 0; index < 16; index = index + 1) begin
            if (allocate_select[index]) begin
                counts_next[3*index +: 3] = 3'd1;
                heads_next[3*index +: 3] = 3'd0;
                has_load_next[index] = ~request_store;
                has_store_next[index] = request_store;
                poisoned_next[index] = 1'b0;
                store_epochs_next[8*index +: 8] = epoch_now;
            end

            if (attach_select[index]) begin
                counts_next[3*index +: 3] = counts[3*index +: 3] + 3'd1;
                has_load_next[index] = has_load[index] | ~request_store;
                has_store_next[index] = has_store[index] | request_store;
                if (request_store & ~has_store[index]) begin
                    store_epochs_next[8*index +: 8] = epoch_now;
                end
            end

            if (fill_select[index]) begin
                poisoned_next[index] = fill_poison;
            end
        end
    end

    // A grant in this cycle is seen only a cycle later, from the lookup register, so the claim
    // stays up one cycle after a list's last step and the issue mux may grant one step too many.
    // That step finds no list and goes down the pipeline empty.
    reg [15:0] pending_next;
    always @* begin : p_pending_next
        integer index;

        for (index = 0; index < 16; index = index + 1) begin
            pending_next[index] = ~retire_select[index] & (fill_select[index] | pending[index]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= 16'd0;
            draining <= 16'd0;
            stale <= 16'd0;
            has_load <= 16'd0;
            has_store <= 16'd0;
            poisoned <= 16'd0;
            counts <= 48'd0;
            heads <= 48'd0;
            claim_urgent_q <= 1'b0;
        end else begin
            allocated <= allocated_next;
            draining <= draining_next;
            stale <= stale_next;
            has_load <= has_load_next;
            has_store <= has_store_next;
            poisoned <= poisoned_next;
            counts <= counts_next;
            heads <= heads_next;
            claim_urgent_q <= |pending_next;
        end
        store_epochs <= store_epochs_next;
    end

    assign claim_urgent = claim_urgent_q;

    // Address, way and epoch are written at allocation, list entries at allocation or join.
    genvar mshr;
    genvar entry;
    generate
        for (mshr = 0; mshr < 16; mshr = mshr + 1) begin : g_mshr
            wire line_clock;
            reg [34:0] address;
            reg [2:0]  way;
            reg [7:0]  epoch;

            clock_gate u_line_gate (
                .clk       (clk),
                .enable    (allocate_select[mshr]),
                .scan_en   (scan_en),
                .gated_clk (line_clock)
            );

            always @(posedge line_clock) begin
                address <= allocate_address;
                way <= allocate_way;
                epoch <= epoch_now;
            end

            assign addresses[35*mshr +: 35] = address;
            assign ways[3*mshr +: 3] = way;
            assign epochs[8*mshr +: 8] = epoch;

            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                wire entry_write = (allocate_select[mshr] & (entry == 0)) | (attach_select[mshr] & (counts[3*mshr +: 3] == entry));
                wire entry_clock;
                reg store;
                reg [13:0] id;
                reg [1:0] slot;

                clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (entry_write),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clock)
                );

                always @(posedge entry_clock) begin
                    store <= request_store;
                    id <= request_id;
                    slot <= request_slot;
                end

                assign entry_stores[4*mshr+entry] = store;
                assign entry_ids[14*(4*mshr+entry) +: 14] = id;
                assign entry_slots[2*(4*mshr+entry) +: 2] = slot;
            end
        end
    endgenerate

    // Compare-stage read
    wire [15:0] read_select = 16'd1 << read_index;
    reg  [3:0]  read_stores;
    reg  [55:0] read_ids;

    always @* begin : p_read_address
        integer index;

        read_address = 35'd0;
        read_way = 3'd0;
        read_epoch = 8'd0;
        read_stores = 4'd0;
        read_ids = 56'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (read_select[index]) begin
                read_address = read_address | addresses[35*index +: 35];
                read_way = read_way | ways[3*index +: 3];
                read_epoch = read_epoch | epochs[8*index +: 8];
                read_stores = read_stores | entry_stores[4*index +: 4];
                read_ids = read_ids | entry_ids[56*index +: 56];
            end
        end
    end

    assign read_entry_store = read_stores[read_entry];
    assign read_entry_id = read_ids[14*read_entry +: 14];

    // Decision-stage read
    assign op_has_load = |(has_load & op_select);
    assign op_has_store = |(has_store & op_select);
    assign op_poisoned = |(poisoned & op_select);

    reg [3:0] list_stores;
    reg [7:0] list_slots;

    always @* begin : p_op_store_epoch
        integer index;

        op_store_epoch = 8'd0;
        op_count = 3'd0;
        list_stores = 4'd0;
        list_slots = 8'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (op_select[index]) begin
                op_store_epoch = op_store_epoch | store_epochs[8*index +: 8];
                op_count = op_count | counts[3*index +: 3];
                list_stores = list_stores | entry_stores[4*index +: 4];
                list_slots = list_slots | entry_slots[8*index +: 8];
            end
        end
    end

    // Entries past the count were never written
    always @* begin : p_op_list_store
        integer position;

        op_list_store = 4'd0;
        op_list_slot = 8'd0;
        for (position = 0; position < 4; position = position + 1) begin
            if (position < op_count) begin
                op_list_store[position] = list_stores[position];
                op_list_slot[2*position +: 2] = list_slots[2*position +: 2];
            end
        end
    end

    // Head entry of the first list with entries left
    always @* begin : p_urgent_entry
        integer index;

        urgent_entry = 2'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (urgent_index == index[3:0]) begin
                urgent_entry = effective_heads[3*index +: 2];
            end
        end
    end

    // The set compare is made in cycle 1 against the issued address, so that the compare stage
    // only combines registers. A register allocated at the same edge is compared against the set
    // it was allocated for.
    reg [15:0] set_match;
    reg        new_set_match;
    reg [15:0] just_allocated;
    always @(posedge clk) begin : p_set_match
        integer index;

        for (index = 0; index < 16; index = index + 1) begin
            set_match[index] <= addresses[35*index+2 +: 7] == issue_set;
        end
        new_set_match <= allocate_address[8:2] == issue_set;
        just_allocated <= allocate_select;
    end

    // Lookup by set and sector. A draining register no longer holds its sector.
    reg [15:0] same_set;
    reg [15:0] same_sector;
    always @* begin : p_look_fill
        integer index;
        integer position;

        look_fill = 8'd0;
        look_index = 32'd0;
        look_stale = 8'd0;
        look_busy = 8'd0;
        for (index = 0; index < 16; index = index + 1) begin
            same_set[index] = live[index] & (just_allocated[index] ? new_set_match : set_match[index]);
            same_sector[index] = same_set[index] & (addresses[35*index +: 2] == look_sector);
            for (position = 0; position < 8; position = position + 1) begin
                if (ways[3*index +: 3] == position[2:0]) begin
                    look_busy[position] = look_busy[position] | same_set[index];
                    look_fill[position] = look_fill[position] | same_sector[index];
                    look_stale[position] = look_stale[position] | (same_sector[index] & stale[index]);
                    if (same_sector[index]) begin
                        look_index[4*position +: 4] = look_index[4*position +: 4] | index[3:0];
                    end
                end
            end
        end
    end

    assign store_waiting = |(live & has_store);

    reg [15:0] old_epoch;
    always @* begin : p_old_epoch
        integer index;

        for (index = 0; index < 16; index = index + 1) begin
            old_epoch[index] = live[index] & (epochs[8*index+6 +: 2] == floor);
        end
    end

    assign old_epoch_pending = |old_epoch;

endmodule
