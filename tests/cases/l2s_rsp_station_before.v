// S2 as it stood before its choice was registered a cycle ahead, kept as the reference for tests/rsp_station_equiv
// Station S2. Each bank's responses land in a four-entry skid in cycle 10, and
// the top's own responses (decision answers, configuration answers and release
// acknowledges) in an eight-entry queue that takes up to three in a cycle. One
// response a cycle is chosen for the output register: the banks in round robin
// win until the top's queue is half full. A skid entry that leaves returns a
// credit to its bank.
module l2s_rsp_station_before (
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
    wire [3:0]   skid_ready;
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

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    count <= 3'd0;
                end else begin
                    write_pointer <= write_pointer + {1'b0, push};
                    read_pointer <= read_pointer + {1'b0, skid_pop[bank]};
                    count <= count + {2'd0, push} - {2'd0, skid_pop[bank]};
                end
            end

            assign skid_ready[bank] = count != 3'd0;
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

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head <= queue_head + {2'd0, queue_pop};
            queue_tail <= queue_tail + push_count[2:0];
            queue_count <= queue_count + push_count - {3'd0, queue_pop};
        end
    end

    // Arbitration
    reg  [1:0] turn;
    reg  [1:0] bank_pick;
    integer step;

    wire queue_ready = queue_count != 4'd0;
    wire queue_urgent = queue_count[3] | queue_count[2];
    wire any_bank = |skid_ready;
    wire take_queue = queue_ready & (queue_urgent | ~any_bank);
    wire take_bank = any_bank & ~take_queue;

    always @(*) begin
        bank_pick = turn;
        for (step = 3; step >= 0; step = step - 1) begin
            if (skid_ready[turn + step[1:0]]) begin
                bank_pick = turn + step[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (take_bank) begin
            turn <= bank_pick + 2'd1;
        end
    end

    assign queue_pop = take_queue;
    assign skid_pop = {4{take_bank}} & (4'd1 << bank_pick);

    assign select_valid = take_queue | take_bank;
    assign select_status = take_queue ? queue_status[queue_head] : skid_status[bank_pick];
    assign select_id = take_queue ? queue_id[queue_head] : skid_id[bank_pick];
    assign select_data = take_queue ? {192'd0, queue_data[queue_head]} : skid_data[bank_pick];

endmodule
