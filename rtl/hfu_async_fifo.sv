// Asynchronous FIFO, eight entries

module hfu_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,

  input  logic             push_clk,
  input  logic             push_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             push_retired,
  output logic             push_flush,

  input  logic             pop_clk,
  input  logic             pop_reset,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop_ahead,
  input  logic             pop,
  output logic             pop_flush
);

  logic [WIDTH-1:0] rows [8];
  logic [7:0]       row_clock;

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] retired_pointer;
  logic [3:0] read_gray_at_push;
  logic [3:0] read_pointer_at_push;
  logic       push_request;
  logic       push_pending;
  logic       push_start;
  logic       push_ack;
  logic       pop_request_at_push;
  logic       pop_ack_at_push;
  logic       push_clear;
  logic       push_accept;
  logic       full;

  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_at_pop;
  logic [3:0] write_pointer_at_pop;
  logic [3:0] available;
  logic [2:0] show_pointer;
  logic       pop_request;
  logic       pop_pending;
  logic       pop_start;
  logic       pop_ack;
  logic       push_request_at_pop;
  logic       push_ack_at_pop;
  logic       pop_clear;
  logic       pop_accept;

  // Cross pointers and flush handshakes
  hfu_sync #(.WIDTH(6)) u_sync_to_push (
    .clk (push_clk),
    .d   ({read_gray, pop_request, pop_ack}),
    .q   ({read_gray_at_push, pop_request_at_push, pop_ack_at_push})
  );

  hfu_sync #(.WIDTH(6)) u_sync_to_pop (
    .clk (pop_clk),
    .d   ({write_gray, push_request, push_ack}),
    .q   ({write_gray_at_pop, push_request_at_pop, push_ack_at_pop})
  );

  // Decode Gray pointers
  always_comb begin
    for (int i = 3; i >= 0; i--) begin
      if (i == 3) begin
        read_pointer_at_push[i] = read_gray_at_push[i];
        write_pointer_at_pop[i] = write_gray_at_pop[i];
      end else begin
        read_pointer_at_push[i] = read_pointer_at_push[i + 1] ^ read_gray_at_push[i];
        write_pointer_at_pop[i] = write_pointer_at_pop[i + 1] ^ write_gray_at_pop[i];
      end
    end
  end

  // A reset on either side starts a four-phase flush. The requesting side
  // holds its pointer until the other side has cleared its own pointer and
  // acknowledged, because a pointer that jumps to zero is not a Gray step and
  // must not be sampled by a side that is still running. An acknowledge
  // stays up until the zeroed pointer has arrived through the synchronizer.
  assign push_flush = push_reset | push_pending | push_request | push_ack | pop_request_at_push | pop_ack_at_push;
  assign pop_flush = pop_reset | pop_pending | pop_request | pop_ack | push_request_at_pop | push_ack_at_pop;
  assign push_clear = pop_request_at_push | (push_request & pop_ack_at_push);
  assign pop_clear = push_request_at_pop | (pop_request & push_ack_at_pop);

  // Raise a request only while the acknowledge is low
  // The acknowledge of the previous flush stays up for a few cycles after
  // its request has fallen. A reset in that time waits as pending, because
  // a request raised into the old acknowledge would clear the pointers and
  // fall again before the other side has seen it. A reset that comes while
  // the request is still up joins that request. A side in reset sends no
  // acknowledge, so the other side holds its request until the reset has
  // ended, and at power-up both acknowledges start low.
  assign push_start = (push_reset | push_pending) & ~pop_ack_at_push;
  assign pop_start = (pop_reset | pop_pending) & ~push_ack_at_pop;

  // Push side
  assign full = write_gray == {~read_gray_at_push[3:2], read_gray_at_push[1:0]};
  assign push_ready = ~push_flush & ~full;
  assign push_accept = push & push_ready;
  assign push_retired = ~push_flush & (retired_pointer != read_pointer_at_push);

  always_ff @(posedge push_clk) begin
    push_pending <= push_reset | (push_pending & ~push_start & ~push_request);
    push_request <= push_start | (push_request & (push_reset | ~(pop_ack_at_push & (write_pointer == 4'd0))));
    push_ack <= ~push_reset & (pop_request_at_push | (push_ack & (read_gray_at_push != 4'd0)));

    if (push_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      retired_pointer <= 4'd0;
    end else begin
      if (push_accept) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
      end
      if (push_retired) begin
        retired_pointer <= retired_pointer + 4'd1;
      end
    end
  end

  // Gate the clock of each storage row
  // A row clock runs only in the cycle its row is written, so the rows need
  // no hold multiplexer.
  for (genvar row = 0; row < 8; row++) begin : g_row_gate
    hfu_clock_gate u_gate (
      .clk_in      (push_clk),
      .enable      (push_accept & (write_pointer[2:0] == 3'(row))),
      .test_enable (scan_en),
      .clk_out     (row_clock[row])
    );
  end

  // Write one storage row
  // The block keeps the name storage, which the constraints look for.
  for (genvar row = 0; row < 8; row++) begin : storage
    logic [WIDTH-1:0] data;

    always_ff @(posedge row_clock[row]) begin
      data <= push_data;
    end

    assign rows[row] = data;
  end

  // Pop side
  // With pop_ahead set, the entry behind the oldest is shown instead, for a
  // queue head register that already holds the oldest entry. One read
  // multiplexer then serves both cases.
  assign available = write_pointer_at_pop - read_pointer;
  assign show_pointer = read_pointer[2:0] + {2'd0, pop_ahead};
  assign pop_valid = ~pop_flush & (available > {3'd0, pop_ahead});
  assign pop_data = rows[show_pointer];
  assign pop_accept = pop & ~pop_flush & (available != 4'd0);

  always_ff @(posedge pop_clk) begin
    pop_pending <= pop_reset | (pop_pending & ~pop_start & ~pop_request);
    pop_request <= pop_start | (pop_request & (pop_reset | ~(push_ack_at_pop & (read_pointer == 4'd0))));
    pop_ack <= ~pop_reset & (push_request_at_pop | (pop_ack & (write_gray_at_pop != 4'd0)));

    if (pop_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop_accept) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
    end
  end

endmodule
