// Write hazard tracker

module hfu_hazard #(
  parameter int TRACKER_DEPTH = 128,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic                          clk_core,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [3:0]                    search_valid,
  input  logic [3:0]                    search_new,
  input  logic [3:0]                    search_write,
  input  logic [3:0][29:0]              search_line,
  input  logic [3:0]                    search_ready,
  output logic [3:0]                    hit,
  output logic [3:0]                    grant,
  output logic [3:0][ENTRY_BITS-1:0]    grant_entry,

  input  logic [TRACKER_DEPTH-1:0]      entry_release,
  input  logic [1:0]                    drain_head,
  input  logic [7:0]                    drain_extent,
  output logic                          drain_busy,
  output logic [TRACKER_DEPTH-1:0]      entry_valid
);

  localparam int POOL_SIZE = TRACKER_DEPTH / 4;
  localparam int POOL_BITS = $clog2(POOL_SIZE);

  logic [TRACKER_DEPTH-1:0] valid_q;
  logic [29:0]              line_q [TRACKER_DEPTH];
  logic [3:0][TRACKER_DEPTH-1:0] entry_match;
  logic [3:0]               entry_hit;
  logic [3:0][3:0]          older;
  logic [3:0][3:0]          age_q;
  logic [3:0][3:0]          same_line;
  logic [3:0]               cycle_hit;
  logic [3:0][POOL_SIZE-1:0] pool_free;
  logic [3:0][POOL_SIZE-1:0] first_free;
  logic [3:0][POOL_BITS-1:0] first_index;
  logic [3:0]               pool_any;
  logic [TRACKER_DEPTH-1:0] line_load;
  logic [TRACKER_DEPTH-1:0] allocate;
  logic [POOL_SIZE-1:0]     drain_valid;
  logic [POOL_SIZE-1:0][7:0] drain_line_extent;
  logic [POOL_SIZE-1:0]     drain_match;
  logic                     drain_busy_q;

  // Compare every entry
  for (genvar h = 0; h < 4; h++) begin : g_port
    for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
      assign entry_match[h][e] = valid_q[e] & (line_q[e] == search_line[h]);
    end
    assign entry_hit[h] = |entry_match[h];
  end

  // Order requests in C1 by age
  // Requests that enter C1 together are ordered by head number.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 4; h++) begin
        if (g == h) begin
          older[g][h] = 1'b0;
        end else if (search_new[g] && search_new[h]) begin
          older[g][h] = g < h;
        end else if (search_new[h]) begin
          older[g][h] = 1'b1;
        end else if (search_new[g]) begin
          older[g][h] = 1'b0;
        end else begin
          older[g][h] = age_q[g][h];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      age_q <= '0;
    end else begin
      age_q <= older;
    end
  end

  // Compare against older writes in C1
  // A younger request waits for an older same-line write whether or not
  // that write is granted, so no port waits for another port's grant.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 4; h++) begin
        same_line[g][h] = search_line[g] == search_line[h];
      end
    end
    for (int h = 0; h < 4; h++) begin
      cycle_hit[h] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (g != h) begin
          cycle_hit[h] = cycle_hit[h] | (older[g][h] & search_valid[g] & search_write[g] & same_line[g][h]);
        end
      end
    end
  end

  assign hit = search_valid & (entry_hit | cycle_hit);

  // Pick the lowest free entry of each pool
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pool_free[h] = ~valid_q[h*POOL_SIZE +: POOL_SIZE];
      first_free[h] = pool_free[h] & (~pool_free[h] + 1'b1);
      first_index[h] = '0;
      for (int i = POOL_SIZE - 1; i >= 0; i--) begin
        if (pool_free[h][i]) begin
          first_index[h] = POOL_BITS'(i);
        end
      end
      pool_any[h] = |pool_free[h];
      grant_entry[h] = ENTRY_BITS'(h * POOL_SIZE) + ENTRY_BITS'(first_index[h]);
    end
  end

  assign grant = search_valid & search_ready & ~hit & (~search_write | pool_any);

  // Allocate and release entries
  // The free entry's line is written every cycle a write waits for it, so
  // only the valid bit depends on the grant.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < POOL_SIZE; i++) begin
        line_load[h*POOL_SIZE + i] = search_valid[h] & search_write[h] & first_free[h][i];
        allocate[h*POOL_SIZE + i] = grant[h] & search_write[h] & first_free[h][i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~entry_release) | allocate;
    end
  end

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_line
    localparam int OWNER = e / POOL_SIZE;
    logic        line_clock;
    logic [29:0] line_value;

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (line_load[e]),
      .test_enable (scan_en),
      .clk_out     (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_value <= search_line[OWNER];
    end

    assign line_q[e] = line_value;
  end

  // Answer the drain query
  // Only the asking head's pool holds its writes, so the pool is selected
  // first and one extent compare serves each place in the pools.
  always_comb begin
    for (int i = 0; i < POOL_SIZE; i++) begin
      drain_valid[i] = 1'b0;
      drain_line_extent[i] = '0;
      for (int h = 0; h < 4; h++) begin
        if (drain_head == 2'(h)) begin
          drain_valid[i] = valid_q[h*POOL_SIZE + i];
          drain_line_extent[i] = line_q[h*POOL_SIZE + i][29:22];
        end
      end
      drain_match[i] = drain_valid[i] & (drain_line_extent[i] == drain_extent);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      drain_busy_q <= 1'b0;
    end else begin
      drain_busy_q <= |drain_match;
    end
  end

  assign drain_busy = drain_busy_q;
  assign entry_valid = valid_q;

  // Check release and allocation
  always_ff @(posedge clk_core) begin
    if (!reset) begin
      release_of_free_entry: assert ((entry_release & ~valid_q) == '0);
    end
  end

endmodule
