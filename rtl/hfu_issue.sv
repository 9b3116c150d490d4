// Write tracking and media issue

module hfu_issue
  import hfu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 128,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic mem_reset,
  input  logic read_hold,
  input  logic [HEADS-1:0] fence,

  // Admitted writes and their beats
  input  logic [HEADS-1:0] wr_admit,
  input  logic [HEADS-1:0][ENTRY_BITS-1:0] wr_entry,
  input  logic [HEADS-1:0][TAG_BITS-1:0] wr_tag,
  input  logic [HEADS-1:0][LINE_BITS-1:0] wr_line,
  input  logic [HEADS-1:0] wr_partial,
  input  logic [HEADS-1:0] beat_valid,
  input  logic [HEADS-1:0][ENTRY_BITS-1:0] beat_entry,
  input  logic [HEADS-1:0] beat_last,
  input  logic [HEADS-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [HEADS-1:0][BEAT_BYTES-1:0] beat_be,
  input  logic [HEADS-1:0] beat_poison,
  output logic [HEADS-1:0] line_space,

  // Completions and entry release
  output logic [HEADS-1:0] cmp_push,
  output logic [HEADS-1:0][TAG_BITS-1:0] cmp_tag,
  output logic [HEADS-1:0] ndr_unreserve,
  output logic [TRACKER_DEPTH-1:0] release_entry,
  input  logic [TRACKER_DEPTH-1:0] entry_valid,

  // Reads from the read-tag trackers
  input  logic [HEADS-1:0] read_valid,
  input  logic [HEADS-1:0][READ_INDEX_BITS-1:0] read_index,
  input  logic [HEADS-1:0][LINE_BITS-1:0] read_line,
  output logic [HEADS-1:0] read_take,

  // Pre-image responses from the route
  input  logic pre_valid,
  input  logic [ENTRY_BITS-1:0] pre_entry,
  input  logic [TRACKER_DEPTH-1:0] pre_select,
  input  logic [DATA_BITS-1:0] pre_data,
  input  logic pre_poison,

  // Write log
  output logic [HEADS-1:0] line_valid,
  output logic [HEADS-1:0][ENTRY_BITS-1:0] line_entry,
  output logic [HEADS-1:0][DATA_BITS-1:0] line_data,
  output logic [HEADS-1:0][MASK_BITS-1:0] line_mask,
  input  logic [HEADS-1:0] line_grant,
  input  logic [1:0][HEADS-1:0] line_bank_grant,
  input  logic [1:0][DATA_BITS-1:0] line_bank_data,
  output logic pre_write_valid,
  output logic [ENTRY_BITS-1:0] pre_write_entry,
  output logic [DATA_BITS-1:0] pre_write_data,
  output logic log_read_valid,
  output logic [ENTRY_BITS-1:0] log_read_entry,
  input  logic log_read_grant,
  output logic merge_rollback,
  input  logic [DATA_BITS-1:0] merged_line,

  // Media queues
  output logic wr_push,
  output logic [LINE_BITS-1:0] wr_push_addr,
  output logic [DATA_BITS-1:0] wr_push_data,
  output logic wr_push_poison,
  input  logic wr_push_ready,
  input  logic wr_retired,
  output logic rd_push,
  output logic [LINE_BITS-1:0] rd_push_addr,
  output logic [MEDIA_TAG_BITS-1:0] rd_push_tag,
  input  logic rd_push_ready
);

  localparam int D = TRACKER_DEPTH;
  localparam int POOL = TRACKER_DEPTH / HEADS;
  localparam int RING_DEPTH = 16;
  localparam int RING_BITS = 4;
  localparam int RESULT_DEPTH = 2;

  // Find the lowest set bit in a tree of seven levels
  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [127:0] any;
    logic [127:0][6:0] index;
    for (int i = 0; i < 128; i++) begin
      any[i] = bits[i];
      index[i] = 7'(i);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // Find the lowest set bit and carry its flag along the tree
  function automatic logic [8:0] lowest_flagged(input logic [127:0] bits, input logic [127:0] flags);
    logic [127:0] any;
    logic [127:0] flag;
    logic [127:0][6:0] index;
    for (int i = 0; i < 128; i++) begin
      any[i] = bits[i];
      flag[i] = flags[i];
      index[i] = 7'(i);
    end
    for (int width = 64; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        flag[i] = any[2*i] ? flag[2*i] : flag[2*i+1];
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], flag[0], index[0]};
  endfunction

  // Entry state
  logic [D-1:0] valid_q;
  logic [D-1:0] partial_q;
  logic [D-1:0] beats_q;
  logic [D-1:0] poison_q;
  logic [D-1:0] logged_q;
  logic [D-1:0] pre_request_q;
  logic [D-1:0] pre_wait_q;
  logic [D-1:0] pre_ok_q;
  logic [D-1:0] pre_poison_q;
  logic [D-1:0] pushed_q;
  logic [D-1:0] rollback_q;
  logic [D-1:0] rollback_pushed_q;
  logic [D-1:0] drop_q;
  logic [D-1:0] no_ndr_q;
  logic [D-1:0] job_busy_q;
  logic [TAG_BITS-1:0] tag_q [D];
  logic [LINE_BITS-1:0] line_q [D];

  logic [D-1:0] valid_d;
  logic [D-1:0] partial_d;
  logic [D-1:0] beats_d;
  logic [D-1:0] poison_d;
  logic [D-1:0] logged_d;
  logic [D-1:0] pre_request_d;
  logic [D-1:0] pre_wait_d;
  logic [D-1:0] pre_ok_d;
  logic [D-1:0] pre_poison_d;
  logic [D-1:0] pushed_d;
  logic [D-1:0] rollback_d;
  logic [D-1:0] rollback_pushed_d;
  logic [D-1:0] drop_d;
  logic [D-1:0] no_ndr_d;
  logic [D-1:0] job_busy_d;
  logic [D-1:0] release_now;

  // Track the fence per head
  // Admissions and beats that reach this unit in the cycle the fence is set
  // were in C1 before it, so they are taken and the writes classified one
  // cycle later. Later beats of a fenced head are discarded.
  // The classify strobes are registered from the fence edge, because they
  // fan out to every entry and into the push and log request paths.
  logic [HEADS-1:0] fence_seen_q;
  logic [HEADS-1:0] classify;
  logic [HEADS-1:0] accept;
  logic classify_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_seen_q <= '0;
      classify <= '0;
      classify_any <= 1'b0;
    end else begin
      fence_seen_q <= fence;
      classify <= fence & ~fence_seen_q;
      classify_any <= |(fence & ~fence_seen_q);
    end
  end

  assign accept = ~fence_seen_q;

  // Hold the header of each head's open write
  // A head sends the beats of one write before it admits the next, so the
  // header of the open write is kept per head.
  logic [HEADS-1:0][LINE_BITS-1:0] write_line_q;
  logic [HEADS-1:0] write_partial_q;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (wr_admit[h]) begin
        write_line_q[h] <= wr_line[h];
        write_partial_q[h] <= wr_partial[h];
      end
    end
  end

  // Count the beats of each head's open write
  // The head's last flag comes late out of its beat rows, so the beat kind
  // is taken from this count instead and checked against the flag. A beat
  // that reaches a fenced head's write is discarded, so the count restarts.
  logic [HEADS-1:0] second_q;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (reset || !accept[h]) begin
        second_q[h] <= 1'b0;
      end else if (beat_valid[h]) begin
        second_q[h] <= !second_q[h];
      end
    end
  end

  // Hold the first beat of each head
  logic [HEADS-1:0] first_load;
  logic [HEADS-1:0][BEAT_BITS-1:0] first_data_q;
  logic [HEADS-1:0][BEAT_BYTES-1:0] first_be_q;
  logic [HEADS-1:0] first_poison_q;

  for (genvar h = 0; h < HEADS; h++) begin : g_first
    logic first_clock;

    assign first_load[h] = beat_valid[h] & !second_q[h] & accept[h];

    hfu_clock_gate u_first_gate (
      .clk_in     (clk),
      .enable     (first_load[h]),
      .test_enable(scan_en),
      .clk_out    (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_data_q[h] <= beat_data[h];
      first_be_q[h] <= beat_be[h];
      first_poison_q[h] <= beat_poison[h];
    end
  end

  // Take the last beat
  logic [HEADS-1:0] incoming;
  logic [HEADS-1:0] incoming_poison;
  logic [HEADS-1:0] incoming_full;
  logic [HEADS-1:0][LINE_BITS-1:0] incoming_addr;

  for (genvar h = 0; h < HEADS; h++) begin : g_incoming
    assign incoming[h] = beat_valid[h] & second_q[h] & accept[h];
    assign incoming_poison[h] = beat_poison[h] | first_poison_q[h];
    assign incoming_full[h] = !write_partial_q[h];
    assign incoming_addr[h] = write_line_q[h];
  end

  // Park a line that waits for its log bank
  // A head cannot be held back once its write is admitted, so the tracker
  // grants a write only while its head owes the log no line. One slot per
  // head then holds the line while another head writes the same bank. The
  // slot keeps only the last beat, because the first beat and the header
  // cannot change until the owed line is logged.
  logic [HEADS-1:0] slot_valid_q;
  logic [HEADS-1:0][ENTRY_BITS-1:0] slot_entry_q;
  logic [HEADS-1:0][BEAT_BITS-1:0] slot_data_q;
  logic [HEADS-1:0][BEAT_BYTES-1:0] slot_be_q;
  logic [HEADS-1:0] slot_poison_q;
  logic [HEADS-1:0] slot_live;
  logic [HEADS-1:0] slot_load;
  logic [HEADS-1:0] line_done;
  logic [HEADS-1:0] line_poison;
  logic [HEADS-1:0] line_full;
  logic [HEADS-1:0][LINE_BITS-1:0] line_addr;
  logic [HEADS-1:0] stage_overflow_now;
  logic [HEADS-1:0] owed_q;

  for (genvar h = 0; h < HEADS; h++) begin : g_stage
    logic slot_clock;
    logic [BEAT_BITS-1:0] last_data;
    logic [BEAT_BYTES-1:0] last_be;

    // Drop a poisoned partial line of a head being classified
    assign slot_live[h] = slot_valid_q[h] & !(classify[h] & !incoming_full[h] & slot_poison_q[h]);

    // Offer the parked line, else the incoming one
    assign last_data = slot_valid_q[h] ? slot_data_q[h] : beat_data[h];
    assign last_be = slot_valid_q[h] ? slot_be_q[h] : beat_be[h];
    assign line_valid[h] = slot_valid_q[h] ? slot_live[h] : incoming[h];
    assign line_entry[h] = slot_valid_q[h] ? slot_entry_q[h] : beat_entry[h];
    assign line_data[h] = {last_data, first_data_q[h]};
    assign line_mask[h] = incoming_full[h] ? {MASK_BITS{1'b1}} : {last_be, first_be_q[h]};
    assign line_poison[h] = slot_valid_q[h] ? slot_poison_q[h] : incoming_poison[h];
    assign line_full[h] = incoming_full[h];
    assign line_addr[h] = incoming_addr[h];
    assign line_done[h] = line_valid[h] & line_grant[h];

    assign slot_load[h] = incoming[h] & !slot_valid_q[h] & !line_grant[h];
    assign stage_overflow_now[h] = incoming[h] & slot_valid_q[h];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid_q[h] <= 1'b0;
      end else if (slot_valid_q[h]) begin
        slot_valid_q[h] <= slot_live[h] & !line_grant[h];
      end else begin
        slot_valid_q[h] <= slot_load[h];
      end
    end

    hfu_clock_gate u_slot_gate (
      .clk_in     (clk),
      .enable     (slot_load[h]),
      .test_enable(scan_en),
      .clk_out    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_entry_q[h] <= beat_entry[h];
      slot_data_q[h] <= beat_data[h];
      slot_be_q[h] <= beat_be[h];
      slot_poison_q[h] <= incoming_poison[h];
    end

    // Count the line a head owes the log
    // The admission in flight counts as owed. At the fence only a parked
    // line stays owed, because later beats are discarded.
    assign line_space[h] = !owed_q[h] & !wr_admit[h];

    always_ff @(posedge clk) begin
      if (reset) begin
        owed_q[h] <= 1'b0;
      end else if (classify[h]) begin
        owed_q[h] <= slot_live[h] & !line_grant[h];
      end else if (wr_admit[h] && accept[h]) begin
        owed_q[h] <= 1'b1;
      end else if (line_done[h]) begin
        owed_q[h] <= 1'b0;
      end
    end
  end

  // Pick one logged full line for the write queue
  // When both banks log a full line in one cycle, bank 0's line is pushed
  // and the other comes back as a read job. The payload is the bank's own
  // write data, so no second line multiplexer is needed.
  logic [1:0] bank_full;
  logic direct_any;
  logic direct_bank;
  logic [HEADS-1:0] direct_heads;
  logic [1:0] direct_offer;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_full[b] = |(line_bank_grant[b] & line_full);
    end
    direct_any = |bank_full;
    direct_bank = !bank_full[0];
    direct_heads = line_bank_grant[direct_bank];
    direct_offer = '0;
    for (int h = 0; h < HEADS; h++) begin
      if (direct_heads[h]) begin
        direct_offer = 2'(h);
      end
    end
  end

  // Pick a log read job
  // Merges, rollback writes and replays after a memory reset all read the
  // log. The pick is registered, and the entry is marked busy from the next
  // cycle until its result leaves or is killed, so the search skips the
  // entry in the job register meanwhile.
  logic [D-1:0] need_line;
  logic [D-1:0] need_rollback;
  logic [D-1:0] need_job;
  logic [D-1:0] job_after;
  logic [1:0] job_pool_q;
  logic job_found;
  logic job_pick_rollback;
  logic [8:0] job_search;
  logic [ENTRY_BITS-1:0] job_pick;
  logic job_valid_q;
  logic [ENTRY_BITS-1:0] job_entry_q;
  logic job_rollback_q;
  logic job_take;
  logic read_valid_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  logic read_rollback_q;
  logic [LINE_BITS-1:0] read_addr_q;
  logic read_poison_q;
  logic [1:0] result_count;
  logic result_pop;
  logic job_room;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      need_line[e] = valid_q[e] & !drop_q[e] & logged_q[e] & !pushed_q[e] & (!partial_q[e] | pre_ok_q[e]) & !job_busy_q[e];
      need_rollback[e] = valid_q[e] & rollback_q[e] & !rollback_pushed_q[e] & !job_busy_q[e];
    end
    need_job = (need_line | need_rollback) & ~(job_valid_q ? (D'(1) << job_entry_q) : '0);
    for (int e = 0; e < D; e++) begin
      job_after[e] = need_job[e] & (2'(e / POOL) > job_pool_q);
    end
    job_search = (|job_after) ? lowest_flagged(128'(job_after), 128'(need_rollback)) : lowest_flagged(128'(need_job), 128'(need_rollback));
    job_found = job_search[8];
    job_pick_rollback = job_search[7];
    job_pick = ENTRY_BITS'(job_search[6:0]);
  end

  // Launch a read only when its result will have a place
  // A job whose entry was freed is replaced, because the entry can be
  // allocated again three cycles after its release.
  logic job_live;

  assign job_live = job_valid_q & valid_q[job_entry_q];
  assign job_room = (32'(result_count) + 32'(read_valid_q) - 32'(result_pop)) <= 1;
  assign log_read_valid = job_live & job_room & !mem_reset;
  assign log_read_entry = job_entry_q;
  assign job_take = log_read_valid & log_read_grant;

  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      job_valid_q <= 1'b0;
    end else if (!job_live || job_take) begin
      job_valid_q <= job_found & !classify_any;
    end
    if (!job_live || job_take) begin
      job_entry_q <= job_pick;
      job_rollback_q <= job_pick_rollback;
    end
  end

  // Start each search at the pool after the last pick
  // A fixed lowest-entry pick serves head 0's pool first whenever the media
  // holds the block back, which starves the higher heads and costs write rate.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_pool_q <= 2'd3;
    end else if ((!job_live || job_take) && job_found) begin
      job_pool_q <= 2'(int'(job_pick) / POOL);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= job_take;
    end
    read_entry_q <= job_entry_q;
    read_rollback_q <= job_rollback_q;
    read_addr_q <= line_q[job_entry_q];
    if (job_rollback_q) begin
      read_poison_q <= pre_poison_q[job_entry_q];
    end else begin
      read_poison_q <= poison_q[job_entry_q] | (partial_q[job_entry_q] & pre_poison_q[job_entry_q]);
    end
  end

  // Merge the read and queue the result
  logic [RESULT_DEPTH-1:0] result_valid_q;
  logic [RESULT_DEPTH-1:0][ENTRY_BITS-1:0] result_entry_q;
  logic [RESULT_DEPTH-1:0] result_rollback_q;
  logic [RESULT_DEPTH-1:0][DATA_BITS-1:0] result_data_q;
  logic [RESULT_DEPTH-1:0][LINE_BITS-1:0] result_addr_q;
  logic [RESULT_DEPTH-1:0] result_poison_q;
  logic [RESULT_DEPTH-1:0] result_load;
  logic [RESULT_DEPTH-1:0] result_valid_d;
  logic result_shift;
  logic result_kill;
  logic result_ok;
  logic result_stale;

  // Tell whether an entry still wants a job result
  function automatic logic wants_result(input logic [ENTRY_BITS-1:0] entry, input logic rollback);
    if (rollback) begin
      return valid_q[entry] & rollback_q[entry] & !rollback_pushed_q[entry];
    end
    return valid_q[entry] & !drop_q[entry] & !pushed_q[entry];
  endfunction

  assign merge_rollback = read_rollback_q;
  assign result_count = 2'(result_valid_q[0]) + 2'(result_valid_q[1]);

  always_comb begin
    result_valid_d = result_valid_q;
    result_load = '0;
    result_shift = 1'b0;
    if (result_pop || result_kill) begin
      result_valid_d[0] = result_valid_q[1];
      result_valid_d[1] = 1'b0;
      result_load[0] = result_valid_q[1];
      result_shift = result_valid_q[1];
    end
    if (result_stale && !result_shift) begin
      result_valid_d[1] = 1'b0;
    end
    if (read_valid_q) begin
      if (!result_valid_d[0]) begin
        result_valid_d[0] = 1'b1;
        result_load[0] = 1'b1;
        result_shift = 1'b0;
      end else begin
        result_valid_d[1] = 1'b1;
        result_load[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= result_valid_d;
    end
  end

  for (genvar r = 0; r < RESULT_DEPTH; r++) begin : g_result
    logic result_clock;
    logic shift;

    assign shift = (r == 0) && result_shift;

    hfu_clock_gate u_result_gate (
      .clk_in     (clk),
      .enable     (result_load[r]),
      .test_enable(scan_en),
      .clk_out    (result_clock)
    );

    always_ff @(posedge result_clock) begin
      if (shift) begin
        result_entry_q[r] <= result_entry_q[1];
        result_rollback_q[r] <= result_rollback_q[1];
        result_data_q[r] <= result_data_q[1];
        result_addr_q[r] <= result_addr_q[1];
        result_poison_q[r] <= result_poison_q[1];
      end else begin
        result_entry_q[r] <= read_entry_q;
        result_rollback_q[r] <= read_rollback_q;
        result_data_q[r] <= merged_line;
        result_addr_q[r] <= read_addr_q;
        result_poison_q[r] <= read_poison_q;
      end
    end
  end

  // Check each result against its entry a cycle ahead
  // An entry can be dropped or freed while its read is in flight, so a
  // result goes to the media only if the entry still wants it. The check is
  // registered to keep the entry lookup out of the push path. Only a
  // classification changes the answer for a waiting result, and results
  // are held for two cycles after one.
  logic [ENTRY_BITS-1:0] result_entry;
  logic result_ok_q;
  logic result_ok_d;
  logic classify_q;

  always_comb begin
    logic ok_first;
    logic ok_second;
    logic ok_read;
    ok_first = wants_result(result_entry_q[0], result_rollback_q[0]);
    ok_second = wants_result(result_entry_q[1], result_rollback_q[1]);
    ok_read = wants_result(read_entry_q, read_rollback_q);
    if (result_shift) begin
      result_ok_d = ok_second;
    end else if (result_load[0]) begin
      result_ok_d = ok_read;
    end else begin
      result_ok_d = ok_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      classify_q <= 1'b0;
    end else begin
      classify_q <= classify_any;
    end
    result_ok_q <= result_ok_d;
  end

  assign result_entry = result_entry_q[0];
  assign result_ok = result_ok_q;
  assign result_kill = result_valid_q[0] & !result_ok;
  assign result_stale = result_valid_q[1] & !wants_result(result_entry_q[1], result_rollback_q[1]);

  // Arbitrate the write queue
  // The result and a fresh line take turns when both wait. A fresh line that
  // loses is already in the log and comes back as a read job.
  logic prefer_result_q;
  logic result_wants;
  logic direct_wants;
  logic push_open;
  logic push_direct;
  logic push_result;
  logic [ENTRY_BITS-1:0] direct_entry;
  logic pick_direct;

  assign push_open = wr_push_ready & !mem_reset & !classify_any;
  assign result_wants = result_valid_q[0] & result_ok & !classify_q;
  assign direct_wants = direct_any;
  assign push_result = push_open & result_wants & (prefer_result_q | !direct_wants);
  assign push_direct = push_open & direct_wants & !push_result;
  assign result_pop = push_result;
  assign direct_entry = line_entry[direct_offer];
  assign pick_direct = direct_wants & !(result_wants & prefer_result_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_result_q <= 1'b0;
    end else if (result_wants && direct_wants && push_open) begin
      prefer_result_q <= !prefer_result_q;
    end
  end

  // Select the payload without the queue's ready, which only matters for
  // the push itself
  assign wr_push = push_direct | push_result;
  assign wr_push_addr = pick_direct ? line_addr[direct_offer] : result_addr_q[0];
  assign wr_push_data = pick_direct ? line_bank_data[direct_bank] : result_data_q[0];
  assign wr_push_poison = pick_direct ? line_poison[direct_offer] : result_poison_q[0];

  // Record the order of the write queue
  logic [RING_DEPTH-1:0][ENTRY_BITS-1:0] ring_entry_q;
  logic [RING_DEPTH-1:0] ring_rollback_q;
  logic [RING_BITS-1:0] ring_write_q;
  logic [RING_BITS-1:0] ring_read_q;
  logic [RING_BITS:0] ring_count_q;
  logic [ENTRY_BITS-1:0] retire_entry;
  logic [1:0] retire_head;
  logic retire_rollback;
  logic push_is_rollback;

  assign push_is_rollback = push_result & result_rollback_q[0];

  // Write the free row at the write pointer in every cycle that the ring is
  // not full, so the late push decision only moves the pointer.
  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      ring_write_q <= '0;
      ring_read_q <= '0;
      ring_count_q <= '0;
    end else begin
      ring_write_q <= ring_write_q + RING_BITS'(wr_push);
      ring_read_q <= ring_read_q + RING_BITS'(wr_retired);
      ring_count_q <= ring_count_q + (RING_BITS + 1)'(wr_push) - (RING_BITS + 1)'(wr_retired);
    end
    if (!ring_count_q[RING_BITS]) begin
      ring_entry_q[ring_write_q] <= pick_direct ? direct_entry : result_entry;
      ring_rollback_q[ring_write_q] <= !pick_direct & result_rollback_q[0];
    end
  end

  // Register each retirement, which keeps the ring read out of the release logic
  logic retire_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= wr_retired;
    end
    retire_entry <= ring_entry_q[ring_read_q];
    retire_rollback <= ring_rollback_q[ring_read_q];
  end

  assign retire_head = 2'(int'(retire_entry) / POOL);

  // Pick a pre-image read
  logic [D-1:0] pre_eligible;
  logic pre_found;
  logic [7:0] pre_search;
  logic [ENTRY_BITS-1:0] pre_pick;
  logic pre_sel_valid_q;
  logic [ENTRY_BITS-1:0] pre_sel_entry_q;
  logic [LINE_BITS-1:0] pre_sel_line;
  logic pre_push;
  logic pre_sel_live;

  // A selection whose entry was dropped or freed is replaced without a read,
  // so no response can come back for an entry that is reused.
  assign pre_sel_live = pre_sel_valid_q & valid_q[pre_sel_entry_q] & !drop_q[pre_sel_entry_q];
  assign pre_sel_line = line_q[pre_sel_entry_q];

  always_comb begin
    pre_eligible = pre_request_q & valid_q & ~drop_q;
    pre_search = lowest_set(128'(pre_eligible));
    pre_found = pre_search[7];
    pre_pick = ENTRY_BITS'(pre_search[6:0]);
  end

  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      pre_sel_valid_q <= 1'b0;
    end else if (!pre_sel_live || pre_push) begin
      pre_sel_valid_q <= pre_found & !classify_any;
    end
    if (!pre_sel_live || pre_push) begin
      pre_sel_entry_q <= pre_pick;
    end
  end

  // Arbitrate the read queue
  // Head reads and the pre-image read take turns in a fixed rotation.
  localparam int RD_SOURCES = HEADS + 1;

  logic [RD_SOURCES-1:0] rd_request;
  logic [RD_SOURCES-1:0] rd_grant;
  logic [2:0] rd_last_q;
  logic rd_open;

  assign rd_open = rd_push_ready & !read_hold & !mem_reset & !classify_any;
  assign rd_request = {pre_sel_live, read_valid};

  function automatic logic [2:0] next_source(input logic [2:0] last, input logic [3:0] step);
    logic [3:0] sum;
    sum = 4'(last) + step;
    return (sum >= 4'(RD_SOURCES)) ? 3'(sum - 4'(RD_SOURCES)) : 3'(sum);
  endfunction

  always_comb begin
    rd_grant = '0;
    for (int step = RD_SOURCES; step >= 1; step--) begin
      for (int source = 0; source < RD_SOURCES; source++) begin
        if (next_source(rd_last_q, 4'(step)) == 3'(source) && rd_open && rd_request[source]) begin
          rd_grant = '0;
          rd_grant[source] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < RD_SOURCES; source++) begin
      if (reset) begin
        rd_last_q <= 3'(RD_SOURCES - 1);
      end else if (rd_grant[source]) begin
        rd_last_q <= 3'(source);
      end
    end
  end

  assign read_take = rd_grant[HEADS-1:0];
  assign pre_push = rd_grant[HEADS];
  assign rd_push = |rd_grant;

  always_comb begin
    rd_push_addr = pre_sel_line;
    rd_push_tag = {1'b1, (MEDIA_TAG_BITS - 1 - ENTRY_BITS)'(0), pre_sel_entry_q};
    for (int h = 0; h < HEADS; h++) begin
      if (rd_grant[h]) begin
        rd_push_addr = read_line[h];
        rd_push_tag = {1'b0, 2'(h), read_index[h]};
      end
    end
  end

  // Accept pre-image responses
  logic [D-1:0] pre_accept;
  logic pre_pick_load;

  assign pre_write_valid = |pre_accept;
  assign pre_write_entry = pre_entry;
  assign pre_write_data = pre_data;
  assign pre_pick_load = (!pre_sel_live || pre_push) && pre_found && !classify_any && !mem_reset;

  // Next entry state
  // Each entry is allocated, filled and logged only by the head whose pool
  // holds it, so those events are decoded from that head alone.
  for (genvar e = 0; e < D; e++) begin : g_entry
    localparam int OWNER = e / POOL;
    localparam logic [ENTRY_BITS-1:0] INDEX = ENTRY_BITS'(e);
    logic admit;
    logic allocate;
    logic beat;
    logic logged;
    logic direct;
    logic result;
    logic sent;
    logic response;
    logic discard;
    logic fenced;
    logic roll;
    logic drop_now;
    logic roll_back_now;
    logic retired;
    logic replay;
    logic free;

    assign admit = wr_admit[OWNER] && wr_entry[OWNER] == INDEX;
    assign allocate = admit && accept[OWNER];
    assign beat = beat_valid[OWNER] && accept[OWNER] && beat_entry[OWNER] == INDEX;
    assign logged = line_done[OWNER] && line_entry[OWNER] == INDEX;
    assign direct = push_direct && direct_offer == 2'(OWNER) && line_entry[OWNER] == INDEX;
    assign result = result_entry == INDEX;
    assign sent = pre_push && pre_sel_entry_q == INDEX;
    assign response = pre_valid && !mem_reset && pre_select[e] && valid_q[e] && pre_wait_q[e];
    assign fenced = classify[OWNER] && valid_q[e];
    assign roll = partial_q[e] && (!beats_q[e] || poison_q[e]);

    // Classification in this cycle
    // Events that meet the classification cycle are judged on the new
    // classification, not on the state registered before it: a pre-image
    // response is discarded, and a memory reset ends the wait of a write
    // that is dropped now and keeps a write that is rolled back now pushed.
    assign drop_now = fenced && ((roll && !pushed_q[e]) || (!partial_q[e] && !beats_q[e]));
    assign roll_back_now = fenced && roll && pushed_q[e];
    assign pre_accept[e] = response && !drop_q[e] && !drop_now;
    assign discard = response && (drop_q[e] || drop_now);
    assign retired = retire_q && retire_entry == INDEX;
    assign replay = valid_q[e] && partial_q[e] && !drop_q[e] && !pre_ok_q[e];

    // Release the entry
    // An entry is freed when its last write copy is taken, when it is
    // dropped with no pre-image read outstanding, or when its pre-image
    // response is discarded. A memory reset ends every wait for a pre-image.
    assign free = (admit && !accept[OWNER])
                  || discard
                  || (retired && (retire_rollback || !(rollback_q[e] || (fenced && roll))))
                  || (fenced && roll && !pushed_q[e] && !(pre_wait_q[e] && !discard))
                  || (fenced && !partial_q[e] && !beats_q[e])
                  || (mem_reset && valid_q[e] && (drop_q[e] || drop_now));
    assign release_now[e] = free;

    always_comb begin
      valid_d[e] = valid_q[e];
      partial_d[e] = partial_q[e];
      beats_d[e] = beats_q[e];
      poison_d[e] = poison_q[e];
      logged_d[e] = logged_q[e];
      pre_request_d[e] = pre_request_q[e];
      pre_wait_d[e] = pre_wait_q[e];
      pre_ok_d[e] = pre_ok_q[e];
      pre_poison_d[e] = pre_poison_q[e];
      pushed_d[e] = pushed_q[e];
      rollback_d[e] = rollback_q[e];
      rollback_pushed_d[e] = rollback_pushed_q[e];
      drop_d[e] = drop_q[e];
      no_ndr_d[e] = no_ndr_q[e];
      job_busy_d[e] = job_busy_q[e];

      // Capture the header and clear the state on admission
      if (admit) begin
        partial_d[e] = wr_partial[OWNER];
      end
      if (allocate) begin
        valid_d[e] = 1'b1;
        beats_d[e] = 1'b0;
        poison_d[e] = 1'b0;
        logged_d[e] = 1'b0;
        pre_request_d[e] = wr_partial[OWNER];
        pre_wait_d[e] = 1'b0;
        pre_ok_d[e] = 1'b0;
        pre_poison_d[e] = 1'b0;
        pushed_d[e] = 1'b0;
        rollback_d[e] = 1'b0;
        rollback_pushed_d[e] = 1'b0;
        drop_d[e] = 1'b0;
        no_ndr_d[e] = 1'b0;
        job_busy_d[e] = 1'b0;
      end

      // Record beats
      if (beat && beat_poison[OWNER]) begin
        poison_d[e] = 1'b1;
      end
      if (beat && second_q[OWNER]) begin
        beats_d[e] = 1'b1;
      end

      // Record log writes, pushes and jobs
      if (logged) begin
        logged_d[e] = 1'b1;
      end
      if (direct) begin
        pushed_d[e] = 1'b1;
      end
      if (result && push_result && !result_rollback_q[0]) begin
        pushed_d[e] = 1'b1;
      end
      if (result && push_is_rollback) begin
        rollback_pushed_d[e] = 1'b1;
      end
      if (job_valid_q && !mem_reset && job_entry_q == INDEX) begin
        job_busy_d[e] = 1'b1;
      end
      if (result && (result_pop || result_kill)) begin
        job_busy_d[e] = 1'b0;
      end

      // Record pre-image reads and responses
      if (pre_pick_load && pre_pick == INDEX) begin
        pre_request_d[e] = 1'b0;
      end
      if (sent) begin
        pre_wait_d[e] = 1'b1;
      end
      if (pre_accept[e]) begin
        pre_wait_d[e] = 1'b0;
        pre_ok_d[e] = 1'b1;
        pre_poison_d[e] = pre_poison;
      end
      if (discard) begin
        pre_wait_d[e] = 1'b0;
      end

      // Classify the write of a newly fenced head
      if (fenced) begin
        no_ndr_d[e] = 1'b1;
        if (roll) begin
          if (pushed_q[e]) begin
            rollback_d[e] = 1'b1;
          end else begin
            drop_d[e] = 1'b1;
            pre_request_d[e] = 1'b0;
          end
        end else if (!partial_q[e] && !beats_q[e]) begin
          drop_d[e] = 1'b1;
        end
      end

      // Replay after a memory reset
      // Every write not yet taken is pushed again from the log, every
      // pre-image still missing is read again, and a dropped write no longer
      // waits for a response that cannot come.
      if (mem_reset) begin
        if (valid_q[e] && !rollback_q[e] && !roll_back_now) begin
          pushed_d[e] = 1'b0;
        end
        rollback_pushed_d[e] = 1'b0;
        job_busy_d[e] = 1'b0;
        if (replay) begin
          pre_request_d[e] = 1'b1;
          pre_wait_d[e] = 1'b0;
        end
        if (valid_q[e] && drop_q[e]) begin
          pre_wait_d[e] = 1'b0;
        end
      end

      // Release
      if (free) begin
        valid_d[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      pre_request_q <= '0;
      pre_wait_q <= '0;
      job_busy_q <= '0;
      release_entry <= '0;
    end else begin
      valid_q <= valid_d;
      pre_request_q <= pre_request_d & valid_d;
      pre_wait_q <= pre_wait_d & valid_d;
      job_busy_q <= job_busy_d & valid_d;
      release_entry <= release_now;
    end
    beats_q <= beats_d;
    poison_q <= poison_d;
    logged_q <= logged_d;
    pre_ok_q <= pre_ok_d;
    pre_poison_q <= pre_poison_d;
    pushed_q <= pushed_d;
    rollback_q <= rollback_d;
    rollback_pushed_q <= rollback_pushed_d;
    drop_q <= drop_d;
    no_ndr_q <= no_ndr_d;
    partial_q <= partial_d;
  end

  for (genvar e = 0; e < D; e++) begin : g_header
    localparam int OWNER = e / POOL;
    logic header_load;
    logic header_clock;
    logic [TAG_BITS-1:0] tag_value;
    logic [LINE_BITS-1:0] line_value;

    assign header_load = wr_admit[OWNER] && wr_entry[OWNER] == ENTRY_BITS'(e);

    hfu_clock_gate u_header_gate (
      .clk_in     (clk),
      .enable     (header_load),
      .test_enable(scan_en),
      .clk_out    (header_clock)
    );

    always_ff @(posedge header_clock) begin
      tag_value <= wr_tag[OWNER];
      line_value <= wr_line[OWNER];
    end

    assign tag_q[e] = tag_value;
    assign line_q[e] = line_value;
  end

  // Send Cmp for a taken write
  // Every write resolved without NDR belongs to a fenced head, and the head
  // clears its own reservations while fenced, so no unreserve is sent.
  logic retire_cmp;

  assign retire_cmp = retire_q & !retire_rollback & !rollback_q[retire_entry] & !no_ndr_q[retire_entry] & !classify[retire_head];

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (reset) begin
        cmp_push[h] <= 1'b0;
      end else begin
        cmp_push[h] <= retire_cmp && retire_head == 2'(h);
      end
      cmp_tag[h] <= tag_q[retire_entry];
    end
  end

  assign ndr_unreserve = '0;

  // Check entry bookkeeping against the tracker
  always_ff @(posedge clk) begin
    if (!reset) begin
      release_of_free_entry: assert ((release_entry & ~entry_valid) == '0);
      ring_overflow: assert (ring_count_q < (RING_BITS + 1)'(RING_DEPTH) || !wr_push);
      retire_without_push: assert (!wr_retired || ring_count_q != '0);
      stage_overflow: assert (stage_overflow_now == '0);
      beat_order: assert (((beat_last ^ second_q) & beat_valid & accept) == '0);
    end
  end

endmodule
