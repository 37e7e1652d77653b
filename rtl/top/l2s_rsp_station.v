// Station S2. Each bank's responses land in a four-entry skid in cycle 10, and
// the top's own responses (decision answers, configuration answers and release
// acknowledges) in an eight-entry queue that takes up to three in a cycle. One
// response a cycle is chosen for the output register: the banks in round robin
// win until the top's queue is half full. A skid entry that leaves returns a
// credit to its bank.
module l2s_rsp_station (
    input           clk,
    input           rst_n,
    input           scan_en,

    // bank output buses, cycle 9
    input  [3:0]    bank_valid,
    input  [3:0]    bank_dest,
    input  [7:0]    bank_status,
    input  [55:0]   bank_id,
    input  [1023:0] bank_data,
    output [3:0]    out_credit,

    // the top's own responses
    input           dec_rsp_valid,
    input  [1:0]    dec_rsp_status,
    input  [13:0]   dec_id,
    input           answer_valid,
    input  [1:0]    answer_status,
    input  [13:0]   answer_id,
    input  [63:0]   answer_data,
    input           rel_ack_valid,
    input  [13:0]   rel_ack_id,

    // to the response output register
    output          select_valid,
    output [1:0]    select_status,
    output [13:0]   select_id,
    output [255:0]  select_data
);

    // Bank skids
    wire [3:0]   skid_ready_next;
    wire [3:0]   skid_pop;
    wire [1:0]   skid_status [0:3];
    wire [13:0]  skid_id [0:3];
    wire [255:0] skid_data [0:3];

    genvar bank;
    genvar entry;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_skid
            wire push = bank_valid[bank] & ~bank_dest[bank];
            reg [1:0]   write_pointer;
            reg [1:0]   read_pointer;
            reg [2:0]   count;
            wire [1:0]  entry_status [0:3];
            wire [13:0] entry_id [0:3];
            wire [255:0] entry_data [0:3];

            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                wire entry_clk;
                reg [1:0]   status;
                reg [13:0]  id;
                reg [255:0] data;

                clock_gate u_gate (
                    .clk       (clk),
                    .enable    (push & (write_pointer == entry)),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    status <= bank_status[2*bank+:2];
                    id <= bank_id[14*bank+:14];
                    data <= bank_data[256*bank+:256];
                end

                assign entry_status[entry] = status;
                assign entry_id[entry] = id;
                assign entry_data[entry] = data;
            end

            wire [2:0] count_next = count + {2'd0, push} - {2'd0, skid_pop[bank]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    count <= 3'd0;
                end else begin
                    write_pointer <= write_pointer + {1'b0, push};
                    read_pointer <= read_pointer + {1'b0, skid_pop[bank]};
                    count <= count_next;
                end
            end

            assign skid_ready_next[bank] = count_next != 3'd0;
            assign skid_status[bank] = entry_status[read_pointer];
            assign skid_id[bank] = entry_id[read_pointer];
            assign skid_data[bank] = entry_data[read_pointer];
        end
    endgenerate

    // Bank credits, four after reset
    reg [2:0] initial_credits;
    reg [3:0] credit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            initial_credits <= 3'd4;
            credit_q <= 4'd0;
        end else begin
            initial_credits <= initial_credits - {2'd0, initial_credits != 3'd0};
            credit_q <= skid_pop | {4{initial_credits != 3'd0}};
        end
    end

    assign out_credit = credit_q;

    // Top queue
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_pop;
    wire [1:0]  queue_status [0:7];
    wire [13:0] queue_id [0:7];
    wire [63:0] queue_data [0:7];

    // Pushes in a fixed order: decision, configuration, release
    wire [2:0] answer_position = queue_tail + {2'd0, dec_rsp_valid};
    wire [2:0] release_position = answer_position + {2'd0, answer_valid};
    wire [3:0] push_count = {3'd0, dec_rsp_valid} + {3'd0, answer_valid} + {3'd0, rel_ack_valid};

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_queue
            wire slot_clk;
            wire from_decision = dec_rsp_valid & (queue_tail == slot);
            wire from_answer = answer_valid & (answer_position == slot);
            wire from_release = rel_ack_valid & (release_position == slot);
            reg [1:0]  status;
            reg [13:0] id;
            reg [63:0] data;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (from_decision | from_answer | from_release),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                status <= ({2{from_decision}} & dec_rsp_status) | ({2{from_answer}} & answer_status);
                id <= ({14{from_decision}} & dec_id) | ({14{from_answer}} & answer_id) | ({14{from_release}} & rel_ack_id);
                data <= {64{from_answer}} & answer_data;
            end

            assign queue_status[slot] = status;
            assign queue_id[slot] = id;
            assign queue_data[slot] = data;
        end
    endgenerate

    wire [3:0] queue_count_next = queue_count + push_count - {3'd0, queue_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head <= queue_head + {2'd0, queue_pop};
            queue_tail <= queue_tail + push_count[2:0];
            queue_count <= queue_count_next;
        end
    end

    // Arbitration
    // The choice depends only on registered state, so it is made a cycle ahead from the next state and registered
    // one-hot. The select mux and the output register's enable then start at flops, not behind the round robin.
    reg  [1:0] turn;
    reg  [1:0] bank_pick_next;
    reg  [3:0] bank_select;
    reg        queue_select;
    integer step;

    wire take_queue = queue_select;
    wire take_bank = |bank_select;
    wire [1:0] bank_pick = {bank_select[3] | bank_select[2], bank_select[3] | bank_select[1]};
    wire [1:0] turn_next = take_bank ? bank_pick + 2'd1 : turn;

    wire queue_ready_next = queue_count_next != 4'd0;
    wire queue_urgent_next = queue_count_next[3] | queue_count_next[2];
    wire any_bank_next = |skid_ready_next;
    wire take_queue_next = queue_ready_next & (queue_urgent_next | ~any_bank_next);
    wire take_bank_next = any_bank_next & ~take_queue_next;

    always @(*) begin
        bank_pick_next = turn_next;
        for (step = 3; step >= 0; step = step - 1) begin
            if (skid_ready_next[turn_next + step[1:0]]) begin
                bank_pick_next = turn_next + step[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
            bank_select <= 4'd0;
            queue_select <= 1'b0;
        end else begin
            turn <= turn_next;
            bank_select <= {4{take_bank_next}} & (4'd1 << bank_pick_next);
            queue_select <= take_queue_next;
        end
    end

    assign queue_pop = take_queue;
    assign skid_pop = bank_select;

    assign select_valid = take_queue | take_bank;
    assign select_status = ({2{queue_select}} & queue_status[queue_head])
        | ({2{bank_select[0]}} & skid_status[0]) | ({2{bank_select[1]}} & skid_status[1])
        | ({2{bank_select[2]}} & skid_status[2]) | ({2{bank_select[3]}} & skid_status[3]);
    assign select_id = ({14{queue_select}} & queue_id[queue_head])
        | ({14{bank_select[0]}} & skid_id[0]) | ({14{bank_select[1]}} & skid_id[1])
        | ({14{bank_select[2]}} & skid_id[2]) | ({14{bank_select[3]}} & skid_id[3]);
    assign select_data = ({256{queue_select}} & {192'd0, queue_data[queue_head]})
        | ({256{bank_select[0]}} & skid_data[0]) | ({256{bank_select[1]}} & skid_data[1])
        | ({256{bank_select[2]}} & skid_data[2]) | ({256{bank_select[3]}} & skid_data[3]);

endmodule
