// Partial write merge

module hfu_merge
  import hfu_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  input  logic [DATA_BITS-1:0] pre,
  input  logic [MASK_BITS-1:0] mask,
  input  logic rollback,
  output logic [DATA_BITS-1:0] line
);

  // Take each enabled byte from the write and the rest from the pre-image
  for (genvar i = 0; i < MASK_BITS; i++) begin : g_byte
    assign line[8*i +: 8] = (mask[i] && !rollback) ? data[8*i +: 8] : pre[8*i +: 8];
  end

endmodule
