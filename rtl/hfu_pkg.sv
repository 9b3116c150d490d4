// Host failover unit package

package hfu_pkg;

  // Sizes
  localparam int HEADS = 4;
  localparam int LINE_BITS = 30;
  localparam int EXTENT_BITS = 8;
  localparam int EXTENTS = 256;
  localparam int TAG_BITS = 16;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int DATA_BITS = 512;
  localparam int MASK_BITS = 64;

  // Log rows, read tags and queues
  localparam int ROW_BITS = 6;
  localparam int NDR_DEPTH = 32;
  localparam int READ_TAGS = 128;
  localparam int READ_INDEX_BITS = 7;
  localparam int MEDIA_TAG_BITS = 10;

  // Request opcodes
  localparam logic [3:0] REQ_MEM_RD = 4'h1;
  localparam logic [3:0] REQ_MEM_RD_DATA = 4'h2;
  localparam logic [3:0] RWD_MEM_WR = 4'h1;
  localparam logic [3:0] RWD_MEM_WR_PTL = 4'h2;

  // Response opcodes
  localparam logic [2:0] NDR_CMP = 3'h0;
  localparam logic [2:0] NDR_ERROR = 3'h7;

endpackage
