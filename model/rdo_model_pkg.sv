package rdo_model_pkg;

  // sizes
  localparam int PIXELS = 256;
  localparam int SENSOR_COLUMNS = 16;
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int DERAND_WORDS = 1024;
  localparam int DERAND_OUTPUT = 3;
  localparam int DERAND_CAPACITY = DERAND_WORDS + DERAND_OUTPUT;
  localparam int DERAND_RESERVE = 2 * QUEUE_DEPTH + 1;
  localparam int BCID_COUNT = 3564;
  localparam int L1ID_COUNT = 4096;
  localparam int HISTORY = 1024;
  localparam int KEEP_RESOLVED = 160;

  // No accept and no transfer for this long, and a busy packer waits for room.
  // It covers a queue of events with few hit words, as the stalls run gives.
  localparam int ROOM_WAIT_CYCLES = 1024;

  // pixel words of one crossing, pixel 16 x column + row
  typedef logic [PIXELS-1:0][31:0] pixel_words_t;

  // top registers
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h004;
  localparam int REG_LATENCY = 'h008;
  localparam int REG_MAX_HITS = 'h00C;
  localparam int REG_STATUS = 'h010;
  localparam int REG_MBIST_START = 'h014;
  localparam int REG_MBIST_FAIL = 'h018;
  localparam int REG_LOST_ACCEPTS = 'h01C;
  localparam int REG_DROPPED_HITS = 'h020;
  localparam int REG_ECC_CORRECTED = 'h024;
  localparam int REG_ECC_FAILED = 'h028;
  localparam int REG_ECC_INJECT = 'h02C;
  localparam int REG_BCID = 'h030;
  localparam int REG_L1ID = 'h034;
  localparam int REG_OCCUPANCY = 'h038;
  localparam int REG_EVENTS_OUT = 'h03C;
  localparam int REG_UNKNOWN_COMMANDS = 'h040;
  localparam int REG_PARTITION_BASE = 'h800;
  localparam logic [31:0] ID_VALUE = 32'h52444F02;

  // counters, in register order
  localparam int CNT_LOST_ACCEPTS = 0;
  localparam int CNT_DROPPED_HITS = 1;
  localparam int CNT_ECC_CORRECTED = 2;
  localparam int CNT_ECC_FAILED = 3;
  localparam int CNT_EVENTS_OUT = 4;
  localparam int CNT_UNKNOWN_COMMANDS = 5;
  localparam int COUNTERS = 6;

  // fast commands
  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_L1A = 3'd1;
  localparam logic [2:0] CMD_BC0 = 3'd2;
  localparam logic [2:0] CMD_ECR = 3'd3;

  // event flags
  localparam int FLAG_NOT_FILLED = 0;
  localparam int FLAG_BUSY = 1;
  localparam int FLAG_LOST = 2;
  localparam int FLAG_BCID_ERROR = 3;
  localparam int FLAG_TRUNCATED = 4;
  localparam int FLAG_FULL = 5;

  // status bits
  localparam int STATUS_SLOTS_FREE = 0;
  localparam int STATUS_QUEUE_EMPTY = 1;
  localparam int STATUS_DERAND_EMPTY = 2;
  localparam int STATUS_PACKER_IDLE = 3;
  localparam int STATUS_MBIST_RUNNING = 4;
  localparam int STATUS_MBIST_DONE = 5;
  localparam int STATUS_MBIST_FAILED = 6;
  localparam int STATUS_STARTED = 7;

  // register addresses
  function automatic int counter_address(int counter);
    case (counter)
      CNT_LOST_ACCEPTS: return REG_LOST_ACCEPTS;
      CNT_DROPPED_HITS: return REG_DROPPED_HITS;
      CNT_ECC_CORRECTED: return REG_ECC_CORRECTED;
      CNT_ECC_FAILED: return REG_ECC_FAILED;
      CNT_EVENTS_OUT: return REG_EVENTS_OUT;
      default: return REG_UNKNOWN_COMMANDS;
    endcase
  endfunction

  function automatic int partition_address(int partition, int word);
    return REG_PARTITION_BASE + 'h200 * partition + 4 * word;
  endfunction

  function automatic int mask_address(int column);
    return partition_address(column / 4, column % 4);
  endfunction

  function automatic int toa_window_address(int column);
    return partition_address(column / 4, 'h04 + column % 4);
  endfunction

  function automatic int tot_window_address(int column);
    return partition_address(column / 4, 'h08 + column % 4);
  endfunction

  function automatic int hit_count_address(int pixel);
    int column = pixel / 16;
    return partition_address(column / 4, 'h40 + 16 * (column % 4) + pixel % 16);
  endfunction

  // event words
  function automatic logic [39:0] header_word(int l1id, int bcid, logic [5:0] flags);
    return {2'b10, 12'(l1id), 12'(bcid), 8'h00, flags};
  endfunction

  function automatic logic [39:0] hit_word(int column, int row, bit recorded, logic [31:0] pixel);
    logic [28:0] record;
    record = recorded ? {pixel[30:21], pixel[20:12], pixel[11:2]} : 29'd0;
    return {2'b01, 4'(column), 4'(row), recorded, record};
  endfunction

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [39:0] word);
    logic [7:0] value = crc;
    for (int i = 39; i >= 0; i--) begin
      logic feedback = value[7] ^ word[i];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // the event's CRC ends with the trailer's bits 39:8, all but its own field
  function automatic logic [7:0] crc8_trailer(logic [7:0] crc, logic [39:0] word);
    logic [7:0] value = crc;
    for (int i = 39; i >= 8; i--) begin
      logic feedback = value[7] ^ word[i];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // crc is that of the header and the hit words
  function automatic logic [39:0] trailer_word(int hits, int overflow, logic [5:0] flags, logic [7:0] crc);
    logic [39:0] word = {2'b11, 9'(hits), 7'(overflow), 8'h00, flags, 8'h00};
    word[7:0] = crc8_trailer(crc, word);
    return word;
  endfunction

  function automatic int saturate(longint value);
    return value > 'hFFFF ? 'hFFFF : int'(value);
  endfunction

  function automatic int bcid_minus(int bcid, int crossings);
    int value = (bcid - crossings) % BCID_COUNT;
    return value < 0 ? value + BCID_COUNT : value;
  endfunction

  function automatic string flag_names(logic [5:0] flags);
    string text = "";
    if (flags[FLAG_NOT_FILLED]) text = {text, " NOT_FILLED"};
    if (flags[FLAG_BUSY]) text = {text, " BUSY"};
    if (flags[FLAG_LOST]) text = {text, " LOST"};
    if (flags[FLAG_BCID_ERROR]) text = {text, " BCID_ERROR"};
    if (flags[FLAG_TRUNCATED]) text = {text, " TRUNCATED"};
    if (flags[FLAG_FULL]) text = {text, " FULL"};
    return text == "" ? " none" : text;
  endfunction

  // one crossing as the lanes store it
  class rdo_crossing;
    longint number;
    int bcid;
    int l1id;
    bit defined;
    logic [255:0] accepted;
    logic [39:0] hit_words[$];
    int overflow;

    function new(longint number, int bcid);
      this.number = number;
      this.bcid = bcid;
      this.l1id = 0;
      this.defined = 1;
      this.accepted = '0;
      this.overflow = 0;
    endfunction

    function int hits();
      return hit_words.size();
    endfunction
  endclass

  // one way an accept may be served
  typedef struct {
    bit not_filled;
    int latency;
    int bcid;
    longint read_crossing;
  } candidate_t;

  // restart of the write pointer after some crossing of [first, last]
  typedef struct {
    int latency;
    longint first;
    longint last;
  } epoch_t;

  class rdo_accept;
    longint crossing;
    int crossing_bcid;
    longint cycle;
    int l1id;
    candidate_t candidates[$];
    rdo_crossing reads[longint];

    bit resolved;
    bit lost;
    bit slot;
    bit full;
    bit ok;
    bit received;
    int wanted;
    logic [5:0] flags;
    longint header_index;
    longint trailer_index;
    longint header_cycle;
    longint trailer_cycle;

    function new(longint crossing, int crossing_bcid, longint cycle, int l1id);
      this.crossing = crossing;
      this.crossing_bcid = crossing_bcid;
      this.cycle = cycle;
      this.l1id = l1id;
      this.resolved = 0;
      this.lost = 0;
      this.slot = 0;
      this.full = 0;
      this.ok = 1;
      this.received = 0;
      this.wanted = 0;
      this.flags = '0;
      this.header_index = 0;
      this.trailer_index = 0;
      this.header_cycle = 0;
      this.trailer_cycle = 0;
    endfunction
  endclass

  class rdo_snapshot;
    longint crossing;
    longint cycle;
    bit started;
    bit idle;
    longint received;
    int accept_count;
    int l1id;
    int counter[COUNTERS];
    int hit_count[PIXELS];
  endclass

  class rdo_model;
    bit verbose;
    int errors;
    int error_limit;
    longint now;

    // configuration
    bit run;
    int latency;
    int max_hits;
    logic [15:0] mask[SENSOR_COLUMNS];
    int toa_low[SENSOR_COLUMNS];
    int toa_high[SENSOR_COLUMNS];
    int tot_low[SENSOR_COLUMNS];
    int tot_high[SENSOR_COLUMNS];
    logic [31:0] ecc_inject;

    // crossings
    bit in_reset;
    bit started;
    longint crossing;
    int bcid;
    int l1id;
    rdo_crossing history[HISTORY];
    epoch_t epochs[$];
    bit latency_open;

    // counters
    int counter[COUNTERS];
    int hit_count[PIXELS];

    // memory test
    bit mbist_running;
    bit mbist_done;
    longint mbist_start_cycle;
    longint mbist_running_seen;
    int mbist_flips[$];
    int mbist_starts;
    logic [31:0] mbist_fail_next;
    logic [31:0] mbist_fail;

    // events
    rdo_accept accepts[$];
    int accept_count;
    int next_accept;
    bit lost_carry;
    longint received;
    longint transfer_cycles[$];
    logic [39:0] expected[$];
    rdo_accept current;
    bit loose;
    bit skipping;
    logic [7:0] loose_crc;
    logic [39:0] loose_header;
    bit inject_pending;
    longint inject_index;
    logic [39:0] inject_flip;
    int inject_bits;
    int events_complete;
    int events_checked;
    longint full_received;
    longint watch_index;
    logic [39:0] watched[$];

    function new();
      errors = 0;
      events_complete = 0;
      events_checked = 0;
      verbose = $test$plusargs("verbose");
      error_limit = 20;
      now = 0;
      mbist_starts = 0;
      read_mbist_flips();
      core_reset();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %t cycle %0d: %s", $realtime, now, text);
    endfunction

    // the memory models' +mbist_flip list: one macro for each MBIST run in
    // turn, counted from power-on, since the models count their runs so
    function void read_mbist_flips();
      string list;
      string item = "";
      mbist_flips.delete();
      if (!$value$plusargs("mbist_flip=%s", list)) return;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == 8'd44) begin
          mbist_flips.push_back(item.len() > 0 && item[0] >= 8'd48 && item[0] <= 8'd57 ? item.atoi() : -1);
          item = "";
        end else begin
          item = {item, string'(list[i])};
        end
      end
    endfunction

    function void note(string text);
      $display("NOTE %t cycle %0d: %s", $realtime, now, text);
    endfunction

    // resets
    function void core_reset();
      run = 0;
      latency = 128;
      max_hits = 256;
      for (int c = 0; c < SENSOR_COLUMNS; c++) begin
        mask[c] = '0;
        toa_low[c] = 0;
        toa_high[c] = 1023;
        tot_low[c] = 0;
        tot_high[c] = 511;
      end
      ecc_inject = '0;
      latency_open = 0;
      in_reset = 1;
      started = 0;
      crossing = -1;
      bcid = 0;
      l1id = 0;
      foreach (history[i]) history[i] = null;
      epochs.delete();
      epochs.push_back('{latency: 128, first: -1, last: -1});
      foreach (counter[i]) counter[i] = 0;
      foreach (hit_count[i]) hit_count[i] = 0;
      mbist_running = 0;
      mbist_done = 0;
      mbist_fail_next = '0;
      mbist_fail = '0;
      accepts.delete();
      accept_count = 0;
      next_accept = 0;
      lost_carry = 0;
      received = 0;
      transfer_cycles.delete();
      expected.delete();
      current = null;
      loose = 0;
      skipping = 0;
      inject_pending = 0;
      full_received = -1;
      watch_index = -1;
      watched.delete();
    endfunction

    function void core_release();
      in_reset = 0;
    endfunction

    // pixel acceptance
    function bit accepted(int pixel, logic [31:0] word);
      int column = pixel / 16;
      int row = pixel % 16;
      int toa = word[30:21];
      int tot = word[20:12];
      if (!word[31]) return 0;
      if (mask[column][row]) return 0;
      if (toa < toa_low[column] || toa > toa_high[column]) return 0;
      if (tot < tot_low[column] || tot > tot_high[column]) return 0;
      return 1;
    endfunction

    // crossing start, with the command that its fcmd_sync carries
    function void start_crossing(logic [2:0] code, longint cycle, bit cut_previous);
      rdo_crossing record;
      now = cycle;
      // null tests stand alone in this file: Verilator 5.046 folds them wrongly inside && and ||
      if (cut_previous && crossing >= 0) begin
        if (history[crossing % HISTORY] != null) history[crossing % HISTORY].defined = 0;
      end
      if (!started) begin
        started = 1;
        crossing = 0;
        bcid = 0;
      end else begin
        crossing++;
        bcid = (bcid + 1) % BCID_COUNT;
      end
      if (code == CMD_BC0) bcid = 0;
      record = new(crossing, bcid);
      history[crossing % HISTORY] = record;
      case (code)
        CMD_IDLE: ;
        CMD_L1A: if (run) l1_accept(cycle);
        CMD_BC0: ;
        CMD_ECR: l1id = 0;
        default: counter[CNT_UNKNOWN_COMMANDS] = saturate(counter[CNT_UNKNOWN_COMMANDS] + 1);
      endcase
      record.l1id = l1id;
    endfunction

    // pixel words of the crossing just started
    function void crossing_data(pixel_words_t words);
      rdo_crossing record = history[crossing % HISTORY];
      for (int column = 0; column < SENSOR_COLUMNS; column++) begin
        int column_hits = 0;
        for (int row = 0; row < 16; row++) begin
          int pixel = 16 * column + row;
          if (accepted(pixel, words[pixel])) begin
            record.accepted[pixel] = 1'b1;
            record.hit_words.push_back(hit_word(column, row, column_hits == 0, words[pixel]));
            column_hits++;
            hit_count[pixel] = saturate(hit_count[pixel] + 1);
          end
        end
        if (column_hits > 0) record.overflow += column_hits > 7 ? 7 : column_hits - 1;
      end
    endfunction

    function rdo_crossing crossing_record(longint number);
      rdo_crossing record;
      if (number < 0 || number > crossing || crossing - number >= HISTORY) return null;
      record = history[number % HISTORY];
      if (record == null) return null;
      if (record.number != number) return null;
      return record;
    endfunction

    // candidates of an accept for one restart epoch
    function void epoch_candidates(rdo_accept accept, int index);
      epoch_t epoch = epochs[index];
      longint n = accept.crossing;
      int crossing_bcid = accept.crossing_bcid;
      int earlier = index > 0 ? epochs[index - 1].latency : epoch.latency;
      bit before_restart = 0;
      for (longint w = epoch.first; w <= epoch.last && w <= n + 1; w++) begin
        if (n <= w) before_restart = 1;
        if (n == w) begin
          add_candidate(accept, '{1, epoch.latency, bcid_minus(crossing_bcid, epoch.latency), 0});
          add_candidate(accept, '{1, earlier, bcid_minus(crossing_bcid, earlier), 0});
        end else if (n > w && n - epoch.latency <= w) begin
          add_candidate(accept, '{1, epoch.latency, bcid_minus(crossing_bcid, epoch.latency), 0});
        end else if (n > w) begin
          add_candidate(accept, '{0, epoch.latency, bcid_minus(crossing_bcid, epoch.latency),
                                  n - epoch.latency});
          accept.reads[n - epoch.latency] = crossing_record(n - epoch.latency);
        end
      end
      if (before_restart && index > 0) epoch_candidates(accept, index - 1);
    endfunction

    function void add_candidate(rdo_accept accept, candidate_t candidate);
      foreach (accept.candidates[i])
        if (accept.candidates[i] == candidate) return;
      accept.candidates.push_back(candidate);
    endfunction

    function void l1_accept(longint cycle);
      rdo_accept accept = new(crossing, bcid, cycle, l1id);
      accept_count++;
      l1id = (l1id + 1) % L1ID_COUNT;
      epoch_candidates(accept, epochs.size() - 1);
      accepts.push_back(accept);
    endfunction

    // write pointer restarts; accepts decoded while the write was on its way are looked at again
    function void latency_written(int value, longint first, longint last);
      epochs.push_back('{latency: value, first: first, last: last});
      if (epochs.size() > 4) void'(epochs.pop_front());
      for (int k = next_accept; k < accepts.size(); k++) begin
        if (accepts[k].crossing < first) continue;
        accepts[k].candidates.delete();
        epoch_candidates(accepts[k], epochs.size() - 1);
      end
    endfunction

    // a LATENCY write on its way: it lands in some crossing from first on
    function void latency_announced(int value, longint first);
      if (value < 2 || value > 250 || in_reset) return;
      latency_written(value, first < 0 ? -1 : first - 1, longint'(1) << 60);
      latency_open = 1;
    endfunction

    function void latency_withdrawn();
      if (latency_open) void'(epochs.pop_back());
      latency_open = 0;
    endfunction

    function void pointer_restarted(longint first, longint last);
      latency_written(latency, first, last);
    endfunction

    // words received since the derandomizer was last cleared, before a cycle
    function longint received_before(longint cycle);
      int low = 0;
      int high = transfer_cycles.size();
      if (cycle > now) return received + (cycle - now + 3) / 4;
      while (low < high) begin
        int middle = (low + high) / 2;
        if (transfer_cycles[middle] < cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function bit accepted_entry(rdo_accept accept);
      return accept.resolved && !accept.lost;
    endfunction

    // the entry before this one cannot have been written completely
    function bit surely_waiting(int position, longint cycle);
      longint room = received_before(cycle) + DERAND_WORDS + 1;
      for (int j = position - 1; j >= 0; j--) begin
        if (accepted_entry(accepts[j])) return accepts[j].trailer_index > room;
      end
      return 0;
    endfunction

    // an entry stays in the queue until its trailer is written, which is before the trailer leaves
    function int queue_bound(int position, bit upper);
      rdo_accept accept = accepts[position];
      int count = 0;
      for (int j = 0; j < position; j++) begin
        if (!accepted_entry(accepts[j])) continue;
        if (upper) begin
          if (accepts[j].trailer_cycle >= accept.cycle) count++;
        end else begin
          if (surely_waiting(j, accept.cycle + 16)) count++;
        end
      end
      return count;
    endfunction

    function int slot_bound(int position, bit upper);
      rdo_accept accept = accepts[position];
      int count = 0;
      for (int j = 0; j < position; j++) begin
        if (!accepted_entry(accepts[j]) || !accepts[j].slot) continue;
        if (upper) begin
          if (accepts[j].trailer_cycle >= accept.cycle) count++;
        end else begin
          if (surely_waiting(j, accept.cycle + 16)) count++;
        end
      end
      return count;
    endfunction

    function void mark_lost(int position);
      rdo_accept accept = accepts[position];
      int waiting = queue_bound(position, 1);
      if (waiting < QUEUE_DEPTH)
        error($sformatf("accept L1ID %0d (crossing %0d) gave no event, but at most %0d entries were waiting",
                        accept.l1id, accept.crossing, waiting));
      accept.resolved = 1;
      accept.lost = 1;
      counter[CNT_LOST_ACCEPTS] = saturate(counter[CNT_LOST_ACCEPTS] + 1);
      lost_carry = 1;
    endfunction

    // derandomizer injection on the next word that the packer writes, which is the next
    // word to leave while the event path is empty
    function void inject(logic [31:0] value);
      logic [47:0] flip = '0;
      if (value[6]) flip[value[5:0]] = 1'b1;
      if (value[14]) flip[value[13:8]] = ~flip[value[13:8]];
      ecc_inject = value & 32'h7F7F;
      inject_pending = value[6] || value[14];
      inject_index = received;
      inject_flip = flip[39:0];
      inject_bits = $countones(flip);
    endfunction

    // serializer transfers
    function void receive(logic [39:0] word, longint cycle);
      logic [39:0] seen = word;
      longint index = received;
      now = cycle;
      if (inject_pending && index == inject_index) begin
        if (inject_bits == 1) counter[CNT_ECC_CORRECTED] = saturate(counter[CNT_ECC_CORRECTED] + 1);
        if (inject_bits >= 2) begin
          counter[CNT_ECC_FAILED] = saturate(counter[CNT_ECC_FAILED] + 1);
          seen = word ^ inject_flip;
        end
        inject_pending = 0;
      end
      received++;
      transfer_cycles.push_back(cycle);
      if (skipping) begin
        if (word[39:38] == 2'b11) skipping = 0;
      end else if (current == null) begin
        take_header(seen, index, cycle);
      end else if (loose) begin
        loose_word(seen, index, cycle);
      end else begin
        logic [39:0] want = expected.pop_front();
        if (seen !== want) begin
          error($sformatf("event L1ID %0d word %0d: seen %010h, expected %010h",
                          current.l1id, index - current.header_index, word, want));
          current.ok = 0;
          if (seen[39:38] == 2'b11 || want[39:38] == 2'b11) begin
            expected.delete();
            skipping = seen[39:38] != 2'b11;
          end
        end
        if (expected.size() == 0) finish_event(index, cycle);
      end
    endfunction

    function void take_header(logic [39:0] word, longint index, longint cycle);
      int id = word[37:26];
      int header_bcid = word[25:14];
      logic [5:0] flags = word[5:0];
      int position = -1;
      int choice = -1;
      rdo_accept accept;
      if (word[39:38] != 2'b10 || word[13:6] != 0) begin
        error($sformatf("word %010h where a header was expected", word));
        skipping = word[39:38] != 2'b11;
        return;
      end
      for (int k = next_accept; k < accepts.size() && position < 0; k++) begin
        if (accepts[k].l1id != id) continue;
        foreach (accepts[k].candidates[i]) begin
          candidate_t candidate = accepts[k].candidates[i];
          if (candidate.bcid == header_bcid && candidate.not_filled == flags[FLAG_NOT_FILLED]) begin
            position = k;
            choice = i;
            break;
          end
        end
        if (position < 0) begin
          foreach (accepts[k].candidates[i]) begin
            if (accepts[k].candidates[i].bcid == header_bcid) begin
              position = k;
              choice = i;
              break;
            end
          end
        end
      end
      if (position < 0) begin
        error($sformatf("header %010h (L1ID %0d BCID %0d flags%s) matches no waiting accept",
                        word, id, header_bcid, flag_names(flags)));
        for (int k = next_accept; k < accepts.size(); k++) begin
          if (accepts[k].l1id != id) continue;
          foreach (accepts[k].candidates[i])
            note($sformatf("accept L1ID %0d in crossing %0d (BCID %0d) may be %s latency %0d BCID %0d",
                           id, accepts[k].crossing, accepts[k].crossing_bcid,
                           accepts[k].candidates[i].not_filled ? "NOT_FILLED" : "read at",
                           accepts[k].candidates[i].latency, accepts[k].candidates[i].bcid));
        end
        foreach (epochs[e]) note($sformatf("restart epoch latency %0d after crossing %0d to %0d",
                                            epochs[e].latency, epochs[e].first, epochs[e].last));
        skipping = 1;
        return;
      end
      for (int k = next_accept; k < position; k++) mark_lost(k);
      next_accept = position + 1;
      accept = accepts[position];
      accept.resolved = 1;
      accept.header_index = index;
      accept.header_cycle = cycle;
      current = accept;
      events_checked++;
      build_event(accept, accept.candidates[choice], word, flags, position);
      if (index == watch_index) begin
        watched.delete();
        watched.push_back(header_word(accept.l1id, accept.candidates[choice].bcid, accept.flags));
        foreach (expected[i]) watched.push_back(expected[i]);
      end
      trim_accepts();
    endfunction

    function void build_event(rdo_accept accept, candidate_t candidate, logic [39:0] word,
                              logic [5:0] flags, int position);
      logic [5:0] want = '0;
      logic [7:0] crc;
      logic [39:0] header;
      rdo_crossing record;
      int hits = 0;
      int overflow = 0;
      int kept = 0;
      if (lost_carry) want[FLAG_LOST] = 1'b1;
      lost_carry = 0;
      if (queue_bound(position, 0) >= QUEUE_DEPTH)
        error($sformatf("accept L1ID %0d gave an event, but %0d earlier entries were surely waiting",
                        accept.l1id, queue_bound(position, 0)));
      loose = 0;
      if (candidate.not_filled) begin
        want[FLAG_NOT_FILLED] = 1'b1;
      end else if (flags[FLAG_BUSY] && !flags[FLAG_NOT_FILLED]) begin
        int outstanding = slot_bound(position, 1);
        if (outstanding < SLOTS)
          error($sformatf("accept L1ID %0d marked BUSY with only %0d slot events outstanding",
                          accept.l1id, outstanding));
        want[FLAG_BUSY] = 1'b1;
      end else begin
        int waiting = slot_bound(position, 0);
        if (waiting >= SLOTS)
          error($sformatf("accept L1ID %0d got a slot, but %0d slot events were surely waiting",
                          accept.l1id, waiting));
        accept.slot = 1;
        record = null;
        if (accept.reads.exists(candidate.read_crossing)) record = accept.reads[candidate.read_crossing];
        if (record == null) begin
          error($sformatf("accept L1ID %0d reads crossing %0d, which the model no longer holds",
                          accept.l1id, candidate.read_crossing));
          loose = 1;
        end else begin
          hits = record.hits();
          overflow = record.overflow;
          kept = hits < max_hits ? hits : max_hits;
          if (record.bcid != candidate.bcid) want[FLAG_BCID_ERROR] = 1'b1;
          if (hits > max_hits) want[FLAG_TRUNCATED] = 1'b1;
          if (!record.defined) loose = 1;
        end
        accept.wanted = kept;
        if (flags[FLAG_FULL]) begin
          longint free_words = DERAND_WORDS - (accept.header_index - received_before(accept.cycle));
          if (free_words >= kept + DERAND_RESERVE + 1)
            error($sformatf("accept L1ID %0d marked FULL with at least %0d words free for %0d hits",
                            accept.l1id, free_words, kept));
          want[FLAG_FULL] = 1'b1;
          accept.full = 1;
          kept = 0;
        end
        counter[CNT_DROPPED_HITS] = saturate(counter[CNT_DROPPED_HITS] + hits - kept);
      end
      accept.flags = want;
      header = header_word(accept.l1id, candidate.bcid, want);
      if (word !== header) begin
        error($sformatf("header of L1ID %0d: seen %010h (flags%s), expected %010h (flags%s)",
                        accept.l1id, word, flag_names(flags), header, flag_names(want)));
        accept.ok = 0;
      end
      crc = crc8(8'h00, header);
      if (loose) begin
        loose_crc = crc8(8'h00, word);
        loose_header = header;
        return;
      end
      for (int i = 0; i < kept; i++) begin
        expected.push_back(record.hit_words[i]);
        crc = crc8(crc, record.hit_words[i]);
      end
      expected.push_back(trailer_word(hits, overflow, want, crc));
    endfunction

    // crossings whose data are not defined: only the framing is checked
    function void loose_word(logic [39:0] word, longint index, longint cycle);
      if (word[39:38] == 2'b01) begin
        loose_crc = crc8(loose_crc, word);
        return;
      end
      if (word[39:38] != 2'b11 || word[13:8] != loose_header[5:0] || word[21:14] != 0
          || word[7:0] != crc8_trailer(loose_crc, word)) begin
        error($sformatf("event L1ID %0d of an undefined crossing ends with %010h", current.l1id, word));
        current.ok = 0;
      end
      finish_event(index, cycle);
    endfunction

    function void finish_event(longint index, longint cycle);
      if (verbose)
        note($sformatf("event L1ID %0d of crossing %0d: words %0d to %0d, flags%s", current.l1id,
                       current.crossing, current.header_index, index, flag_names(current.flags)));
      current.received = 1;
      current.trailer_index = index + 1;
      current.trailer_cycle = cycle;
      counter[CNT_EVENTS_OUT] = saturate(counter[CNT_EVENTS_OUT] + 1);
      if (current.ok && current.flags == 6'b000000)
        events_complete++;
      current = null;
      loose = 0;
    endfunction

    function void trim_accepts();
      while (next_accept > KEEP_RESOLVED) begin
        void'(accepts.pop_front());
        next_accept--;
      end
    endfunction

    // quiet state: nothing waits and no event is open
    function bit idle();
      if (current != null) return 0;
      return next_accept == accepts.size() && !skipping;
    endfunction

    function int waiting_accepts();
      return accepts.size() - next_accept;
    endfunction

    // accepts that never gave an event once the serializer has drained everything
    function void resolve_tail();
      if (current != null) begin
        error($sformatf("event L1ID %0d never ended", current.l1id));
        current = null;
        expected.delete();
      end
      skipping = 0;
      for (int k = next_accept; k < accepts.size(); k++) mark_lost(k);
      next_accept = accepts.size();
    endfunction

    // with the serializer stopped from the base word on, every header written before the
    // derandomizer had to give room saw exactly the words written ahead of it
    function void check_fill_decisions(longint base, longint written);
      foreach (accepts[k]) begin
        rdo_accept accept = accepts[k];
        longint free_words;
        if (!accepted_entry(accept) || !accept.slot || accept.header_index < base) continue;
        if (accept.trailer_index > base + written) continue;
        free_words = DERAND_WORDS - (accept.header_index - base);
        if (!accept.full && free_words < accept.wanted + DERAND_RESERVE)
          error($sformatf("accept L1ID %0d kept %0d hits with %0d words free", accept.l1id, accept.wanted,
                          free_words));
      end
    endfunction

    // MBIST
    function bit mbist_allowed();
      return !run && idle() && !mbist_running;
    endfunction

    // register writes: returns 1 when the observed error is right
    function bit write_register(int address, logic [31:0] data, bit error_seen,
                                longint first, longint last);
      int a = address & 'hFFC;
      if (in_reset) return error_seen;
      if (a >= REG_PARTITION_BASE) return write_partition(a, data, error_seen);
      case (a)
        REG_CONTROL: begin
          if (mbist_running && data[0]) begin
            // a run that has ended by now is not known yet: either answer is taken
            if (!error_seen && now - mbist_start_cycle > 1500) begin
              mbist_running = 0;
              mbist_done = 1;
              mbist_fail = mbist_fail_next;
              run = 1;
              return 1;
            end
            return error_seen;
          end
          run = data[0];
          return !error_seen;
        end
        REG_LATENCY: begin
          if (data < 2 || data > 250) return error_seen;
          latency = data;
          if (latency_open) epochs[epochs.size() - 1].last = started ? last + 1 : -1;
          else if (first < 0) latency_written(data, -1, started ? last + 1 : -1);
          else latency_written(data, first - 1, last + 1);
          latency_open = 0;
          return !error_seen;
        end
        REG_MAX_HITS: begin
          if (data > 256) return error_seen;
          max_hits = data;
          return !error_seen;
        end
        REG_MBIST_START: begin
          if (!data[0]) return !error_seen;
          if (!mbist_allowed()) return error_seen;
          mbist_running = 1;
          mbist_done = 0;
          mbist_fail_next = '0;
          if (mbist_starts < mbist_flips.size() && mbist_flips[mbist_starts] >= 0)
            mbist_fail_next[mbist_flips[mbist_starts]] = 1'b1;
          mbist_starts++;
          mbist_start_cycle = now;
          mbist_running_seen = last;
          return !error_seen;
        end
        REG_LOST_ACCEPTS, REG_DROPPED_HITS, REG_ECC_CORRECTED, REG_ECC_FAILED, REG_EVENTS_OUT,
        REG_UNKNOWN_COMMANDS: begin
          for (int i = 0; i < COUNTERS; i++)
            if (counter_address(i) == a) counter[i] = data[15:0];
          return !error_seen;
        end
        REG_ECC_INJECT: begin
          inject(data);
          return !error_seen;
        end
        default: return !error_seen;
      endcase
    endfunction

    function bit write_partition(int address, logic [31:0] data, bit error_seen);
      int partition = (address - REG_PARTITION_BASE) / 'h200;
      int word = (address / 4) % 128;
      if (word < 4) begin
        mask[4 * partition + word] = data[15:0];
      end else if (word < 8) begin
        toa_low[4 * partition + word - 4] = data[9:0];
        toa_high[4 * partition + word - 4] = data[25:16];
      end else if (word < 12) begin
        tot_low[4 * partition + word - 8] = data[8:0];
        tot_high[4 * partition + word - 8] = data[24:16];
      end else if (word >= 'h40) begin
        int column = 4 * partition + (word - 'h40) / 16;
        hit_count[16 * column + (word - 'h40) % 16] = data[15:0];
      end
      return !error_seen;
    endfunction

    function rdo_snapshot snapshot(longint cycle);
      rdo_snapshot shot = new();
      shot.crossing = crossing;
      shot.cycle = cycle;
      shot.started = started;
      shot.idle = idle();
      shot.received = received;
      shot.accept_count = accept_count;
      shot.l1id = l1id;
      shot.counter = counter;
      shot.hit_count = hit_count;
      return shot;
    endfunction

    function bit in_range(int value, int low, int high);
      return value >= low && value <= high;
    endfunction

    // register reads: returns 1 when the value read is possible
    function bit read_register(int address, logic [31:0] data, rdo_snapshot start_state, rdo_snapshot end_state,
                               output string expectation);
      int a = address & 'hFFC;
      expectation = "";
      if (a >= REG_PARTITION_BASE) return read_partition(a, data, start_state, end_state, expectation);
      case (a)
        REG_ID: return check_value(data, ID_VALUE, expectation);
        REG_CONTROL: return check_value(data, 32'(run), expectation);
        REG_LATENCY: return check_value(data, 32'(latency), expectation);
        REG_MAX_HITS: return check_value(data, 32'(max_hits), expectation);
        REG_STATUS: return check_status(data, start_state, end_state, expectation);
        REG_MBIST_START: return check_value(data, 0, expectation);
        REG_MBIST_FAIL: return check_value(data, mbist_fail, expectation);
        REG_ECC_INJECT: return check_value(data, inject_pending ? ecc_inject : ecc_inject & 32'h3F3F,
                                           expectation);
        REG_BCID: return check_bcid(data, start_state, end_state, expectation);
        REG_L1ID: return check_l1id(data, start_state, end_state, expectation);
        REG_OCCUPANCY: begin
          if (start_state.idle && end_state.idle && start_state.received == end_state.received
              && start_state.accept_count == end_state.accept_count)
            return check_value(data, 0, expectation);
          if (start_state.received == full_received && end_state.received == full_received)
            return check_value(data, DERAND_CAPACITY, expectation);
          expectation = $sformatf("at most %0d", DERAND_CAPACITY);
          return data <= DERAND_CAPACITY;
        end
        REG_LOST_ACCEPTS, REG_DROPPED_HITS, REG_ECC_CORRECTED, REG_ECC_FAILED, REG_EVENTS_OUT,
        REG_UNKNOWN_COMMANDS: begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (counter_address(i) == a) begin
              expectation = $sformatf("%0d to %0d", start_state.counter[i], end_state.counter[i]);
              return data[31:16] == 0 && in_range(data[15:0], start_state.counter[i], end_state.counter[i]);
            end
          end
          return 0;
        end
        default: return check_value(data, 0, expectation);
      endcase
    endfunction

    function bit check_value(logic [31:0] data, logic [31:0] value, output string expectation);
      expectation = $sformatf("%08h", value);
      return data === value;
    endfunction

    function bit check_status(logic [31:0] data, rdo_snapshot start_state, rdo_snapshot end_state,
                              output string expectation);
      bit good = data[31:8] == 0;
      expectation = "";
      if (start_state.started == end_state.started) begin
        if (data[STATUS_STARTED] != end_state.started) good = 0;
        expectation = {expectation, end_state.started ? " started" : " not started"};
      end
      if (mbist_running) begin
        expectation = {expectation, " MBIST running or done"};
        if (data[STATUS_MBIST_RUNNING] == data[STATUS_MBIST_DONE]) good = 0;
        else if (data[STATUS_MBIST_DONE]) mbist_finished(end_state.crossing);
        else mbist_running_seen = end_state.crossing;
      end else begin
        expectation = {expectation, mbist_done ? " MBIST done" : " MBIST idle"};
        if (data[STATUS_MBIST_RUNNING] || data[STATUS_MBIST_DONE] != mbist_done) good = 0;
      end
      expectation = {expectation, mbist_fail != 0 ? " MBIST failed" : " MBIST passed"};
      if (data[STATUS_MBIST_FAILED] != (mbist_fail != 0)) good = 0;
      if (start_state.idle && end_state.idle && start_state.received == end_state.received
          && start_state.accept_count == end_state.accept_count && !mbist_running) begin
        expectation = {expectation, " event path empty"};
        if (data[3:0] != 4'hF) good = 0;
      end
      // A packer still busy with entries queued waits for room. The derandomizer
      // then holds its capacity until the next transfer.
      if (!data[STATUS_PACKER_IDLE] && !data[STATUS_QUEUE_EMPTY] && start_state.received == end_state.received
          && start_state.accept_count == end_state.accept_count && quiet_before(start_state.cycle))
        full_received = end_state.received;
      return good;
    endfunction

    // neither an accept nor a transfer in the last ROOM_WAIT_CYCLES
    function bit quiet_before(longint cycle);
      longint last = transfer_cycles.size() > 0 ? transfer_cycles[$] : 0;
      if (accepts.size() > 0 && accepts[$].cycle > last) last = accepts[$].cycle;
      return cycle - last >= ROOM_WAIT_CYCLES;
    endfunction

    function void mbist_finished(longint seen);
      mbist_running = 0;
      mbist_done = 1;
      mbist_fail = mbist_fail_next;
      pointer_restarted(mbist_running_seen - 1, seen + 1);
    endfunction

    function bit check_bcid(logic [31:0] data, rdo_snapshot start_state, rdo_snapshot end_state,
                            output string expectation);
      expectation = "";
      if (!start_state.started && data == 0) return 1;
      for (longint c = start_state.crossing - 1; c <= end_state.crossing; c++) begin
        rdo_crossing record = crossing_record(c);
        if (record == null) continue;
        expectation = {expectation, $sformatf(" %0d", record.bcid)};
        if (data === 32'(record.bcid)) return 1;
      end
      return 0;
    endfunction

    function bit check_l1id(logic [31:0] data, rdo_snapshot start_state, rdo_snapshot end_state,
                            output string expectation);
      expectation = $sformatf(" %0d %0d", start_state.l1id, end_state.l1id);
      if (data === 32'(start_state.l1id) || data === 32'(end_state.l1id)) return 1;
      for (longint c = start_state.crossing - 1; c <= end_state.crossing; c++) begin
        rdo_crossing record = crossing_record(c);
        if (record == null) continue;
        expectation = {expectation, $sformatf(" %0d", record.l1id)};
        if (data === 32'(record.l1id)) return 1;
      end
      return 0;
    endfunction

    function bit read_partition(int address, logic [31:0] data, rdo_snapshot start_state, rdo_snapshot end_state,
                                output string expectation);
      int partition = (address - REG_PARTITION_BASE) / 'h200;
      int word = (address / 4) % 128;
      if (word < 4)
        return check_value(data, {16'h0, mask[4 * partition + word]}, expectation);
      if (word < 8)
        return check_value(data, {6'h0, 10'(toa_high[4 * partition + word - 4]),
                                  6'h0, 10'(toa_low[4 * partition + word - 4])}, expectation);
      if (word < 12)
        return check_value(data, {7'h0, 9'(tot_high[4 * partition + word - 8]),
                                  7'h0, 9'(tot_low[4 * partition + word - 8])}, expectation);
      if (word >= 'h40) begin
        int pixel = 16 * (4 * partition + (word - 'h40) / 16) + (word - 'h40) % 16;
        int low = start_state.hit_count[pixel];
        for (longint c = start_state.crossing - 1; c <= start_state.crossing; c++) begin
          rdo_crossing record = crossing_record(c);
          if (record == null) continue;
          if (record.accepted[pixel] && low > 0 && low < 'hFFFF) low--;
        end
        expectation = $sformatf("%0d to %0d", low, end_state.hit_count[pixel]);
        return data[31:16] == 0 && in_range(data[15:0], low, end_state.hit_count[pixel]);
      end
      return check_value(data, 0, expectation);
    endfunction
  endclass

endpackage
