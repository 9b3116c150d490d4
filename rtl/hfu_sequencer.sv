// Failover sequencer

module hfu_sequencer (
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_reset,
  input  logic              phase_toggle,

  input  logic [3:0]        fence,
  output logic [3:0]        fence_release,

  input  logic [3:0][255:0] owned,
  input  logic [3:0][1:0]   policy,

  output logic [1:0]        drain_head,
  output logic [7:0]        drain_extent,
  input  logic              drain_busy,

  output logic              handover_strobe,
  output logic [7:0]        handover_extent,
  output logic              handover_valid,
  output logic [1:0]        handover_owner,
  output logic              error_strobe,
  output logic [3:0]        error_head,

  output logic [3:0]        failover_active,
  output logic              busy
);

  typedef enum logic [2:0] {
    Idle,
    Error,
    Scan,
    Drain,
    Handover,
    Finish
  } state_t;

  state_t      state;
  logic [1:0]  head;
  logic [7:0]  extent;
  logic [1:0]  survivor;
  logic        survivor_invalid;
  logic        survivor_fenced;
  logic        query_settled;
  logic [3:0]  done;
  logic [3:0]  pending;
  logic [1:0]  next_head;
  logic        extent_owned;
  logic        phase_sample;
  logic        phase_previous;
  logic [2:0]  settle;
  logic        paused;
  logic        launch;

  // Sample the clk_cfg phase
  // A strobe flop set in a cycle where the two samples agree is high for
  // the following core cycle, which ends on a clk_cfg edge, so clk_cfg
  // takes it exactly once. The phase is trusted only a few cycles after
  // either reset, because the toggle restarts with clk_cfg's reset.
  always_ff @(posedge clk) begin
    phase_sample <= phase_toggle;
    phase_previous <= phase_sample;
    if (reset || cfg_reset) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign paused = cfg_reset | (settle != 3'd0);
  assign launch = ~paused & (phase_sample == phase_previous);

  // Pick the lowest failed head not yet handled
  assign pending = fence & ~done;

  always_comb begin
    next_head = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (pending[h]) begin
        next_head = 2'(h);
      end
    end
  end

  assign extent_owned = owned[head][extent];
  assign survivor_fenced = fence[survivor];

  // Step through the failed head's extents
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      head <= 2'd0;
      extent <= 8'd0;
      survivor <= 2'd0;
      survivor_invalid <= 1'b0;
      query_settled <= 1'b0;
      done <= 4'd0;
      handover_strobe <= 1'b0;
      handover_extent <= 8'd0;
      handover_valid <= 1'b0;
      handover_owner <= 2'd0;
      error_strobe <= 1'b0;
      error_head <= 4'd0;
    end else begin
      handover_strobe <= 1'b0;
      error_strobe <= 1'b0;
      query_settled <= 1'b0;

      // Release the record once the head clears its fence
      for (int h = 0; h < 4; h++) begin
        if (!fence[h]) begin
          done[h] <= 1'b0;
        end
      end

      case (state)
        Idle: begin
          if (pending != 4'd0 && !paused) begin
            head <= next_head;
            survivor <= policy[next_head];
            survivor_invalid <= (policy[next_head] == next_head) | fence[policy[next_head]];
            extent <= 8'd0;
            state <= Error;
          end
        end

        // Report a survivor that cannot take the extents
        Error: begin
          if (!survivor_invalid) begin
            state <= Scan;
          end else if (launch) begin
            error_strobe <= 1'b1;
            error_head <= 4'b0001 << head;
            state <= Scan;
          end
        end

        Scan: begin
          if (!paused) begin
            if (extent_owned) begin
              state <= Drain;
            end else if (extent == 8'd255) begin
              state <= Finish;
            end else begin
              extent <= extent + 8'd1;
            end
          end
        end

        // Hold the query until the tracker has no entry on the extent
        // The answer lags the query by one cycle, so the first cycle's
        // answer belongs to the previous query and is skipped.
        Drain: begin
          query_settled <= 1'b1;
          if (query_settled && !drain_busy) begin
            state <= Handover;
          end
        end

        // Launch the handover in the right phase
        // Ownership is checked again because a register write or a
        // configuration reset may have moved the extent during the drain.
        Handover: begin
          if (!extent_owned) begin
            state <= Scan;
          end else if (launch) begin
            handover_strobe <= 1'b1;
            handover_extent <= extent;
            // An extent that no head can take is written as unowned (zero).
            handover_valid <= ~survivor_invalid & ~survivor_fenced;
            handover_owner <= (~survivor_invalid & ~survivor_fenced) ? survivor : 2'd0;
            if (!survivor_invalid && survivor_fenced) begin
              error_strobe <= 1'b1;
              error_head <= 4'b0001 << head;
            end
            if (extent == 8'd255) begin
              state <= Finish;
            end else begin
              extent <= extent + 8'd1;
              state <= Scan;
            end
          end
        end

        Finish: begin
          done[head] <= 1'b1;
          state <= Idle;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Drive the drain query and status
  assign drain_head = head;
  assign drain_extent = extent;
  assign fence_release = done;
  assign failover_active = pending;
  assign busy = state != Idle;

endmodule
