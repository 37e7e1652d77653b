// Request ingress. A request on the pins is captured in cycle 1, decoded there,
// and written into one of eight entries at the end of the cycle. The issue
// candidate is the oldest entry not yet issued, or the capture register itself
// when every entry has been issued, so an idle ingress issues in cycle 1.
// Entries leave in order at commit, and a rewind moves the issue pointer back.
module l2s_ingress (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          link_up,

    // request pins
    input          req_valid,
    input  [7:0]   req_opcode,
    input  [13:0]  req_id,
    input  [39:0]  req_addr,
    input  [31:0]  req_byte_en,
    input  [255:0] req_data,

    // issue candidate
    output         candidate_valid,
    output [2:0]   candidate_op,
    output         candidate_full,
    output [34:0]  candidate_addr,
    output [13:0]  candidate_id,
    output [2:0]   candidate_slot,
    input          take,

    // decision
    input          commit,
    input          rewind,
    input  [2:0]   dec_slot,
    output [255:0] read_data,
    output [31:0]  read_byte_en
);

    localparam OP_LOAD = 3'd0;
    localparam OP_STORE = 3'd1;
    localparam OP_ACQUIRE = 3'd2;
    localparam OP_RELEASE = 3'd3;
    localparam OP_CFG_READ = 3'd4;
    localparam OP_CFG_WRITE = 3'd5;
    localparam OP_ERROR = 3'd6;

    // Capture register
    wire capture_clk;
    reg          capture_valid;
    reg [7:0]    capture_opcode;
    reg [13:0]   capture_id;
    reg [39:0]   capture_addr;
    reg [31:0]   capture_byte_en;
    reg [255:0]  capture_data;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (req_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= req_valid & link_up;
        end
    end

    always @(posedge capture_clk) begin
        capture_opcode <= req_opcode;
        capture_id <= req_id;
        capture_addr <= req_addr;
        capture_byte_en <= req_byte_en;
        capture_data <= req_data;
    end

    // Opcode and address check
    wire aligned = capture_addr[4:0] == 5'd0;
    wire config_aligned = aligned & (capture_addr[39:10] == 30'd0);
    wire capture_full = &capture_byte_en;
    reg [2:0] capture_op;

    always @(*) begin
        case (capture_opcode)
            8'h01: capture_op = aligned ? OP_LOAD : OP_ERROR;
            8'h02: capture_op = aligned ? OP_STORE : OP_ERROR;
            8'h03: capture_op = OP_ACQUIRE;
            8'h04: capture_op = OP_RELEASE;
            8'h05: capture_op = config_aligned ? OP_CFG_READ : OP_ERROR;
            8'h06: capture_op = config_aligned ? OP_CFG_WRITE : OP_ERROR;
            default: capture_op = OP_ERROR;
        endcase
    end

    // Pointers
    reg [2:0] head;
    reg [2:0] tail;
    reg [2:0] issue_pointer;
    reg [3:0] occupancy;
    reg [3:0] unissued;

    wire from_capture = unissued == 4'd0;
    wire [3:0] occupancy_next = occupancy + {3'd0, capture_valid} - {3'd0, commit};

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            occupancy <= 4'd0;
        end else begin
            head <= head + {2'd0, commit};
            tail <= tail + {2'd0, capture_valid};
            occupancy <= occupancy_next;
        end
    end

    // A rewound request is always the oldest entry, because every older one
    // has already committed, so all entries count as unissued again.
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_pointer <= 3'd0;
            unissued <= 4'd0;
        end else if (rewind) begin
            issue_pointer <= dec_slot;
            unissued <= occupancy_next;
        end else begin
            issue_pointer <= issue_pointer + {2'd0, take};
            unissued <= unissued + {3'd0, capture_valid} - {3'd0, take};
        end
    end

    // Entries
    wire [2:0]   entry_op [0:7];
    wire         entry_full [0:7];
    wire [34:0]  entry_addr [0:7];
    wire [13:0]  entry_id [0:7];
    wire [31:0]  entry_byte_en [0:7];
    wire [255:0] entry_data [0:7];

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            wire entry_clk;
            wire write = capture_valid & (tail == slot);
            reg [2:0]   op;
            reg         full;
            reg [34:0]  addr;
            reg [13:0]  id;
            reg [31:0]  byte_en;
            reg [255:0] data;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                op <= capture_op;
                full <= capture_full;
                addr <= capture_addr[39:5];
                id <= capture_id;
                byte_en <= capture_byte_en;
                data <= capture_data;
            end

            assign entry_op[slot] = op;
            assign entry_full[slot] = full;
            assign entry_addr[slot] = addr;
            assign entry_id[slot] = id;
            assign entry_byte_en[slot] = byte_en;
            assign entry_data[slot] = data;
        end
    endgenerate

    // Issue candidate
    assign candidate_valid = ~from_capture | capture_valid;
    assign candidate_op = from_capture ? capture_op : entry_op[issue_pointer];
    assign candidate_full = from_capture ? capture_full : entry_full[issue_pointer];
    assign candidate_addr = from_capture ? capture_addr[39:5] : entry_addr[issue_pointer];
    assign candidate_id = from_capture ? capture_id : entry_id[issue_pointer];
    assign candidate_slot = issue_pointer;

    // Store data for S1
    assign read_data = entry_data[dec_slot];
    assign read_byte_en = entry_byte_en[dec_slot];

endmodule
