// Transaction-level reference model of the Brant-L2S slice
`timescale 1ns/1ps

package l2s_model_pkg;

  // Opcodes and statuses
  localparam bit [7:0] OP_LOAD      = 8'h01;
  localparam bit [7:0] OP_STORE     = 8'h02;
  localparam bit [7:0] OP_ACQUIRE   = 8'h03;
  localparam bit [7:0] OP_RELEASE   = 8'h04;
  localparam bit [7:0] OP_CFG_READ  = 8'h05;
  localparam bit [7:0] OP_CFG_WRITE = 8'h06;

  localparam bit [1:0] ST_OK            = 2'd0;
  localparam bit [1:0] ST_CORRECTED     = 2'd1;
  localparam bit [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam bit [1:0] ST_REQ_ERROR     = 2'd3;

  // Configuration registers
  localparam int REG_ID                = 0;
  localparam int REG_EPOCH             = 1;
  localparam int REG_ERR_CORRECTED     = 2;
  localparam int REG_ERR_UNCORRECTABLE = 3;
  localparam int REG_ERR_ADDRESS       = 4;
  localparam int REG_ECC_INJECT        = 5;
  localparam bit [63:0] ID_VALUE       = 64'h4252414E544C3253;

  typedef bit [34:0]  sector_t;
  typedef bit [255:0] data_t;

  typedef enum int {
    EXPECT_FIXED,
    EXPECT_EXTERNAL,
    EXPECT_EPOCH,
    EXPECT_RELEASE,
    EXPECT_COUNT
  } expect_kind_t;

  // One request as it was accepted on the request link
  typedef struct {
    int        handle;
    bit [7:0]  opcode;
    bit [39:0] addr;
    bit [31:0] byte_en;
    data_t     data;
    longint    cycle;
    bit [3:0]  status_override;
    bit [3:0]  skip_override;
  } request_t;

  // What the response to one request must look like
  typedef struct {
    int           handle;
    expect_kind_t kind;
    bit [7:0]     opcode;
    bit           logged;
    sector_t      sector;
    bit [3:0]     statuses;
    data_t        data;
    bit [3:0]     skip_words;
    longint       accept_cycle;
    longint       lower_cycle;
    bit [7:0]     epoch_c;
    bit [7:0]     epoch_r;
    bit [7:0]     epoch_a;
    bit           epoch_a_valid;
    longint       epoch_total;
    bit           walk_idle;
    bit [31:0]    count_low;
    bit           count_loose;
    bit           address_or_zero;
  } expect_t;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Memory contents before anything is written
  function automatic data_t initial_data(sector_t sector);
    data_t result;
    for (int w = 0; w < 4; w++) begin
      result[64*w +: 64] = mix64({27'h5A5A5A5, sector, w[1:0]});
    end
    return result;
  endfunction

  // Sectors with address bits 39 and 38 at 1 and 0 belong to another agent. The slice's own
  // sectors may have bit 39 set when bit 38 is set too.
  function automatic bit is_external(sector_t sector);
    return sector[34] & ~sector[33];
  endfunction

  function automatic data_t merge_bytes(data_t old_data, data_t new_data, bit [31:0] byte_en);
    data_t result;
    result = old_data;
    for (int b = 0; b < 32; b++) begin
      if (byte_en[b]) begin
        result[8*b +: 8] = new_data[8*b +: 8];
      end
    end
    return result;
  endfunction

  function automatic bit words_equal(data_t a, data_t b, bit [3:0] skip);
    for (int w = 0; w < 4; w++) begin
      if (!skip[w] && a[64*w +: 64] != b[64*w +: 64]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string sector_name(sector_t sector);
    return $sformatf("sector %09h (set %0d, bank %0d)", sector, sector[8:2], sector[1:0]);
  endfunction

  // Store versions of one sector in accepted order and the version memory
  // holds, or for another agent's sector the values memory held and when
  class sector_state;
    longint   base;
    data_t    versions[$];
    bit [3:0] bad[$];
    longint   memory_index;
    bit [3:0] corrected_words;
    data_t    history[$];
    longint   history_from[$];

    function longint latest();
      return base + versions.size() - 1;
    endfunction
  endclass

  // Versions each release must find in memory
  class release_snapshot;
    sector_t sectors[$];
    longint  indices[$];
  endclass

  class l2s_model;
    sector_state     sectors[sector_t];
    data_t           memory_data[sector_t];
    bit              memory_poison[sector_t];
    bit              dirty[sector_t];
    int              open_misses[sector_t];
    release_snapshot snapshots[int];

    bit [7:0]  epoch_c;
    bit [7:0]  epoch_r;
    bit [7:0]  epoch_a;
    bit        epoch_a_valid;
    longint    epoch_total;
    longint    floor_total;
    bit [7:0]  floor_seen;
    int        floor_handle;
    longint    acquire_cycle;
    int        releases_open;

    bit [31:0] err_corrected;
    bit [31:0] err_uncorrectable;
    // An error logged between a counter write and its acknowledge may or may
    // not be counted, so the model keeps a lower bound beside each count.
    bit [31:0] corrected_low;
    bit [31:0] uncorrectable_low;
    bit        corrected_written;
    bit        uncorrectable_written;
    bit [63:0] err_address;
    bit [31:0] ecc_inject;

    longint    stores_accepted;
    longint    writebacks;

    function new();
      clear_registers();
      acquire_cycle = 0;
      stores_accepted = 0;
      writebacks = 0;
    endfunction

    function void clear_registers();
      epoch_c = 0;
      epoch_r = 0;
      epoch_a = 0;
      epoch_a_valid = 0;
      epoch_total = 0;
      floor_total = 0;
      floor_seen = 0;
      floor_handle = -1;
      releases_open = 0;
      err_corrected = 0;
      err_uncorrectable = 0;
      corrected_low = 0;
      uncorrectable_low = 0;
      corrected_written = 0;
      uncorrectable_written = 0;
      err_address = 0;
      ecc_inject = 0;
    endfunction

    // Memory image
    function data_t memory_read(sector_t sector);
      if (memory_data.exists(sector)) begin
        return memory_data[sector];
      end
      return initial_data(sector);
    endfunction

    function bit memory_poisoned(sector_t sector);
      return memory_poison.exists(sector) && memory_poison[sector];
    endfunction

    function sector_state touch(sector_t sector);
      sector_state state;
      if (!sectors.exists(sector)) begin
        state = new();
        state.base = 0;
        state.memory_index = 0;
        state.corrected_words = 0;
        state.versions.push_back(memory_read(sector));
        state.bad.push_back(memory_poisoned(sector) ? 4'hF : 4'h0);
        state.history.push_back(memory_read(sector));
        state.history_from.push_back(0);
        sectors[sector] = state;
      end
      return sectors[sector];
    endfunction

    function data_t current_data(sector_t sector);
      sector_state state;
      state = touch(sector);
      return state.versions[state.versions.size() - 1];
    endfunction

    function bit [3:0] current_bad(sector_t sector);
      sector_state state;
      state = touch(sector);
      return state.bad[state.bad.size() - 1];
    endfunction

    function bit is_dirty(sector_t sector);
      return dirty.exists(sector);
    endfunction

    function bit miss_allowed(sector_t sector);
      return open_misses.exists(sector) && open_misses[sector] > 0;
    endfunction

    // Another agent writes memory; visible to reads from cycle from_cycle
    function void external_update(sector_t sector, data_t value, longint from_cycle);
      sector_state state;
      state = touch(sector);
      memory_data[sector] = value;
      state.history.push_back(value);
      state.history_from.push_back(from_cycle);
    endfunction

    // Error registers
    function void log_error(sector_t sector, bit uncorrectable);
      if (uncorrectable) begin
        if (err_uncorrectable != 32'hFFFF_FFFF) begin
          err_uncorrectable++;
        end
        if (!uncorrectable_written && uncorrectable_low != 32'hFFFF_FFFF) begin
          uncorrectable_low++;
        end
      end else begin
        if (err_corrected != 32'hFFFF_FFFF) begin
          err_corrected++;
        end
        if (!corrected_written && corrected_low != 32'hFFFF_FFFF) begin
          corrected_low++;
        end
      end
      err_address = {1'b1, uncorrectable, 27'd0, sector};
    endfunction

    // ECC_INJECT was taken by the last data write to this sector
    function void apply_injection(sector_t sector, bit [31:0] mask);
      sector_state state;
      int flips;
      state = touch(sector);
      for (int w = 0; w < 4; w++) begin
        flips = $countones(mask[8*w +: 8]);
        if (flips == 1) begin
          state.corrected_words[w] = 1;
        end else if (flips > 1) begin
          state.bad[state.bad.size() - 1][w] = 1;
        end
      end
      ecc_inject = 0;
    endfunction

    // A fill marked poisoned leaves every word of the cached sector bad
    function void poisoned_fill(sector_t sector);
      sector_state state;
      if (is_external(sector)) begin
        return;
      end
      state = touch(sector);
      state.bad[state.bad.size() - 1] = 4'hF;
    endfunction

    // A clean sector left the cache, so its next read comes from memory
    function void forget_cached(sector_t sector);
      sector_state state;
      if (!sectors.exists(sector) || dirty.exists(sector)) begin
        return;
      end
      state = sectors[sector];
      state.corrected_words = 0;
      state.bad[state.bad.size() - 1] = memory_poisoned(sector) ? 4'hF : 4'h0;
    endfunction

    function expect_t blank_expect(request_t request);
      expect_t result;
      result.handle = request.handle;
      result.kind = EXPECT_FIXED;
      result.opcode = request.opcode;
      result.logged = 0;
      result.sector = request.addr[39:5];
      result.statuses = 4'b0001;
      result.data = '0;
      result.skip_words = 0;
      result.accept_cycle = request.cycle;
      result.lower_cycle = 0;
      result.epoch_c = 0;
      result.epoch_r = 0;
      result.epoch_a = 0;
      result.epoch_a_valid = 0;
      result.epoch_total = 0;
      result.walk_idle = 0;
      result.count_low = 0;
      result.count_loose = 0;
      result.address_or_zero = 0;
      return result;
    endfunction

    function expect_t request_error(expect_t result);
      result.kind = EXPECT_FIXED;
      result.statuses = 4'b1000;
      result.data = '0;
      result.logged = 0;
      return result;
    endfunction

    // Every accepted request, in accepted order
    function expect_t accept(request_t request);
      expect_t result;
      sector_state state;
      sector_t sector;
      bit aligned;
      bit config_ok;
      bit full;
      data_t old_data;
      bit [3:0] old_bad;
      int index;

      result = blank_expect(request);
      sector = request.addr[39:5];
      aligned = request.addr[4:0] == 0;
      config_ok = aligned && request.addr[39:10] == 0;
      index = request.addr[9:5];

      case (request.opcode)
        OP_LOAD: begin
          if (!aligned) begin
            result = request_error(result);
          end else if (is_external(sector)) begin
            void'(touch(sector));
            result.kind = EXPECT_EXTERNAL;
            result.lower_cycle = acquire_cycle;
            open_misses[sector] = open_misses.exists(sector) ? open_misses[sector] + 1 : 1;
          end else begin
            state = touch(sector);
            result.data = current_data(sector);
            result.skip_words = current_bad(sector);
            if (result.skip_words != 0) begin
              result.statuses = 4'b0100;
            end else if (state.corrected_words != 0) begin
              result.statuses = 4'b0010;
            end
            result.logged = 1;
            open_misses[sector] = open_misses.exists(sector) ? open_misses[sector] + 1 : 1;
          end
        end

        OP_STORE: begin
          if (!aligned) begin
            result = request_error(result);
          end else begin
            state = touch(sector);
            full = &request.byte_en;
            old_data = current_data(sector);
            old_bad = current_bad(sector);
            if (full) begin
              state.versions.push_back(request.data);
              state.bad.push_back(4'h0);
            end else begin
              state.versions.push_back(merge_bytes(old_data, request.data, request.byte_en));
              state.bad.push_back(old_bad);
              if (old_bad != 0) begin
                result.statuses = 4'b0100;
              end else if (state.corrected_words != 0) begin
                result.statuses = 4'b0010;
              end
              result.logged = 1;
              open_misses[sector] = open_misses.exists(sector) ? open_misses[sector] + 1 : 1;
            end
            state.corrected_words = 0;
            dirty[sector] = 1;
            stores_accepted++;
          end
        end

        OP_ACQUIRE: begin
          epoch_a = epoch_c;
          epoch_a_valid = 1;
          epoch_c++;
          epoch_total++;
          acquire_cycle = request.cycle;
        end

        OP_RELEASE: begin
          release_snapshot snapshot;
          snapshot = new();
          foreach (dirty[s]) begin
            snapshot.sectors.push_back(s);
            snapshot.indices.push_back(sectors[s].latest());
          end
          snapshots[request.handle] = snapshot;
          epoch_r = epoch_c;
          epoch_c++;
          epoch_total++;
          releases_open++;
          result.kind = EXPECT_RELEASE;
        end

        OP_CFG_READ: begin
          if (!config_ok) begin
            result = request_error(result);
          end else begin
            case (index)
              REG_ID:                result.data[63:0] = ID_VALUE;
              REG_ERR_CORRECTED: begin
                result.data[63:0] = {32'd0, err_corrected};
                result.count_low = corrected_low;
                if (corrected_low != err_corrected) begin
                  result.kind = EXPECT_COUNT;
                end
              end
              REG_ERR_UNCORRECTABLE: begin
                result.data[63:0] = {32'd0, err_uncorrectable};
                result.count_low = uncorrectable_low;
                if (uncorrectable_low != err_uncorrectable) begin
                  result.kind = EXPECT_COUNT;
                end
              end
              REG_ERR_ADDRESS:       result.data[63:0] = err_address;
              REG_ECC_INJECT:        result.data[63:0] = {32'd0, ecc_inject};
              REG_EPOCH: begin
                result.kind = EXPECT_EPOCH;
                result.epoch_c = epoch_c;
                result.epoch_r = epoch_r;
                result.epoch_a = epoch_a;
                result.epoch_a_valid = epoch_a_valid;
                result.epoch_total = epoch_total;
                result.walk_idle = releases_open == 0;
              end
              default: result = request_error(result);
            endcase
          end
        end

        OP_CFG_WRITE: begin
          if (!config_ok) begin
            result = request_error(result);
          end else begin
            case (index)
              REG_ERR_CORRECTED: begin
                err_corrected = request.data[31:0];
                corrected_low = request.data[31:0];
                corrected_written = 1;
              end
              REG_ERR_UNCORRECTABLE: begin
                err_uncorrectable = request.data[31:0];
                uncorrectable_low = request.data[31:0];
                uncorrectable_written = 1;
              end
              REG_ERR_ADDRESS:       err_address = 0;
              REG_ECC_INJECT:        ecc_inject = request.data[31:0];
              default:               result = request_error(result);
            endcase
          end
        end

        default: result = request_error(result);
      endcase

      if (request.status_override != 0) begin
        result.statuses = request.status_override;
        result.skip_words = request.skip_override;
      end
      return result;
    endfunction

    // Response check; returns an empty string when the response is right
    function string check_response(expect_t expected, bit [1:0] status, data_t data, longint cycle);
      sector_state state;
      string message;
      bit [3:0] skip;
      bit found;

      if (!expected.statuses[status]) begin
        return $sformatf("status %0d where %b was allowed (opcode %02h, %s)",
                         status, expected.statuses, expected.opcode, sector_name(expected.sector));
      end

      if ((expected.opcode == OP_LOAD || expected.opcode == OP_STORE) && status != ST_REQ_ERROR) begin
        if (open_misses.exists(expected.sector) && open_misses[expected.sector] > 0 &&
            (expected.opcode == OP_LOAD || expected.logged)) begin
          open_misses[expected.sector]--;
        end
      end

      if (expected.logged && (status == ST_CORRECTED || status == ST_UNCORRECTABLE)) begin
        log_error(expected.sector, status == ST_UNCORRECTABLE);
      end

      if (expected.opcode == OP_CFG_WRITE && status == ST_OK) begin
        if (expected.sector[4:0] == REG_ERR_CORRECTED) begin
          corrected_written = 0;
        end else if (expected.sector[4:0] == REG_ERR_UNCORRECTABLE) begin
          uncorrectable_written = 0;
        end
      end

      case (expected.kind)
        EXPECT_FIXED: begin
          if (expected.opcode == OP_LOAD && status != ST_REQ_ERROR) begin
            skip = 0;
            if (status == ST_UNCORRECTABLE) begin
              skip = expected.skip_words;
              if (memory_poisoned(expected.sector)) begin
                skip = 4'hF;
              end
            end
            if (!words_equal(data, expected.data, skip)) begin
              return $sformatf("load of %s returned %h, expected %h (words skipped %b)",
                               sector_name(expected.sector), data, expected.data, skip);
            end
          end else if (expected.opcode == OP_CFG_READ && status != ST_REQ_ERROR) begin
            if (expected.address_or_zero && data == 0) begin
              err_address = 0;
            end else if (data != expected.data) begin
              return $sformatf("configuration read of register %0d returned %h, expected %h",
                               expected.sector[4:0], data, expected.data);
            end
          end else if (data != 0) begin
            return $sformatf("opcode %02h response carries data %h, expected zero", expected.opcode, data);
          end
        end

        EXPECT_EXTERNAL: begin
          state = touch(expected.sector);
          found = 0;
          for (int i = 0; i < state.history.size(); i++) begin
            if (state.history[i] == data && state.history_from[i] <= cycle &&
                (i == state.history.size() - 1 || state.history_from[i + 1] > expected.lower_cycle)) begin
              found = 1;
            end
          end
          if (!found) begin
            message = $sformatf("load of %s (another agent's) returned %h, which memory did not hold between cycles %0d and %0d; memory now holds %h",
                                sector_name(expected.sector), data, expected.lower_cycle, cycle, memory_read(expected.sector));
            return message;
          end
        end

        EXPECT_COUNT: begin
          if (data[255:32] != 0 || data[31:0] < expected.count_low || data[31:0] > expected.data[31:0]) begin
            return $sformatf("configuration read of register %0d returned %h, expected %h to %h",
                             expected.sector[4:0], data, expected.count_low, expected.data[31:0]);
          end
          if (!expected.count_loose) begin
            settle_count(expected, data[31:0]);
          end
        end

        EXPECT_EPOCH: begin
          message = check_epoch(expected, data);
          if (message != "") begin
            return message;
          end
        end

        EXPECT_RELEASE: begin
          if (data != 0) begin
            return $sformatf("release response carries data %h", data);
          end
          if (releases_open > 0) begin
            releases_open--;
          end
          message = check_release(expected.handle);
          if (message != "") begin
            return message;
          end
        end
      endcase
      return "";
    endfunction

    // A count read within its bounds becomes the model's, unless an error was logged since
    function void settle_count(expect_t expected, bit [31:0] value);
      if (expected.sector[4:0] == REG_ERR_CORRECTED) begin
        if (err_corrected == expected.data[31:0] && corrected_low == expected.count_low) begin
          err_corrected = value;
          corrected_low = value;
        end
      end else if (err_uncorrectable == expected.data[31:0] && uncorrectable_low == expected.count_low) begin
        err_uncorrectable = value;
        uncorrectable_low = value;
      end
    endfunction

    // EPOCH fields that depend on timing are held to bounds only
    function string check_epoch(expect_t expected, data_t data);
      bit [7:0] floor_now;
      bit [7:0] floor_step;
      longint distance;
      if (data[255:35] != 0) begin
        return $sformatf("EPOCH read has bits above 34 set: %h", data);
      end
      if (data[7:0] != expected.epoch_c || data[23:16] != expected.epoch_r) begin
        return $sformatf("EPOCH read C=%0d R=%0d, expected C=%0d R=%0d",
                         data[7:0], data[23:16], expected.epoch_c, expected.epoch_r);
      end
      if (data[32] && (!expected.epoch_a_valid || data[31:24] != expected.epoch_a)) begin
        return $sformatf("EPOCH read A=%0d valid, expected A=%0d valid=%0d",
                         data[31:24], expected.epoch_a, expected.epoch_a_valid);
      end

      floor_now = data[15:8];
      if (!data[32] && expected.epoch_a_valid &&
          8'(expected.epoch_c - floor_now) > 8'(expected.epoch_c - expected.epoch_a)) begin
        return $sformatf("EPOCH shows A invalid while A=%0d is above the floor %0d", expected.epoch_a, floor_now);
      end
      if (expected.walk_idle && data[33]) begin
        return "EPOCH shows a walk running with no release open";
      end
      if (data[34] && 8'(expected.epoch_c - floor_now) < 128) begin
        return $sformatf("EPOCH shows a sweep running with the floor %0d epochs behind",
                         8'(expected.epoch_c - floor_now));
      end

      // Responses may leave out of order, so the floor is followed only
      // through reads newer than the last one seen.
      if (expected.handle < floor_handle) begin
        return "";
      end
      floor_handle = expected.handle;
      floor_step = floor_now - floor_seen;
      floor_total += floor_step;
      floor_seen = floor_now;
      if (floor_total > expected.epoch_total) begin
        return $sformatf("EPOCH floor %0d has passed the epoch counter %0d", floor_now, data[7:0]);
      end
      distance = expected.epoch_total - floor_total;
      if (distance > 255) begin
        return $sformatf("epoch counter %0d came round to the floor %0d (%0d epochs apart)",
                         data[7:0], floor_now, distance);
      end
      return "";
    endfunction

    // Memory holds the data of this version or a newer one; a store that
    // left the data as it was needs no write-back.
    function bit memory_holds(sector_t sector, longint index);
      sector_state state;
      bit [3:0] bad;
      state = sectors[sector];
      for (longint k = index; k <= state.latest(); k++) begin
        bad = state.bad[k - state.base];
        if (words_equal(memory_read(sector), state.versions[k - state.base], bad) &&
            memory_poisoned(sector) == (bad != 0)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string check_release(int handle);
      release_snapshot snapshot;
      sector_state state;
      longint index;
      if (!snapshots.exists(handle)) begin
        return "";
      end
      snapshot = snapshots[handle];
      snapshots.delete(handle);
      for (int i = 0; i < snapshot.sectors.size(); i++) begin
        state = sectors[snapshot.sectors[i]];
        index = snapshot.indices[i];
        if (state.memory_index >= index || memory_holds(snapshot.sectors[i], index)) begin
          continue;
        end
        return $sformatf("release acknowledged while memory holds an old %s: %h, expected %h",
                         sector_name(snapshot.sectors[i]), memory_read(snapshot.sectors[i]),
                         state.versions[index - state.base]);
      end
      return "";
    endfunction

    // A write-back accepted on the memory link
    function string memory_write(sector_t sector, data_t data, bit poison);
      sector_state state;
      longint match;
      longint index;
      bit [3:0] bad;

      memory_data[sector] = data;
      memory_poison[sector] = poison;
      writebacks++;

      if (is_external(sector)) begin
        return $sformatf("write-back of %s, which the slice never stored", sector_name(sector));
      end
      if (!sectors.exists(sector)) begin
        return $sformatf("write-back of %s, which the slice never accessed", sector_name(sector));
      end
      state = sectors[sector];

      // The oldest matching version is taken, so that stores which left
      // the data unchanged can each still be written back.
      match = -1;
      for (index = state.memory_index + 1; index <= state.latest(); index++) begin
        bad = state.bad[index - state.base];
        if (words_equal(data, state.versions[index - state.base], bad) && poison == (bad != 0)) begin
          match = index;
          break;
        end
      end
      if (match < 0) begin
        if (state.memory_index == state.latest()) begin
          return $sformatf("write-back of %s with no store since its last write-back (data %h poison %0d)",
                           sector_name(sector), data, poison);
        end
        return $sformatf("write-back of %s carries %h poison %0d, expected %h poison %0d or a newer store",
                         sector_name(sector), data, poison,
                         state.versions[state.memory_index + 1 - state.base],
                         state.bad[state.memory_index + 1 - state.base] != 0);
      end

      state.memory_index = match;
      while (state.base < match) begin
        void'(state.versions.pop_front());
        void'(state.bad.pop_front());
        state.base++;
      end
      if (match == state.latest()) begin
        dirty.delete(sector);
      end

      if (poison) begin
        log_error(sector, 1);
      end else if (state.corrected_words != 0) begin
        log_error(sector, 0);
      end
      return "";
    endfunction

    // The links fell: requests, dirty data and registers are gone
    function void reset_slice();
      sector_state state;
      foreach (sectors[s]) begin
        if (is_external(s)) begin
          continue;
        end
        state = sectors[s];
        state.base = state.latest() + 1;
        state.versions.delete();
        state.bad.delete();
        state.versions.push_back(memory_read(s));
        state.bad.push_back(memory_poisoned(s) ? 4'hF : 4'h0);
        state.memory_index = state.base;
        state.corrected_words = 0;
      end
      dirty.delete();
      open_misses.delete();
      snapshots.delete();
      clear_registers();
    endfunction

  endclass

endpackage
