// Synchronizer with random latency for simulation

module hfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] former;
  realtime changed [WIDTH];
  realtime skew;
  int unsigned state;

  // Seed each instance from the run's seed and its own path, so that the instances draw apart
  initial begin
    int unsigned seed;
    string path;
    if (!$value$plusargs("sync_seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("sync_skew_ns=%f", skew)) begin
      skew = 0.9;
    end
    path = $sformatf("%m");
    state = seed * 32'h9E37_79B9 + 32'd1;
    for (int i = 0; i < path.len(); i++) begin
      state = state * 32'd33 + 32'(path[i]);
    end
    if (state == 0) begin
      state = 32'd1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = 0;
    end
  end

  // Record when each bit last changed and what it held before
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last[i]) begin
        former[i] = last[i];
        last[i] = d[i];
        changed[i] = $realtime;
      end
    end
  end

  // Sample each bit at its own random instant up to the skew before the edge
  // A change that comes within that instant is seen one destination cycle late, and each bit of a bus
  // draws alone. The skew stays below the period of the faster clock, as the crossing constraints
  // require of the wires, so that a Gray pointer still moves one step at a time.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      realtime instant;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      instant = skew * (state % 1024) / 1024.0;
      first[i] <= ($realtime - changed[i] < instant) ? former[i] : d[i];
    end
    q <= first;
  end

endmodule
