module l2s_bank #(
    parameter QUEUE_DEPTH = 8
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [5:0]   scan_in,
    output [5:0]   scan_out,

    // command from station S1
    input          cmd_valid,
    input  [2:0]   cmd_op,
    input  [9:0]   cmd_row,
    input  [34:0]  cmd_addr,
    input  [13:0]  cmd_id,
    input  [255:0] cmd_data,
    input  [31:0]  cmd_byte_en,
    input  [1:0]   cmd_sbuf_slot,
    input  [3:0]   cmd_merge_valid,
    input  [7:0]   cmd_merge_slot,
    input          cmd_poison,
    input  [31:0]  cmd_inject,
    input  [3:0]   cmd_wb_entry,
    output         cmd_slot_free,

    // output bus to S2 and the memory port
    output         out_valid,
    output         out_dest,
    output [13:0]  out_id,
    output [1:0]   out_status,
    output [255:0] out_data,
    output [34:0]  out_addr,
    output [3:0]   out_wb_entry,
    input          out_credit
);

endmodule
