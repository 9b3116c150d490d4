// Media port and clock crossing

module hfu_media (
  input  logic         scan_en,
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         clk_mem,
  input  logic         reset_mem,

  input  logic         wr_push,
  input  logic [29:0]  wr_push_addr,
  input  logic [511:0] wr_push_data,
  input  logic         wr_push_poison,
  output logic         wr_push_ready,
  output logic         wr_retired,

  input  logic         rd_push,
  input  logic [29:0]  rd_push_addr,
  input  logic [9:0]   rd_push_tag,
  output logic         rd_push_ready,
  output logic         rd_retired,

  output logic         rsp_valid,
  output logic [9:0]   rsp_tag,
  output logic [511:0] rsp_data,
  output logic         rsp_poison,
  input  logic         rsp_pop,

  output logic         mem_reset,
  output logic         read_hold,

  output logic         mem_wr_valid,
  output logic [29:0]  mem_wr_addr,
  output logic [511:0] mem_wr_data,
  output logic         mem_wr_poison,
  input  logic         mem_wr_take,

  output logic         mem_rd_valid,
  output logic [29:0]  mem_rd_addr,
  output logic [9:0]   mem_rd_tag,
  input  logic         mem_rd_take,

  input  logic         mem_rsp_valid,
  input  logic [9:0]   mem_rsp_tag,
  input  logic [511:0] mem_rsp_data,
  input  logic         mem_rsp_poison,
  output logic         mem_rsp_credit
);

  localparam int WriteWidth = 30 + 512 + 1;
  localparam int ReadWidth = 30 + 10;
  localparam int ResponseWidth = 10 + 512 + 1;

  logic                     wr_push_flush;
  logic                     wr_pop_valid;
  logic [WriteWidth-1:0]    wr_pop_data;
  logic                     wr_pop_flush;
  logic                     wr_take;

  logic                     rd_push_flush;
  logic                     rd_pop_valid;
  logic [ReadWidth-1:0]     rd_pop_data;
  logic                     rd_pop_flush;
  logic                     rd_take;

  logic                     rsp_push_ready;
  logic                     rsp_push_retired;
  logic                     rsp_push_flush;
  logic                     rsp_pop_flush;
  logic                     rsp_push;
  logic                     wr_load;
  logic                     wr_head_clock;
  logic                     rd_load;
  logic                     rd_head_clock;

  logic                     response_valid;
  logic [ResponseWidth-1:0] response_data;
  logic                     response_drop;
  logic [3:0]               response_pending;
  logic [4:0]               credit_owed;
  logic [4:0]               credit_owed_next;
  logic [9:0]               reads_outstanding;
  logic [9:0]               reads_answered;
  logic                     drop_request;
  logic                     drop_request_at_mem;
  logic                     drop_ack;
  logic                     drop_ack_at_core;
  logic                     dropping;
  logic                     dropping_at_core;

  // Write queue
  hfu_async_fifo #(.WIDTH(WriteWidth)) u_write_fifo (
    .scan_en        (scan_en),
    .push_clk       (clk_core),
    .push_reset     (reset_core),
    .push           (wr_push),
    .push_data      ({wr_push_addr, wr_push_data, wr_push_poison}),
    .push_ready     (wr_push_ready),
    .push_retired   (wr_retired),
    .push_flush     (wr_push_flush),
    .pop_clk        (clk_mem),
    .pop_reset      (reset_mem),
    .pop_valid      (wr_pop_valid),
    .pop_data       (wr_pop_data),
    .pop_ahead      (mem_wr_valid),
    .pop            (wr_take),
    .pop_flush      (wr_pop_flush)
  );

  // Read queue
  hfu_async_fifo #(.WIDTH(ReadWidth)) u_read_fifo (
    .scan_en        (scan_en),
    .push_clk       (clk_core),
    .push_reset     (reset_core),
    .push           (rd_push),
    .push_data      ({rd_push_addr, rd_push_tag}),
    .push_ready     (rd_push_ready),
    .push_retired   (rd_retired),
    .push_flush     (rd_push_flush),
    .pop_clk        (clk_mem),
    .pop_reset      (reset_mem),
    .pop_valid      (rd_pop_valid),
    .pop_data       (rd_pop_data),
    .pop_ahead      (mem_rd_valid),
    .pop            (rd_take),
    .pop_flush      (rd_pop_flush)
  );

  // Response FIFO
  hfu_async_fifo #(.WIDTH(ResponseWidth)) u_response_fifo (
    .scan_en        (scan_en),
    .push_clk       (clk_mem),
    .push_reset     (reset_mem),
    .push           (rsp_push),
    .push_data      (response_data),
    .push_ready     (rsp_push_ready),
    .push_retired   (rsp_push_retired),
    .push_flush     (rsp_push_flush),
    .pop_clk        (clk_core),
    .pop_reset      (reset_core),
    .pop_valid      (rsp_valid),
    .pop_data       ({rsp_tag, rsp_data, rsp_poison}),
    .pop_ahead      (1'b0),
    .pop            (rsp_pop),
    .pop_flush      (rsp_pop_flush)
  );

  // Write queue head
  // The head flops drive the pins directly. A take loads the entry behind
  // the head in the same cycle, and the FIFO entry is popped only when the
  // media takes it. The late take input reaches one clock gate instead of
  // the select of every head flop.
  assign wr_take = mem_wr_valid & mem_wr_take;
  assign wr_load = wr_take | ~mem_wr_valid;

  always_ff @(posedge clk_mem) begin
    if (wr_pop_flush) begin
      mem_wr_valid <= 1'b0;
    end else if (wr_load) begin
      mem_wr_valid <= wr_pop_valid;
    end
  end

  hfu_clock_gate u_write_head_gate (
    .clk_in      (clk_mem),
    .enable      (wr_load & wr_pop_valid),
    .test_enable (scan_en),
    .clk_out     (wr_head_clock)
  );

  always_ff @(posedge wr_head_clock) begin
    {mem_wr_addr, mem_wr_data, mem_wr_poison} <= wr_pop_data;
  end

  // Read queue head
  assign rd_take = mem_rd_valid & mem_rd_take;
  assign rd_load = rd_take | ~mem_rd_valid;

  always_ff @(posedge clk_mem) begin
    if (rd_pop_flush) begin
      mem_rd_valid <= 1'b0;
    end else if (rd_load) begin
      mem_rd_valid <= rd_pop_valid;
    end
  end

  hfu_clock_gate u_read_head_gate (
    .clk_in      (clk_mem),
    .enable      (rd_load & rd_pop_valid),
    .test_enable (scan_en),
    .clk_out     (rd_head_clock)
  );

  always_ff @(posedge rd_head_clock) begin
    {mem_rd_addr, mem_rd_tag} <= rd_pop_data;
  end

  // Register responses at the pins
  always_ff @(posedge clk_mem) begin
    if (reset_mem) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mem_rsp_valid;
    end
    response_data <= {mem_rsp_tag, mem_rsp_data, mem_rsp_poison};
  end

  // Track taken reads against a core reset
  // A core reset leaves the media side running. Reads already taken are
  // still answered, so they are counted and their responses dropped until
  // the count reaches zero, and the core issues no read meanwhile. The core
  // holds a drop request until the media side acknowledges it, so a reset
  // shorter than a clk_mem cycle is not missed.
  always_ff @(posedge clk_core) begin
    drop_request <= reset_core | (drop_request & ~drop_ack_at_core);
  end

  hfu_sync #(.WIDTH(1)) u_drop_request_sync (
    .clk (clk_mem),
    .d   (drop_request),
    .q   (drop_request_at_mem)
  );

  // Count the response first and add the take last, because the take
  // arrives late in the cycle.
  assign reads_answered = reads_outstanding - {9'd0, response_valid};

  always_ff @(posedge clk_mem) begin
    if (reset_mem) begin
      reads_outstanding <= 10'd0;
      dropping <= 1'b0;
      drop_ack <= 1'b0;
    end else begin
      if (rd_take) begin
        reads_outstanding <= reads_answered + 10'd1;
      end else begin
        reads_outstanding <= reads_answered;
      end
      dropping <= drop_request_at_mem | (dropping & (reads_outstanding != 10'd0));
      drop_ack <= drop_request_at_mem;
    end
  end

  // Drop responses that have nowhere to go
  assign response_drop = response_valid & (dropping | drop_request_at_mem | ~rsp_push_ready);
  assign rsp_push = response_valid & ~response_drop;

  // Return credits
  // Entries discarded by a flush of the response FIFO never retire, so
  // their credits are returned from the count of pending entries instead.
  always_comb begin
    credit_owed_next = credit_owed;
    if (mem_rsp_credit) begin
      credit_owed_next = credit_owed_next - 5'd1;
    end
    if (rsp_push_flush) begin
      credit_owed_next = credit_owed_next + {1'b0, response_pending};
    end else if (rsp_push_retired) begin
      credit_owed_next = credit_owed_next + 5'd1;
    end
    if (response_drop) begin
      credit_owed_next = credit_owed_next + 5'd1;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (reset_mem) begin
      response_pending <= 4'd0;
      credit_owed <= 5'd0;
      mem_rsp_credit <= 1'b0;
    end else begin
      if (rsp_push_flush) begin
        response_pending <= 4'd0;
      end else begin
        response_pending <= response_pending + {3'd0, rsp_push} - {3'd0, rsp_push_retired};
      end
      credit_owed <= credit_owed_next;
      mem_rsp_credit <= credit_owed_next != 5'd0;
    end
  end

  // Hold reads in the core
  hfu_sync #(.WIDTH(2)) u_dropping_sync (
    .clk (clk_core),
    .d   ({dropping, drop_ack}),
    .q   ({dropping_at_core, drop_ack_at_core})
  );

  assign read_hold = reset_core | drop_request | drop_ack_at_core | dropping_at_core;

  // Report the media side in reset
  assign mem_reset = wr_push_flush | rd_push_flush | rsp_pop_flush;

endmodule
