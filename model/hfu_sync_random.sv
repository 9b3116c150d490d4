// Synchronizer with random latency

// Simulation compiles this file in place of rtl/hfu_sync.sv, and synthesis
// never reads it. Each change of an input bit reaches the first flop after
// its own random wire delay, below +sync_skew_ps=N (500 ps unless given), so
// every bit independently takes two or three destination cycles. The delay
// stays below the shortest source period, because the crossing constraints
// bound the skew of a pointer bus to one period, and two successive changes
// of a Gray pointer therefore never arrive in the wrong order. The delays are
// drawn from a generator seeded by +sync_seed=N and the instance path, so a
// run repeats for one seed and the instances differ.
module hfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] first;

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;

    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Delay each bit on its own wire
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    logic [31:0] state;
    int          skew_ps;
    int          delay_ps;

    // Seed from the plusarg and the path of this bit
    initial begin
      int    seed;
      string path;

      if (!$value$plusargs("sync_seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("sync_skew_ps=%d", skew_ps) || skew_ps < 1) begin
        skew_ps = 500;
      end
      path = $sformatf("%m");
      state = 32'(seed) ^ 32'h9e37_79b9;
      for (int c = 0; c < path.len(); c++) begin
        state = (state ^ 32'(path[c])) * 32'h0100_0193;
      end
      if (state == 32'd0) begin
        state = 32'h1;
      end
    end

    always @(d[i]) begin
      state = next_state(state);
      delay_ps = int'(state % 32'(skew_ps));
      arrived[i] <= #(delay_ps * 1ps) d[i];
    end
  end

  // Sample, then resolve
  always_ff @(posedge clk) begin
    first <= arrived;
    q <= first;
  end

endmodule
