// Four-state reset check: no control output of the slice is unknown after reset
`timescale 1ns/1ps

module tb_reset_xcheck;

  reg          clk;
  reg          rst_n;
  reg          req_valid;
  reg  [7:0]   req_opcode;
  reg  [13:0]  req_id;
  reg  [39:0]  req_addr;
  reg  [31:0]  req_byte_en;
  reg  [255:0] req_data;
  reg          rsp_credit;
  reg          mem_req_credit;
  reg          mem_rsp_valid;
  reg  [4:0]   mem_rsp_id;
  reg          mem_rsp_poison;
  reg  [255:0] mem_rsp_data;

  wire [53:0]  scan_out;
  wire         req_credit;
  wire         req_link_up;
  wire         rsp_valid;
  wire [1:0]   rsp_status;
  wire [13:0]  rsp_id;
  wire [255:0] rsp_data;
  wire         rsp_link_up;
  wire         mem_req_valid;
  wire         mem_req_write;
  wire [4:0]   mem_req_id;
  wire [34:0]  mem_req_addr;
  wire         mem_req_poison;
  wire [255:0] mem_req_data;
  wire         mem_rsp_credit;
  wire         mem_link_up;

  brant_l2s dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (54'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_opcode     (req_opcode),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_byte_en    (req_byte_en),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .req_link_up    (req_link_up),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .rsp_link_up    (rsp_link_up),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_id     (mem_req_id),
    .mem_req_addr   (mem_req_addr),
    .mem_req_poison (mem_req_poison),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_poison (mem_rsp_poison),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (mem_rsp_credit),
    .mem_link_up    (mem_link_up)
  );

  integer reset_cycles;
  integer run_cycles;
  integer cycle;
  integer errors;
  integer link_cycle;
  integer request_credits;
  integer fill_credits;
  integer rsp_grants;
  integer mem_grants;
  integer sent;
  integer responses;
  integer reads;
  integer filled;
  reg [4:0]   read_id [0:31];
  reg [34:0]  read_addr [0:31];
  integer     read_due [0:31];

  // Requests sent after link-up: misses, stores, a release, an acquire and register reads
  reg [7:0]   script_opcode [0:9];
  reg [39:0]  script_addr [0:9];
  reg [31:0]  script_byte_en [0:9];

  initial begin
    script_opcode[0] = 8'h01; script_addr[0] = 40'h00_1234_5640; script_byte_en[0] = 32'h0;
    script_opcode[1] = 8'h02; script_addr[1] = 40'h00_1234_5660; script_byte_en[1] = 32'hFFFF_FFFF;
    script_opcode[2] = 8'h02; script_addr[2] = 40'h00_2234_5600; script_byte_en[2] = 32'h0000_F00F;
    script_opcode[3] = 8'h01; script_addr[3] = 40'h00_1234_5660; script_byte_en[3] = 32'h0;
    script_opcode[4] = 8'h05; script_addr[4] = 40'h00_0000_0020; script_byte_en[4] = 32'h0;
    script_opcode[5] = 8'h04; script_addr[5] = 40'h00_0000_0000; script_byte_en[5] = 32'h0;
    script_opcode[6] = 8'h03; script_addr[6] = 40'h00_0000_0000; script_byte_en[6] = 32'h0;
    script_opcode[7] = 8'h01; script_addr[7] = 40'h00_2234_5600; script_byte_en[7] = 32'h0;
    script_opcode[8] = 8'h09; script_addr[8] = 40'h00_0000_0000; script_byte_en[8] = 32'h0;
    script_opcode[9] = 8'h05; script_addr[9] = 40'h00_0000_0080; script_byte_en[9] = 32'h0;
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Stimulus, driven after each rising edge
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end
    cycle = 0;
    errors = 0;
    link_cycle = -1;
    request_credits = 0;
    fill_credits = 0;
    rsp_grants = 0;
    mem_grants = 0;
    sent = 0;
    responses = 0;
    reads = 0;
    filled = 0;
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    req_valid = 1'b0;
    req_opcode = 8'd0;
    req_id = 14'd0;
    req_addr = 40'd0;
    req_byte_en = 32'd0;
    req_data = 256'd0;
    rsp_credit = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = 5'd0;
    mem_rsp_poison = 1'b0;
    mem_rsp_data = 256'd0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= reset_cycles) begin
      rst_n <= 1'b1;
    end

    // Partners count credits only while the links are up
    if (req_link_up === 1'b1) begin
      if (link_cycle < 0) begin
        link_cycle = cycle;
      end
      if (req_credit === 1'b1) begin
        request_credits = request_credits + 1;
      end
      if (mem_rsp_credit === 1'b1) begin
        fill_credits = fill_credits + 1;
      end
      if (rsp_valid === 1'b1) begin
        responses = responses + 1;
      end
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b0 && reads < 32) begin
        read_id[reads] = mem_req_id;
        read_addr[reads] = mem_req_addr;
        read_due[reads] = cycle + 20;
        reads = reads + 1;
      end
    end

    req_valid <= 1'b0;
    rsp_credit <= 1'b0;
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    if (link_cycle > 0) begin
      if (rsp_grants < 16) begin
        rsp_credit <= 1'b1;
        rsp_grants = rsp_grants + 1;
      end
      if (mem_grants < 8) begin
        mem_req_credit <= 1'b1;
        mem_grants = mem_grants + 1;
      end
      if (sent < 10 && request_credits > 0) begin
        req_valid <= 1'b1;
        req_opcode <= script_opcode[sent];
        req_id <= sent;
        req_addr <= script_addr[sent];
        req_byte_en <= script_byte_en[sent];
        req_data <= {8{32'hC0DE_0000 + sent}};
        request_credits = request_credits - 1;
        sent = sent + 1;
      end
      if (filled < reads && read_due[filled] <= cycle && fill_credits > 0) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_id <= read_id[filled];
        mem_rsp_poison <= 1'b0;
        mem_rsp_data <= {8{read_addr[filled][31:0]}};
        fill_credits = fill_credits - 1;
        filled = filled + 1;
      end
    end
  end

  // Outputs are sampled mid-cycle, once rst_n has risen
  always @(negedge clk) begin
    if (rst_n === 1'b1 && cycle <= run_cycles) begin
      check_known(req_credit, "req_credit");
      check_known(req_link_up, "req_link_up");
      check_known(rsp_valid, "rsp_valid");
      check_known(rsp_link_up, "rsp_link_up");
      check_known(mem_req_valid, "mem_req_valid");
      check_known(mem_rsp_credit, "mem_rsp_credit");
      check_known(mem_link_up, "mem_link_up");
      if (rsp_valid === 1'b1) begin
        check_known(^rsp_status, "rsp_status with rsp_valid");
        check_known(^rsp_id, "rsp_id with rsp_valid");
      end
      if (mem_req_valid === 1'b1) begin
        check_known(mem_req_write, "mem_req_write with mem_req_valid");
        check_known(^mem_req_id[3:0], "mem_req_id[3:0] with mem_req_valid");
        check_known(^mem_req_addr, "mem_req_addr with mem_req_valid");
      end
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b1) begin
        check_known(mem_req_poison, "mem_req_poison with a write-back");
      end
    end
  end

  task check_known(input value, input [8*48-1:0] name);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: %0s is %b", cycle, name, value);
        end
      end
    end
  endtask

  initial begin
    wait (cycle == run_cycles + 1);
    if (link_cycle < 0) begin
      $display("links never rose in %0d cycles", run_cycles);
      errors = errors + 1;
    end
    $display("reset %0d cycles, links up in cycle %0d, %0d requests sent, %0d responses, %0d reads",
             reset_cycles, link_cycle, sent, responses, reads);
    if (errors != 0) begin
      $fatal(1, "RESET XCHECK FAIL: %0d unknown outputs", errors);
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
