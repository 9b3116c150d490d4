// Read-tag tracker of one head

module hfu_readtag
  import hfu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic mem_reset,
  input  logic fence,

  // Admitted reads
  input  logic rd_admit,
  input  logic [TAG_BITS-1:0] rd_tag,
  input  logic [LINE_BITS-1:0] rd_line,
  output logic rd_space,

  // Read request to the media queue
  output logic read_valid,
  output logic [READ_INDEX_BITS-1:0] read_index,
  output logic [LINE_BITS-1:0] read_line,
  input  logic read_take,

  // Response lookup, which frees the index
  input  logic lookup_valid,
  input  logic [READ_INDEX_BITS-1:0] lookup_index,
  output logic [TAG_BITS-1:0] lookup_tag,

  // Response dropped for a stalled head, whose read is replayed
  input  logic replay_valid,

  // DRS line reservations for replays
  output logic reserve_request,
  input  logic reserve_grant,
  output logic [READ_TAGS-1:0] reserved,

  // Reads outstanding at a fence, whose responses are discarded
  output logic [READ_TAGS-1:0] fenced
);

  localparam int ROW_WIDTH = 64;

  logic [READ_TAGS-1:0] valid_q;
  logic [READ_TAGS-1:0] need_q;
  logic [READ_TAGS-1:0] replay_q;
  logic [READ_TAGS-1:0] release_replay;
  logic [READ_TAGS-1:0] need_waiting;
  logic [READ_TAGS-1:0] free;
  logic [READ_INDEX_BITS-1:0] free_index;
  logic [READ_INDEX_BITS-1:0] need_index;
  logic need_any;
  logic fetch;
  logic fetch_q;
  logic [READ_INDEX_BITS-1:0] fetch_index_q;
  logic [ROW_WIDTH-1:0] row_write;
  // Only the tag and line bits of a row are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_WIDTH-1:0] row_read;
  /* verilator lint_on UNUSEDSIGNAL */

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

  // Hold back replays without a reserved line
  // A replay is fetched only with a reservation token in hand, and not in
  // the cycle after a fetch, whose token is still being taken. A fenced
  // head fetches no replay, because its unsent replays are being freed.
  logic [1:0] token_q;
  logic token_ready;
  logic [READ_TAGS-1:0] replay_held;

  assign token_ready = (token_q != 2'd0) & !fetch_q & !fence;
  assign replay_held = replay_q & ~{READ_TAGS{token_ready}};

  // Find the lowest free and the lowest waiting index
  logic free_any;

  assign free = ~valid_q;
  assign {free_any, free_index} = lowest_set(free);
  assign need_waiting = need_q & ~(fetch_q ? (READ_TAGS'(1) << fetch_index_q) : '0) & ~replay_held;
  assign {need_any, need_index} = lowest_set(need_waiting);

  // Report room for the next admission
  // The admission in flight takes one index, so two must be free while it lands.
  logic free_two;

  always_comb begin
    logic [READ_TAGS-1:0] any;
    logic [READ_TAGS-1:0] two;
    any = free;
    two = '0;
    for (int width = READ_TAGS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    free_two = two[0];
  end

  assign rd_space = rd_admit ? free_two : free_any;

  // Fetch the line of a waiting read when the lookup leaves the port free
  // Reads are fetched back to back into a queue of two, counting a fetch
  // still in flight. The index leaves the waiting set one cycle after its
  // fetch, and is masked from the search meanwhile. The queue is a ring, so
  // the late take only moves its read pointer.
  logic [1:0] request_count_q;
  logic request_write_q;
  logic request_read_q;
  logic [1:0][READ_INDEX_BITS-1:0] request_index_q;
  logic [1:0][LINE_BITS-1:0] request_line_q;
  logic [1:0] request_replay_q;
  logic [1:0] request_live_q;
  logic request_push;
  logic request_pop;
  logic request_dead;
  logic fetch_replay;
  logic fetch_reserves;

  assign fetch = need_any & !lookup_valid & ((3'(request_count_q) + 3'(fetch_q)) < 3'd2) & !mem_reset;
  assign fetch_replay = replay_q[fetch_index_q];
  assign fetch_reserves = fetch_q & fetch_replay & !mem_reset;
  assign request_push = fetch_q;

  // Drop a fenced replay at the queue head without sending it
  assign request_dead = (request_count_q != '0) & !(request_live_q[request_read_q] & !(fence & request_replay_q[request_read_q]));
  assign request_pop = read_take | request_dead;

  always_ff @(posedge clk) begin
    if (reset || mem_reset) begin
      fetch_q <= 1'b0;
      request_count_q <= '0;
      request_write_q <= 1'b0;
      request_read_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
      request_count_q <= request_count_q + 2'(request_push) - 2'(request_pop);
      request_write_q <= request_write_q ^ request_push;
      request_read_q <= request_read_q ^ request_pop;
    end
    if (fetch) begin
      fetch_index_q <= need_index;
    end
    if (request_push) begin
      request_index_q[request_write_q] <= fetch_index_q;
      request_line_q[request_write_q] <= row_read[TAG_BITS +: LINE_BITS];
      request_replay_q[request_write_q] <= fetch_replay;
    end
  end

  // Mark each queued replay dead once the head is fenced
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (request_push && request_write_q == 1'(slot)) begin
        request_live_q[slot] <= !(fence & fetch_replay);
      end else if (fence && request_replay_q[slot]) begin
        request_live_q[slot] <= 1'b0;
      end
    end
  end

  assign read_valid = (request_count_q != '0) & !request_dead;
  assign read_index = request_index_q[request_read_q];
  assign read_line = request_line_q[request_read_q];

  // Free a looked-up index one cycle late
  // The lookup arrives late from the response queue, so the index is freed
  // from a register. It stays valid for that cycle, which only delays its
  // reuse, and it is no longer waiting because its read was answered.
  logic free_q;
  logic [READ_INDEX_BITS-1:0] free_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= 1'b0;
    end else begin
      free_q <= lookup_valid;
    end
    if (lookup_valid) begin
      free_index_q <= lookup_index;
    end
  end

  // Register each replay mark, like the lookup
  logic mark_q;
  logic [READ_INDEX_BITS-1:0] mark_index_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= replay_valid;
    end
    if (replay_valid) begin
      mark_index_q <= lookup_index;
    end
  end

  // Free every unsent replay of a fenced head
  // Nothing can answer such a read, so its index is freed at once. A replay
  // is unsent while it waits, is being fetched or sits in the request queue.
  // A replay taken by the media keeps its index until its response is
  // discarded.
  logic [READ_TAGS-1:0] unsent;
  logic [1:0] slot_used;

  assign slot_used[0] = (request_count_q == 2'd2) | ((request_count_q == 2'd1) & (request_read_q == 1'b0));
  assign slot_used[1] = (request_count_q == 2'd2) | ((request_count_q == 2'd1) & (request_read_q == 1'b1));

  always_comb begin
    unsent = need_q;
    if (fetch_q) begin
      unsent[fetch_index_q] = 1'b1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_used[slot]) begin
        unsent[request_index_q[slot]] = 1'b1;
      end
    end
  end

  assign release_replay = replay_q & unsent & {READ_TAGS{fence}};

  // Allocate, issue, replay and free indices
  // A memory reset loses every read that was not answered, so all
  // outstanding indices are issued again after it. The head drops its
  // reservations with it, so each replay asks for a line again.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      need_q <= '0;
      replay_q <= '0;
    end else begin
      for (int i = 0; i < READ_TAGS; i++) begin
        if ((free_q && free_index_q == READ_INDEX_BITS'(i)) || release_replay[i]) begin
          valid_q[i] <= 1'b0;
          need_q[i] <= 1'b0;
          replay_q[i] <= 1'b0;
        end else if (rd_admit && free_index == READ_INDEX_BITS'(i)) begin
          valid_q[i] <= 1'b1;
          need_q[i] <= 1'b1;
        end else if (mark_q && mark_index_q == READ_INDEX_BITS'(i)) begin
          need_q[i] <= 1'b1;
          replay_q[i] <= 1'b1;
        end else if (mem_reset) begin
          need_q[i] <= valid_q[i];
        end else if (fetch_q && fetch_index_q == READ_INDEX_BITS'(i)) begin
          need_q[i] <= 1'b0;
        end
      end
    end
  end

  // Ask for a reservation while a replay waits without one
  // One token is asked for at a time, and the head grants it only from room
  // that no other line needs. Only a replay that holds a reserved line can
  // have a response on its way, so the route takes replay_q as the mark of
  // a reserved line.
  logic replay_waiting;

  assign replay_waiting = |(replay_q & need_q);
  assign reserve_request = replay_waiting & (token_q == 2'd0) & !fence & !mem_reset;

  always_ff @(posedge clk) begin
    if (reset || fence || mem_reset) begin
      token_q <= 2'd0;
    end else begin
      token_q <= token_q + 2'(reserve_grant) - 2'(fetch_reserves);
    end
  end

  assign reserved = replay_q;

  // Mark the reads outstanding while the head is fenced
  // The fence can be released before the media answers a read taken before
  // it, so each such read keeps its mark until its response is discarded.
  logic [READ_TAGS-1:0] fenced_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fenced_q <= '0;
    end else begin
      for (int i = 0; i < READ_TAGS; i++) begin
        if ((free_q && free_index_q == READ_INDEX_BITS'(i)) || release_replay[i]) begin
          fenced_q[i] <= 1'b0;
        end else if (fence && valid_q[i]) begin
          fenced_q[i] <= 1'b1;
        end
      end
    end
  end

  assign fenced = fenced_q;

  // Tag and line of each outstanding read
  assign row_write = ROW_WIDTH'({rd_line, rd_tag});

  hfu_rf_128x64 tags (
    .clk          (clk),
    .write_enable (rd_admit),
    .write_address(free_index),
    .write_data   (row_write),
    .write_mask   ({ROW_WIDTH{1'b1}}),
    .read_enable  (lookup_valid | fetch),
    .read_address (lookup_valid ? lookup_index : need_index),
    .read_data    (row_read)
  );

  assign lookup_tag = row_read[TAG_BITS-1:0];

  // Check the index bookkeeping
  always_ff @(posedge clk) begin
    if (!reset) begin
      admit_without_space: assert (!rd_admit || free != '0);
      lookup_of_free_index: assert (!lookup_valid || (valid_q[lookup_index] && !(free_q && free_index_q == lookup_index)));
      replay_of_free_index: assert (!replay_valid || (valid_q[lookup_index] && !replay_q[lookup_index]));
      replay_without_token: assert (!fetch_reserves || token_q != 2'd0);
      fenced_replay_sent: assert (!(read_take && fence && request_replay_q[request_read_q]));
    end
  end

endmodule
