// In-order queue with clock-gated entries and one-hot pointers
module l2s_bank_fifo #(
    parameter DEPTH = 8,
    parameter WIDTH = 8
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output             empty,
    output [WIDTH-1:0] head
);

    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg             empty_reg;

    wire [DEPTH-1:0] write_pointer_next = {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    wire [DEPTH-1:0] read_pointer_next = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

    // Pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            empty_reg <= 1'b1;
        end else begin
            if (push) begin
                write_pointer <= write_pointer_next;
            end
            if (pop) begin
                read_pointer <= read_pointer_next;
            end
            if (push && !pop) begin
                empty_reg <= 1'b0;
            end else if (pop && !push) begin
                empty_reg <= (read_pointer_next == write_pointer);
            end
        end
    end

    assign empty = empty_reg;

    // Entries
    wire [DEPTH*WIDTH-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (push & write_pointer[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= push_data;
            end

            assign entries[index*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // Head select
    reg [WIDTH-1:0] head_select;
    integer         select_index;

    always @(*) begin
        head_select = {WIDTH{1'b0}};
        for (select_index = 0; select_index < DEPTH; select_index = select_index + 1) begin
            head_select = head_select | (entries[select_index*WIDTH +: WIDTH] & {WIDTH{read_pointer[select_index]}});
        end
    end

    assign head = head_select;

endmodule
