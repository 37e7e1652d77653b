// Self-checking top-level testbench of the Brant-L2S slice
`timescale 1ns/1ps

module tb_brant_l2s;
  import l2s_model_pkg::*;

  localparam int REQUEST_CREDITS = 8;
  localparam int FILL_CREDITS    = 4;
  localparam int CREDITS_MAX     = 255;

  // Request states
  localparam int QUEUED  = 0;
  localparam int ON_LINK = 1;
  localparam int OPEN    = 2;
  localparam int DONE    = 3;
  localparam int DROPPED = 4;

  typedef struct {
    bit [7:0]  opcode;
    bit [39:0] addr;
    bit [31:0] byte_en;
    data_t     data;
    int        gap;
    int        forced_id;
    bit [3:0]  status_override;
    bit [3:0]  skip_override;
    int        count_window;
    bit        address_or_zero;
    int        state;
    bit [13:0] id;
    longint    accept_cycle;
    longint    response_cycle;
    bit [1:0]  status;
    data_t     response;
  } bench_request_t;

  typedef struct {
    bit [4:0] id;
    sector_t  sector;
    data_t    data;
    bit       poison;
    longint   due;
  } memory_read_t;

  // A write-back whose place on the memory link is checked against the others of its bank
  typedef struct {
    sector_t sector;
    data_t   data;
    int      rank;
  } ordered_writeback_t;

  // Clock, reset and ports
  real          period_ns;
  bit           clk;
  logic         rst_n;
  logic         scan_en;
  logic [53:0]  scan_in;
  wire  [53:0]  scan_out;

  logic         req_valid;
  logic [7:0]   req_opcode;
  logic [13:0]  req_id;
  logic [39:0]  req_addr;
  logic [31:0]  req_byte_en;
  logic [255:0] req_data;
  wire          req_credit;
  wire          req_link_up;

  wire          rsp_valid;
  wire  [1:0]   rsp_status;
  wire  [13:0]  rsp_id;
  wire  [255:0] rsp_data;
  logic         rsp_credit;
  wire          rsp_link_up;

  wire          mem_req_valid;
  wire          mem_req_write;
  wire  [4:0]   mem_req_id;
  wire  [34:0]  mem_req_addr;
  wire          mem_req_poison;
  wire  [255:0] mem_req_data;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic [4:0]   mem_rsp_id;
  logic         mem_rsp_poison;
  logic [255:0] mem_rsp_data;
  wire          mem_rsp_credit;
  wire          mem_link_up;

  brant_l2s dut (.*);

  // Bench state
  l2s_model model;
  string    test_name;
  int       seed;
  bit [63:0] rng_state;
  longint   cycle;
  longint   cycle_limit;
  bit       failed;
  bit       checking;
  int       reset_low;
  longint   last_reset_low_cycle;
  longint   reset_rise_cycle;
  bit       waiting_link;
  bit       link_prev;
  longint   link_rise_cycle;
  int       link_rises;

  // Requester
  bench_request_t requests[int];
  expect_t  expectations[int];
  int       open_by_id[int][$];
  int       send_queue[$];
  int       next_handle;
  bit [13:0] next_id;
  int       requester_credits;
  int       link_handle;
  bit       idle_noise;
  longint   accepted_total;
  longint   responses_total;
  longint   credit_pulses;
  int       credits_since_rise;
  int       fill_credits_since_rise;

  // Response consumer
  int       consumer_target;
  int       consumer_initial;
  int       slice_rsp_credits;
  longint   consumer_returns[$];
  bit       consumer_withhold;
  int       consumer_delay_max;
  bit       drove_rsp_credit;

  // Memory controller
  int       memory_target;
  int       memory_initial;
  int       slice_mem_credits;
  longint   memory_returns[$];
  bit       memory_withhold;
  int       memory_grants;
  int       memory_delay_max;
  bit       drove_mem_credit;
  int       fill_credits;
  memory_read_t reads[$];
  bit       hold_sector[sector_t];
  bit       poison_sector[sector_t];
  bit [4:0] bogus_id[$];
  data_t    bogus_data[$];
  int       latency_min;
  int       latency_max;
  bit       fills_paused;
  longint   reads_total;
  longint   writes_total;
  longint   fills_total;
  int       reads_of[sector_t];
  int       writes_of[sector_t];
  bit       generation_known;
  bit       generation;
  int       resets_pending;
  longint   last_fill_cycle;
  bit       junk_enable;
  ordered_writeback_t ordered_writebacks[$];

  // Random traffic
  int       conflict_sets[$];
  int       conflict_tags;
  bit [39:0] external_pool[$];
  bit [39:0] last_address;
  int       acquire_rate;
  int       release_rate;
  int       external_rate;
  bit       stretches;
  longint   consumer_toggle_at;
  longint   memory_toggle_at;

  // Utilities

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [63:0] rand64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  function automatic data_t random_data();
    data_t result;
    for (int w = 0; w < 4; w++) begin
      result[64*w +: 64] = rand64();
    end
    return result;
  endfunction

  function automatic bit [39:0] address(bit [25:0] tag, int set, int bank);
    return {tag, 7'(set), 2'(bank), 5'd0};
  endfunction

  function automatic bit [39:0] external_address(bit [23:0] tag, int set, int bank);
    return {2'b10, tag, 7'(set), 2'(bank), 5'd0};
  endfunction

  function automatic bit [31:0] word_enable(int word);
    return 32'hFF << (8 * word);
  endfunction

  function automatic void phase(string text);
    $display("%s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Monitors and partners, once a cycle

  always @(posedge clk) begin
    if (!failed) begin
      on_edge();
    end
  end

  task automatic on_edge();
    bit link;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles with %s", cycle_limit, describe_open()));
    end

    if (!rst_n) begin
      if (reset_low == 0) begin
        resets_pending++;
      end
      reset_low++;
      last_reset_low_cycle = cycle;
    end else begin
      if (reset_low > 0) begin
        reset_rise_cycle = cycle;
        waiting_link = 1;
      end
      reset_low = 0;
    end

    // Outputs are judged only once reset has acted
    if (!checking) begin
      if (reset_low >= 6) begin
        checking = 1;
      end else begin
        drive_idle();
        return;
      end
    end

    if (req_link_up !== rsp_link_up || req_link_up !== mem_link_up) begin
      fail($sformatf("link-up outputs differ: req %b rsp %b mem %b", req_link_up, rsp_link_up, mem_link_up));
    end
    link = req_link_up === 1'b1;
    if (link && !link_prev) begin
      link_rose();
    end else if (!link && link_prev) begin
      link_fell();
    end
    link_prev = link;

    if (link && reset_low >= 6) begin
      fail($sformatf("links up with rst_n low for %0d cycles", reset_low));
    end
    if (!link && waiting_link && rst_n && cycle - reset_rise_cycle > 200) begin
      fail("links still down 200 cycles after rst_n rose");
    end
    if (!link && (rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || req_credit !== 1'b0 || mem_rsp_credit !== 1'b0)) begin
      fail($sformatf("transfer or credit while the links are down: rsp_valid %b mem_req_valid %b req_credit %b mem_rsp_credit %b",
                     rsp_valid, mem_req_valid, req_credit, mem_rsp_credit));
    end

    // Transfers into the slice in the cycle just ended
    if (link_handle >= 0) begin
      if (link) begin
        accept_request(link_handle);
      end else begin
        requests[link_handle].state = DROPPED;
      end
      link_handle = -1;
    end
    if (link && drove_rsp_credit) begin
      slice_rsp_credits++;
    end
    if (link && drove_mem_credit) begin
      slice_mem_credits++;
    end
    if (slice_rsp_credits > CREDITS_MAX || slice_mem_credits > CREDITS_MAX) begin
      fail($sformatf("bench granted more than %0d credits: %0d response, %0d memory",
                     CREDITS_MAX, slice_rsp_credits, slice_mem_credits));
    end

    // Transfers out of the slice
    if (link) begin
      if (req_credit) begin
        requester_credits++;
        credits_since_rise++;
        credit_pulses++;
        if (requester_credits > REQUEST_CREDITS) begin
          fail($sformatf("request credits exceed %0d", REQUEST_CREDITS));
        end
      end
      if (mem_rsp_credit) begin
        fill_credits++;
        fill_credits_since_rise++;
        credit_pulses++;
        if (fill_credits > FILL_CREDITS) begin
          fail($sformatf("fill credits exceed %0d", FILL_CREDITS));
        end
      end
      if (rsp_valid) begin
        take_response();
      end
      if (mem_req_valid) begin
        take_memory_request();
      end
      if (cycle == link_rise_cycle + 10) begin
        if (credits_since_rise < REQUEST_CREDITS || fill_credits_since_rise < FILL_CREDITS) begin
          fail($sformatf("only %0d request and %0d fill credits in the 10 cycles after link-up",
                         credits_since_rise, fill_credits_since_rise));
        end
      end
    end

    drive_requester(link);
    drive_consumer(link);
    drive_memory(link);
    drive_junk(link);
  endtask

  task automatic drive_idle();
    req_valid <= 1'b0;
    rsp_credit <= 1'b0;
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    drove_rsp_credit = 0;
    drove_mem_credit = 0;
  endtask

  function automatic void link_rose();
    if (!waiting_link) begin
      fail("links rose without a reset");
    end
    if (cycle - reset_rise_cycle < 128 || cycle - reset_rise_cycle > 200) begin
      fail($sformatf("links rose %0d cycles after rst_n, expected 128 to 200", cycle - reset_rise_cycle));
    end
    // Reads may still leave between rst_n falling and the links falling, so
    // the generation expected of new reads changes only at link-up.
    if (resets_pending % 2 == 1) begin
      generation = ~generation;
    end
    resets_pending = 0;
    waiting_link = 0;
    link_rise_cycle = cycle;
    link_rises++;
    credits_since_rise = 0;
    fill_credits_since_rise = 0;
    consumer_initial = consumer_target;
    memory_initial = memory_target;
    model.acquire_cycle = cycle;
  endfunction

  function automatic void link_fell();
    if (cycle - last_reset_low_cycle > 6) begin
      fail("links fell without a reset");
    end
    foreach (expectations[handle]) begin
      requests[handle].state = DROPPED;
    end
    expectations.delete();
    open_by_id.delete();
    requester_credits = 0;
    slice_rsp_credits = 0;
    consumer_initial = 0;
    consumer_returns.delete();
    slice_mem_credits = 0;
    memory_initial = 0;
    memory_returns.delete();
    fill_credits = 0;
    reads.delete();
    bogus_id.delete();
    bogus_data.delete();
    model.reset_slice();
  endfunction

  function automatic string describe(int handle);
    bench_request_t r;
    r = requests[handle];
    return $sformatf("request %0d (opcode %02h id %0d addr %010h accepted in cycle %0d)",
                     handle, r.opcode, r.id, r.addr, r.accept_cycle);
  endfunction

  function automatic void accept_request(int handle);
    request_t request;
    expect_t expected;
    request.handle = handle;
    request.opcode = requests[handle].opcode;
    request.addr = requests[handle].addr;
    request.byte_en = requests[handle].byte_en;
    request.data = requests[handle].data;
    request.cycle = cycle;
    request.status_override = requests[handle].status_override;
    request.skip_override = requests[handle].skip_override;
    expected = model.accept(request);
    if (requests[handle].count_window > 0) begin
      expected.kind = EXPECT_COUNT;
      if (expected.data[31:0] <= 32'hFFFF_FFFF - 32'(requests[handle].count_window)) begin
        expected.data[31:0] += 32'(requests[handle].count_window);
      end else begin
        expected.data[31:0] = 32'hFFFF_FFFF;
      end
      expected.count_loose = 1;
    end
    expected.address_or_zero = requests[handle].address_or_zero;
    expectations[handle] = expected;
    open_by_id[requests[handle].id].push_back(handle);
    requests[handle].state = OPEN;
    requests[handle].accept_cycle = cycle;
    accepted_total++;
  endfunction

  function automatic void take_response();
    int handle;
    string message;
    if (slice_rsp_credits <= 0) begin
      fail("response sent without a response credit");
      return;
    end
    slice_rsp_credits--;
    consumer_returns.push_back(cycle + urange(0, consumer_delay_max));
    responses_total++;

    if (!open_by_id.exists(rsp_id)) begin
      fail($sformatf("response id %0d (status %0d) matches no open request", rsp_id, rsp_status));
      return;
    end
    handle = open_by_id[rsp_id].pop_front();
    if (open_by_id[rsp_id].size() == 0) begin
      open_by_id.delete(rsp_id);
    end
    requests[handle].state = DONE;
    requests[handle].response_cycle = cycle;
    requests[handle].status = rsp_status;
    requests[handle].response = rsp_data;
    message = model.check_response(expectations[handle], rsp_status, rsp_data, cycle);
    expectations.delete(handle);
    if (message != "") begin
      fail({message, " in response to ", describe(handle)});
    end
  endfunction

  function automatic void take_memory_request();
    memory_read_t read;
    sector_t sector;
    string message;
    if (slice_mem_credits <= 0) begin
      fail("memory request sent without a credit");
      return;
    end
    slice_mem_credits--;
    memory_returns.push_back(cycle + urange(0, memory_delay_max));
    sector = mem_req_addr;

    if (mem_req_write) begin
      if (mem_req_id != 0) begin
        fail($sformatf("write-back with id %0d", mem_req_id));
      end
      writes_total++;
      writes_of[sector] = writes_of.exists(sector) ? writes_of[sector] + 1 : 1;
      check_writeback_order(sector, mem_req_data);
      message = model.memory_write(sector, mem_req_data, mem_req_poison);
      if (message != "") begin
        fail(message);
      end
      return;
    end

    if (mem_req_data != 0 || mem_req_poison) begin
      fail($sformatf("read of %s carries data or poison", sector_name(sector)));
    end
    if (!generation_known) begin
      generation_known = 1;
      generation = mem_req_id[4];
    end else if (mem_req_id[4] != generation) begin
      fail($sformatf("read carries generation %0d, expected %0d", mem_req_id[4], generation));
    end
    foreach (reads[i]) begin
      if (reads[i].id[3:0] == mem_req_id[3:0]) begin
        fail($sformatf("read uses MSHR %0d while its earlier read is unanswered", mem_req_id[3:0]));
      end
      if (reads[i].sector == sector) begin
        fail($sformatf("second read of %s while the first is unanswered", sector_name(sector)));
      end
    end
    if (!model.miss_allowed(sector)) begin
      fail($sformatf("read of %s, which no open load or partial store names", sector_name(sector)));
    end

    reads_total++;
    reads_of[sector] = reads_of.exists(sector) ? reads_of[sector] + 1 : 1;
    read.id = mem_req_id;
    read.sector = sector;
    read.data = model.memory_read(sector);
    read.poison = model.memory_poisoned(sector) || poison_sector.exists(sector);
    read.due = cycle + urange(latency_min, latency_max);
    reads.push_back(read);
  endfunction

  // A write-back of a lower rank in the same bank must not still be waiting
  function automatic void check_writeback_order(sector_t sector, data_t data);
    int match;
    match = -1;
    foreach (ordered_writebacks[i]) begin
      if (match < 0 && ordered_writebacks[i].sector == sector && ordered_writebacks[i].data == data) begin
        match = i;
      end
    end
    if (match < 0) begin
      return;
    end
    foreach (ordered_writebacks[i]) begin
      if (ordered_writebacks[i].sector[1:0] == sector[1:0] && ordered_writebacks[i].rank < ordered_writebacks[match].rank) begin
        fail($sformatf("bank %0d write-backs left out of arrival order: %s (rank %0d) went ahead of %s (rank %0d)",
                       sector[1:0], sector_name(sector), ordered_writebacks[match].rank,
                       sector_name(ordered_writebacks[i].sector), ordered_writebacks[i].rank));
      end
    end
    ordered_writebacks.delete(match);
  endfunction

  function automatic bit [13:0] allocate_id();
    do begin
      next_id++;
    end while (open_by_id.exists(next_id));
    return next_id;
  endfunction

  task automatic drive_requester(bit link);
    int handle;
    bench_request_t r;
    req_valid <= 1'b0;
    if (idle_noise) begin
      req_opcode <= 8'(rand64());
      req_id <= 14'(rand64());
      req_addr <= 40'(rand64());
      req_byte_en <= 32'(rand64());
      req_data <= random_data();
    end
    if (!link || send_queue.size() == 0) begin
      return;
    end
    handle = send_queue[0];
    if (requests[handle].gap > 0) begin
      requests[handle].gap--;
      return;
    end
    if (requester_credits == 0) begin
      return;
    end
    void'(send_queue.pop_front());
    requests[handle].id = requests[handle].forced_id >= 0 ? 14'(requests[handle].forced_id) : allocate_id();
    requests[handle].state = ON_LINK;
    r = requests[handle];
    req_valid <= 1'b1;
    req_opcode <= r.opcode;
    req_id <= r.id;
    req_addr <= r.addr;
    req_byte_en <= r.byte_en;
    req_data <= r.data;
    requester_credits--;
    link_handle = handle;
  endtask

  task automatic drive_consumer(bit link);
    rsp_credit <= 1'b0;
    drove_rsp_credit = 0;
    if (!link) begin
      return;
    end
    if (consumer_initial > 0) begin
      consumer_initial--;
      drove_rsp_credit = 1;
    end else if (!consumer_withhold && consumer_returns.size() > 0 && consumer_returns[0] <= cycle) begin
      void'(consumer_returns.pop_front());
      drove_rsp_credit = 1;
    end
    rsp_credit <= drove_rsp_credit;
  endtask

  task automatic drive_memory(bit link);
    int choices[$];
    int pick;
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    if (idle_noise) begin
      mem_rsp_id <= 5'(rand64());
      mem_rsp_poison <= 1'(rand64());
      mem_rsp_data <= random_data();
    end
    drove_mem_credit = 0;
    if (!link) begin
      return;
    end
    if (memory_initial > 0) begin
      memory_initial--;
      drove_mem_credit = 1;
    end else if ((!memory_withhold || memory_grants > 0) && memory_returns.size() > 0 && memory_returns[0] <= cycle) begin
      void'(memory_returns.pop_front());
      drove_mem_credit = 1;
      if (memory_withhold) begin
        memory_grants--;
      end
    end
    mem_req_credit <= drove_mem_credit;

    if (fill_credits == 0 || fills_paused) begin
      return;
    end
    if (bogus_id.size() > 0) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_id <= bogus_id.pop_front();
      mem_rsp_poison <= 1'b0;
      mem_rsp_data <= bogus_data.pop_front();
      fill_credits--;
      return;
    end
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && !hold_sector.exists(reads[i].sector)) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) begin
      return;
    end
    pick = choices[urange(0, choices.size() - 1)];
    mem_rsp_valid <= 1'b1;
    mem_rsp_id <= reads[pick].id;
    mem_rsp_poison <= reads[pick].poison;
    mem_rsp_data <= reads[pick].data;
    if (reads[pick].poison) begin
      model.poisoned_fill(reads[pick].sector);
    end
    reads.delete(pick);
    fill_credits--;
    fills_total++;
    last_fill_cycle = cycle;
  endtask

  // Transfers and credits that the slice must ignore while its links are down
  task automatic drive_junk(bit link);
    if (!junk_enable || link) begin
      return;
    end
    if (urange(0, 2) == 0) begin
      req_valid <= 1'b1;
      req_opcode <= 8'(urange(1, 6));
      req_id <= 14'(rand64());
      req_addr <= {40'(rand64()) & ~40'h1F};
      req_byte_en <= 32'(rand64());
      req_data <= random_data();
    end
    rsp_credit <= 1'(rand64());
    mem_req_credit <= 1'(rand64());
    if (urange(0, 2) == 0) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_id <= 5'(rand64());
      mem_rsp_poison <= 1'(rand64());
      mem_rsp_data <= random_data();
    end
  endtask

  // Requests

  function automatic int issue(bit [7:0] opcode, bit [39:0] addr, bit [31:0] byte_en = 0,
                               data_t data = 0, int gap = 0);
    bench_request_t r;
    int handle;
    r.opcode = opcode;
    r.addr = addr;
    r.byte_en = byte_en;
    r.data = data;
    r.gap = gap;
    r.forced_id = -1;
    r.status_override = 0;
    r.skip_override = 0;
    r.count_window = 0;
    r.address_or_zero = 0;
    r.state = QUEUED;
    r.id = 0;
    r.accept_cycle = 0;
    r.response_cycle = 0;
    r.status = 0;
    r.response = 0;
    handle = next_handle++;
    requests[handle] = r;
    send_queue.push_back(handle);
    return handle;
  endfunction

  function automatic int load(bit [39:0] addr, int gap = 0);
    return issue(OP_LOAD, addr, 0, 0, gap);
  endfunction

  function automatic int store(bit [39:0] addr, data_t data, bit [31:0] byte_en = '1, int gap = 0);
    return issue(OP_STORE, addr, byte_en, data, gap);
  endfunction

  function automatic int acquire_epoch(int gap = 0);
    return issue(OP_ACQUIRE, 40'(rand64()), 0, 0, gap);
  endfunction

  function automatic int release_epoch(int gap = 0);
    return issue(OP_RELEASE, 40'(rand64()), 0, 0, gap);
  endfunction

  function automatic int config_read(int index, int gap = 0);
    return issue(OP_CFG_READ, {30'd0, 5'(index), 5'd0}, 0, 0, gap);
  endfunction

  function automatic int config_write(int index, bit [63:0] value, int gap = 0);
    return issue(OP_CFG_WRITE, {30'd0, 5'(index), 5'd0}, 0, {192'(rand64()), value}, gap);
  endfunction

  // A request whose status the model cannot know, such as one answered from a poisoned fill
  function automatic void allow(int handle, bit [3:0] statuses, bit [3:0] skip_words);
    requests[handle].status_override = statuses;
    requests[handle].skip_override = skip_words;
  endfunction

  task automatic wait_done(int handle, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (requests[handle].state != DONE) begin
      if (requests[handle].state == DROPPED) begin
        fail({"request dropped: ", describe(handle)});
      end
      if (cycle > deadline) begin
        fail({"no response to ", describe(handle)});
      end
      tick();
    end
  endtask

  function automatic string describe_open();
    string text;
    int shown;
    text = $sformatf("%0d requests open, %0d queued, %0d reads held by memory, slice holding %0d response and %0d memory credits",
                     expectations.size(), send_queue.size(), reads.size(), slice_rsp_credits, slice_mem_credits);
    shown = 0;
    foreach (expectations[handle]) begin
      if (shown < 6) begin
        text = {text, "; ", describe(handle)};
      end
      shown++;
    end
    return text;
  endfunction

  function automatic bit quiet();
    return send_queue.size() == 0 && link_handle < 0 && expectations.size() == 0 &&
           reads.size() == 0 && bogus_id.size() == 0;
  endfunction

  // Every request answered, every read filled and every credit back
  task automatic wait_quiet(int limit = 30000);
    longint deadline;
    deadline = cycle + limit;
    while (!quiet()) begin
      if (cycle > deadline) begin
        fail({"slice did not settle: ", describe_open()});
      end
      tick();
    end
    tick(24);
    if (link_prev && (requester_credits != REQUEST_CREDITS || fill_credits != FILL_CREDITS)) begin
      fail($sformatf("with nothing open the requester holds %0d credits and memory %0d fill credits",
                     requester_credits, fill_credits));
    end
  endtask

  // Nothing may leave the slice while nothing is open
  task automatic check_idle(int cycles);
    longint responses;
    longint memory_requests;
    longint credits;
    responses = responses_total;
    memory_requests = reads_total + writes_total;
    credits = credit_pulses;
    tick(cycles);
    if (responses_total != responses || reads_total + writes_total != memory_requests || credit_pulses != credits) begin
      fail("output activity from an idle slice");
    end
  endtask

  task automatic wait_link_up(int limit = 400);
    longint deadline;
    deadline = cycle + limit;
    while (!link_prev) begin
      if (cycle > deadline) begin
        fail("links never rose");
      end
      tick();
    end
  endtask

  task automatic wait_read(sector_t sector, int count, int limit = 5000);
    longint deadline;
    deadline = cycle + limit;
    while (!reads_of.exists(sector) || reads_of[sector] < count) begin
      if (cycle > deadline) begin
        fail($sformatf("no read of %s", sector_name(sector)));
      end
      tick();
    end
  endtask

  task automatic wait_open_below(int count, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (expectations.size() + send_queue.size() >= count) begin
      if (cycle > deadline) begin
        fail({"requests stopped completing: ", describe_open()});
      end
      tick();
    end
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  task automatic final_checks();
    int handle;
    stretches = 0;
    consumer_withhold = 0;
    memory_withhold = 0;
    fills_paused = 0;
    hold_sector.delete();
    wait_quiet();
    handle = release_epoch();
    wait_done(handle, 30000);
    wait_quiet();
    check_idle(64);
  endtask

  // Random traffic

  function automatic bit [31:0] random_byte_enable();
    bit [31:0] result;
    case (urange(0, 5))
      0: result = 32'(rand64());
      1: result = 32'd1 << urange(0, 31);
      2: result = word_enable(urange(0, 3));
      3: result = 0;
      4: result = ~(32'd1 << urange(0, 31));
      default: result = 32'(rand64()) & 32'(rand64());
    endcase
    if (result == '1) begin
      result[urange(0, 31)] = 1'b0;
    end
    return result;
  endfunction

  function automatic bit [39:0] random_address();
    int roll;
    roll = urange(0, 99);
    if (roll < 15 && last_address != 0) begin
      return last_address;
    end
    if (roll < 75) begin
      last_address = address(26'h100 + 26'(urange(0, conflict_tags - 1)),
                             conflict_sets[urange(0, conflict_sets.size() - 1)], urange(0, 3));
    end else begin
      last_address = address(26'h40 + 26'(urange(0, 3)), urange(0, 127), urange(0, 3));
    end
    return last_address;
  endfunction

  function automatic int random_error();
    bit [7:0] opcode;
    case (urange(0, 4))
      0: begin
        opcode = 8'(urange(7, 255));
        if (urange(0, 3) == 0) begin
          opcode = 0;
        end
        return issue(opcode, random_address(), 32'(rand64()), random_data());
      end
      1: return issue(OP_LOAD, random_address() | 40'(urange(1, 31)));
      2: return issue(OP_STORE, random_address() | 40'(urange(1, 31)), 32'(rand64()), random_data());
      3: return issue(OP_CFG_READ, {30'(rand64()) | 30'd1, 5'(urange(0, 5)), 5'd0});
      default: begin
        case (urange(0, 3))
          0: return config_write(urange(0, 1), rand64());
          1: return config_write(urange(6, 31), rand64());
          2: return config_read(urange(6, 31));
          default: return issue(OP_CFG_WRITE, {30'd0, 5'(urange(2, 5)), 5'(urange(1, 31))}, 0, random_data());
        endcase
      end
    endcase
  endfunction

  function automatic int random_request();
    int roll;
    int handle;
    int index;
    roll = urange(0, 999);
    if (roll < 360) begin
      handle = load(random_address());
    end else if (roll < 450) begin
      handle = load(external_pool[urange(0, external_pool.size() - 1)]);
    end else if (roll < 570) begin
      handle = store(random_address(), random_data());
    end else if (roll < 750) begin
      handle = store(random_address(), random_data(), random_byte_enable());
    end else if (roll < 750 + acquire_rate) begin
      handle = acquire_epoch();
    end else if (roll < 750 + acquire_rate + release_rate) begin
      handle = release_epoch();
    end else if (roll < 880) begin
      handle = config_read(urange(0, 5));
    end else if (roll < 910) begin
      index = urange(2, 5);
      handle = config_write(index, index == REG_ECC_INJECT ? 64'd0 : rand64());
    end else if (roll < 935) begin
      handle = random_error();
    end else begin
      handle = load(random_address());
    end
    roll = urange(0, 99);
    if (roll >= 95) begin
      requests[handle].gap = urange(4, 20);
    end else if (roll >= 80) begin
      requests[handle].gap = urange(1, 3);
    end
    return handle;
  endfunction

  function automatic void external_tick();
    bit [39:0] addr;
    if (external_pool.size() > 0 && urange(0, 999) < external_rate) begin
      addr = external_pool[urange(0, external_pool.size() - 1)];
      model.external_update(addr[39:5], random_data(), cycle + 1);
    end
  endfunction

  function automatic void stretch_tick();
    if (!stretches) begin
      return;
    end
    if (cycle >= consumer_toggle_at) begin
      consumer_withhold = !consumer_withhold;
      consumer_toggle_at = cycle + (consumer_withhold ? urange(20, 150) : urange(50, 400));
    end
    if (cycle >= memory_toggle_at) begin
      memory_withhold = !memory_withhold;
      memory_toggle_at = cycle + (memory_withhold ? urange(10, 120) : urange(50, 400));
    end
  endfunction

  task automatic run_traffic(int cycles);
    longint stop;
    int handle;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (send_queue.size() < 4) begin
        handle = random_request();
      end
      external_tick();
      stretch_tick();
      tick();
    end
  endtask

  function automatic void setup_pools(int sets, int tags);
    conflict_sets.delete();
    for (int i = 0; i < sets; i++) begin
      conflict_sets.push_back(urange(0, 127));
    end
    conflict_tags = tags;
    external_pool.delete();
    for (int i = 0; i < 12; i++) begin
      if (i < 6) begin
        external_pool.push_back(external_address(24'(urange(1, 3)), conflict_sets[0], urange(0, 3)));
      end else begin
        external_pool.push_back(external_address(24'(urange(1, 3)), urange(0, 127), urange(0, 3)));
      end
    end
  endfunction

  // Tests

  task automatic test_latency();
    bit [39:0] addr[4];
    int handle;
    longint latency[4];
    longint reads_before;
    for (int bank = 0; bank < 4; bank++) begin
      addr[bank] = address(26'h15 + 26'(bank), 40 + 17 * bank, bank);
      handle = store(addr[bank], random_data(), random_byte_enable());
    end
    wait_quiet();
    reads_before = reads_total;
    for (int bank = 0; bank < 4; bank++) begin
      handle = load(addr[bank]);
      wait_done(handle);
      latency[bank] = requests[handle].response_cycle - requests[handle].accept_cycle;
      tick(30);
    end
    for (int bank = 0; bank < 4; bank++) begin
      $display("FIGURE hit_latency_bank%0d %0d", bank, latency[bank]);
    end
    if (reads_total != reads_before) begin
      fail("a load of a cached sector read memory");
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (latency[bank] != latency[0] || latency[bank] > 12) begin
        fail("hit latencies differ between banks or exceed 12 cycles");
      end
    end
    phase("the same traffic in each bank");
    latency_same_in_banks();
    final_checks();
  endtask

  // Stores and loads to one bank, sent back to back on a quiet slice, with the latency of each
  longint pattern_timing[$];

  task automatic bank_pattern(int bank, int pattern);
    bit [39:0] merged;
    bit [39:0] others[6];
    int handles[$];
    merged = address(26'h18, 12 + pattern, bank);
    for (int k = 0; k < 6; k++) begin
      others[k] = address(26'h19 + 26'(k), 13 + pattern + k, bank);
    end
    case (pattern)
      // two partial stores to one row hold the loads to other rows behind them
      0: begin
        handles.push_back(store(merged, random_data(), word_enable(1)));
        handles.push_back(store(merged, random_data(), 32'h00FF_00F0));
        for (int k = 0; k < 6; k++) begin
          handles.push_back(load(others[k]));
        end
      end
      // loads between full and partial stores to other rows
      1: begin
        for (int k = 0; k < 6; k++) begin
          handles.push_back(load(others[k]));
          handles.push_back(store(k % 2 ? merged : others[(k + 3) % 6], random_data(), k % 3 ? '1 : word_enable(k % 4)));
        end
      end
      // a partial store followed by loads of its own row and of others
      default: begin
        handles.push_back(store(merged, random_data(), word_enable(2)));
        handles.push_back(load(merged));
        handles.push_back(load(others[0]));
        handles.push_back(store(merged, random_data(), word_enable(0)));
        handles.push_back(load(others[1]));
        handles.push_back(load(merged));
        handles.push_back(load(others[2]));
      end
    endcase
    wait_quiet();
    pattern_timing.delete();
    foreach (handles[k]) begin
      pattern_timing.push_back(requests[handles[k]].response_cycle - requests[handles[k]].accept_cycle);
    end
  endtask

  // The banks are one design, so traffic moved from one bank to another must be answered with
  // the same timing, contended or not
  task automatic latency_same_in_banks();
    longint timing[4][$];
    int handle;
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int bank = 0; bank < 4; bank++) begin
        handle = store(address(26'h18, 12 + pattern, bank), random_data());
        for (int k = 0; k < 6; k++) begin
          handle = store(address(26'h19 + 26'(k), 13 + pattern + k, bank), random_data());
        end
        wait_quiet();
        bank_pattern(bank, pattern);
        timing[bank] = pattern_timing;
      end
      for (int bank = 1; bank < 4; bank++) begin
        foreach (timing[bank][k]) begin
          if (timing[bank][k] != timing[0][k]) begin
            fail($sformatf("pattern %0d: request %0d took %0d cycles in bank %0d and %0d in bank 0",
                           pattern, k, timing[bank][k], bank, timing[0][k]));
          end
        end
      end
    end
  endtask

  task automatic test_workload();
    bit [39:0] lines[16];
    bit [39:0] addr;
    int handles[$];
    int handle;
    int roll;
    longint reads_before;
    longint writes_before;
    longint span;
    longint rate;
    for (int line = 0; line < 16; line++) begin
      lines[line] = address(26'h200 + 26'(line), 5 + 7 * line, 0);
      for (int bank = 0; bank < 4; bank++) begin
        handle = load(lines[line] | 40'(bank << 5));
      end
    end
    wait_quiet();

    reads_before = reads_total;
    writes_before = writes_total;
    for (int k = 0; k < 3000; k++) begin
      addr = lines[urange(0, 15)] | 40'((k % 4) << 5);
      roll = urange(0, 7);
      if (roll < 6) begin
        handles.push_back(load(addr));
      end else if (roll == 6) begin
        handles.push_back(store(addr, random_data()));
      end else begin
        handles.push_back(store(addr, random_data(), random_byte_enable()));
      end
    end
    wait_quiet();
    span = requests[handles[2500]].accept_cycle - requests[handles[500]].accept_cycle;
    rate = 2000 * 1000 / span;
    $display("FIGURE accepted_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("sustained hit stream accepted %0d requests per 1000 cycles", rate));
    end
    if (reads_total != reads_before || writes_total != writes_before) begin
      fail("the hit stream sent memory requests");
    end
    final_checks();
  endtask

  task automatic test_drain();
    int handle;
    longint writes_before;
    longint drain;
    for (int tag = 0; tag < 8; tag++) begin
      for (int set = 0; set < 128; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          handle = store(address(26'h800 + 26'(tag), set, bank), random_data());
        end
      end
    end
    wait_quiet(60000);
    if (writes_total != 0) begin
      fail($sformatf("%0d write-backs while 4096 sectors were stored into an empty slice", writes_total));
    end

    writes_before = writes_total;
    handle = release_epoch();
    wait_done(handle, 20000);
    drain = requests[handle].response_cycle - requests[handle].accept_cycle;
    $display("FIGURE drain_cycles %0d", drain);
    if (writes_total - writes_before != 4096) begin
      fail($sformatf("release on a fully dirty slice wrote back %0d sectors", writes_total - writes_before));
    end
    if (drain > 4300) begin
      fail($sformatf("release on a fully dirty slice took %0d cycles", drain));
    end
    final_checks();
  endtask

  task automatic test_random();
    int handle;
    for (int k = 0; k < 3500; k++) begin
      while (send_queue.size() >= 4) begin
        external_tick();
        stretch_tick();
        tick();
      end
      handle = random_request();
    end
    final_checks();
  endtask

  // Reset in mid-traffic, with requests queued to leave on the first credits
  task automatic reset_in_traffic(int length, bit twice);
    int handle;
    junk_enable = 1;
    apply_reset(length);
    if (twice) begin
      tick(urange(20, 90));
      apply_reset(16);
    end
    send_queue.delete();
    handle = load(random_address());
    handle = store(random_address(), random_data(), random_byte_enable());
    handle = config_read(REG_EPOCH);
    handle = config_read(REG_ERR_ADDRESS);
    handle = load(external_pool[0]);
    handle = store(random_address(), random_data());
    tick(100);
    junk_enable = 0;
    wait_link_up();

    // A fill from before the reset arrives with the old generation
    if (generation_known) begin
      bogus_id.push_back({~generation, 4'(urange(0, 15))});
      bogus_data.push_back(random_data());
    end
  endtask

  task automatic test_reset();
    int lengths[8] = '{16, 17, 16, 24, 16, 40, 16, 100};
    int consumers[4] = '{16, 1, 2, 16};
    int memories[4] = '{8, 1, 3, 8};
    int handle;
    longint deadline;
    for (int i = 0; i < 8; i++) begin
      run_traffic(urange(300, 700));
      case (i % 4)
        1: begin
          deadline = cycle + 3000;
          while (last_fill_cycle != cycle && cycle < deadline) begin
            if (send_queue.size() < 4) begin
              handle = random_request();
            end
            tick();
          end
          tick(urange(0, 3));
        end
        2: begin
          handle = store(random_address(), random_data());
          handle = release_epoch();
          run_traffic(urange(20, 300));
        end
        default: ;
      endcase
      consumer_target = consumers[i % 4];
      memory_target = memories[i % 4];
      reset_in_traffic(lengths[i], i % 4 == 3);
    end
    run_traffic(500);
    final_checks();
  endtask

  task automatic check_registers();
    int handle;
    handle = config_read(REG_ERR_CORRECTED);
    handle = config_read(REG_ERR_UNCORRECTABLE);
    handle = config_read(REG_ERR_ADDRESS);
    handle = config_read(REG_ECC_INJECT);
    wait_quiet();
  endtask

  task automatic inject(bit [31:0] mask);
    int handle;
    handle = config_write(REG_ECC_INJECT, {32'(rand64()), mask});
    handle = config_read(REG_ECC_INJECT);
    wait_quiet();
  endtask

  task automatic finish_request(int handle);
    wait_done(handle);
    wait_quiet();
  endtask

  task automatic test_ecc();
    bit [39:0] a;
    bit [39:0] b;
    bit [39:0] c;
    bit [39:0] d;
    bit [39:0] e;
    bit [39:0] f;
    bit [39:0] g;
    bit [39:0] h;
    bit [39:0] i_addr;
    bit [39:0] j;
    int handle;
    a = address(26'h301, 11, 1);
    b = address(26'h302, 12, 2);
    c = address(26'h303, 13, 3);
    d = address(26'h304, 14, 0);
    e = address(26'h305, 15, 1);
    f = address(26'h306, 16, 2);
    g = address(26'h307, 17, 3);
    h = address(26'h308, 18, 0);
    i_addr = address(26'h309, 19, 1);
    j = address(26'h30A, 20, 2);

    for (int index = 0; index < 6; index++) begin
      handle = config_read(index);
    end
    wait_quiet();

    // Single-bit error written by a full store
    inject(32'h1 << 11);
    finish_request(store(a, random_data()));
    model.apply_injection(a[39:5], 32'h1 << 11);
    handle = load(a);
    handle = load(a);
    wait_quiet();
    check_registers();

    // A partial store corrects the word and rewrites it
    handle = store(a, random_data(), word_enable(0));
    handle = load(a);
    wait_quiet();
    check_registers();

    // Double-bit error written by a full store, then merged into
    inject(32'h3 << 16);
    finish_request(store(b, random_data()));
    model.apply_injection(b[39:5], 32'h3 << 16);
    handle = load(b);
    wait_quiet();
    handle = store(b, random_data(), word_enable(0) | word_enable(3));
    wait_quiet();
    handle = load(b);
    wait_quiet();
    check_registers();

    // Write-backs of a corrected and an uncorrectable sector
    inject(32'h1 << 29);
    finish_request(store(c, random_data()));
    model.apply_injection(c[39:5], 32'h1 << 29);
    finish_request(release_epoch());
    check_registers();
    finish_request(load(c));
    check_registers();

    // Eviction of an uncorrectable sector
    inject(32'h3);
    finish_request(store(d, random_data()));
    model.apply_injection(d[39:5], 32'h3);
    for (int line = 0; line < 12 && !writes_of.exists(d[39:5]); line++) begin
      finish_request(load(address(26'h320 + 26'(line), 14, line % 4)));
    end
    if (!writes_of.exists(d[39:5])) begin
      fail("twelve line misses in one set did not evict the dirty sector");
    end
    check_registers();
    finish_request(load(d));
    check_registers();

    // Poisoned fill, merged into, written back, then overwritten
    poison_sector[e[39:5]] = 1;
    handle = load(e);
    allow(handle, 4'b0100, 4'hF);
    finish_request(handle);
    poison_sector.delete(e[39:5]);
    finish_request(load(e));
    finish_request(store(e, random_data(), word_enable(2)));
    finish_request(release_epoch());
    check_registers();
    finish_request(store(e, random_data()));
    finish_request(load(e));
    finish_request(release_epoch());
    finish_request(load(e));
    check_registers();

    // Partial store that misses into a poisoned fill
    poison_sector[f[39:5]] = 1;
    handle = store(f, random_data(), random_byte_enable());
    allow(handle, 4'b0100, 4'hF);
    finish_request(handle);
    poison_sector.delete(f[39:5]);
    finish_request(load(f));
    finish_request(release_epoch());
    check_registers();

    // Double-bit error written by a fill; the waiting load is answered from the fill buffer
    inject(32'h3 << 8);
    handle = load(g);
    allow(handle, 4'b0101, 4'b0010);
    finish_request(handle);
    model.apply_injection(g[39:5], 32'h3 << 8);
    finish_request(load(g));
    check_registers();

    // Single-bit error written by a partial store
    finish_request(load(h));
    inject(32'h1 << 20);
    finish_request(store(h, random_data(), random_byte_enable()));
    model.apply_injection(h[39:5], 32'h1 << 20);
    finish_request(load(h));
    check_registers();

    // Counters saturate and load on write
    finish_request(config_write(REG_ERR_CORRECTED, 64'hFFFF_FFFE));
    finish_request(load(h));
    finish_request(load(h));
    check_registers();
    finish_request(config_write(REG_ERR_UNCORRECTABLE, 64'h1234_5678_FFFF_FFFF));
    finish_request(load(b));
    check_registers();
    finish_request(config_write(REG_ERR_UNCORRECTABLE, 64'h7));
    finish_request(config_write(REG_ERR_ADDRESS, rand64()));
    check_registers();

    // One output with two corrected words, and one with mixed errors
    inject(32'h101);
    finish_request(store(i_addr, random_data()));
    model.apply_injection(i_addr[39:5], 32'h101);
    finish_request(load(i_addr));
    inject(32'h301);
    finish_request(store(j, random_data()));
    model.apply_injection(j[39:5], 32'h301);
    finish_request(load(j));
    check_registers();

    ecc_check_bit_sweep();
    ecc_counter_writes();
    phase("error registers read and cleared behind errors in flight");
    ecc_registers_in_flight();

    // Request errors change nothing
    handle = issue(8'h00, h);
    handle = issue(8'h07, h, '1, random_data());
    handle = issue(8'hFF, h);
    handle = issue(OP_STORE, h | 40'h4, '1, random_data());
    handle = issue(OP_LOAD, h | 40'h10);
    handle = config_write(REG_ID, rand64());
    handle = config_write(REG_EPOCH, rand64());
    handle = config_write(6, rand64());
    handle = config_read(7);
    handle = config_read(31);
    handle = issue(OP_CFG_READ, 40'h4000 | 40'(REG_ID << 5));
    handle = issue(OP_CFG_WRITE, 40'h400 | 40'(REG_ERR_CORRECTED << 5), 0, random_data());
    handle = issue(OP_CFG_WRITE, 40'(REG_ECC_INJECT << 5) | 40'h8, 0, random_data());
    handle = load(h);
    wait_quiet();
    check_registers();
    final_checks();
  endtask

  // Reads of an error counter and clears of ERR_ADDRESS sent at each offset behind a load that
  // reports an error. An error still in flight may or may not be seen; once its response has left
  // it must be.
  task automatic ecc_registers_in_flight();
    bit [39:0] source;
    int loaded;
    int access;
    source = address(26'h352, 42, 2);
    finish_request(config_write(REG_ERR_CORRECTED, 64'd0));
    inject(32'h1 << 3);
    finish_request(store(source, random_data()));
    model.apply_injection(source[39:5], 32'h1 << 3);
    for (int gap = 0; gap < 14; gap++) begin
      loaded = load(source);
      access = config_read(REG_ERR_CORRECTED, gap);
      requests[access].count_window = 1;
      wait_quiet();
    end
    check_registers();
    for (int gap = 0; gap < 14; gap++) begin
      loaded = load(source);
      access = config_write(REG_ERR_ADDRESS, rand64(), gap);
      wait_quiet();
      access = config_read(REG_ERR_ADDRESS);
      requests[access].address_or_zero = requests[loaded].response_cycle >= requests[access - 1].accept_cycle;
      wait_quiet();
    end
  endtask

  // Check-bit errors of every even weight, and every single check bit, in each word of each bank.
  // An even-weight error is uncorrectable, and its words must come back exactly as written.
  task automatic ecc_check_bit_sweep();
    bit [7:0] even[$];
    bit [39:0] sector[4];
    data_t written[4];
    bit [31:0] mask[4];
    int stores[4];
    int loads[4];
    int handle;
    for (int value = 1; value < 256; value++) begin
      if ($countones(value) % 2 == 0) begin
        even.push_back(8'(value));
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      sector[bank] = address(26'h340 + 26'(bank), 30 + bank, bank);
    end

    for (int step = 0; step < even.size() + 8; step++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 4; word++) begin
          if (step < 8) begin
            mask[bank][8*word +: 8] = 8'd1 << ((step + word + bank) % 8);
          end else begin
            mask[bank][8*word +: 8] = even[(step - 8 + 32 * word + 8 * bank) % even.size()];
          end
        end
        written[bank] = random_data();
        handle = config_write(REG_ECC_INJECT, {32'(rand64()), mask[bank]});
        stores[bank] = store(sector[bank], written[bank]);
      end
      for (int bank = 0; bank < 4; bank++) begin
        while (requests[stores[bank]].state == QUEUED || requests[stores[bank]].state == ON_LINK) begin
          tick();
        end
        model.apply_injection(sector[bank][39:5], mask[bank]);
        loads[bank] = load(sector[bank]);
      end
      for (int bank = 0; bank < 4; bank++) begin
        wait_done(loads[bank]);
        if (requests[loads[bank]].response != written[bank]) begin
          fail($sformatf("check bits flipped by mask %h changed the data read from %s: %h, written %h",
                         mask[bank], sector_name(sector[bank][39:5]), requests[loads[bank]].response, written[bank]));
        end
      end
    end
    wait_quiet();
    check_registers();
  endtask

  // Counter writes just below a long carry, with errors logged in the cycles around the write
  task automatic ecc_counter_writes();
    bit [31:0] values[3] = '{32'h00FF_FFFF, 32'h0FFF_FFFE, 32'hFFFF_FFFD};
    bit [39:0] source[2];
    int handle;
    source[0] = address(26'h350, 40, 0);
    source[1] = address(26'h351, 41, 1);
    inject(32'h1 << 5);
    finish_request(store(source[0], random_data()));
    model.apply_injection(source[0][39:5], 32'h1 << 5);
    inject(32'h3 << 12);
    finish_request(store(source[1], random_data()));
    model.apply_injection(source[1][39:5], 32'h3 << 12);

    for (int counter = 0; counter < 2; counter++) begin
      foreach (values[v]) begin
        for (int leading = 2; leading <= 8; leading++) begin
          for (int k = 0; k < leading; k++) begin
            handle = load(source[counter]);
          end
          handle = config_write(REG_ERR_CORRECTED + counter, {32'(rand64()), values[v]});
          for (int k = 0; k < 6; k++) begin
            handle = load(source[counter]);
          end
          wait_quiet();
          check_registers();
        end
      end
    end
  endtask

  // Partial stores, loads and write-back reads to one sector at every offset
  task automatic review_back_to_back();
    bit [39:0] x;
    int handle;
    x = address(26'h410, 33, 2);
    finish_request(load(x));
    for (int offset = 1; offset <= 6; offset++) begin
      handle = store(x, random_data(), random_byte_enable());
      handle = store(x, random_data(), random_byte_enable(), offset - 1);
      handle = load(x);
      wait_quiet();
      handle = store(x, random_data(), random_byte_enable());
      handle = load(x, offset - 1);
      handle = store(x, random_data(), random_byte_enable());
      handle = load(x);
      wait_quiet();
      handle = store(x, random_data(), random_byte_enable());
      handle = release_epoch(offset - 1);
      handle = store(x, random_data(), random_byte_enable());
      handle = load(x);
      wait_quiet();
      handle = store(x, random_data());
      handle = store(x, random_data(), random_byte_enable(), offset - 1);
      handle = load(x, offset - 1);
      wait_quiet();
    end
  endtask

  // Release that joins a walk
  task automatic review_release_in_walk();
    int first;
    int second;
    int waits[3] = '{60, 350, 700};
    for (int k = 0; k < 3; k++) begin
      finish_request(store(address(26'h420, 100, k), random_data(), random_byte_enable()));
      first = release_epoch();
      tick(waits[k]);
      second = store(address(26'h421, 10, k), random_data(), random_byte_enable());
      second = store(address(26'h422, 120, 3 - k), random_data());
      second = config_read(REG_EPOCH);
      second = release_epoch();
      wait_done(first);
      wait_done(second);
      if (requests[second].response_cycle < requests[first].response_cycle) begin
        fail("a release was acknowledged before the release ahead of it");
      end
      wait_quiet();
    end
  endtask

  // More than 256 epochs with an untouched clean sector
  task automatic review_epoch_wrap();
    bit [39:0] untouched;
    int handle;
    untouched = address(26'h430, 44, 1);
    finish_request(load(untouched));
    for (int k = 0; k < 270; k++) begin
      wait_open_below(12);
      handle = acquire_epoch();
      if (k % 30 == 29) begin
        handle = config_read(REG_EPOCH);
      end
    end
    wait_quiet(40000);
    finish_request(config_read(REG_EPOCH));
    finish_request(load(untouched));
  endtask

  // Acquire while a fill is in flight
  task automatic review_acquire_in_fill();
    bit [39:0] x;
    int first;
    int second;
    x = external_address(24'h440, 55, 3);
    hold_sector[x[39:5]] = 1;
    first = load(x);
    wait_read(x[39:5], 1);
    model.external_update(x[39:5], random_data(), cycle + 1);
    second = acquire_epoch();
    second = load(x);
    tick(150);
    hold_sector.delete(x[39:5]);
    wait_done(first);
    wait_done(second);
    wait_quiet();
    if (reads_of[x[39:5]] < 2) begin
      fail("a load after an acquire was answered by a read sent before it");
    end
  endtask

  // More line misses to one set than ways, fills held and released out of order
  task automatic review_set_pressure();
    bit [39:0] lines[12];
    int handle;
    int order[$];
    for (int line = 0; line < 12; line++) begin
      lines[line] = address(26'h450 + 26'(line), 66, line % 4);
      hold_sector[lines[line][39:5]] = 1;
      handle = load(lines[line]);
      if (line % 3 == 0) begin
        handle = store(lines[line], random_data(), random_byte_enable());
      end
    end
    tick(300);
    for (int line = 0; line < 12; line++) begin
      order.insert(urange(0, line), line);
    end
    while (hold_sector.size() > 0) begin
      foreach (order[k]) begin
        if (hold_sector.exists(lines[order[k]][39:5]) && reads_of.exists(lines[order[k]][39:5])) begin
          hold_sector.delete(lines[order[k]][39:5]);
          break;
        end
      end
      tick(urange(5, 60));
    end
    wait_quiet();
  endtask

  // Hits to other banks go on while requests wait on a fill
  task automatic review_hits_past_fill();
    bit [39:0] x;
    bit [39:0] hot[8];
    int waiting[2];
    int last;
    longint start;
    x = address(26'h460, 70, 0);
    for (int k = 0; k < 8; k++) begin
      hot[k] = address(26'h461 + 26'(k), 71 + k, k % 4);
      last = load(hot[k]);
    end
    wait_quiet();
    hold_sector[x[39:5]] = 1;
    waiting[0] = load(x);
    waiting[1] = load(x);
    wait_read(x[39:5], 1);
    start = cycle;
    for (int k = 0; k < 200; k++) begin
      last = load(hot[k % 8]);
    end
    wait_done(last, 600);
    $display("review: 200 hits answered in %0d cycles while two loads waited on a fill",
             requests[last].response_cycle - start);
    if (requests[waiting[0]].state == DONE || requests[waiting[1]].state == DONE) begin
      fail("loads waiting on a held fill were answered");
    end
    hold_sector.delete(x[39:5]);
    wait_quiet();
  endtask

  // Uncorrectable data through a partial store, a write-back and a poisoned fill
  task automatic review_poison();
    bit [39:0] y;
    bit [39:0] z;
    int handle;
    y = address(26'h470, 80, 1);
    z = address(26'h471, 81, 2);
    inject(32'h3 << 24);
    finish_request(store(y, random_data()));
    model.apply_injection(y[39:5], 32'h3 << 24);
    finish_request(store(y, random_data(), word_enable(1)));
    finish_request(release_epoch());
    poison_sector[z[39:5]] = 1;
    handle = load(z);
    allow(handle, 4'b0100, 4'hF);
    finish_request(handle);
    poison_sector.delete(z[39:5]);
    check_registers();
  endtask

  // Sixteen lines of one bank, loaded once so that later loads hit
  task automatic load_lines(output bit [39:0] lines[16], input bit [25:0] tag, input int set, input int bank);
    int handle;
    for (int line = 0; line < 16; line++) begin
      lines[line] = address(tag + 26'(line), set + line, bank);
      handle = load(lines[line]);
    end
    wait_quiet();
  endtask

  // Hit stream to one bank
  task automatic review_one_bank();
    bit [39:0] lines[16];
    int handles[$];
    longint span;
    load_lines(lines, 26'h480, 90, 1);
    for (int k = 0; k < 1400; k++) begin
      handles.push_back(load(lines[urange(0, 15)]));
    end
    wait_quiet();
    span = requests[handles[1200]].accept_cycle - requests[handles[200]].accept_cycle;
    $display("review: one-bank hit stream accepted %0d requests per 1000 cycles", 1000 * 1000 / span);
    if (span != 1000) begin
      fail("a hit stream to one bank did not sustain one request a cycle");
    end
  endtask

  // Load waiting on a fill never sees a store accepted after it
  task automatic review_store_after_waiting_load();
    bit [39:0] x;
    int handle;
    x = address(26'h490, 95, 2);
    hold_sector[x[39:5]] = 1;
    handle = load(x);
    wait_read(x[39:5], 1);
    handle = store(x, random_data());
    handle = store(x, random_data(), random_byte_enable());
    handle = load(x);
    tick(80);
    hold_sector.delete(x[39:5]);
    wait_quiet();

    x = address(26'h491, 96, 3);
    hold_sector[x[39:5]] = 1;
    handle = store(x, random_data(), random_byte_enable());
    handle = load(x);
    handle = store(x, random_data());
    handle = load(x);
    tick(80);
    hold_sector.delete(x[39:5]);
    wait_quiet();
  endtask

  // Release waits for a partial store on a fill and for an eviction just before it
  task automatic review_release_covers_stores();
    bit [39:0] x;
    bit [39:0] y;
    int handle;
    x = address(26'h4A0, 97, 0);
    hold_sector[x[39:5]] = 1;
    handle = store(x, random_data(), random_byte_enable());
    wait_read(x[39:5], 1);
    handle = release_epoch();
    tick(120);
    hold_sector.delete(x[39:5]);
    wait_quiet();

    for (int offset = 0; offset < 3; offset++) begin
      y = address(26'h4A1, 98 + offset, 1);
      finish_request(store(y, random_data()));
      for (int line = 0; line < 9; line++) begin
        handle = load(address(26'h4B0 + 26'(line), 98 + offset, line % 4));
      end
      handle = release_epoch(offset);
      wait_quiet();
    end
  endtask

  // Release and miss complete under a hit on every cycle
  task automatic review_starvation();
    bit [39:0] hot[16];
    int handle;
    int walked;
    int missed;
    longint start;
    for (int k = 0; k < 16; k++) begin
      hot[k] = address(26'h4C0 + 26'(k), 20 + k, k % 4);
      handle = load(hot[k]);
    end
    wait_quiet();
    handle = store(hot[3], random_data());
    walked = release_epoch();
    missed = load(address(26'h4D0, 21, 2));
    start = cycle;
    while (requests[walked].state != DONE || requests[missed].state != DONE) begin
      if (cycle - start > 40000) begin
        fail("a release or a miss starved under a continuous hit stream");
      end
      while (send_queue.size() < 4) begin
        handle = load(hot[urange(0, 15)]);
      end
      tick();
    end
    $display("review: under a hit stream the release took %0d cycles and the miss %0d",
             requests[walked].response_cycle - requests[walked].accept_cycle,
             requests[missed].response_cycle - requests[missed].accept_cycle);
    wait_quiet();
  endtask

  // Floor must respect the last acquire and reads in flight
  task automatic review_floor();
    bit [39:0] kept[8];
    bit [39:0] x;
    int handle;
    longint reads_before;

    handle = acquire_epoch();
    for (int k = 0; k < 8; k++) begin
      kept[k] = address(26'h4E0 + 26'(k), 30 + k, k % 4);
      handle = load(kept[k]);
    end
    wait_quiet();
    for (int k = 0; k < 10; k++) begin
      handle = release_epoch();
    end
    wait_quiet();
    reads_before = reads_total;
    for (int k = 0; k < 8; k++) begin
      handle = load(kept[k]);
    end
    wait_quiet();
    if (reads_total != reads_before) begin
      fail($sformatf("%0d of 8 clean sectors filled after the last acquire missed after ten releases",
                     reads_total - reads_before));
    end

    x = external_address(24'h4E8, 39, 1);
    hold_sector[x[39:5]] = 1;
    handle = load(x);
    wait_read(x[39:5], 1);
    model.external_update(x[39:5], random_data(), cycle + 1);
    for (int k = 0; k < 200; k++) begin
      wait_open_below(12);
      handle = acquire_epoch();
      if (k % 25 == 0) begin
        handle = config_read(REG_EPOCH);
      end
    end
    tick(100);
    hold_sector.delete(x[39:5]);
    wait_quiet(40000);
    finish_request(load(x));
  endtask

  // Old fills after one and two resets
  task automatic review_generation();
    bit [39:0] x;
    bit [39:0] y;
    int handle;
    x = address(26'h4F0, 50, 0);
    y = address(26'h4F1, 51, 1);
    hold_sector[x[39:5]] = 1;
    handle = load(x);
    wait_read(x[39:5], 1);
    hold_sector.delete(x[39:5]);
    apply_reset(16);
    wait_link_up();
    apply_reset(16);
    wait_link_up();
    hold_sector[y[39:5]] = 1;
    handle = load(y);
    wait_read(y[39:5], 1);
    tick(30);
    bogus_id.push_back({~reads[0].id[4], reads[0].id[3:0]});
    bogus_data.push_back(random_data());
    bogus_id.push_back({~reads[0].id[4], reads[0].id[3:0] + 4'd1});
    bogus_data.push_back(random_data());
    tick(60);
    hold_sector.delete(y[39:5]);
    wait_quiet();
    finish_request(load(x));
  endtask

  // A line miss in a full set never evicts one of the three lines used last. Each round fills a
  // fresh set, uses two lines of one pair of ways and one of the other half, then misses once more.
  task automatic review_victim_recent();
    int recent[8][3] = '{'{0, 1, 4}, '{1, 0, 5}, '{2, 3, 6}, '{3, 2, 7}, '{4, 5, 0}, '{5, 4, 1}, '{6, 7, 2}, '{7, 6, 3}};
    int sets[8] = '{84, 85, 86, 87, 88, 89, 121, 122};
    bit [39:0] lines[8];
    longint reads_before;
    for (int round = 0; round < 8; round++) begin
      for (int line = 0; line < 8; line++) begin
        lines[line] = address(26'h580 + 26'(line), sets[round], line % 4);
        finish_request(load(lines[line]));
      end
      foreach (recent[round][k]) begin
        finish_request(load(lines[recent[round][k]]));
      end
      finish_request(load(address(26'h588, sets[round], round % 4)));
      reads_before = reads_total;
      foreach (recent[round][k]) begin
        finish_request(load(lines[recent[round][k]]));
      end
      if (reads_total != reads_before) begin
        fail($sformatf("a line miss in set %0d evicted one of the three lines used before it", sets[round]));
      end
    end
  endtask

  task automatic review_duplicate_ids();
    bit [39:0] x;
    int first;
    int second;
    x = address(26'h500, 52, 2);
    first = load(x);
    second = load(x);
    requests[first].forced_id = 77;
    requests[second].forced_id = 77;
    wait_quiet();
  endtask

  // Read misses spend the memory credits that the slice holds, and returns are then held back
  task automatic hold_memory_credits(bit [25:0] tag);
    int set;
    memory_withhold = 1;
    memory_grants = 0;
    set = 0;
    while (slice_mem_credits > 0) begin
      wait_done(load(address(tag, set, set % 4)));
      set++;
    end
  endtask

  // Line misses in one set whose dirty victims all need write-back entries of one bank, while
  // memory grants no credit, so that the later misses wait for entries to free
  task automatic review_victims_wait_for_entries();
    int handles[$];
    int open;
    hold_memory_credits(26'h5A0);
    for (int line = 0; line < 12; line++) begin
      handles.push_back(store(address(26'h5A8 + 26'(line), 123, 0), random_data()));
    end
    tick(300);
    open = 0;
    foreach (handles[k]) begin
      if (requests[handles[k]].state != DONE) begin
        open++;
      end
    end
    phase($sformatf("%0d of 12 stores waiting while memory held its credits", open));
    memory_withhold = 0;
    wait_quiet();
    finish_request(release_epoch());
  endtask

  // Release, then read EPOCH until its walk has ended
  task automatic release_walked(output int handle);
    int probe;
    longint deadline;
    handle = release_epoch();
    deadline = cycle + 5000;
    do begin
      tick(64);
      probe = config_read(REG_EPOCH);
      wait_done(probe);
      if (cycle > deadline) begin
        fail("walk still running 5000 cycles after its release");
      end
    end while (requests[probe].response[33]);
    tick(32);
  endtask

  function automatic void expect_writeback(bit [39:0] addr, data_t data, int rank);
    ordered_writebacks.push_back('{addr[39:5], data, rank});
  endfunction

  task automatic store_expected(bit [39:0] addr, int rank);
    data_t data;
    data = random_data();
    wait_done(store(addr, data));
    expect_writeback(addr, data, rank);
  endtask

  // A sector written back, stored again and written back again while memory grants no credit.
  // With lead set, a write-back of another sector of the bank goes ahead of the first and leaves
  // on a single credit, so the second can take the entry it freed, below the first.
  task automatic writeback_order_round(int round, int bank, int other_bank, bit lead);
    bit [39:0] a;
    data_t first_data;
    data_t stored;
    data_t second_data;
    bit [31:0] enables;
    int releases[$];
    int handle;
    longint writes_before;
    longint reads_before;
    longint deadline;

    hold_memory_credits(26'h520 + 26'(round));
    writes_before = writes_total;
    a = address(26'h528 + 26'(round), 60 + 4 * round, bank);

    if (lead) begin
      store_expected(address(26'h528 + 26'(round), 61 + 4 * round, bank), 0);
      release_walked(handle);
      releases.push_back(handle);
      store_expected(address(26'h528 + 26'(round), 62 + 4 * round, other_bank), 0);
      release_walked(handle);
      releases.push_back(handle);
      store_expected(address(26'h528 + 26'(round), 63 + 4 * round, other_bank), 1);
    end

    first_data = random_data();
    wait_done(store(a, first_data));
    expect_writeback(a, first_data, 1);
    release_walked(handle);
    releases.push_back(handle);

    if (lead) begin
      memory_grants = 1;
      deadline = cycle + 500;
      while (writes_total == writes_before) begin
        if (cycle > deadline) begin
          fail("no write-back left on a single memory credit");
        end
        tick();
      end
    end
    if (writes_of.exists(a[39:5])) begin
      fail($sformatf("the first write-back of %s left before the second was made", sector_name(a[39:5])));
    end

    enables = word_enable(urange(0, 3));
    stored = random_data();
    second_data = merge_bytes(first_data, stored, enables);
    wait_done(store(a, stored, enables));
    expect_writeback(a, second_data, 2);
    release_walked(handle);
    releases.push_back(handle);
    if (writes_of.exists(a[39:5])) begin
      fail($sformatf("the first write-back of %s left before the second was made", sector_name(a[39:5])));
    end

    memory_withhold = 0;
    foreach (releases[i]) begin
      wait_done(releases[i]);
    end
    wait_quiet();
    if (ordered_writebacks.size() != 0) begin
      fail($sformatf("%0d expected write-backs never left, the first of %s",
                     ordered_writebacks.size(), sector_name(ordered_writebacks[0].sector)));
    end
    if (writes_of[a[39:5]] != 2 || model.memory_read(a[39:5]) != second_data) begin
      fail($sformatf("after %0d write-backs memory holds %h for %s, expected both stores %h",
                     writes_of[a[39:5]], model.memory_read(a[39:5]), sector_name(a[39:5]), second_data));
    end

    // The load must miss, so it shows what memory kept
    reads_before = reads_total;
    handle = acquire_epoch();
    finish_request(load(a));
    if (reads_total == reads_before) begin
      fail("a load after an acquire hit on a sector that was written back clean");
    end
    phase($sformatf("write-backs of bank %0d left in order, %s written back twice", bank, sector_name(a[39:5])));
  endtask

  task automatic review_writeback_order();
    finish_request(release_epoch());
    writeback_order_round(0, 2, 0, 0);
    writeback_order_round(1, 0, 3, 1);
    writeback_order_round(2, 1, 2, 1);
  endtask

  // Loads and full-sector stores to one bank; the figures are only printed
  task automatic review_mixed_stream(int stores_percent);
    bit [39:0] lines[16];
    int handles[$];
    longint span;
    longint longest;
    load_lines(lines, 26'h540, 40, 2);

    for (int k = 0; k < 1000; k++) begin
      if (urange(0, 99) < stores_percent) begin
        handles.push_back(store(lines[urange(0, 15)], random_data()));
      end else begin
        handles.push_back(load(lines[urange(0, 15)]));
      end
    end
    wait_quiet();

    span = requests[handles[999]].accept_cycle - requests[handles[0]].accept_cycle + 1;
    longest = 0;
    foreach (handles[k]) begin
      if (requests[handles[k]].opcode == OP_LOAD &&
          requests[handles[k]].response_cycle - requests[handles[k]].accept_cycle > longest) begin
        longest = requests[handles[k]].response_cycle - requests[handles[k]].accept_cycle;
      end
    end
    $display("review: one-bank stream with %0d%% full stores took %0d cycles for 1000 requests, longest load %0d cycles",
             stores_percent, span, longest);
  endtask

  // Wait for one request, naming the case if it never comes
  task automatic wait_answer(int handle, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (requests[handle].state != DONE) begin
      if (requests[handle].state == DROPPED || cycle > deadline) begin
        fail($sformatf("%s: no response within %0d cycles to %s", what, limit, describe(handle)));
      end
      tick();
    end
  endtask

  task automatic wait_writes(longint count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (writes_total < count) begin
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d write-backs after %0d cycles, expected %0d", what, writes_total, limit, count));
      end
      tick();
    end
  endtask

  // Every request accepted since the marks has exactly one response, and nothing more leaves
  task automatic check_one_response_each(longint accepted_before, longint responses_before, string what);
    wait_quiet();
    check_idle(32);
    if (accepted_total - accepted_before != responses_total - responses_before) begin
      fail($sformatf("%s: %0d requests accepted and %0d responses", what,
                     accepted_total - accepted_before, responses_total - responses_before));
    end
  endtask

  // Reset, with the memory controller granting the given count at link-up
  task automatic restart_with_memory_credits(int count);
    int usual;
    wait_quiet();
    usual = memory_target;
    memory_target = count;
    apply_reset(16);
    wait_link_up();
    memory_target = usual;
    tick(16);
  endtask

  task automatic grant_response_credits(int count);
    consumer_initial = count;
    while (consumer_initial > 0) begin
      tick();
    end
    tick(2);
  endtask

  task automatic grant_memory_credits(int count);
    memory_initial = count;
    while (memory_initial > 0) begin
      tick();
    end
    tick(2);
  endtask

  // The consumer holds its returns while hits to a cached sector spend every response credit,
  // then forgets them, so the slice holds none
  task automatic drain_response_credits(bit [39:0] cached);
    int held;
    int handle;
    consumer_withhold = 1;
    held = slice_rsp_credits;
    for (int k = 0; k < held; k++) begin
      handle = load(cached);
    end
    wait_quiet();
    consumer_returns.delete();
    if (slice_rsp_credits != 0) begin
      fail($sformatf("slice still holds %0d response credits after spending them all", slice_rsp_credits));
    end
  endtask

  // Link-up with one memory credit: D leaves on it, A, B and X fill the bank's three write-back
  // entries, one more credit sends A, and X written back again takes the entry A freed. A load of
  // X after an acquire then misses on both of X's entries.
  task automatic review_miss_behind_two_writebacks(int bank);
    bit [39:0] d;
    bit [39:0] a;
    bit [39:0] b;
    bit [39:0] x;
    data_t newer;
    int releases[2];
    int handle;
    int loaded;
    longint writes_before;
    longint accepted_before;
    longint responses_before;
    longint flowing;
    string what;

    what = $sformatf("miss behind two write-backs in bank %0d", bank);
    d = address(26'h600 + 26'(4 * bank), 10, bank);
    a = address(26'h601 + 26'(4 * bank), 18, bank);
    b = address(26'h602 + 26'(4 * bank), 26, bank);
    x = address(26'h603 + 26'(4 * bank), 34, bank);

    restart_with_memory_credits(1);
    memory_withhold = 1;
    memory_grants = 0;
    accepted_before = accepted_total;
    responses_before = responses_total;
    writes_before = writes_total;

    store_expected(d, 0);
    store_expected(a, 1);
    store_expected(b, 2);
    store_expected(x, 3);
    release_walked(releases[0]);
    if (writes_total != writes_before + 1 || !writes_of.exists(d[39:5])) begin
      fail($sformatf("%s: %0d write-backs on one credit, expected D alone", what, writes_total - writes_before));
    end

    memory_grants = 1;
    wait_writes(writes_before + 2, 200, what);
    if (!writes_of.exists(a[39:5])) begin
      fail($sformatf("%s: the second write-back to leave was not A", what));
    end
    tick(8);

    newer = random_data();
    wait_done(store(x, newer));
    expect_writeback(x, newer, 4);
    release_walked(releases[1]);

    handle = acquire_epoch();
    loaded = load(x);
    tick(300);
    if (requests[loaded].state == DONE || reads_of.exists(x[39:5]) || writes_total != writes_before + 2) begin
      fail($sformatf("%s: memory requests left or the load was answered while memory held its credits", what));
    end

    memory_withhold = 0;
    flowing = cycle;
    wait_answer(loaded, latency_max + 100, what);
    phase($sformatf("bank %0d: load of X answered %0d cycles after it was accepted, %0d after credits flowed",
                    bank, requests[loaded].response_cycle - requests[loaded].accept_cycle,
                    requests[loaded].response_cycle - flowing));
    if (requests[loaded].response != newer) begin
      fail($sformatf("%s: load of X returned %h, expected the second store %h", what, requests[loaded].response, newer));
    end
    foreach (releases[k]) begin
      wait_answer(releases[k], 200, $sformatf("%s, release %0d", what, k));
    end
    check_one_response_each(accepted_before, responses_before, what);
    if (ordered_writebacks.size() != 0) begin
      fail($sformatf("%s: %0d expected write-backs never left", what, ordered_writebacks.size()));
    end
    if (writes_of[x[39:5]] != 2 || reads_of[x[39:5]] != 1 || model.memory_read(x[39:5]) != newer) begin
      fail($sformatf("%s: X written back %0d times and read %0d times, memory holds %h", what,
                     writes_of[x[39:5]], reads_of[x[39:5]], model.memory_read(x[39:5])));
    end
    grant_memory_credits(memory_target - 1);
  endtask

  // Link-up with one memory credit. Y is loaded, then X, whose address has bits 39 and 38 set
  // and differs from Y's in bit 39 alone, is stored in the same set and bank. A release sends D's
  // write-back on the credit and leaves X's waiting. After an acquire a load of Y misses; Y is in
  // no write-back entry, so when one more credit comes, the read of Y leaves ahead of X's
  // write-back (reads and write-backs alternate, and a write-back left last).
  task automatic review_miss_beside_writeback(int bank);
    bit [39:0] d;
    bit [39:0] x;
    bit [39:0] y;
    int release_handle;
    int handle;
    int loaded;
    int reads_of_y;
    longint deadline;
    longint writes_before;
    longint reads_before;
    longint accepted_before;
    longint responses_before;
    string what;

    what = $sformatf("miss beside a write-back in bank %0d", bank);
    d = address(26'h660 + 26'(4 * bank), 20, bank);
    x = address(26'h3000661 + 26'(4 * bank), 50, bank);
    y = x & ~(40'd1 << 39);

    restart_with_memory_credits(1);
    accepted_before = accepted_total;
    responses_before = responses_total;
    wait_done(load(y));
    wait_quiet();
    while (slice_mem_credits == 0) begin
      tick();
    end
    memory_withhold = 1;
    memory_grants = 0;
    writes_before = writes_total;
    reads_of_y = reads_of[y[39:5]];

    store_expected(d, 0);
    store_expected(x, 1);
    release_walked(release_handle);
    if (writes_total != writes_before + 1 || !writes_of.exists(d[39:5])) begin
      fail($sformatf("%s: %0d write-backs on one credit, expected D alone", what, writes_total - writes_before));
    end

    handle = acquire_epoch();
    loaded = load(y);
    tick(100);
    reads_before = reads_total;
    if (requests[loaded].state == DONE || writes_total != writes_before + 1) begin
      fail($sformatf("%s: a request left or the load was answered while memory held its credits", what));
    end

    memory_grants = 1;
    deadline = cycle + 200;
    while (writes_total + reads_total == writes_before + 1 + reads_before) begin
      if (cycle > deadline) begin
        fail($sformatf("%s: nothing left within 200 cycles of one credit", what));
      end
      tick();
    end
    tick(16);
    if (writes_total != writes_before + 1 || reads_total != reads_before + 1) begin
      fail($sformatf("%s: one credit sent %0d write-backs and %0d reads, expected the read of Y alone",
                     what, writes_total - writes_before - 1, reads_total - reads_before));
    end
    if (reads_of[y[39:5]] != reads_of_y + 1) begin
      fail($sformatf("%s: the read that left was not Y's", what));
    end

    memory_withhold = 0;
    wait_answer(loaded, latency_max + 100, what);
    wait_answer(release_handle, 200, $sformatf("%s, release", what));
    check_one_response_each(accepted_before, responses_before, what);
    if (ordered_writebacks.size() != 0) begin
      fail($sformatf("%s: %0d expected write-backs never left", what, ordered_writebacks.size()));
    end
    grant_memory_credits(memory_target - 1);
  endtask

  // After all response credits are spent, the consumer grants count, then takes count responses
  // without returning any: a hit, a miss and hits
  task automatic review_response_credits(int count);
    bit [39:0] hot;
    bit [39:0] cold;
    int hit;
    int miss;
    int handles[$];
    longint accepted_before;
    longint responses_before;
    string what;

    what = $sformatf("%0d response credits", count);
    hot = address(26'h620, 100, count % 4);
    cold = address(26'h621 + 26'(count), 101, (count + 1) % 4);
    finish_request(store(hot, random_data()));
    drain_response_credits(hot);
    accepted_before = accepted_total;
    responses_before = responses_total;
    grant_response_credits(count);

    hit = load(hot);
    wait_answer(hit, 40, {what, ", load that hits"});
    if (requests[hit].response_cycle - requests[hit].accept_cycle != 11) begin
      fail($sformatf("%s: hit answered after %0d cycles, expected 11", what,
                     requests[hit].response_cycle - requests[hit].accept_cycle));
    end
    miss = load(cold);
    wait_answer(miss, latency_max + 100, {what, ", load that misses"});
    for (int k = 2; k < count; k++) begin
      handles.push_back(load(hot));
    end
    foreach (handles[k]) begin
      wait_answer(handles[k], count + 100, $sformatf("%s, response %0d of %0d with no credit returned", what, k + 3, count));
    end
    check_one_response_each(accepted_before, responses_before, what);
    if (slice_rsp_credits != 0) begin
      fail($sformatf("%s: slice holds %0d after %0d responses", what, slice_rsp_credits, count));
    end
    phase($sformatf("%s: hit in 11 cycles, miss in %0d, %0d responses with no credit returned", what,
                    requests[miss].response_cycle - requests[miss].accept_cycle, count));

    consumer_returns.delete();
    consumer_withhold = 0;
    grant_response_credits(consumer_target);
  endtask

  // After all memory credits are spent, memory grants count and returns none: a miss, then a
  // release that writes back count - 1 sectors
  task automatic review_memory_credits(int count);
    bit [39:0] cold;
    int miss;
    int handle;
    longint writes_before;
    longint accepted_before;
    longint responses_before;
    string what;

    what = $sformatf("%0d memory credits", count);
    cold = address(26'h640 + 26'(count), 102, count % 4);
    finish_request(release_epoch());
    hold_memory_credits(26'h740 + 26'(count));
    memory_returns.delete();
    accepted_before = accepted_total;
    responses_before = responses_total;
    grant_memory_credits(count);

    miss = load(cold);
    wait_answer(miss, latency_max + 100, {what, ", load that misses"});
    writes_before = writes_total;
    for (int k = 0; k < count - 1; k++) begin
      handle = store(address(26'h840 + 26'(count), (20 + k / 4) % 128, k % 4), random_data());
    end
    wait_quiet();
    handle = release_epoch();
    wait_answer(handle, 3000, {what, ", release whose write-backs spend the rest"});
    check_one_response_each(accepted_before, responses_before, what);
    if (writes_total - writes_before != count - 1 || slice_mem_credits != 0) begin
      fail($sformatf("%s: %0d write-backs, slice left with %0d credits", what, writes_total - writes_before,
                     slice_mem_credits));
    end
    phase($sformatf("%s: miss in %0d cycles, then a release with %0d write-backs in %0d cycles", what,
                    requests[miss].response_cycle - requests[miss].accept_cycle, count - 1,
                    requests[handle].response_cycle - requests[handle].accept_cycle));

    memory_returns.delete();
    memory_withhold = 0;
    grant_memory_credits(memory_target);
  endtask

  task automatic test_review();
    int credit_counts[5] = '{64, 65, 127, 128, 255};
    phase("line miss in a full set keeps the lines used last");
    review_victim_recent();
    phase("back-to-back partial stores, loads and write-back reads");
    review_back_to_back();
    phase("release during a walk");
    review_release_in_walk();
    phase("more than 256 epochs with an untouched clean sector");
    review_epoch_wrap();
    phase("acquire while a fill is in flight");
    review_acquire_in_fill();
    phase("twelve line misses to one set");
    review_set_pressure();
    phase("hits past a waiting fill");
    review_hits_past_fill();
    phase("uncorrectable data and poisoned fills");
    review_poison();
    phase("reset in mid-traffic");
    run_traffic(300);
    reset_in_traffic(16, 0);
    run_traffic(300);
    wait_quiet();
    phase("one-bank hit stream");
    review_one_bank();
    phase("store after a waiting load");
    review_store_after_waiting_load();
    phase("release after stores on fills and evictions");
    review_release_covers_stores();
    phase("release and miss under a hit stream");
    review_starvation();
    phase("floor against the acquire and reads in flight");
    review_floor();
    phase("old fills after two resets");
    review_generation();
    phase("equal request ids");
    review_duplicate_ids();
    phase("a sector written back twice while memory holds its credits");
    review_writeback_order();
    phase("line misses whose victims wait for write-back entries");
    review_victims_wait_for_entries();
    phase("one-bank stream of loads and full-sector stores");
    review_mixed_stream(25);
    review_mixed_stream(50);
    phase("a miss behind two write-backs of one sector");
    for (int bank = 0; bank < 4; bank++) begin
      review_miss_behind_two_writebacks(bank);
    end
    phase("a miss beside a write-back whose address differs in bit 39 alone");
    for (int bank = 0; bank < 4; bank++) begin
      review_miss_beside_writeback(bank);
    end
    phase("64 to 255 response and memory credits");
    foreach (credit_counts[k]) begin
      review_response_credits(credit_counts[k]);
      review_memory_credits(credit_counts[k]);
    end
    final_checks();
  endtask

  task automatic test_epoch();
    bit [39:0] untouched;
    bit [39:0] probe;
    bit [39:0] x;
    bit [39:0] kept[8];
    int handle;
    int first;
    longint reads_before;

    untouched = address(26'h600, 3, 2);
    finish_request(load(untouched));
    for (int k = 0; k < 4; k++) begin
      handle = store(address(26'h601, 4 + k, k), random_data(), random_byte_enable());
    end
    wait_quiet();

    phase("release joining a walk");
    handle = store(address(26'h602, 100, 0), random_data());
    first = release_epoch();
    tick(300);
    handle = store(address(26'h603, 10, 1), random_data(), random_byte_enable());
    handle = config_read(REG_EPOCH);
    handle = release_epoch();
    wait_done(first);
    wait_quiet();

    phase("acquire while a fill is in flight");
    review_acquire_in_fill();

    phase("acquires and releases round the counter, with stale probes");
    for (int k = 0; k < 330; k++) begin
      wait_open_below(12);
      if (k % 16 == 15) begin
        handle = release_epoch();
      end else begin
        handle = acquire_epoch();
      end
      if (k % 16 == 0) begin
        handle = config_read(REG_EPOCH);
      end
      if (k % 32 == 5) begin
        probe = external_address(24'h610 + 24'(k), 60 + k % 50, k % 4);
        handle = load(probe);
        wait_done(handle);
        model.external_update(probe[39:5], random_data(), cycle + 1);
        handle = acquire_epoch();
        handle = load(probe);
      end
      if (k % 40 == 9) begin
        handle = store(address(26'h620 + 26'(k), 70 + k % 40, k % 4), random_data());
      end
    end
    wait_quiet(40000);
    finish_request(config_read(REG_EPOCH));

    phase("a read held across many acquires");
    x = external_address(24'h630, 12, 0);
    hold_sector[x[39:5]] = 1;
    handle = load(x);
    wait_read(x[39:5], 1);
    model.external_update(x[39:5], random_data(), cycle + 1);
    for (int k = 0; k < 120; k++) begin
      wait_open_below(12);
      handle = acquire_epoch();
    end
    tick(50);
    hold_sector.delete(x[39:5]);
    wait_quiet(40000);
    finish_request(load(x));

    phase("releases alone carry the counter far past the last acquire");
    x = external_address(24'h631, 13, 1);
    finish_request(load(x));
    finish_request(acquire_epoch());
    model.external_update(x[39:5], random_data(), cycle + 1);
    for (int k = 0; k < 200; k++) begin
      wait_open_below(14);
      handle = release_epoch();
      if (k % 20 == 0) begin
        handle = config_read(REG_EPOCH);
      end
    end
    wait_quiet(60000);
    finish_request(load(x));

    phase("clean sectors filled after the last acquire still hit");
    finish_request(acquire_epoch());
    for (int k = 0; k < 8; k++) begin
      kept[k] = address(26'h640 + 26'(k), 80 + k, k % 4);
      handle = load(kept[k]);
    end
    wait_quiet();
    for (int k = 0; k < 10; k++) begin
      handle = release_epoch();
    end
    wait_quiet();
    reads_before = reads_total;
    for (int k = 0; k < 8; k++) begin
      handle = load(kept[k]);
    end
    wait_quiet();
    if (reads_total != reads_before) begin
      fail($sformatf("%0d of 8 clean sectors filled after the last acquire missed", reads_total - reads_before));
    end

    phase("sweeps catch up once the slice is idle");
    tick(6000);
    finish_request(config_read(REG_EPOCH));
    if (model.epoch_total - model.floor_total > 192) begin
      fail($sformatf("floor still %0d epochs behind after an idle period", model.epoch_total - model.floor_total));
    end
    finish_request(load(untouched));
    final_checks();
  endtask

  // Stale clean sectors of every way, each read right behind a store that stamps another
  // way of its set, one cycle and two cycles behind
  task automatic aging_stamp_bypass();
    bit [39:0] lines[8];
    int handle;
    int writer;
    int reader;
    int set;
    for (int round = 0; round < 16; round++) begin
      set = 64 + round;
      writer = round % 8;
      reader = (writer + 1) % 8;
      for (int way = 0; way < 8; way++) begin
        if (way == writer) begin
          lines[way] = address(26'h700 + 26'(round), set, round % 4);
        end else begin
          lines[way] = external_address(24'h700 + 24'(8 * round + way), set, round % 4);
        end
        finish_request(load(lines[way]));
      end
      for (int way = 0; way < 8; way++) begin
        if (way != writer) begin
          model.external_update(lines[way][39:5], random_data(), cycle + 1);
        end
      end
      finish_request(acquire_epoch());
      handle = store(lines[writer], random_data());
      handle = load(lines[reader], round / 8);
      wait_quiet();
    end
  endtask

  // A load behind a fill read before the last acquire, for that fill in every MSHR and every way.
  // The other MSHRs are taken by held fills, and the ways below the fill's by earlier probes.
  task automatic aging_stale_fill_each_mshr();
    bit [39:0] busy[$];
    bit [39:0] x;
    int first;
    int second;
    int handle;
    int count;
    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < 8; way++) begin
        count = (set + way) % 16;
        busy.delete();
        for (int k = 0; k < count; k++) begin
          busy.push_back(address(26'h1000 + 26'(128 * set + 16 * way + k), 20 + k, k % 4));
          hold_sector[busy[k][39:5]] = 1;
          handle = load(busy[k]);
        end
        foreach (busy[k]) begin
          wait_read(busy[k][39:5], 1);
        end
        x = external_address(24'h740 + 24'(8 * set + way), 40 + set, set % 4);
        hold_sector[x[39:5]] = 1;
        first = load(x);
        wait_read(x[39:5], 1);
        model.external_update(x[39:5], random_data(), cycle + 1);
        handle = acquire_epoch();
        second = load(x, 3);
        tick(40);
        hold_sector.delete(x[39:5]);
        wait_done(first);
        wait_done(second);
        hold_sector.delete();
        wait_quiet();
        if (reads_of[x[39:5]] < 2) begin
          fail($sformatf("with %0d other fills in flight a load after an acquire joined a fill read before it", count));
        end
      end
    end
  endtask

  // Clean sectors in every set, and in every way of two sets, are read again after the first sweep
  task automatic aging_sweep_every_set();
    bit [39:0] probes[$];
    int handle;
    for (int set = 0; set < 128; set++) begin
      probes.push_back(external_address(24'h760, set, set % 4));
    end
    for (int way = 1; way < 8; way++) begin
      probes.push_back(external_address(24'h760 + 24'(way), 42, 2));
      probes.push_back(external_address(24'h760 + 24'(way), 125, 1));
    end
    foreach (probes[k]) begin
      wait_open_below(12);
      handle = load(probes[k]);
    end
    wait_quiet();
    foreach (probes[k]) begin
      model.external_update(probes[k][39:5], random_data(), cycle + 1);
    end
    for (int k = 0; k < 200; k++) begin
      wait_open_below(12);
      handle = acquire_epoch();
    end
    wait_quiet(40000);

    // The probes are read once the first sweep has raised the floor, while their stamps would
    // look newer than the acquire if the sweep had passed them by.
    do begin
      tick(100);
      handle = config_read(REG_EPOCH);
      wait_done(handle);
    end while (requests[handle].response[15:8] == 0);
    foreach (probes[k]) begin
      wait_open_below(12);
      handle = load(probes[k]);
    end
    wait_quiet();
  endtask

  // Loads that find a fill read before the last acquire, over three laps of the epoch counter
  task automatic aging_stale_fill_laps();
    bit [39:0] x;
    int first;
    int second;
    int handle;
    for (int probe = 0; probe < 110; probe++) begin
      for (int k = 0; k < 6; k++) begin
        wait_open_below(12);
        handle = acquire_epoch();
      end
      x = external_address(24'h780 + 24'(probe), probe % 128, probe % 4);
      hold_sector[x[39:5]] = 1;
      first = load(x);
      wait_read(x[39:5], 1);
      model.external_update(x[39:5], random_data(), cycle + 1);
      handle = acquire_epoch();
      second = load(x);
      tick(20 + probe % 7);
      hold_sector.delete(x[39:5]);
      wait_done(first);
      wait_done(second);
      if (probe % 10 == 0) begin
        handle = config_read(REG_EPOCH);
      end
    end
    wait_quiet(40000);
  endtask

  // A fill read before the last acquire lands, and a load of its sector is sent at each offset from
  // it, so that the load's age check meets the fill's stamp as it is written. This runs with the
  // floor at 128 and at 192, where the quarter of the acquire's epoch wraps.
  task automatic aging_stale_fill_offsets();
    bit [39:0] x;
    bit [7:0] floors[2] = '{8'd128, 8'd192};
    int first;
    int second;
    int handle;
    int probe;
    longint deadline;
    probe = 0;
    foreach (floors[f]) begin
      deadline = cycle + 120000;
      do begin
        for (int k = 0; k < 8; k++) begin
          wait_open_below(12);
          handle = acquire_epoch();
        end
        handle = config_read(REG_EPOCH);
        wait_done(handle);
        if (cycle > deadline) begin
          fail($sformatf("the floor never reached %0d", floors[f]));
        end
      end while (requests[handle].response[15:8] != floors[f]);
      wait_quiet(40000);

      for (int offset = 0; offset < 12; offset++) begin
        x = external_address(24'h7C0 + 24'(probe), 24 + probe % 96, probe % 4);
        probe++;
        hold_sector[x[39:5]] = 1;
        first = load(x);
        wait_read(x[39:5], 1);
        model.external_update(x[39:5], random_data(), cycle + 1);
        wait_done(acquire_epoch());
        while (reads[0].due > cycle || fill_credits == 0) begin
          tick();
        end
        hold_sector.delete(x[39:5]);
        second = load(x, offset);
        wait_done(first);
        wait_done(second);
        wait_quiet();
        if (reads_of[x[39:5]] < 2) begin
          fail($sformatf("a load %0d cycles behind a fill read before the last acquire took its data", offset));
        end
      end
    end
  endtask

  // A full-sector store joins a fill read before the last acquire, behind a partial store, and a
  // load after it gets the store's data without another read. The partial store leaves the sector
  // dirty whether the full store joins or waits for the fill, so the read count alone cannot tell
  // the two apart. In the last four rounds a hit to another sector follows the full store, and it
  // must be answered while the fill is still held, which it is not if the store stalls the slice.
  task automatic aging_full_store_on_stale_fill();
    bit [39:0] x;
    bit [39:0] neighbour;
    int handle;
    int behind;
    for (int round = 0; round < 8; round++) begin
      x = address(26'h7E0 + 26'(round), 100 + round, round % 4);
      neighbour = address(26'h7E8 + 26'(round), 108 + round, (round + 1) % 4);
      if (round >= 4) begin
        finish_request(store(neighbour, random_data()));
      end
      hold_sector[x[39:5]] = 1;
      handle = store(x, random_data(), random_byte_enable());
      wait_read(x[39:5], 1);
      wait_done(acquire_epoch());
      handle = store(x, random_data());
      if (round >= 4) begin
        behind = load(neighbour);
      end
      handle = load(x, round % 4);
      tick(40);
      if (round >= 4 && requests[behind].state != DONE) begin
        fail($sformatf("a full-sector store on a fill read before the acquire held up a hit to %s until the fill landed",
                       sector_name(neighbour[39:5])));
      end
      hold_sector.delete(x[39:5]);
      wait_quiet();
      if (reads_of[x[39:5]] != 1) begin
        fail($sformatf("a full-sector store on a fill read before the acquire left %s to be read %0d times",
                       sector_name(x[39:5]), reads_of[x[39:5]]));
      end
    end
  endtask

  // Clean sectors stamped just after the last acquire are restamped by the sweep that raises the
  // floor from 128, and each is loaded three operations behind the step that restamps it. They
  // must still hit. Every fourth cycle the requester leaves the issue slot to the sweep, and the
  // line loaded three slots later is guessed from the first EPOCH read that shows the sweep.
  task automatic aging_restamp_behind_sweep();
    bit [39:0] lines[128];
    bit [39:0] neutral[2];
    int period_read[$];
    int handle;
    int first_period;
    int position;
    longint deadline;

    // A fresh slice, so that the lines of sets 8 to 23 fill their ways in order
    apply_reset(16);
    wait_link_up();

    // A = 130, lines stamped 131, C just short of the sweep from 128
    for (int k = 0; k < 130; k++) begin
      wait_open_below(12);
      handle = acquire_epoch();
    end
    finish_request(acquire_epoch());
    for (int k = 0; k < 128; k++) begin
      lines[k] = address(26'h7F0 + 26'(k % 8), 8 + k / 8, k % 4);
      finish_request(load(lines[k]));
    end
    for (int k = 131; k < 319; k++) begin
      wait_open_below(14);
      handle = release_epoch();
    end
    wait_quiet(60000);
    if (model.epoch_total != 319) begin
      fail($sformatf("%0d epochs taken, expected 319", model.epoch_total));
    end
    deadline = cycle + 40000;
    do begin
      tick(100);
      handle = config_read(REG_EPOCH);
      wait_done(handle);
      if (cycle > deadline) begin
        fail($sformatf("the floor never reached 128: EPOCH reads %h", requests[handle].response[63:0]));
      end
    end while (requests[handle].response[15:8] != 8'd128 || requests[handle].response[34]);
    neutral[0] = address(26'h7F8, 120, 0);
    neutral[1] = address(26'h7F9, 121, 1);
    finish_request(load(neutral[0]));
    finish_request(load(neutral[1]));

    // Periods of four cycles: an idle slot, an EPOCH read (or the release that starts the sweep),
    // a neutral load and the guess, so the guess sees the idle slot's step as landed
    first_period = -1;
    for (int m = 0; m < 420; m++) begin
      if (m == 8) begin
        period_read.push_back(release_epoch(1));
      end else begin
        period_read.push_back(config_read(REG_EPOCH, 1));
      end
      handle = load(neutral[m % 2]);
      position = first_period < 0 ? -1 : m - first_period + (m % 7) - 3;
      if (position >= 64 && position < 192) begin
        handle = load(lines[position - 64]);
      end else begin
        handle = load(neutral[(m + 1) % 2]);
      end
      tick(4);
      if (first_period < 0) begin
        foreach (period_read[j]) begin
          if (first_period < 0 && j != 8 && requests[period_read[j]].state == DONE &&
              requests[period_read[j]].response[34]) begin
            first_period = j;
          end
        end
      end
    end
    wait_quiet(60000);
    if (first_period < 0) begin
      fail("no EPOCH read showed the sweep from 128");
    end
    foreach (lines[k]) begin
      if (reads_of[lines[k][39:5]] != 1) begin
        fail($sformatf("%s, clean and stamped after the last acquire, missed as the sweep restamped it",
                       sector_name(lines[k][39:5])));
      end
    end
  endtask

  task automatic test_aging();
    phase("stale sectors behind a stamp to another way");
    aging_stamp_bypass();
    phase("sweep over every set");
    aging_sweep_every_set();
    phase("stale fill in every MSHR and way");
    aging_stale_fill_each_mshr();
    phase("stale fills over three laps of the counter");
    aging_stale_fill_laps();
    phase("full-sector store on a stale fill");
    aging_full_store_on_stale_fill();
    phase("loads at each offset from a stale fill, floor at 128 and 192");
    aging_stale_fill_offsets();
    phase("loads behind the sweep steps that restamp them");
    aging_restamp_behind_sweep();
    final_checks();
  endtask

  // A read-modify-write chain holds one bank while loads queue behind it. Loads to the
  // other banks follow, so that the held loads leave together with theirs.
  task automatic bursts_behind_merges();
    bit [39:0] lines[4][9];
    int handle;
    int held;
    int others;
    for (int bank = 0; bank < 4; bank++) begin
      for (int line = 0; line < 9; line++) begin
        lines[bank][line] = address(26'h820 + 26'(line), 110 + line, bank);
        handle = store(lines[bank][line], random_data());
      end
    end
    wait_quiet();
    for (int merges = 2; merges <= 3; merges++) begin
      for (int loads = 6; loads <= 8; loads++) begin
        for (int round = 0; round < 8; round++) begin
          held = round % 4;
          for (int k = 0; k < merges; k++) begin
            handle = store(lines[held][0], random_data(), random_byte_enable());
          end
          for (int k = 0; k < loads; k++) begin
            handle = load(lines[held][urange(1, 8)]);
          end
          for (int k = 0; k < 3 * loads; k++) begin
            others = (held + 1 + k % 3) % 4;
            handle = load(lines[others][urange(1, 8)]);
          end
          wait_quiet();
        end
      end
    end
  endtask

  task automatic test_bursts();
    bursts_behind_merges();
    final_checks();
  endtask

  // Run

  task automatic configure();
    consumer_target = 16;
    memory_target = 8;
    consumer_delay_max = 0;
    memory_delay_max = 2;
    latency_min = 20;
    latency_max = 200;
    acquire_rate = 25;
    release_rate = 20;
    external_rate = 20;
    idle_noise = 0;
    stretches = 0;
    setup_pools(2, 12);
    cycle_limit = 200000;

    case (test_name)
      "workload": cycle_limit = 40000;
      "latency": cycle_limit = 20000;
      "drain": cycle_limit = 60000;
      "ecc": cycle_limit = 60000;
      "epoch": cycle_limit = 400000;
      "aging": begin
        latency_min = 20;
        latency_max = 60;
        cycle_limit = 300000;
      end
      "reset": begin
        idle_noise = 1;
        cycle_limit = 150000;
      end
      "random": begin
        idle_noise = 1;
        cycle_limit = 150000;
        case (seed % 3)
          1: begin
            setup_pools(2, 12);
          end
          2: begin
            consumer_target = 2;
            memory_target = 2;
            consumer_delay_max = 6;
            memory_delay_max = 6;
            stretches = 1;
            setup_pools(3, 11);
          end
          default: begin
            stretches = 1;
            acquire_rate = 30;
            release_rate = 35;
            setup_pools(1, 14);
          end
        endcase
      end
      default: ;
    endcase
  endtask

  task automatic init_bench();
    model = new();
    cycle = 0;
    failed = 0;
    checking = 0;
    reset_low = 0;
    last_reset_low_cycle = 0;
    reset_rise_cycle = 0;
    waiting_link = 0;
    link_prev = 0;
    link_rise_cycle = -100;
    link_rises = 0;
    next_handle = 0;
    next_id = 0;
    requester_credits = 0;
    link_handle = -1;
    accepted_total = 0;
    responses_total = 0;
    credit_pulses = 0;
    credits_since_rise = 0;
    fill_credits_since_rise = 0;
    consumer_initial = 0;
    slice_rsp_credits = 0;
    consumer_withhold = 0;
    drove_rsp_credit = 0;
    memory_initial = 0;
    slice_mem_credits = 0;
    memory_withhold = 0;
    memory_grants = 0;
    drove_mem_credit = 0;
    fill_credits = 0;
    fills_paused = 0;
    reads_total = 0;
    writes_total = 0;
    fills_total = 0;
    generation_known = 0;
    generation = 0;
    resets_pending = 0;
    last_fill_cycle = -1;
    junk_enable = 0;
    last_address = 0;
    consumer_toggle_at = 0;
    memory_toggle_at = 0;

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_opcode = '0;
    req_id = '0;
    req_addr = '0;
    req_byte_en = '0;
    req_data = '0;
    rsp_credit = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_poison = 1'b0;
    mem_rsp_data = '0;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = mix64({32'(seed), 32'(test_name.len())} ^ 64'h6C32735F62656E63);
    for (int k = 0; k < test_name.len(); k++) begin
      rng_state = mix64(rng_state ^ 64'(test_name.getc(k)));
    end
    configure();

    apply_reset(test_name == "reset" ? 16 : 20);
    wait_link_up();

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "drain":    test_drain();
      "random":   test_random();
      "reset":    test_reset();
      "ecc":      test_ecc();
      "review":   test_review();
      "epoch":    test_epoch();
      "aging":    test_aging();
      "bursts":   test_bursts();
      default:    fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d cycles, %0d requests, %0d memory reads, %0d fills, %0d write-backs, %0d link-ups",
             test_name, cycle, accepted_total, reads_total, fills_total, writes_total, link_rises);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
