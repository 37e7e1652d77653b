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

endmodule
