module brant_l2s (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [53:0]  scan_in,
    output [53:0]  scan_out,

    // request link, west
    input          req_valid,
    input  [7:0]   req_opcode,
    input  [13:0]  req_id,
    input  [39:0]  req_addr,
    input  [31:0]  req_byte_en,
    input  [255:0] req_data,
    output         req_credit,
    output         req_link_up,

    // response link, east
    output         rsp_valid,
    output [1:0]   rsp_status,
    output [13:0]  rsp_id,
    output [255:0] rsp_data,
    input          rsp_credit,
    output         rsp_link_up,

    // memory link, north
    output         mem_req_valid,
    output         mem_req_write,
    output [4:0]   mem_req_id,
    output [34:0]  mem_req_addr,
    output         mem_req_poison,
    output [255:0] mem_req_data,
    input          mem_req_credit,
    input          mem_rsp_valid,
    input  [4:0]   mem_rsp_id,
    input          mem_rsp_poison,
    input  [255:0] mem_rsp_data,
    output         mem_rsp_credit,
    output         mem_link_up
);

    // Reset
    // Partitions retime once more at their boundary, so the top adds one
    // stage of its own to see reset in the same cycle as they do.
    wire partition_rst_n;
    wire top_rst_n;

    reset_retime #(
        .STAGES (2)
    ) u_reset_partition (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (partition_rst_n)
    );

    reset_retime #(
        .STAGES (1)
    ) u_reset_top (
        .clk       (clk),
        .rst_n_in  (partition_rst_n),
        .rst_n_out (top_rst_n)
    );

    // Tag partition signals
    wire         iss_valid;
    wire [1:0]   iss_source;
    wire [2:0]   iss_op;
    wire         iss_full;
    wire [34:0]  iss_addr;
    wire [13:0]  iss_id;
    wire [2:0]   iss_slot;
    wire [3:0]   iss_mshr;
    wire [1:0]   iss_fill_slot;
    wire         iss_poison;
    wire         claim;
    wire         claim_urgent;
    wire         stall;
    wire         dec_valid;
    wire [1:0]   dec_source;
    wire [2:0]   dec_slot;
    wire         dec_commit;
    wire         dec_rewind;
    wire         dec_rsp_return;
    wire [3:0]   dec_bank_return;
    wire [3:0]   dec_bank_valid;
    wire [2:0]   dec_bank_op;
    wire [9:0]   dec_row;
    wire [34:0]  dec_addr;
    wire [13:0]  dec_id;
    wire         dec_data_fill;
    wire [1:0]   dec_fill_slot;
    wire         dec_fill_release;
    wire [1:0]   dec_sbuf_slot;
    wire [3:0]   dec_merge_valid;
    wire [7:0]   dec_merge_slot;
    wire         dec_poison;
    wire [15:0]  dec_wb_entry;
    wire         dec_rsp_valid;
    wire [1:0]   dec_rsp_status;
    wire         dec_cfg_valid;
    wire         dec_cfg_write;
    wire         dec_miss_valid;
    wire [3:0]   dec_miss_mshr;
    wire         rel_ack_valid;
    wire [13:0]  rel_ack_id;
    wire         wb_sent_valid;
    wire [3:0]   wb_sent_entry;
    wire         ready;
    wire [7:0]   epoch_current;
    wire [7:0]   epoch_floor;
    wire [7:0]   epoch_release;
    wire [7:0]   epoch_acquire;
    wire         epoch_acquire_valid;
    wire         walk_active;
    wire         sweep_active;

    // Command bus from S1
    wire [3:0]   cmd_valid;
    wire [2:0]   cmd_op;
    wire [9:0]   cmd_row;
    wire [32:0]  cmd_line;
    wire [13:0]  cmd_id;
    wire [255:0] cmd_data;
    wire [31:0]  cmd_byte_en;
    wire [1:0]   cmd_sbuf_slot;
    wire [3:0]   cmd_merge_valid;
    wire [7:0]   cmd_merge_slot;
    wire         cmd_poison;
    wire [31:0]  cmd_inject;
    wire [15:0]  cmd_wb_entry;
    wire [3:0]   cmd_slot_free;

    // Bank output buses
    wire [3:0]    out_valid;
    wire [3:0]    out_dest;
    wire [55:0]   out_id;
    wire [7:0]    out_status;
    wire [1023:0] out_data;
    wire [139:0]  out_addr;
    wire [15:0]   out_wb_entry;
    wire [3:0]    out_credit;

    // Top units
    wire         link_up;
    wire         commit = dec_valid & (dec_source == 2'd0) & dec_commit;
    wire         rewind = dec_valid & (dec_source == 2'd0) & dec_rewind;
    wire         candidate_valid;
    wire [34:0]  candidate_addr;
    wire         take_ingress;
    wire         take_fill;
    wire [255:0] ingress_data;
    wire [31:0]  ingress_byte_en;
    wire         fill_valid;
    wire [34:0]  fill_addr;
    wire [255:0] fill_data;
    wire         fill_drop;
    wire         rsp_credit_pulse;
    wire [31:0]  inject_mask;
    wire         inject_used;
    wire         answer_valid;
    wire [1:0]   answer_status;
    wire [13:0]  answer_id;
    wire [63:0]  answer_data;
    wire         select_valid;
    wire [1:0]   select_status;
    wire [13:0]  select_id;
    wire [255:0] select_data;

    // Link-up and credits out
    l2s_link u_link (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .ready          (ready),
        .commit         (commit),
        .fill_release   (dec_fill_release),
        .fill_drop      (fill_drop),
        .link_up        (link_up),
        .req_link_up    (req_link_up),
        .rsp_link_up    (rsp_link_up),
        .mem_link_up    (mem_link_up),
        .req_credit     (req_credit),
        .mem_rsp_credit (mem_rsp_credit)
    );

    // Ingress
    l2s_ingress u_ingress (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .link_up         (link_up),
        .req_valid       (req_valid),
        .req_opcode      (req_opcode),
        .req_id          (req_id),
        .req_addr        (req_addr),
        .req_byte_en     (req_byte_en),
        .req_data        (req_data),
        .candidate_valid (candidate_valid),
        .candidate_op    (iss_op),
        .candidate_full  (iss_full),
        .candidate_addr  (candidate_addr),
        .candidate_id    (iss_id),
        .candidate_slot  (iss_slot),
        .take            (take_ingress),
        .commit          (commit),
        .rewind          (rewind),
        .dec_slot        (dec_slot),
        .read_data       (ingress_data),
        .read_byte_en    (ingress_byte_en)
    );

    // Issue mux
    l2s_issue u_issue (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .link_up         (link_up),
        .claim           (claim),
        .claim_urgent    (claim_urgent),
        .stall           (stall),
        .rewind          (rewind),
        .ingress_valid   (candidate_valid),
        .ingress_addr    (candidate_addr),
        .fill_valid      (fill_valid),
        .fill_addr       (fill_addr),
        .take_ingress    (take_ingress),
        .take_fill       (take_fill),
        .iss_valid       (iss_valid),
        .iss_source      (iss_source),
        .iss_addr        (iss_addr),
        .rsp_credit      (rsp_credit_pulse),
        .dec_rsp_return  (dec_rsp_return),
        .dec_bank_return (dec_bank_return),
        .cmd_slot_free   (cmd_slot_free)
    );

    // Station S1
    l2s_req_station u_req_station (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .dec_valid       (dec_valid),
        .dec_bank_valid  (dec_bank_valid),
        .dec_bank_op     (dec_bank_op),
        .dec_row         (dec_row),
        .dec_line        (dec_addr[34:2]),
        .dec_id          (dec_id),
        .dec_data_fill   (dec_data_fill),
        .dec_sbuf_slot   (dec_sbuf_slot),
        .dec_merge_valid (dec_merge_valid),
        .dec_merge_slot  (dec_merge_slot),
        .dec_poison      (dec_poison),
        .dec_wb_entry    (dec_wb_entry),
        .dec_cfg_valid   (dec_cfg_valid),
        .ingress_data    (ingress_data),
        .ingress_byte_en (ingress_byte_en),
        .fill_data       (fill_data),
        .inject_mask     (inject_mask),
        .inject_used     (inject_used),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .cmd_line        (cmd_line),
        .cmd_id          (cmd_id),
        .cmd_data        (cmd_data),
        .cmd_byte_en     (cmd_byte_en),
        .cmd_sbuf_slot   (cmd_sbuf_slot),
        .cmd_merge_valid (cmd_merge_valid),
        .cmd_merge_slot  (cmd_merge_slot),
        .cmd_poison      (cmd_poison),
        .cmd_inject      (cmd_inject),
        .cmd_wb_entry    (cmd_wb_entry)
    );

    // Configuration decoder
    l2s_config u_config (
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .dec_cfg_valid       (dec_cfg_valid),
        .dec_cfg_write       (dec_cfg_write),
        .dec_index           (dec_addr[4:0]),
        .dec_id              (dec_id),
        .write_data          (cmd_data[31:0]),
        .epoch_current       (epoch_current),
        .epoch_floor         (epoch_floor),
        .epoch_release       (epoch_release),
        .epoch_acquire       (epoch_acquire),
        .epoch_acquire_valid (epoch_acquire_valid),
        .walk_active         (walk_active),
        .sweep_active        (sweep_active),
        .bank_valid          (out_valid),
        .bank_status         (out_status),
        .bank_addr           (out_addr),
        .tag_answer_valid    (dec_rsp_valid),
        .tag_answer_status   (dec_rsp_status),
        .tag_answer_addr     (dec_addr),
        .inject_used         (inject_used),
        .inject_mask         (inject_mask),
        .answer_valid        (answer_valid),
        .answer_status       (answer_status),
        .answer_id           (answer_id),
        .answer_data         (answer_data)
    );

    // Memory port
    l2s_mem_port u_mem_port (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .link_up          (link_up),
        .dec_miss_valid   (dec_miss_valid),
        .dec_miss_mshr    (dec_miss_mshr),
        .dec_addr         (dec_addr),
        .bank_valid       (out_valid),
        .bank_dest        (out_dest),
        .bank_status      (out_status),
        .bank_data        (out_data),
        .bank_addr        (out_addr),
        .bank_wb_entry    (out_wb_entry),
        .mem_req_valid    (mem_req_valid),
        .mem_req_write    (mem_req_write),
        .mem_req_id       (mem_req_id),
        .mem_req_addr     (mem_req_addr),
        .mem_req_poison   (mem_req_poison),
        .mem_req_data     (mem_req_data),
        .mem_req_credit   (mem_req_credit),
        .mem_rsp_valid    (mem_rsp_valid),
        .mem_rsp_id       (mem_rsp_id),
        .mem_rsp_poison   (mem_rsp_poison),
        .mem_rsp_data     (mem_rsp_data),
        .wb_sent_valid    (wb_sent_valid),
        .wb_sent_entry    (wb_sent_entry),
        .fill_valid       (fill_valid),
        .fill_addr        (fill_addr),
        .fill_mshr        (iss_mshr),
        .fill_slot        (iss_fill_slot),
        .fill_poison      (iss_poison),
        .take_fill        (take_fill),
        .dec_fill_release (dec_fill_release),
        .dec_fill_slot    (dec_fill_slot),
        .fill_data        (fill_data),
        .fill_drop        (fill_drop)
    );

    // Station S2
    l2s_rsp_station u_rsp_station (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .bank_valid     (out_valid),
        .bank_dest      (out_dest),
        .bank_status    (out_status),
        .bank_id        (out_id),
        .bank_data      (out_data),
        .out_credit     (out_credit),
        .dec_rsp_valid  (dec_rsp_valid),
        .dec_rsp_status (dec_rsp_status),
        .dec_id         (dec_id),
        .answer_valid   (answer_valid),
        .answer_status  (answer_status),
        .answer_id      (answer_id),
        .answer_data    (answer_data),
        .rel_ack_valid  (rel_ack_valid),
        .rel_ack_id     (rel_ack_id),
        .select_valid   (select_valid),
        .select_status  (select_status),
        .select_id      (select_id),
        .select_data    (select_data)
    );

    // Response output
    l2s_rsp_output u_rsp_output (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .link_up       (link_up),
        .select_valid  (select_valid),
        .select_status (select_status),
        .select_id     (select_id),
        .select_data   (select_data),
        .rsp_valid     (rsp_valid),
        .rsp_status    (rsp_status),
        .rsp_id        (rsp_id),
        .rsp_data      (rsp_data),
        .rsp_credit    (rsp_credit),
        .credit_pulse  (rsp_credit_pulse)
    );

    // Tag outputs that never change
    // Bank b's write-back entries are 3b to 3b+2, and the epoch floor moves in quarters of its range, so these
    // bits are constant in the tag. They are taken as constants here, because a register or a bank input fed
    // from a tied partition pin has no timing arc to check and shares the tag's tie cell with its neighbours.
    wire [15:0]  tag_wb_entry;
    wire [7:0]   tag_epoch_floor;
    assign dec_wb_entry = {2'b10, tag_wb_entry[13:8], 1'b0, tag_wb_entry[6:4], 2'b00, tag_wb_entry[1:0]};
    assign epoch_floor  = {tag_epoch_floor[7:6], 6'd0};

    // Tag partition
    l2s_tag u_tag (
        .clk                 (clk),
        .rst_n               (partition_rst_n),
        .scan_en             (scan_en),
        .scan_in             (scan_in[21:16]),
        .scan_out            (scan_out[21:16]),
        .iss_valid           (iss_valid),
        .iss_source          (iss_source),
        .iss_op              (iss_op),
        .iss_full            (iss_full),
        .iss_addr            (iss_addr),
        .iss_id              (iss_id),
        .iss_slot            (iss_slot),
        .iss_mshr            (iss_mshr),
        .iss_fill_slot       (iss_fill_slot),
        .iss_poison          (iss_poison),
        .claim               (claim),
        .claim_urgent        (claim_urgent),
        .stall               (stall),
        .dec_valid           (dec_valid),
        .dec_source          (dec_source),
        .dec_slot            (dec_slot),
        .dec_commit          (dec_commit),
        .dec_rewind          (dec_rewind),
        .dec_rsp_return      (dec_rsp_return),
        .dec_bank_return     (dec_bank_return),
        .dec_bank_valid      (dec_bank_valid),
        .dec_bank_op         (dec_bank_op),
        .dec_row             (dec_row),
        .dec_addr            (dec_addr),
        .dec_id              (dec_id),
        .dec_data_fill       (dec_data_fill),
        .dec_fill_slot       (dec_fill_slot),
        .dec_fill_release    (dec_fill_release),
        .dec_sbuf_slot       (dec_sbuf_slot),
        .dec_merge_valid     (dec_merge_valid),
        .dec_merge_slot      (dec_merge_slot),
        .dec_poison          (dec_poison),
        .dec_wb_entry        (tag_wb_entry),
        .dec_rsp_valid       (dec_rsp_valid),
        .dec_rsp_status      (dec_rsp_status),
        .dec_cfg_valid       (dec_cfg_valid),
        .dec_cfg_write       (dec_cfg_write),
        .dec_miss_valid      (dec_miss_valid),
        .dec_miss_mshr       (dec_miss_mshr),
        .rel_ack_valid       (rel_ack_valid),
        .rel_ack_id          (rel_ack_id),
        .wb_sent_valid       (wb_sent_valid),
        .wb_sent_entry       (wb_sent_entry),
        .ready               (ready),
        .epoch_current       (epoch_current),
        .epoch_floor         (tag_epoch_floor),
        .epoch_release       (epoch_release),
        .epoch_acquire       (epoch_acquire),
        .epoch_acquire_valid (epoch_acquire_valid),
        .walk_active         (walk_active),
        .sweep_active        (sweep_active)
    );

    // Bank 0
    l2s_bank u_bank0 (
        .clk             (clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[29:22]),
        .scan_out        (scan_out[29:22]),
        .cmd_valid       (cmd_valid[0]),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .cmd_addr        ({cmd_line, 2'd0}),
        .cmd_id          (cmd_id),
        .cmd_data        (cmd_data),
        .cmd_byte_en     (cmd_byte_en),
        .cmd_sbuf_slot   (cmd_sbuf_slot),
        .cmd_merge_valid (cmd_merge_valid),
        .cmd_merge_slot  (cmd_merge_slot),
        .cmd_poison      (cmd_poison),
        .cmd_inject      (cmd_inject),
        .cmd_wb_entry    (cmd_wb_entry[3:0]),
        .cmd_slot_free   (cmd_slot_free[0]),
        .out_valid       (out_valid[0]),
        .out_dest        (out_dest[0]),
        .out_id          (out_id[13:0]),
        .out_status      (out_status[1:0]),
        .out_data        (out_data[255:0]),
        .out_addr        (out_addr[34:0]),
        .out_wb_entry    (out_wb_entry[3:0]),
        .out_credit      (out_credit[0])
    );

    // Bank 1
    l2s_bank u_bank1 (
        .clk             (clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[37:30]),
        .scan_out        (scan_out[37:30]),
        .cmd_valid       (cmd_valid[1]),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .cmd_addr        ({cmd_line, 2'd1}),
        .cmd_id          (cmd_id),
        .cmd_data        (cmd_data),
        .cmd_byte_en     (cmd_byte_en),
        .cmd_sbuf_slot   (cmd_sbuf_slot),
        .cmd_merge_valid (cmd_merge_valid),
        .cmd_merge_slot  (cmd_merge_slot),
        .cmd_poison      (cmd_poison),
        .cmd_inject      (cmd_inject),
        .cmd_wb_entry    (cmd_wb_entry[7:4]),
        .cmd_slot_free   (cmd_slot_free[1]),
        .out_valid       (out_valid[1]),
        .out_dest        (out_dest[1]),
        .out_id          (out_id[27:14]),
        .out_status      (out_status[3:2]),
        .out_data        (out_data[511:256]),
        .out_addr        (out_addr[69:35]),
        .out_wb_entry    (out_wb_entry[7:4]),
        .out_credit      (out_credit[1])
    );

    // Bank 2
    l2s_bank u_bank2 (
        .clk             (clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[45:38]),
        .scan_out        (scan_out[45:38]),
        .cmd_valid       (cmd_valid[2]),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .cmd_addr        ({cmd_line, 2'd2}),
        .cmd_id          (cmd_id),
        .cmd_data        (cmd_data),
        .cmd_byte_en     (cmd_byte_en),
        .cmd_sbuf_slot   (cmd_sbuf_slot),
        .cmd_merge_valid (cmd_merge_valid),
        .cmd_merge_slot  (cmd_merge_slot),
        .cmd_poison      (cmd_poison),
        .cmd_inject      (cmd_inject),
        .cmd_wb_entry    (cmd_wb_entry[11:8]),
        .cmd_slot_free   (cmd_slot_free[2]),
        .out_valid       (out_valid[2]),
        .out_dest        (out_dest[2]),
        .out_id          (out_id[41:28]),
        .out_status      (out_status[5:4]),
        .out_data        (out_data[767:512]),
        .out_addr        (out_addr[104:70]),
        .out_wb_entry    (out_wb_entry[11:8]),
        .out_credit      (out_credit[2])
    );

    // Bank 3
    l2s_bank u_bank3 (
        .clk             (clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[53:46]),
        .scan_out        (scan_out[53:46]),
        .cmd_valid       (cmd_valid[3]),
        .cmd_op          (cmd_op),
        .cmd_row         (cmd_row),
        .cmd_addr        ({cmd_line, 2'd3}),
        .cmd_id          (cmd_id),
        .cmd_data        (cmd_data),
        .cmd_byte_en     (cmd_byte_en),
        .cmd_sbuf_slot   (cmd_sbuf_slot),
        .cmd_merge_valid (cmd_merge_valid),
        .cmd_merge_slot  (cmd_merge_slot),
        .cmd_poison      (cmd_poison),
        .cmd_inject      (cmd_inject),
        .cmd_wb_entry    (cmd_wb_entry[15:12]),
        .cmd_slot_free   (cmd_slot_free[3]),
        .out_valid       (out_valid[3]),
        .out_dest        (out_dest[3]),
        .out_id          (out_id[55:42]),
        .out_status      (out_status[7:6]),
        .out_data        (out_data[1023:768]),
        .out_addr        (out_addr[139:105]),
        .out_wb_entry    (out_wb_entry[15:12]),
        .out_credit      (out_credit[3])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[15:0] = 16'd0;

endmodule
