// Epoch unit: the counters C, F, R and A, the release walker with its acknowledge queue, and the sweep.
// A release starts or extends the walk by one full lap of the 1024 ways, counted in positions taken by
// the walker, and is acknowledged once every way of that lap is finished and the write-backs queued by
// then have left. The sweep cleans out the oldest quarter of the epoch range, then raises the floor.
module l2s_tag_epoch (
    input         clk,
    input         rst_n,

    // decisions
    input         acquire_commit,
    input         release_commit,
    input  [13:0] release_id,
    // walker and sweep steps: taken in the lookup stage, in the pipeline, or to be visited again
    input         walk_advance,
    input         walk_consume,
    input         walk_in_flight,
    input         walk_retry,
    input         sweep_advance,
    input         sweep_consume,
    input         sweep_in_flight,
    input         sweep_retry,
    input  [9:0]  retry_position,

    // write-back table and MSHRs
    input  [11:0] writeback_valid,
    input  [11:0] writeback_sent,
    input         old_epoch_pending,

    output [7:0]  current,
    output [1:0]  floor,
    output [7:0]  acquire_epoch,
    output        acquire_valid,
    output [7:0]  bound,
    output        wrap,
    output        queue_full,
    output        acquire_drop,

    output        walk_running,
    output [9:0]  walk_position,
    output        walk_position_retry,
    output        walk_position_valid,
    output        sweep_visit,
    output [9:0]  sweep_position,
    output        sweep_position_retry,
    output        sweep_position_valid,

    // registered copies for the EPOCH register and the acknowledge
    output [7:0]  status_current,
    output [7:0]  status_floor,
    output [7:0]  status_release,
    output [7:0]  status_acquire,
    output        status_acquire_valid,
    output        walk_status,
    output        sweep_status,
    output        ack_valid,
    output [13:0] ack_id
);

    localparam SWEEP_IDLE  = 2'd0;
    localparam SWEEP_WAIT  = 2'd1;
    localparam SWEEP_VISIT = 2'd2;
    localparam SWEEP_FLOOR = 2'd3;

    reg [7:0]  current_q;
    reg [1:0]  floor_q;
    reg [7:0]  acquire_q;
    reg        acquire_valid_q;
    reg [7:0]  release_q;
    reg [7:0]  bound_q;
    reg [1:0]  sweep_state;
    reg [7:0]  status_current_q;
    reg [1:0]  status_floor_q;
    reg [7:0]  status_release_q;
    reg [7:0]  status_acquire_q;
    reg        status_acquire_valid_q;
    reg        walk_status_q;
    reg        sweep_status_q;

    // acknowledge queue
    reg [3:0]  queue_valid;
    reg [3:0]  lap_done;
    reg [55:0] queue_ids;
    reg [43:0] queue_targets;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [11:0] snapshot;
    reg        snapshot_taken;
    reg        ack_valid_q;
    reg [13:0] ack_id_q;

    wire [7:0] current_age = current_q - {floor_q, 6'b0};
    assign wrap = current_age == 8'd255;
    assign queue_full = &queue_valid;
    assign walk_running = |(queue_valid & ~lap_done);
    assign sweep_visit = sweep_state == SWEEP_VISIT;

    wire floor_move = sweep_state == SWEEP_FLOOR;
    assign acquire_drop = floor_move & acquire_valid_q & (acquire_q[7:6] == floor_q) & ~acquire_commit;

    // epoch counters
    always @(posedge clk) begin
        if (!rst_n) begin
            current_q <= 8'd0;
            floor_q <= 2'd0;
            acquire_q <= 8'd0;
            acquire_valid_q <= 1'b0;
            release_q <= 8'd0;
            bound_q <= 8'd0;
        end else begin
            if (acquire_commit | release_commit) begin
                current_q <= current_q + 8'd1;
            end

            if (acquire_commit) begin
                acquire_q <= current_q;
                acquire_valid_q <= 1'b1;
            end else if (acquire_drop) begin
                acquire_valid_q <= 1'b0;
            end

            if (release_commit) begin
                release_q <= current_q;
            end

            // A walk bound that falls under the new floor is raised onto it, so that its age
            // does not wrap round to the top of the range.
            if (release_commit) begin
                bound_q <= current_q;
            end else if (floor_move & (bound_q[7:6] == floor_q)) begin
                bound_q <= {floor_q + 2'd1, 6'b0};
            end

            if (floor_move) begin
                floor_q <= floor_q + 2'd1;
            end
        end
    end

    // Sweep. It visits 1024 positions from 0 and ends when all of them are finished.
    wire sweep_settled;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_state <= SWEEP_IDLE;
        end else begin
            case (sweep_state)
                SWEEP_IDLE: begin
                    if (current_age[7:6] == 2'b11) begin
                        sweep_state <= SWEEP_WAIT;
                    end
                end
                SWEEP_WAIT: begin
                    if (~old_epoch_pending) begin
                        sweep_state <= SWEEP_VISIT;
                    end
                end
                SWEEP_VISIT: begin
                    if (sweep_settled) begin
                        sweep_state <= SWEEP_FLOOR;
                    end
                end
                default: begin
                    sweep_state <= SWEEP_IDLE;
                end
            endcase
        end
    end

    wire [10:0] unused_sweep_taken;

    l2s_tag_steps u_sweep_steps (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (~sweep_visit),
        .advance        (sweep_advance),
        .consume        (sweep_consume),
        .retry          (sweep_retry),
        .retry_position (retry_position),
        .in_flight      (sweep_in_flight),
        .stop_at        (11'd1024),
        .position       (sweep_position),
        .position_retry (sweep_position_retry),
        .position_valid (sweep_position_valid),
        .taken          (unused_sweep_taken),
        .settled        (sweep_settled)
    );

    // Walker. New positions stop at the end of the oldest lap still open, and that lap is done once
    // every way taken before its end has been finished.
    reg  [10:0] lap_end;
    reg         lap_open;
    always @* begin : p_lap_end
        integer offset;
        reg [1:0] entry;

        lap_end = 11'd0;
        lap_open = 1'b0;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            entry = queue_head + offset[1:0];
            if (queue_valid[entry] & ~lap_done[entry]) begin
                lap_end = queue_targets[11*entry +: 11];
                lap_open = 1'b1;
            end
        end
    end

    wire [10:0] walk_taken;
    wire        walk_settled;

    l2s_tag_steps u_walk_steps (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (1'b0),
        .advance        (walk_advance),
        .consume        (walk_consume),
        .retry          (walk_retry),
        .retry_position (retry_position),
        .in_flight      (walk_in_flight),
        .stop_at        (lap_open ? lap_end : walk_taken),
        .position       (walk_position),
        .position_retry (walk_position_retry),
        .position_valid (walk_position_valid),
        .taken          (walk_taken),
        .settled        (walk_settled)
    );

    // Acknowledge queue
    wire       head_ready = queue_valid[queue_head] & lap_done[queue_head];
    wire       ack_fire = snapshot_taken & (snapshot == 12'd0);
    wire [3:0] push_select = release_commit ? (4'd1 << queue_tail) : 4'd0;
    wire [3:0] pop_select = ack_fire ? (4'd1 << queue_head) : 4'd0;

    always @(posedge clk) begin : p_queue_valid
        integer entry;

        if (!rst_n) begin
            queue_valid <= 4'd0;
            lap_done <= 4'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            snapshot_taken <= 1'b0;
            ack_valid_q <= 1'b0;
        end else begin
            queue_valid <= (queue_valid | push_select) & ~pop_select;

            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (push_select[entry]) begin
                    lap_done[entry] <= 1'b0;
                end else if (walk_settled & lap_open & queue_valid[entry] & (queue_targets[11*entry +: 11] == walk_taken)) begin
                    lap_done[entry] <= 1'b1;
                end
            end

            if (release_commit) begin
                queue_tail <= queue_tail + 2'd1;
            end

            if (ack_fire) begin
                queue_head <= queue_head + 2'd1;
                snapshot_taken <= 1'b0;
            end else if (head_ready) begin
                snapshot_taken <= 1'b1;
            end

            ack_valid_q <= ack_fire;
        end
    end

    // Snapshot of the write-back table when the head's lap ends, which entries leave as they are sent
    always @(posedge clk) begin : p_snapshot
        integer entry;

        if (~snapshot_taken) begin
            snapshot <= writeback_valid & ~writeback_sent;
        end else begin
            snapshot <= snapshot & ~writeback_sent;
        end

        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (push_select[entry]) begin
                queue_ids[14*entry +: 14] <= release_id;
                queue_targets[11*entry +: 11] <= walk_taken + {10'd0, walk_advance} + 11'd1024;
            end
        end

        if (ack_fire) begin
            ack_id_q <= queue_ids[14*queue_head +: 14];
        end
    end

    // Status copies, a cycle behind, so that the counters' own loads stay inside the partition
    always @(posedge clk) begin
        if (!rst_n) begin
            status_current_q <= 8'd0;
            status_floor_q <= 2'd0;
            status_release_q <= 8'd0;
            status_acquire_q <= 8'd0;
            status_acquire_valid_q <= 1'b0;
            walk_status_q <= 1'b0;
            sweep_status_q <= 1'b0;
        end else begin
            status_current_q <= current_q;
            status_floor_q <= floor_q;
            status_release_q <= release_q;
            status_acquire_q <= acquire_q;
            status_acquire_valid_q <= acquire_valid_q;
            walk_status_q <= walk_running;
            sweep_status_q <= sweep_state != SWEEP_IDLE;
        end
    end

    assign current = current_q;
    assign floor = floor_q;
    assign acquire_epoch = acquire_q;
    assign acquire_valid = acquire_valid_q;
    assign bound = bound_q;
    assign status_current = status_current_q;
    assign status_floor = {status_floor_q, 6'b0};
    assign status_release = status_release_q;
    assign status_acquire = status_acquire_q;
    assign status_acquire_valid = status_acquire_valid_q;
    assign walk_status = walk_status_q;
    assign sweep_status = sweep_status_q;
    assign ack_valid = ack_valid_q;
    assign ack_id = ack_id_q;

endmodule
