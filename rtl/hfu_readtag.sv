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

  // Reads outstanding at a fence, whose responses are discarded
  output logic [READ_TAGS-1:0] fenced
);

  localparam int ROW_WIDTH = 64;

  logic [READ_TAGS-1:0] valid_q;
  logic [READ_TAGS-1:0] need_q;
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

  // Find the lowest free and the lowest waiting index
  logic free_any;

  assign free = ~valid_q;
  assign {free_any, free_index} = lowest_set(free);
  assign need_waiting = need_q & ~(fetch_q ? (READ_TAGS'(1) << fetch_index_q) : '0);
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
  logic request_push;
  logic request_pop;

  assign fetch = need_any & !lookup_valid & ((3'(request_count_q) + 3'(fetch_q)) < 3'd2) & !mem_reset;
  assign request_push = fetch_q;
  assign request_pop = read_take;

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
    end
  end

  assign read_valid = request_count_q != '0;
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

  // Allocate, issue and free indices
  // A memory reset loses every read that was not answered, so all
  // outstanding indices are issued again after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      need_q <= '0;
    end else begin
      for (int i = 0; i < READ_TAGS; i++) begin
        if (free_q && free_index_q == READ_INDEX_BITS'(i)) begin
          valid_q[i] <= 1'b0;
          need_q[i] <= 1'b0;
        end else if (rd_admit && free_index == READ_INDEX_BITS'(i)) begin
          valid_q[i] <= 1'b1;
          need_q[i] <= 1'b1;
        end else if (mem_reset) begin
          need_q[i] <= valid_q[i];
        end else if (fetch_q && fetch_index_q == READ_INDEX_BITS'(i)) begin
          need_q[i] <= 1'b0;
        end
      end
    end
  end

  // Mark the reads outstanding while the head is fenced
  // The fence can be released before the media answers a read taken before
  // it, so each such read keeps its mark until its response is discarded.
  logic [READ_TAGS-1:0] fenced_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fenced_q <= '0;
    end else begin
      for (int i = 0; i < READ_TAGS; i++) begin
        if (free_q && free_index_q == READ_INDEX_BITS'(i)) begin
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
    end
  end

endmodule
