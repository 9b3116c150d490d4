// Two-bank write log

module hfu_log
  import hfu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 128,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic clk,
  input  logic reset,

  // Assembled lines, one offer per head
  input  logic [HEADS-1:0] line_valid,
  input  logic [HEADS-1:0][ENTRY_BITS-1:0] line_entry,
  input  logic [HEADS-1:0][DATA_BITS-1:0] line_data,
  input  logic [HEADS-1:0][MASK_BITS-1:0] line_mask,
  output logic [HEADS-1:0] line_grant,
  output logic [1:0][HEADS-1:0] line_bank_grant,
  output logic [1:0][DATA_BITS-1:0] line_bank_data,

  // Pre-images from the media
  input  logic pre_write_valid,
  input  logic [ENTRY_BITS-1:0] pre_write_entry,
  input  logic [DATA_BITS-1:0] pre_write_data,

  // Reads for merge, rollback and replay
  input  logic read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic read_grant,
  output logic [DATA_BITS-1:0] read_data,
  output logic [DATA_BITS-1:0] read_pre,
  output logic [MASK_BITS-1:0] read_mask
);

  localparam int BANKS = 2;
  localparam int HALF = DATA_BITS / 2;

  logic [BANKS-1:0][HEADS-1:0] bank_grant;
  logic [BANKS-1:0] read_bank_grant;
  logic read_bank_q;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_data;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_pre;
  logic [BANKS-1:0][MASK_BITS-1:0] bank_mask;

  // Map an entry to its row
  function automatic logic [ROW_BITS-1:0] row_of(input logic [ENTRY_BITS-1:0] entry);
    return ROW_BITS'(entry >> 1);
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [HEADS-1:0] request;
    logic [HEADS-1:0] grant;
    logic [1:0] last_q;
    logic line_write;
    logic [ROW_BITS-1:0] line_row;
    logic [DATA_BITS-1:0] write_data;
    logic [MASK_BITS-1:0] write_mask;
    logic pre_write;
    logic read;
    logic [ROW_BITS-1:0] read_row;
    logic [ROW_BITS-1:0] data_row;
    logic [ROW_BITS-1:0] pre_row;

    // Rotate the line port among the heads
    for (genvar h = 0; h < HEADS; h++) begin : g_request
      assign request[h] = line_valid[h] & (line_entry[h][0] == 1'(b));
    end

    assign bank_grant[b] = grant;
    assign line_bank_data[b] = write_data;

    always_comb begin
      logic [1:0] head;
      grant = '0;
      for (int step = HEADS; step >= 1; step--) begin
        head = last_q + 2'(step);
        if (request[head]) begin
          grant = '0;
          grant[head] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int h = 0; h < HEADS; h++) begin
        if (reset) begin
          last_q <= 2'd3;
        end else if (grant[h]) begin
          last_q <= 2'(h);
        end
      end
    end

    // Select the granted line
    always_comb begin
      line_row = '0;
      write_data = '0;
      write_mask = '0;
      for (int h = 0; h < HEADS; h++) begin
        if (grant[h]) begin
          line_row = row_of(line_entry[h]);
          write_data = line_data[h];
          write_mask = line_mask[h];
        end
      end
    end

    assign line_write = |grant;
    assign pre_write = pre_write_valid & (pre_write_entry[0] == 1'(b));

    // Give reads the cycles that no write needs
    assign read = read_valid & (read_entry[0] == 1'(b)) & !line_write & !pre_write;
    assign read_bank_grant[b] = read;
    assign read_row = row_of(read_entry);
    assign data_row = line_write ? line_row : read_row;
    assign pre_row = pre_write ? row_of(pre_write_entry) : read_row;

    // Line data
    hfu_sram_64x256 data_lo (
      .clk         (clk),
      .chip_enable (line_write | read),
      .write_enable(line_write),
      .address     (data_row),
      .write_data  (write_data[HALF-1:0]),
      .read_data   (bank_data[b][HALF-1:0])
    );

    hfu_sram_64x256 data_hi (
      .clk         (clk),
      .chip_enable (line_write | read),
      .write_enable(line_write),
      .address     (data_row),
      .write_data  (write_data[DATA_BITS-1:HALF]),
      .read_data   (bank_data[b][DATA_BITS-1:HALF])
    );

    // Pre-images
    hfu_sram_64x256 pre_lo (
      .clk         (clk),
      .chip_enable (pre_write | read),
      .write_enable(pre_write),
      .address     (pre_row),
      .write_data  (pre_write_data[HALF-1:0]),
      .read_data   (bank_pre[b][HALF-1:0])
    );

    hfu_sram_64x256 pre_hi (
      .clk         (clk),
      .chip_enable (pre_write | read),
      .write_enable(pre_write),
      .address     (pre_row),
      .write_data  (pre_write_data[DATA_BITS-1:HALF]),
      .read_data   (bank_pre[b][DATA_BITS-1:HALF])
    );

    // Byte masks
    hfu_rf_64x64 mask (
      .clk          (clk),
      .write_enable (line_write),
      .write_address(line_row),
      .write_data   (write_mask),
      .write_mask   ({MASK_BITS{1'b1}}),
      .read_enable  (read),
      .read_address (read_row),
      .read_data    (bank_mask[b])
    );
  end

  assign line_grant = bank_grant[0] | bank_grant[1];
  assign line_bank_grant = bank_grant;

  // Return the read one cycle later
  assign read_grant = |read_bank_grant;

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank_q <= read_bank_grant[1];
    end
  end

  assign read_data = bank_data[read_bank_q];
  assign read_pre = bank_pre[read_bank_q];
  assign read_mask = bank_mask[read_bank_q];

endmodule
