// Memory port. Miss reads wait in a queue of MSHR numbers, and each MSHR's
// sector address is kept until its fill returns. Write-backs land in the buffer
// entry named by out_wb_entry, each bank in its own three entries. One request
// leaves a cycle while a memory credit is held, alternating between reads and
// write-backs.
// Fills of the current generation are kept in a four-entry fill buffer and
// offered to the issue mux in arrival order.
module l2s_mem_port (
    input           clk,
    input           rst_n,
    input           scan_en,
    input           link_up,

    // misses from the decision
    input           dec_miss_valid,
    input  [3:0]    dec_miss_mshr,
    input  [34:0]   dec_addr,

    // bank output buses, cycle 9
    input  [3:0]    bank_valid,
    input  [3:0]    bank_dest,
    input  [7:0]    bank_status,
    input  [1023:0] bank_data,
    input  [139:0]  bank_addr,
    input  [15:0]   bank_wb_entry,

    // memory link
    output          mem_req_valid,
    output          mem_req_write,
    output [4:0]    mem_req_id,
    output [34:0]   mem_req_addr,
    output          mem_req_poison,
    output [255:0]  mem_req_data,
    input           mem_req_credit,
    input           mem_rsp_valid,
    input  [4:0]    mem_rsp_id,
    input           mem_rsp_poison,
    input  [255:0]  mem_rsp_data,

    // write-backs sent, to the tag
    output          wb_sent_valid,
    output [3:0]    wb_sent_entry,

    // fills, to the issue mux and S1
    output          fill_valid,
    output [34:0]   fill_addr,
    output [3:0]    fill_mshr,
    output [1:0]    fill_slot,
    output          fill_poison,
    input           take_fill,
    input           dec_fill_release,
    input  [1:0]    dec_fill_slot,
    output [255:0]  fill_data,
    output          fill_drop
);

    // Generation
    // The generation bit has no reset and flips on the first cycle of every
    // reset, so fills of reads sent before the reset can be told apart. It is
    // unknown at power-up.
    reg generation;
    reg reset_last;

    always @(posedge clk) begin
        reset_last <= rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n && reset_last) begin
            generation <= ~generation;
        end
    end

    // Memory credits
    reg       credit_pulse;
    reg [7:0] credits;    // up to 255, the interface's maximum
    wire      send;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= mem_req_credit & link_up;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !link_up) begin
            credits <= 8'd0;
        end else begin
            credits <= credits + {7'd0, credit_pulse} - {7'd0, send};
        end
    end

    // MSHR addresses
    wire [34:0] mshr_addr [0:15];

    genvar mshr;
    generate
        for (mshr = 0; mshr < 16; mshr = mshr + 1) begin : g_mshr
            wire mshr_clk;
            reg [34:0] addr;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (dec_miss_valid & (dec_miss_mshr == mshr)),
                .scan_en   (scan_en),
                .gated_clk (mshr_clk)
            );

            always @(posedge mshr_clk) begin
                addr <= dec_addr;
            end

            assign mshr_addr[mshr] = addr;
        end
    endgenerate

    // Read queue
    reg [3:0] read_queue [0:15];
    reg [3:0] read_head;
    reg [3:0] read_tail;
    reg [4:0] read_count;
    wire      send_read;

    always @(posedge clk) begin
        if (dec_miss_valid) begin
            read_queue[read_tail] <= dec_miss_mshr;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_head <= 4'd0;
            read_tail <= 4'd0;
            read_count <= 5'd0;
        end else begin
            read_head <= read_head + {3'd0, send_read};
            read_tail <= read_tail + {3'd0, dec_miss_valid};
            read_count <= read_count + {4'd0, dec_miss_valid} - {4'd0, send_read};
        end
    end

    wire [3:0] read_mshr = read_queue[read_head];

    // Write-back buffer
    // Entries 3b to 3b+2 belong to bank b, so each entry is written from its
    // own bank's bus without a mux.
    wire [11:0]  wb_write;
    wire [255:0] wb_data [0:11];
    wire [34:0]  wb_addr [0:11];
    wire [11:0]  wb_poison;
    reg  [11:0]  wb_waiting;
    wire [11:0]  wb_eligible;
    reg  [11:0]  wb_pick;
    reg  [11:0]  wb_next;
    reg  [3:0]   wb_next_index;
    reg          wb_next_valid;
    wire         wb_load_next;
    wire         wb_move;

    genvar entry;
    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : g_wb
            localparam BANK = entry / 3;
            wire entry_clk;
            reg [255:0] data;
            reg [34:0] addr;
            reg poison;

            assign wb_write[entry] = bank_valid[BANK] & bank_dest[BANK] & (bank_wb_entry[4*BANK+3:4*BANK] == entry);

            clock_gate u_gate (
                .clk       (clk),
                .enable    (wb_write[entry]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= bank_data[256*BANK+255:256*BANK];
                addr <= bank_addr[35*BANK+34:35*BANK];
                poison <= bank_status[2*BANK+1:2*BANK] == 2'd2;
            end

            assign wb_data[entry] = data;
            assign wb_addr[entry] = addr;
            assign wb_poison[entry] = poison;

            always @(posedge clk) begin
                if (!rst_n) begin
                    wb_waiting[entry] <= 1'b0;
                end else if (wb_write[entry]) begin
                    wb_waiting[entry] <= 1'b1;
                end else if (wb_load_next && wb_pick[entry]) begin
                    wb_waiting[entry] <= 1'b0;
                end
            end

            // Two write-backs of one sector come from one bank, so each bank's
            // entries leave in the order they arrived. ahead marks the bank's
            // entries that arrived earlier and have not left yet.
            wire [2:0] bank_waiting = wb_waiting[3*BANK+2:3*BANK];
            wire [2:0] bank_leaving = wb_load_next ? wb_pick[3*BANK+2:3*BANK] : 3'd0;
            reg  [2:0] ahead;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ahead <= 3'd0;
                end else if (wb_write[entry]) begin
                    ahead <= bank_waiting & ~bank_leaving;
                end else begin
                    ahead <= ahead & ~bank_leaving;
                end
            end

            assign wb_eligible[entry] = wb_waiting[entry] & ~|ahead;
        end
    endgenerate

    // Write-back round robin
    // A waiting entry goes through two registers on its way out. wb_next holds
    // the one picked, one-hot because it selects every bit of the 12-way mux
    // into the send stage, and the send stage feeds the request register
    // through a two-way mux. An entry stops waiting once it is picked, so the
    // pick never looks at the heavily loaded wb_next flops.
    reg  [3:0] wb_pointer;
    reg  [3:0] wb_pick_index;
    integer index;
    integer move_index;
    integer free_index;

    always @(*) begin
        wb_pick = 12'd0;
        wb_pick_index = 4'd0;
        for (index = 11; index >= 0; index = index - 1) begin
            if (wb_eligible[index]) begin
                wb_pick = 12'd1 << index;
                wb_pick_index = index[3:0];
            end
        end
        for (index = 11; index >= 0; index = index - 1) begin
            if (wb_eligible[index] && index[3:0] >= wb_pointer) begin
                wb_pick = 12'd1 << index;
                wb_pick_index = index[3:0];
            end
        end
    end

    assign wb_load_next = ~wb_next_valid | wb_move;

    always @(posedge clk) begin
        if (!rst_n) begin
            wb_pointer <= 4'd0;
            wb_next <= 12'd0;
            wb_next_index <= 4'd0;
            wb_next_valid <= 1'b0;
        end else if (wb_load_next) begin
            wb_next <= wb_pick;
            wb_next_index <= wb_pick_index;
            wb_next_valid <= |wb_waiting;
            if (|wb_waiting) begin
                wb_pointer <= (wb_pick_index == 4'd11) ? 4'd0 : wb_pick_index + 4'd1;
            end
        end
    end

    // Send stage
    wire         send_wb;
    wire         stage_clk;
    reg          stage_valid;
    reg  [255:0] stage_data;
    reg  [34:0]  stage_addr;
    reg          stage_poison;
    reg  [3:0]   stage_entry;
    reg  [255:0] move_data;
    reg  [34:0]  move_addr;
    reg          move_poison;

    assign wb_move = wb_next_valid & (~stage_valid | send_wb);

    always @(*) begin
        move_data = 256'd0;
        move_addr = 35'd0;
        move_poison = 1'b0;
        for (move_index = 0; move_index < 12; move_index = move_index + 1) begin
            move_data = move_data | ({256{wb_next[move_index]}} & wb_data[move_index]);
            move_addr = move_addr | ({35{wb_next[move_index]}} & wb_addr[move_index]);
            move_poison = move_poison | (wb_next[move_index] & wb_poison[move_index]);
        end
    end

    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (wb_move),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= wb_move | (stage_valid & ~send_wb);
        end
    end

    always @(posedge stage_clk) begin
        stage_data <= move_data;
        stage_addr <= move_addr;
        stage_poison <= move_poison;
        stage_entry <= wb_next_index;
    end

    // Request select
    // choose_read comes from registers alone and steers the wide request mux.
    // The credit check only enables the request register.
    reg  last_read;
    wire read_waiting = read_count != 5'd0;
    wire choose_read = read_waiting & (~stage_valid | ~last_read);

    assign send = link_up & (credits != 8'd0) & (read_waiting | stage_valid);
    assign send_read = send & choose_read;
    assign send_wb = send & ~choose_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_read <= 1'b0;
        end else if (send) begin
            last_read <= choose_read;
        end
    end

    // Request output register
    wire request_clk;
    reg         request_valid;
    reg         request_write;
    reg [4:0]   request_id;
    reg [34:0]  request_addr;
    reg         request_poison;
    reg [255:0] request_data;
    reg         sent_valid;
    reg [3:0]   sent_entry;

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            sent_valid <= 1'b0;
        end else begin
            request_valid <= send;
            sent_valid <= send_wb;
        end
    end

    always @(posedge request_clk) begin
        request_write <= ~choose_read;
        request_id <= choose_read ? {generation, read_mshr} : 5'd0;
        request_addr <= choose_read ? mshr_addr[read_mshr] : stage_addr;
        request_poison <= ~choose_read & stage_poison;
        request_data <= choose_read ? 256'd0 : stage_data;
        sent_entry <= stage_entry;
    end

    assign mem_req_valid = request_valid;
    assign mem_req_write = request_write;
    assign mem_req_id = request_id;
    assign mem_req_addr = request_addr;
    assign mem_req_poison = request_poison;
    assign mem_req_data = request_data;
    assign wb_sent_valid = sent_valid;
    assign wb_sent_entry = sent_entry;

    // Fill capture
    wire response_clk;
    reg         response_valid;
    reg [4:0]   response_id;
    reg         response_poison;
    reg [255:0] response_data;

    clock_gate u_response_gate (
        .clk       (clk),
        .enable    (mem_rsp_valid),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= mem_rsp_valid & link_up;
        end
    end

    always @(posedge response_clk) begin
        response_id <= mem_rsp_id;
        response_poison <= mem_rsp_poison;
        response_data <= mem_rsp_data;
    end

    // Generation check
    // Written as an if so that a four-state simulation, where the generation
    // bit stays unknown, keeps the fill rather than spreading X through the
    // fill buffer state.
    reg keep;
    reg drop;

    always @(*) begin
        keep = response_valid;
        drop = 1'b0;
        if (response_id[4] != generation) begin
            keep = 1'b0;
            drop = response_valid;
        end
    end

    assign fill_drop = drop;

    // Fill buffer
    wire [3:0] fill_free;
    reg [1:0] fill_alloc;

    always @(*) begin
        fill_alloc = 2'd0;
        for (free_index = 3; free_index >= 0; free_index = free_index - 1) begin
            if (fill_free[free_index]) begin
                fill_alloc = free_index[1:0];
            end
        end
    end

    wire [34:0]  slot_addr [0:3];
    wire [3:0]   slot_mshr [0:3];
    wire [3:0]   slot_poison;
    wire [255:0] slot_data [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_fill
            wire slot_clk;
            wire write = keep & (fill_alloc == slot);
            reg [34:0]  addr;
            reg [3:0]   mshr_number;
            reg         poison;
            reg [255:0] data;
            reg         free;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                addr <= mshr_addr[response_id[3:0]];
                mshr_number <= response_id[3:0];
                poison <= response_poison;
                data <= response_data;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    free <= 1'b1;
                end else if (write) begin
                    free <= 1'b0;
                end else if (dec_fill_release && dec_fill_slot == slot) begin
                    free <= 1'b1;
                end
            end

            assign fill_free[slot] = free;
            assign slot_addr[slot] = addr;
            assign slot_mshr[slot] = mshr_number;
            assign slot_poison[slot] = poison;
            assign slot_data[slot] = data;
        end
    endgenerate

    // Fill offer queue
    reg [1:0] offer_queue [0:3];
    reg [1:0] offer_head;
    reg [1:0] offer_tail;
    reg [2:0] offer_count;

    always @(posedge clk) begin
        if (keep) begin
            offer_queue[offer_tail] <= fill_alloc;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_head <= 2'd0;
            offer_tail <= 2'd0;
            offer_count <= 3'd0;
        end else begin
            offer_head <= offer_head + {1'b0, take_fill};
            offer_tail <= offer_tail + {1'b0, keep};
            offer_count <= offer_count + {2'd0, keep} - {2'd0, take_fill};
        end
    end

    wire [1:0] offer_slot = offer_queue[offer_head];

    assign fill_valid = offer_count != 3'd0;
    assign fill_slot = offer_slot;
    assign fill_addr = slot_addr[offer_slot];
    assign fill_mshr = slot_mshr[offer_slot];
    assign fill_poison = slot_poison[offer_slot];
    assign fill_data = slot_data[dec_fill_slot];

endmodule
