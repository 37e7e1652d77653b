module brant_l2s (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [41:0]  scan_in,
    output [41:0]  scan_out,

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

endmodule
