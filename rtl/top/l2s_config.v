// Configuration decoder. An access is registered from the decision in cycle 5,
// where it reads or writes its register and hands its answer to S2. The error
// log registers every bank output and every answer of the tag's own marked
// corrected or uncorrectable (a store merged into a poisoned fill) one cycle
// after it leaves, and the counters add it a cycle later. The
// injection mask is bypassed to S1 in the cycle it is written, so the next
// data write cannot miss it.
module l2s_config (
    input          clk,
    input          rst_n,

    // access from the decision, cycle 4
    input          dec_cfg_valid,
    input          dec_cfg_write,
    input  [4:0]   dec_index,
    input  [13:0]  dec_id,

    // write data from S1, cycle 5
    input  [31:0]  write_data,

    // epoch state from the tag
    input  [7:0]   epoch_current,
    input  [7:0]   epoch_floor,
    input  [7:0]   epoch_release,
    input  [7:0]   epoch_acquire,
    input          epoch_acquire_valid,
    input          walk_active,
    input          sweep_active,

    // bank outputs, cycle 9
    input  [3:0]   bank_valid,
    input  [7:0]   bank_status,
    input  [139:0] bank_addr,

    // answers of the tag's own, cycle 4
    input          tag_answer_valid,
    input  [1:0]   tag_answer_status,
    input  [34:0]  tag_answer_addr,

    // error injection
    input          inject_used,
    output [31:0]  inject_mask,

    // answer to S2
    output         answer_valid,
    output [1:0]   answer_status,
    output [13:0]  answer_id,
    output [63:0]  answer_data
);

    localparam [63:0] ID_VALUE = 64'h4252414E544C3253;

    // Access stage
    reg        access_valid;
    reg        access_write;
    reg [4:0]  access_index;
    reg [13:0] access_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= dec_cfg_valid;
        end
    end

    always @(posedge clk) begin
        if (dec_cfg_valid) begin
            access_write <= dec_cfg_write;
            access_index <= dec_index;
            access_id <= dec_id;
        end
    end

    wire readable = access_index <= 5'd5;
    wire writable = (access_index >= 5'd2) & readable;
    wire accepted = access_write ? writable : readable;
    wire write = access_valid & access_write & writable;

    // Error log stage
    reg [2:0]  log_corrected;
    reg [2:0]  log_uncorrectable;
    reg        log_valid;
    reg        log_fatal;
    reg [34:0] log_addr;

    reg [2:0]  corrected_sum;
    reg [2:0]  uncorrectable_sum;
    reg        first_found;
    reg        first_fatal;
    reg [34:0] first_addr;
    integer bank;

    always @(*) begin
        corrected_sum = 3'd0;
        uncorrectable_sum = 3'd0;
        first_found = 1'b0;
        first_fatal = 1'b0;
        first_addr = bank_addr[34:0];
        if (tag_answer_valid && tag_answer_status == 2'd1) begin
            corrected_sum = corrected_sum + 3'd1;
        end
        if (tag_answer_valid && tag_answer_status == 2'd2) begin
            uncorrectable_sum = uncorrectable_sum + 3'd1;
        end
        if (tag_answer_valid && (tag_answer_status == 2'd1 || tag_answer_status == 2'd2)) begin
            first_found = 1'b1;
            first_fatal = tag_answer_status[1];
            first_addr = tag_answer_addr;
        end
        for (bank = 3; bank >= 0; bank = bank - 1) begin
            if (bank_valid[bank] && bank_status[2*bank+:2] == 2'd1) begin
                corrected_sum = corrected_sum + 3'd1;
            end
            if (bank_valid[bank] && bank_status[2*bank+:2] == 2'd2) begin
                uncorrectable_sum = uncorrectable_sum + 3'd1;
            end
            if (bank_valid[bank] && (bank_status[2*bank+:2] == 2'd1 || bank_status[2*bank+:2] == 2'd2)) begin
                first_found = 1'b1;
                first_fatal = bank_status[2*bank+1];
                first_addr = bank_addr[35*bank+:35];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            log_valid <= 1'b0;
            log_corrected <= 3'd0;
            log_uncorrectable <= 3'd0;
        end else begin
            log_valid <= first_found;
            log_corrected <= corrected_sum;
            log_uncorrectable <= uncorrectable_sum;
        end
    end

    always @(posedge clk) begin
        if (first_found) begin
            log_fatal <= first_fatal;
            log_addr <= first_addr;
        end
    end

    // Error counters
    // Each count is held one more cycle before it is added. A write then only
    // loads the counter, and the errors logged in the cycle of the write are
    // added to the written value in the next cycle.
    reg [2:0]   corrected_add;
    reg [2:0]   uncorrectable_add;
    wire [31:0] corrected_count;
    wire [31:0] uncorrectable_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            corrected_add <= 3'd0;
            uncorrectable_add <= 3'd0;
        end else begin
            corrected_add <= log_corrected;
            uncorrectable_add <= log_uncorrectable;
        end
    end

    l2s_error_counter u_corrected (
        .clk        (clk),
        .rst_n      (rst_n),
        .add        (corrected_add),
        .write      (write & (access_index == 5'd2)),
        .write_data (write_data),
        .count      (corrected_count)
    );

    l2s_error_counter u_uncorrectable (
        .clk        (clk),
        .rst_n      (rst_n),
        .add        (uncorrectable_add),
        .write      (write & (access_index == 5'd3)),
        .write_data (write_data),
        .count      (uncorrectable_count)
    );

    // Error address
    // An error logged in the cycle of a clearing write is kept.
    reg        error_valid;
    reg        error_fatal;
    reg [34:0] error_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_fatal <= 1'b0;
            error_addr <= 35'd0;
        end else if (log_valid) begin
            error_valid <= 1'b1;
            error_fatal <= log_fatal;
            error_addr <= log_addr;
        end else if (write && access_index == 5'd4) begin
            error_valid <= 1'b0;
            error_fatal <= 1'b0;
            error_addr <= 35'd0;
        end
    end

    // Injection mask
    reg [31:0] inject_q;
    wire inject_write = write & (access_index == 5'd5);

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_q <= 32'd0;
        end else if (inject_used) begin
            inject_q <= 32'd0;
        end else if (inject_write) begin
            inject_q <= write_data;
        end
    end

    assign inject_mask = inject_write ? write_data : inject_q;

    // Read data
    reg [63:0] read_value;

    always @(*) begin
        case (access_index)
            5'd0: read_value = ID_VALUE;
            5'd1: read_value = {29'd0, sweep_active, walk_active, epoch_acquire_valid, epoch_acquire, epoch_release, epoch_floor, epoch_current};
            5'd2: read_value = {32'd0, corrected_count};
            5'd3: read_value = {32'd0, uncorrectable_count};
            5'd4: read_value = {error_valid, error_fatal, 27'd0, error_addr};
            5'd5: read_value = {32'd0, inject_q};
            default: read_value = 64'd0;
        endcase
    end

    assign answer_valid = access_valid;
    assign answer_status = accepted ? 2'd0 : 2'd3;
    assign answer_id = access_id;
    assign answer_data = (access_write || !accepted) ? 64'd0 : read_value;

endmodule
