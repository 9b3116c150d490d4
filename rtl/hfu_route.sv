// Media response routing

module hfu_route
  import hfu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 128,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic mem_reset,
  input  logic [HEADS-1:0] fence,
  input  logic [HEADS-1:0][READ_TAGS-1:0] fenced_reads,
  input  logic [HEADS-1:0][READ_TAGS-1:0] reserved_reads,

  // Response head of the media queue
  input  logic rsp_valid,
  input  logic [MEDIA_TAG_BITS-1:0] rsp_tag,
  input  logic [DATA_BITS-1:0] rsp_data,
  input  logic rsp_poison,
  output logic rsp_pop,

  // Read-tag lookup
  output logic [HEADS-1:0] lookup_valid,
  output logic [HEADS-1:0][READ_INDEX_BITS-1:0] lookup_index,
  input  logic [HEADS-1:0][TAG_BITS-1:0] lookup_tag,

  // Reads discarded for a stalled head, to be replayed
  output logic [HEADS-1:0] replay_valid,

  // DRS queues of the heads
  input  logic [HEADS-1:0] drs_space,
  input  logic [HEADS-1:0] drs_stalled,
  output logic [HEADS-1:0] drs_claim,
  output logic [HEADS-1:0] drs_push,
  output logic [HEADS-1:0] drs_push_reserved,
  output logic [HEADS-1:0][TAG_BITS-1:0] drs_tag,
  output logic [DATA_BITS-1:0] drs_data,
  output logic drs_poison,

  // Pre-images to the write log
  output logic pre_valid,
  output logic [ENTRY_BITS-1:0] pre_entry,
  output logic [TRACKER_DEPTH-1:0] pre_select,
  output logic [DATA_BITS-1:0] pre_data,
  output logic pre_poison
);

  logic is_pre;
  logic [1:0] head;
  logic [READ_INDEX_BITS-1:0] index;
  logic discard;
  logic reserved;
  logic room;
  logic deliver;
  logic stall_drop;
  logic stage_valid_q;
  logic stage_pre_q;
  logic stage_discard_q;
  logic stage_reserved_q;
  logic [1:0] stage_head_q;
  logic [ENTRY_BITS-1:0] stage_entry_q;
  logic [TRACKER_DEPTH-1:0] stage_select_q;
  logic stage_poison_q;
  logic [DATA_BITS-1:0] stage_data_q;
  logic [HEADS-1:0] head_busy;
  logic data_clock;

  // Decode the media tag
  assign is_pre = rsp_tag[MEDIA_TAG_BITS-1];
  assign head = rsp_tag[READ_INDEX_BITS +: 2];
  assign index = rsp_tag[READ_INDEX_BITS-1:0];
  assign discard = !is_pre & (fence[head] | fenced_reads[head][index]);
  assign reserved = !is_pre & reserved_reads[head][index];

  // Pop a response when its destination can take it
  // A read response waits for room in its head's DRS queue while that queue
  // keeps sending. Once the head has been stalled for four cycles the
  // response is dropped and its read is replayed into a reserved line, so
  // one host cannot hold the shared path. A replayed read's response goes
  // straight to its reserved line. Pre-images and a fenced head's responses
  // never wait.
  for (genvar h = 0; h < HEADS; h++) begin : g_busy
    assign head_busy[h] = stage_valid_q & !stage_pre_q & !stage_discard_q & (stage_head_q == 2'(h));
  end

  assign room = drs_space[head] & !head_busy[head];
  assign deliver = !is_pre & !discard & (reserved | room);
  assign stall_drop = !is_pre & !discard & !reserved & !room & drs_stalled[head];
  assign rsp_pop = rsp_valid & !mem_reset & (is_pre | discard | deliver | stall_drop);

  for (genvar h = 0; h < HEADS; h++) begin : g_lookup
    assign lookup_valid[h] = rsp_pop & !is_pre & !stall_drop & (head == 2'(h));
    assign lookup_index[h] = index;
    assign replay_valid[h] = rsp_pop & stall_drop & (head == 2'(h));
    assign drs_claim[h] = rsp_pop & deliver & !reserved & (head == 2'(h));
  end

  // Hold the response for one cycle while its tag is looked up
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= rsp_pop;
    end
    if (rsp_pop) begin
      stage_pre_q <= is_pre;
      stage_discard_q <= discard | stall_drop;
      stage_reserved_q <= reserved;
      stage_head_q <= head;
      stage_entry_q <= rsp_tag[ENTRY_BITS-1:0];
      stage_poison_q <= rsp_poison;
    end
  end

  // Decode the pre-image entry ahead, which keeps the decode out of the
  // entry state that the response updates
  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      for (int e = 0; e < TRACKER_DEPTH; e++) begin
        stage_select_q[e] <= is_pre && rsp_tag[ENTRY_BITS-1:0] == ENTRY_BITS'(e);
      end
    end
  end

  hfu_clock_gate u_data_gate (
    .clk_in     (clk),
    .enable     (rsp_pop),
    .test_enable(scan_en),
    .clk_out    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    stage_data_q <= rsp_data;
  end

  // Deliver read data
  for (genvar h = 0; h < HEADS; h++) begin : g_drs
    assign drs_push[h] = head_busy[h];
    assign drs_push_reserved[h] = head_busy[h] & stage_reserved_q;
    assign drs_tag[h] = lookup_tag[h];
  end

  assign drs_data = stage_data_q;
  assign drs_poison = stage_poison_q;

  // Deliver pre-images
  // A pre-image still in the stage when the memory domain resets is dropped,
  // because its read is issued again.
  assign pre_valid = stage_valid_q & stage_pre_q & !mem_reset;
  assign pre_entry = stage_entry_q;
  assign pre_select = stage_select_q;
  assign pre_data = stage_data_q;
  assign pre_poison = stage_poison_q;

endmodule
