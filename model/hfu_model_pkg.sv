// Host failover unit reference model

package hfu_model_pkg;

  localparam int HEADS = 4;
  localparam int EXTENTS = 256;
  localparam int TRACKER_DEPTH = 32;
  localparam int NDR_DEPTH = 32;
  localparam int RESPONSE_CREDITS = 8;

  localparam logic [3:0] REQ_MEM_RD = 4'h1;
  localparam logic [3:0] REQ_MEM_RD_DATA = 4'h2;
  localparam logic [3:0] RWD_MEM_WR = 4'h1;
  localparam logic [3:0] RWD_MEM_WR_PTL = 4'h2;
  localparam logic [2:0] NDR_CMP = 3'h0;
  localparam logic [2:0] NDR_ERROR = 3'h7;

  localparam logic [31:0] ID_VALUE = 32'h4846_5501;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAM = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_POLICY = 12'h010;
  localparam logic [11:0] ADDR_OWNER = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef logic [511:0] line_data_t;
  typedef logic [63:0] line_mask_t;
  typedef logic [29:0] line_addr_t;

  // Outcomes a transfer may have
  // Read expectations by write id
  localparam int NO_WRITE = -2;
  localparam int BACKGROUND = -1;

  typedef enum int {
    RESOLVE_COMPLETE,
    RESOLVE_ROLLBACK,
    RESOLVE_DROP
  } resolution_t;

  function automatic logic [7:0] extent_of(line_addr_t line);
    return line[29:22];
  endfunction

  function automatic line_addr_t line_in_extent(int extent, int offset);
    line_addr_t line;
    line[29:22] = extent[7:0];
    line[21:0] = offset[21:0];
    return line;
  endfunction

  // Background contents of a line that was never written
  function automatic line_data_t background(line_addr_t line);
    line_data_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = {line[27:0], word[3:0]} ^ (32'h9E37_79B9 * (word + 1));
    end
    return value;
  endfunction

  function automatic line_data_t merge(line_data_t old_line, line_data_t new_line, line_mask_t mask);
    line_data_t value;
    for (int i = 0; i < 64; i++) begin
      value[8*i +: 8] = mask[i] ? new_line[8*i +: 8] : old_line[8*i +: 8];
    end
    return value;
  endfunction

  // Failover classification of one in-flight write
  function automatic resolution_t classify(bit partial, bit all_beats, bit any_poison);
    if (partial) begin
      if (all_beats && !any_poison) begin
        return RESOLVE_COMPLETE;
      end
      return RESOLVE_ROLLBACK;
    end
    if (!all_beats) begin
      return RESOLVE_DROP;
    end
    return RESOLVE_COMPLETE;
  endfunction

  // Media contents
  class media_image;
    line_data_t data[line_addr_t];
    bit poison[line_addr_t];

    function line_data_t read_data(line_addr_t line);
      if (data.exists(line)) begin
        return data[line];
      end
      return background(line);
    endfunction

    function bit read_poison(line_addr_t line);
      if (poison.exists(line)) begin
        return poison[line];
      end
      return 1'b0;
    endfunction

    function void write(line_addr_t line, line_data_t value, bit value_poison);
      data[line] = value;
      poison[line] = value_poison;
    endfunction
  endclass

  // Versions a line has passed through, oldest first
  class line_history;
    line_addr_t line;
    line_data_t data[$];
    bit poison[$];
    int owner_write[$];
    line_data_t raw_data[$];
    line_mask_t raw_mask[$];
    bit raw_poison[$];
    bit raw_partial[$];
    line_data_t former_data[$];
    bit former_poison[$];
    int settled;

    function new(line_addr_t address);
      line = address;
      data.push_back(background(address));
      poison.push_back(1'b0);
      owner_write.push_back(-1);
      raw_data.push_back(data[0]);
      raw_mask.push_back('1);
      raw_poison.push_back(1'b0);
      raw_partial.push_back(1'b0);
      settled = 0;
    endfunction

    function int newest();
      return data.size() - 1;
    endfunction

    // A partial write also takes the poison of its pre-image
    function int append(line_data_t value, line_mask_t mask, bit value_poison, bit partial, int write_id);
      line_data_t merged;
      bit merged_poison;
      merged = merge(data[newest()], value, mask);
      merged_poison = value_poison || (partial && poison[newest()]);
      data.push_back(merged);
      poison.push_back(merged_poison);
      owner_write.push_back(write_id);
      raw_data.push_back(value);
      raw_mask.push_back(mask);
      raw_poison.push_back(value_poison);
      raw_partial.push_back(partial);
      return newest();
    endfunction

    function int index_of(int write_id);
      for (int version = newest(); version > 0; version--) begin
        if (owner_write[version] == write_id) begin
          return version;
        end
      end
      return -1;
    endfunction

    // Drop the version of a write that never reached the media and rebuild the later ones on its base
    function void retract(int write_id);
      int version;
      version = index_of(write_id);
      if (version < 0) begin
        return;
      end
      former_data.push_back(data[version]);
      former_poison.push_back(poison[version]);
      data.delete(version);
      poison.delete(version);
      owner_write.delete(version);
      raw_data.delete(version);
      raw_mask.delete(version);
      raw_poison.delete(version);
      raw_partial.delete(version);
      for (int later = version; later <= newest(); later++) begin
        data[later] = merge(data[later - 1], raw_data[later], raw_mask[later]);
        poison[later] = raw_poison[later] || (raw_partial[later] && poison[later - 1]);
      end
      if (settled >= version) begin
        settled--;
      end
    endfunction

    function void settle(int write_id);
      int version;
      version = index_of(write_id);
      if (version > settled) begin
        settled = version;
      end
    endfunction

    // Nearest version, to tell a wrong merge from a wrong line
    function string closest(line_data_t value);
      int best;
      int best_bytes;
      best = 0;
      best_bytes = 65;
      for (int version = 0; version <= newest(); version++) begin
        int bytes;
        bytes = 0;
        for (int i = 0; i < 64; i++) begin
          if (data[version][8*i +: 8] !== value[8*i +: 8]) begin
            bytes++;
          end
        end
        if (bytes < best_bytes) begin
          best = version;
          best_bytes = bytes;
        end
      end
      return $sformatf("nearest is version %0d of %0d (poison %0b) with %0d bytes different", best, newest(), poison[best], best_bytes);
    endfunction

    function bit ever_held(line_data_t value, bit value_poison);
      if (find(value, value_poison, 0) >= 0) begin
        return 1'b1;
      end
      foreach (former_data[i]) begin
        if (former_poison[i] == value_poison && former_data[i] === value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit version_matches(int version, line_data_t value, bit value_poison);
      return poison[version] == value_poison && data[version] === value;
    endfunction

    function int find(line_data_t value, bit value_poison, int oldest);
      for (int version = newest(); version >= oldest; version--) begin
        if (version_matches(version, value, value_poison)) begin
          return version;
        end
      end
      return -1;
    endfunction
  endclass

  // Ownership table and policy registers
  class ownership_model;
    bit valid[EXTENTS];
    logic [1:0] owner[EXTENTS];
    logic [1:0] policy[HEADS];
    bit error_flag[HEADS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int extent = 0; extent < EXTENTS; extent++) begin
        valid[extent] = 1'b0;
        owner[extent] = 2'd0;
      end
      for (int head = 0; head < HEADS; head++) begin
        policy[head] = 2'd0;
        error_flag[head] = 1'b0;
      end
    endfunction

    function bit owns(int head, line_addr_t line);
      int extent;
      extent = extent_of(line);
      return valid[extent] && owner[extent] == head[1:0];
    endfunction

    function logic [31:0] owner_word(int word);
      logic [31:0] value;
      value = '0;
      for (int i = 0; i < 8; i++) begin
        value[4*i +: 4] = {valid[8*word + i], 1'b0, owner[8*word + i]};
      end
      return value;
    endfunction

    function void write_owner_word(int word, logic [31:0] value, logic [3:0] strobe);
      for (int i = 0; i < 8; i++) begin
        if (strobe[i / 2]) begin
          valid[8*word + i] = value[4*i + 3];
          owner[8*word + i] = value[4*i +: 2];
        end
      end
    endfunction

    function void hand_over(int extent, int survivor, bit keep);
      valid[extent] = keep;
      owner[extent] = keep ? survivor[1:0] : 2'd0;
    endfunction

    // Expected register contents after a write, or the reset value
    function logic [31:0] read_register(logic [11:0] address, output bit mapped);
      mapped = 1'b1;
      if (address == ADDR_ID) begin
        return ID_VALUE;
      end
      if (address == ADDR_PARAM) begin
        return {16'h0, NDR_DEPTH[7:0], TRACKER_DEPTH[7:0]};
      end
      if (address >= ADDR_POLICY && address < ADDR_POLICY + 16 && address[1:0] == 2'b00) begin
        return {30'h0, policy[(address - ADDR_POLICY) / 4]};
      end
      if (address >= ADDR_OWNER && address < ADDR_OWNER + 128 && address[1:0] == 2'b00) begin
        return owner_word((address - ADDR_OWNER) / 4);
      end
      if (address == ADDR_STATUS || address == ADDR_ERROR) begin
        return '0;
      end
      mapped = 1'b0;
      return '0;
    endfunction
  endclass

  // One write as the host sends it
  class write_item;
    static int next_id = 0;
    int id;
    int head;
    logic [15:0] tag;
    logic [3:0] opcode;
    line_addr_t line;
    line_data_t data;
    line_mask_t mask;
    bit beat_poison[2];
    int beats_to_send;
    int beat_gap;
    bit hold_second_beat;
    bit allow_done;
    bit allow_reject;
    bit allow_none;
    bit outcome_from_owner;
    int version;
    int beats_sent;
    realtime first_beat_time;
    realtime last_beat_time;
    realtime response_time;
    bit responded;
    bit taken;
    logic [2:0] response;

    function new(int write_head, logic [15:0] write_tag, logic [3:0] write_opcode, line_addr_t address);
      id = next_id;
      next_id++;
      head = write_head;
      tag = write_tag;
      opcode = write_opcode;
      line = address;
      data = '0;
      mask = '1;
      beat_poison[0] = 1'b0;
      beat_poison[1] = 1'b0;
      beats_to_send = 2;
      beat_gap = 0;
      hold_second_beat = 1'b0;
      allow_done = 1'b1;
      allow_reject = 1'b0;
      allow_none = 1'b0;
      outcome_from_owner = 1'b1;
      version = -1;
      beats_sent = 0;
      first_beat_time = 0;
      last_beat_time = 0;
      response_time = 0;
      responded = 1'b0;
      taken = 1'b0;
      response = '0;
    endfunction

    function bit partial();
      return opcode == RWD_MEM_WR_PTL;
    endfunction

    function bit legal_opcode();
      return opcode == RWD_MEM_WR || opcode == RWD_MEM_WR_PTL;
    endfunction

    function line_mask_t effective_mask();
      return partial() ? mask : '1;
    endfunction

    function bit any_poison();
      return beat_poison[0] || beat_poison[1];
    endfunction

    function string describe();
      return $sformatf("head %0d write tag %h line %h%s", head, tag, line, partial() ? " (partial)" : "");
    endfunction
  endclass

  // One read as the host sends it
  class read_item;
    int head;
    logic [15:0] tag;
    logic [3:0] opcode;
    line_addr_t line;
    bit allow_done;
    bit allow_reject;
    bit allow_none;
    bit outcome_from_owner;
    bit media_forbidden;
    bit replay_possible;
    int oldest_version;
    int exact_write;
    line_data_t returned_data;
    bit returned_poison;
    realtime response_time;
    realtime sent_time;
    bit responded;

    function new(int read_head, logic [15:0] read_tag, logic [3:0] read_opcode, line_addr_t address);
      head = read_head;
      tag = read_tag;
      opcode = read_opcode;
      line = address;
      allow_done = 1'b1;
      allow_reject = 1'b0;
      allow_none = 1'b0;
      outcome_from_owner = 1'b1;
      media_forbidden = 1'b0;
      replay_possible = 1'b0;
      oldest_version = 0;
      exact_write = NO_WRITE;
      returned_data = '0;
      returned_poison = 1'b0;
      response_time = 0;
      sent_time = 0;
      responded = 1'b0;
    endfunction

    function bit legal_opcode();
      return opcode == REQ_MEM_RD || opcode == REQ_MEM_RD_DATA;
    endfunction

    function string describe();
      return $sformatf("head %0d read tag %h line %h", head, tag, line);
    endfunction
  endclass

  // Scoreboard of expected responses and line contents
  class scoreboard;
    ownership_model ownership;
    line_history lines[line_addr_t];
    write_item writes[HEADS][logic [15:0]];
    read_item reads[HEADS][logic [15:0]];
    write_item write_by_id[int];
    int media_reads_allowed[HEADS][line_addr_t];
    int preimage_reads_allowed[line_addr_t];
    int errors;
    int checks;
    string first_error;

    function new();
      ownership = new();
      errors = 0;
      checks = 0;
      first_error = "";
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
      end
      $display("BENCH FAIL at %t: %s", $realtime, message);
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endfunction

    function line_history history(line_addr_t line);
      if (!lines.exists(line)) begin
        lines[line] = new(line);
      end
      return lines[line];
    endfunction

    // First beat of a write taken at the pin
    function void write_started(write_item item, bit unsettled);
      line_history entry;
      if (item.outcome_from_owner) begin
        bit owned;
        owned = ownership.owns(item.head, item.line) && item.legal_opcode();
        item.allow_done = owned || unsettled;
        item.allow_reject = !owned || unsettled;
      end
      if (writes[item.head].exists(item.tag)) begin
        fail($sformatf("bench reused tag %h on head %0d", item.tag, item.head));
      end
      writes[item.head][item.tag] = item;
      write_by_id[item.id] = item;
      if (item.allow_done && item.partial()) begin
        preimage_reads_allowed[item.line] = 1;
      end
      if (item.allow_done) begin
        entry = history(item.line);
        void'(entry.append(item.data, item.effective_mask(), item.any_poison(), item.partial(), item.id));
        item.version = 1;
      end
    endfunction

    function void read_started(read_item item, bit unsettled);
      line_history entry;
      if (item.outcome_from_owner) begin
        bit owned;
        owned = ownership.owns(item.head, item.line) && item.legal_opcode();
        item.allow_done = owned || unsettled;
        item.allow_reject = !owned || unsettled;
      end
      if (reads[item.head].exists(item.tag)) begin
        fail($sformatf("bench reused tag %h on head %0d", item.tag, item.head));
      end
      reads[item.head][item.tag] = item;
      entry = history(item.line);
      item.oldest_version = entry.settled;
      if (item.allow_done && !item.media_forbidden) begin
        if (!media_reads_allowed[item.head].exists(item.line)) begin
          media_reads_allowed[item.head][item.line] = 0;
        end
        media_reads_allowed[item.head][item.line]++;
      end
    endfunction

    // NDR at the pin
    function void ndr_seen(int head, logic [2:0] opcode, logic [15:0] tag);
      write_item item;
      checks++;
      if (!writes[head].exists(tag)) begin
        fail($sformatf("head %0d NDR opcode %0h tag %h matches no write", head, opcode, tag));
        return;
      end
      item = writes[head][tag];
      if (item.responded) begin
        fail($sformatf("%s got a second NDR", item.describe()));
        return;
      end
      item.responded = 1'b1;
      item.response = opcode;
      item.response_time = $realtime;
      if (opcode == NDR_CMP) begin
        if (!item.allow_done) begin
          fail($sformatf("%s completed with Cmp, expected %s", item.describe(), expected_write(item)));
        end
        if (item.version >= 0) begin
          history(item.line).settle(item.id);
        end
      end else if (opcode == NDR_ERROR) begin
        if (!item.allow_reject) begin
          fail($sformatf("%s rejected, expected %s", item.describe(), expected_write(item)));
        end
        if (item.version >= 0) begin
          history(item.line).retract(item.id);
        end
        item.version = -1;
      end else begin
        fail($sformatf("%s got NDR opcode %0h", item.describe(), opcode));
      end
    endfunction

    function string expected_write(write_item item);
      string text;
      text = "";
      if (item.allow_done) text = {text, "Cmp "};
      if (item.allow_reject) text = {text, "error "};
      if (item.allow_none) text = {text, "nothing"};
      return text;
    endfunction

    // One line of DRS at the pin
    function void drs_seen(int head, logic [15:0] tag, line_data_t data, bit poison_low, bit poison_high);
      read_item item;
      line_history entry;
      int version;
      checks++;
      if (!reads[head].exists(tag)) begin
        fail($sformatf("head %0d DRS tag %h matches no read", head, tag));
        return;
      end
      item = reads[head][tag];
      if (item.responded) begin
        fail($sformatf("%s got a second DRS line", item.describe()));
        return;
      end
      item.responded = 1'b1;
      item.returned_data = data;
      item.returned_poison = poison_low;
      item.response_time = $realtime;
      if (poison_low != poison_high) begin
        fail($sformatf("%s DRS beats disagree on poison", item.describe()));
        return;
      end
      entry = history(item.line);
      if (poison_low) begin
        if (item.allow_reject && data == '0) begin
          return;
        end
        if (item.allow_done && entry.find(data, 1'b1, item.oldest_version) >= 0) begin
          return;
        end
        fail($sformatf("%s returned poison with data %s, expected %s", item.describe(), data == '0 ? "zero" : "not zero",
                       item.allow_done ? "a version of the line" : (item.allow_reject ? "a reject with zero data" : "nothing")));
        return;
      end
      if (!item.allow_done) begin
        fail($sformatf("%s returned data, expected %s", item.describe(), item.allow_reject ? "a reject" : "nothing"));
        return;
      end
      // A replayed read is sent to the media again after its first response, so it may return a younger write's data
      if (item.exact_write != NO_WRITE) begin
        int expected;
        expected = item.exact_write == BACKGROUND ? 0 : entry.index_of(item.exact_write);
        if (item.replay_possible && expected >= 0 && entry.find(data, 1'b0, expected) >= expected) begin
          return;
        end
        if (expected < 0 || !entry.version_matches(expected, data, 1'b0)) begin
          version = entry.find(data, 1'b0, 0);
          fail($sformatf("%s returned version %0d of the line, expected version %0d", item.describe(), version, expected));
        end
        return;
      end
      version = entry.find(data, 1'b0, item.oldest_version);
      if (version < 0) begin
        version = entry.find(data, 1'b0, 0);
        if (version >= 0) begin
          fail($sformatf("%s returned stale version %0d, a write up to version %0d had completed", item.describe(), version, item.oldest_version));
        end else begin
          fail($sformatf("%s returned data that the line never held", item.describe()));
        end
      end
    endfunction

    // Media write: the line must take a value that some write gave it
    function void media_write_seen(line_addr_t line, line_data_t data, bit poison);
      line_history entry;
      int version;
      checks++;
      entry = history(line);
      if (!entry.ever_held(data, poison)) begin
        fail($sformatf("media write of line %h (poison %0b) matches no version of the line, %s", line, poison, entry.closest(data)));
        show_history(entry);
        return;
      end
      version = entry.find(data, poison, 1);
      if (version > 0 && write_by_id.exists(entry.owner_write[version])) begin
        write_by_id[entry.owner_write[version]].taken = 1'b1;
      end
    endfunction

    function void media_read_seen(logic [9:0] media_tag, line_addr_t line);
      int head;
      checks++;
      if (media_tag[9]) begin
        if (!preimage_reads_allowed.exists(line)) begin
          fail($sformatf("pre-image read of line %h, which has no admissible partial write", line));
        end
        return;
      end
      head = media_tag[8:7];
      if (!media_reads_allowed[head].exists(line) || media_reads_allowed[head][line] == 0) begin
        fail($sformatf("media read of line %h for head %0d, which has no admissible read of it", line, head));
      end
    endfunction

    function void show_history(line_history entry);
      for (int version = 1; version <= entry.newest(); version++) begin
        write_item item;
        item = write_by_id[entry.owner_write[version]];
        $display("  version %0d: %s, beat poison %0b%0b, poison %0b, response %s", version, item.describe(),
                 item.beat_poison[0], item.beat_poison[1], entry.poison[version], item.responded ? $sformatf("%0h", item.response) : "none");
      end
    endfunction

    // Failover of a head at its fence: outcome of each of its writes
    function void resolve_failed_head(int head, output int complete, output int rolled_back, output int dropped);
      complete = 0;
      rolled_back = 0;
      dropped = 0;
      foreach (writes[head][tag]) begin
        write_item item;
        resolution_t resolution;
        item = writes[head][tag];
        if (item.responded) begin
          continue;
        end

        // Responses already queued may still be transferred up to edge 4 or be lost
        item.allow_none = 1'b1;
        if (item.version < 0 || item.taken) begin
          continue;
        end
        resolution = classify(item.partial(), item.beats_sent == 2, item.any_poison());
        item.allow_done = 1'b0;
        item.allow_reject = 1'b0;
        if (resolution == RESOLVE_COMPLETE) begin
          complete++;
          continue;
        end
        if (resolution == RESOLVE_ROLLBACK) begin
          rolled_back++;
        end else begin
          dropped++;
        end
        history(item.line).retract(item.id);
        item.version = -1;
      end
      foreach (reads[head][tag]) begin
        if (!reads[head][tag].responded) begin
          reads[head][tag].allow_none = 1'b1;
        end
      end
    endfunction

    // Requests waiting for admission when ownership changes may see either value
    function void unsettle_ownership(int head);
      foreach (writes[head][tag]) begin
        if (!writes[head][tag].responded && writes[head][tag].allow_done) begin
          writes[head][tag].allow_reject = 1'b1;
        end
      end
      foreach (reads[head][tag]) begin
        if (!reads[head][tag].responded && reads[head][tag].allow_done) begin
          reads[head][tag].allow_reject = 1'b1;
        end
      end
    endfunction

    // Reads outstanding while their head's DRS ready has been low for four cycles may be replayed
    function void mark_replay_possible(int head);
      foreach (reads[head][tag]) begin
        if (!reads[head][tag].responded) begin
          reads[head][tag].replay_possible = 1'b1;
        end
      end
    endfunction

    // Requests whose responses are lost from now on
    function void expect_no_response(int head);
      foreach (writes[head][tag]) begin
        if (!writes[head][tag].responded) begin
          writes[head][tag].allow_done = 1'b0;
          writes[head][tag].allow_reject = 1'b0;
          writes[head][tag].allow_none = 1'b1;
        end
      end
      foreach (reads[head][tag]) begin
        if (!reads[head][tag].responded) begin
          reads[head][tag].allow_done = 1'b0;
          reads[head][tag].allow_reject = 1'b0;
          reads[head][tag].allow_none = 1'b1;
        end
      end
    endfunction

    function int outstanding(int head);
      int count;
      count = 0;
      foreach (writes[head][tag]) begin
        if (!writes[head][tag].responded && !writes[head][tag].allow_none) count++;
      end
      foreach (reads[head][tag]) begin
        if (!reads[head][tag].responded && !reads[head][tag].allow_none) count++;
      end
      return count;
    endfunction

    // Every response that must come has come
    function void check_drained();
      for (int head = 0; head < HEADS; head++) begin
        foreach (writes[head][tag]) begin
          write_item item;
          item = writes[head][tag];
          checks++;
          if (!item.responded && !item.allow_none) begin
            fail($sformatf("%s never got its NDR", item.describe()));
          end
        end
        foreach (reads[head][tag]) begin
          read_item item;
          item = reads[head][tag];
          checks++;
          if (!item.responded && !item.allow_none) begin
            fail($sformatf("%s never got its DRS", item.describe()));
          end
        end
      end
    endfunction

    // Media contents against the newest version of every line
    function void check_image(media_image image, bit allow_unsettled);
      foreach (lines[line]) begin
        line_history entry;
        line_data_t data;
        bit poison;
        int version;
        entry = lines[line];
        data = image.read_data(line);
        poison = image.read_poison(line);
        checks++;
        if (entry.version_matches(entry.newest(), data, poison)) begin
          continue;
        end
        version = entry.find(data, poison, 0);
        if (allow_unsettled && version >= entry.settled) begin
          continue;
        end
        if (version < 0) begin
          fail($sformatf("line %h holds data that no write gave it", line));
        end else begin
          fail($sformatf("line %h holds version %0d of %0d", line, version, entry.newest()));
        end
      end
    endfunction
  endclass

endpackage
