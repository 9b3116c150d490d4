// Host failover unit top

module hfu
  import hfu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  // Head 0
  input  logic h0_req_valid,
  output logic h0_req_ready,
  input  logic [3:0] h0_req_opcode,
  input  logic [15:0] h0_req_tag,
  input  logic [29:0] h0_req_addr,
  input  logic h0_rwd_valid,
  output logic h0_rwd_ready,
  input  logic [3:0] h0_rwd_opcode,
  input  logic [15:0] h0_rwd_tag,
  input  logic [29:0] h0_rwd_addr,
  input  logic [255:0] h0_rwd_data,
  input  logic [31:0] h0_rwd_be,
  input  logic h0_rwd_poison,
  input  logic h0_rwd_last,
  output logic h0_ndr_valid,
  input  logic h0_ndr_ready,
  output logic [2:0] h0_ndr_opcode,
  output logic [15:0] h0_ndr_tag,
  output logic h0_drs_valid,
  input  logic h0_drs_ready,
  output logic [15:0] h0_drs_tag,
  output logic [255:0] h0_drs_data,
  output logic h0_drs_poison,
  output logic h0_drs_last,
  input  logic h0_link_down,

  // Head 1
  input  logic h1_req_valid,
  output logic h1_req_ready,
  input  logic [3:0] h1_req_opcode,
  input  logic [15:0] h1_req_tag,
  input  logic [29:0] h1_req_addr,
  input  logic h1_rwd_valid,
  output logic h1_rwd_ready,
  input  logic [3:0] h1_rwd_opcode,
  input  logic [15:0] h1_rwd_tag,
  input  logic [29:0] h1_rwd_addr,
  input  logic [255:0] h1_rwd_data,
  input  logic [31:0] h1_rwd_be,
  input  logic h1_rwd_poison,
  input  logic h1_rwd_last,
  output logic h1_ndr_valid,
  input  logic h1_ndr_ready,
  output logic [2:0] h1_ndr_opcode,
  output logic [15:0] h1_ndr_tag,
  output logic h1_drs_valid,
  input  logic h1_drs_ready,
  output logic [15:0] h1_drs_tag,
  output logic [255:0] h1_drs_data,
  output logic h1_drs_poison,
  output logic h1_drs_last,
  input  logic h1_link_down,

  // Head 2
  input  logic h2_req_valid,
  output logic h2_req_ready,
  input  logic [3:0] h2_req_opcode,
  input  logic [15:0] h2_req_tag,
  input  logic [29:0] h2_req_addr,
  input  logic h2_rwd_valid,
  output logic h2_rwd_ready,
  input  logic [3:0] h2_rwd_opcode,
  input  logic [15:0] h2_rwd_tag,
  input  logic [29:0] h2_rwd_addr,
  input  logic [255:0] h2_rwd_data,
  input  logic [31:0] h2_rwd_be,
  input  logic h2_rwd_poison,
  input  logic h2_rwd_last,
  output logic h2_ndr_valid,
  input  logic h2_ndr_ready,
  output logic [2:0] h2_ndr_opcode,
  output logic [15:0] h2_ndr_tag,
  output logic h2_drs_valid,
  input  logic h2_drs_ready,
  output logic [15:0] h2_drs_tag,
  output logic [255:0] h2_drs_data,
  output logic h2_drs_poison,
  output logic h2_drs_last,
  input  logic h2_link_down,

  // Head 3
  input  logic h3_req_valid,
  output logic h3_req_ready,
  input  logic [3:0] h3_req_opcode,
  input  logic [15:0] h3_req_tag,
  input  logic [29:0] h3_req_addr,
  input  logic h3_rwd_valid,
  output logic h3_rwd_ready,
  input  logic [3:0] h3_rwd_opcode,
  input  logic [15:0] h3_rwd_tag,
  input  logic [29:0] h3_rwd_addr,
  input  logic [255:0] h3_rwd_data,
  input  logic [31:0] h3_rwd_be,
  input  logic h3_rwd_poison,
  input  logic h3_rwd_last,
  output logic h3_ndr_valid,
  input  logic h3_ndr_ready,
  output logic [2:0] h3_ndr_opcode,
  output logic [15:0] h3_ndr_tag,
  output logic h3_drs_valid,
  input  logic h3_drs_ready,
  output logic [15:0] h3_drs_tag,
  output logic [255:0] h3_drs_data,
  output logic h3_drs_poison,
  output logic h3_drs_last,
  input  logic h3_link_down,
  // Media port
  output logic mem_wr_valid,
  output logic [29:0] mem_wr_addr,
  output logic [511:0] mem_wr_data,
  output logic mem_wr_poison,
  input  logic mem_wr_take,
  output logic mem_rd_valid,
  output logic [29:0] mem_rd_addr,
  output logic [9:0] mem_rd_tag,
  input  logic mem_rd_take,
  input  logic mem_rsp_valid,
  input  logic [9:0] mem_rsp_tag,
  input  logic [511:0] mem_rsp_data,
  input  logic mem_rsp_poison,
  output logic mem_rsp_credit,

  // Register port
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  output logic [1:0] cfg_bresp,
  input  logic cfg_arvalid,
  output logic cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic cfg_rvalid,
  input  logic cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,

  // Clocks, resets and test
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_mem,
  input  logic clk_tst,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_mem_n,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam int D = TRACKER_DEPTH;
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH);

  // Clock selection
  logic core_clk;
  logic cfg_clk;
  logic mem_clk;

  hfu_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (clk_tst),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  hfu_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (clk_tst),
    .test_mode(test_mode),
    .clk_out  (cfg_clk)
  );

  hfu_clock_mux u_mem_clock_mux (
    .clk_func (clk_mem),
    .clk_test (clk_tst),
    .test_mode(test_mode),
    .clk_out  (mem_clk)
  );

  // Reset synchronizers
  logic core_reset;
  logic cfg_reset;
  logic mem_domain_reset;

  hfu_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  hfu_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (rst_cfg_n),
    .test_mode(test_mode),
    .reset    (cfg_reset)
  );

  hfu_reset_sync u_mem_reset_sync (
    .clk      (mem_clk),
    .rst_n    (rst_mem_n),
    .test_mode(test_mode),
    .reset    (mem_domain_reset)
  );

  // Scan chains are stitched by the layout flow after placement, which replaces this tie-off.
  assign scan_out = '0;

  // Head pins as arrays
  logic [3:0] pin_req_valid;
  logic [3:0][3:0] pin_req_opcode;
  logic [3:0][15:0] pin_req_tag;
  logic [3:0][29:0] pin_req_addr;
  logic [3:0] pin_rwd_valid;
  logic [3:0][3:0] pin_rwd_opcode;
  logic [3:0][15:0] pin_rwd_tag;
  logic [3:0][29:0] pin_rwd_addr;
  logic [3:0][255:0] pin_rwd_data;
  logic [3:0][31:0] pin_rwd_be;
  logic [3:0] pin_rwd_poison;
  logic [3:0] pin_rwd_last;
  logic [3:0] pin_ndr_ready;
  logic [3:0] pin_drs_ready;
  logic [3:0] pin_link_down;
  logic [3:0] pin_req_ready;
  logic [3:0] pin_rwd_ready;
  logic [3:0] pin_ndr_valid;
  logic [3:0][2:0] pin_ndr_opcode;
  logic [3:0][15:0] pin_ndr_tag;
  logic [3:0] pin_drs_valid;
  logic [3:0][15:0] pin_drs_tag;
  logic [3:0][255:0] pin_drs_data;
  logic [3:0] pin_drs_poison;
  logic [3:0] pin_drs_last;

  assign pin_req_valid = {h3_req_valid, h2_req_valid, h1_req_valid, h0_req_valid};
  assign pin_req_opcode = {h3_req_opcode, h2_req_opcode, h1_req_opcode, h0_req_opcode};
  assign pin_req_tag = {h3_req_tag, h2_req_tag, h1_req_tag, h0_req_tag};
  assign pin_req_addr = {h3_req_addr, h2_req_addr, h1_req_addr, h0_req_addr};
  assign pin_rwd_valid = {h3_rwd_valid, h2_rwd_valid, h1_rwd_valid, h0_rwd_valid};
  assign pin_rwd_opcode = {h3_rwd_opcode, h2_rwd_opcode, h1_rwd_opcode, h0_rwd_opcode};
  assign pin_rwd_tag = {h3_rwd_tag, h2_rwd_tag, h1_rwd_tag, h0_rwd_tag};
  assign pin_rwd_addr = {h3_rwd_addr, h2_rwd_addr, h1_rwd_addr, h0_rwd_addr};
  assign pin_rwd_data = {h3_rwd_data, h2_rwd_data, h1_rwd_data, h0_rwd_data};
  assign pin_rwd_be = {h3_rwd_be, h2_rwd_be, h1_rwd_be, h0_rwd_be};
  assign pin_rwd_poison = {h3_rwd_poison, h2_rwd_poison, h1_rwd_poison, h0_rwd_poison};
  assign pin_rwd_last = {h3_rwd_last, h2_rwd_last, h1_rwd_last, h0_rwd_last};
  assign pin_ndr_ready = {h3_ndr_ready, h2_ndr_ready, h1_ndr_ready, h0_ndr_ready};
  assign pin_drs_ready = {h3_drs_ready, h2_drs_ready, h1_drs_ready, h0_drs_ready};
  assign pin_link_down = {h3_link_down, h2_link_down, h1_link_down, h0_link_down};

  assign h0_req_ready = pin_req_ready[0];
  assign h1_req_ready = pin_req_ready[1];
  assign h2_req_ready = pin_req_ready[2];
  assign h3_req_ready = pin_req_ready[3];
  assign h0_rwd_ready = pin_rwd_ready[0];
  assign h1_rwd_ready = pin_rwd_ready[1];
  assign h2_rwd_ready = pin_rwd_ready[2];
  assign h3_rwd_ready = pin_rwd_ready[3];
  assign h0_ndr_valid = pin_ndr_valid[0];
  assign h1_ndr_valid = pin_ndr_valid[1];
  assign h2_ndr_valid = pin_ndr_valid[2];
  assign h3_ndr_valid = pin_ndr_valid[3];
  assign h0_ndr_opcode = pin_ndr_opcode[0];
  assign h1_ndr_opcode = pin_ndr_opcode[1];
  assign h2_ndr_opcode = pin_ndr_opcode[2];
  assign h3_ndr_opcode = pin_ndr_opcode[3];
  assign h0_ndr_tag = pin_ndr_tag[0];
  assign h1_ndr_tag = pin_ndr_tag[1];
  assign h2_ndr_tag = pin_ndr_tag[2];
  assign h3_ndr_tag = pin_ndr_tag[3];
  assign h0_drs_valid = pin_drs_valid[0];
  assign h1_drs_valid = pin_drs_valid[1];
  assign h2_drs_valid = pin_drs_valid[2];
  assign h3_drs_valid = pin_drs_valid[3];
  assign h0_drs_tag = pin_drs_tag[0];
  assign h1_drs_tag = pin_drs_tag[1];
  assign h2_drs_tag = pin_drs_tag[2];
  assign h3_drs_tag = pin_drs_tag[3];
  assign h0_drs_data = pin_drs_data[0];
  assign h1_drs_data = pin_drs_data[1];
  assign h2_drs_data = pin_drs_data[2];
  assign h3_drs_data = pin_drs_data[3];
  assign h0_drs_poison = pin_drs_poison[0];
  assign h1_drs_poison = pin_drs_poison[1];
  assign h2_drs_poison = pin_drs_poison[2];
  assign h3_drs_poison = pin_drs_poison[3];
  assign h0_drs_last = pin_drs_last[0];
  assign h1_drs_last = pin_drs_last[1];
  assign h2_drs_last = pin_drs_last[2];
  assign h3_drs_last = pin_drs_last[3];
  // Registers and ownership
  logic [HEADS-1:0][EXTENTS-1:0] owned;
  logic [HEADS-1:0][1:0] policy;
  logic phase_toggle;
  logic handover_strobe;
  logic [EXTENT_BITS-1:0] handover_extent;
  logic handover_valid;
  logic [1:0] handover_owner;
  logic error_strobe;
  logic [HEADS-1:0] error_head;
  logic [HEADS-1:0] failover_active;
  logic sequencer_busy;
  logic [HEADS-1:0] fence;
  logic [HEADS-1:0] fence_release;
  logic [HEADS-1:0][READ_TAGS-1:0] fenced_reads;
  logic [HEADS-1:0][READ_TAGS-1:0] reserved_reads;

  hfu_regs #(
    .TRACKER_DEPTH(TRACKER_DEPTH),
    .NDR_DEPTH    (NDR_DEPTH)
  ) u_regs (
    .clk            (cfg_clk),
    .reset          (cfg_reset),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .owned          (owned),
    .policy         (policy),
    .phase_toggle   (phase_toggle),
    .handover_strobe(handover_strobe),
    .handover_extent(handover_extent),
    .handover_valid (handover_valid),
    .handover_owner (handover_owner),
    .error_strobe   (error_strobe),
    .error_head     (error_head),
    .status_fence   (fence),
    .status_failover(failover_active),
    .status_busy    (sequencer_busy)
  );

  // Failover sequencer
  logic [1:0] drain_head;
  logic [EXTENT_BITS-1:0] drain_extent;
  logic drain_busy;

  hfu_sequencer u_sequencer (
    .clk            (core_clk),
    .reset          (core_reset),
    .cfg_reset      (cfg_reset),
    .phase_toggle   (phase_toggle),
    .fence          (fence),
    .fence_release  (fence_release),
    .owned          (owned),
    .policy         (policy),
    .drain_head     (drain_head),
    .drain_extent   (drain_extent),
    .drain_busy     (drain_busy),
    .handover_strobe(handover_strobe),
    .handover_extent(handover_extent),
    .handover_valid (handover_valid),
    .handover_owner (handover_owner),
    .error_strobe   (error_strobe),
    .error_head     (error_head),
    .failover_active(failover_active),
    .busy           (sequencer_busy)
  );

  // Head slices and their read tags
  logic [HEADS-1:0] search_valid;
  logic [HEADS-1:0] search_new;
  logic [HEADS-1:0] search_write;
  logic [HEADS-1:0][LINE_BITS-1:0] search_line;
  logic [HEADS-1:0] search_ready;
  logic [HEADS-1:0] hit;
  logic [HEADS-1:0] grant;
  logic [HEADS-1:0][ENTRY_BITS-1:0] grant_entry;

  logic [HEADS-1:0] rd_admit;
  logic [HEADS-1:0][TAG_BITS-1:0] rd_tag;
  logic [HEADS-1:0][LINE_BITS-1:0] rd_line;
  logic [HEADS-1:0] rd_space;

  logic [HEADS-1:0] wr_admit;
  logic [HEADS-1:0][ENTRY_BITS-1:0] wr_entry;
  logic [HEADS-1:0][TAG_BITS-1:0] wr_tag;
  logic [HEADS-1:0][LINE_BITS-1:0] wr_line;
  logic [HEADS-1:0] wr_partial;
  logic [HEADS-1:0] beat_valid;
  logic [HEADS-1:0][ENTRY_BITS-1:0] beat_entry;
  logic [HEADS-1:0] beat_last;
  logic [HEADS-1:0][BEAT_BITS-1:0] beat_data;
  logic [HEADS-1:0][BEAT_BYTES-1:0] beat_be;
  logic [HEADS-1:0] beat_poison;
  logic [HEADS-1:0] line_space;
  logic [HEADS-1:0] hazard_ready;

  logic [HEADS-1:0] cmp_push;
  logic [HEADS-1:0][TAG_BITS-1:0] cmp_tag;
  logic [HEADS-1:0] ndr_unreserve;

  logic [HEADS-1:0] drs_push;
  logic [HEADS-1:0][TAG_BITS-1:0] drs_tag;
  logic [DATA_BITS-1:0] drs_data;
  logic drs_poison;
  logic [HEADS-1:0] drs_space;
  logic [HEADS-1:0] drs_stalled;
  logic [HEADS-1:0] drs_claim;
  logic [HEADS-1:0] drs_push_reserved;
  logic [HEADS-1:0] drs_reserve_request;
  logic [HEADS-1:0] drs_reserve_grant;
  logic [HEADS-1:0] replay_valid;

  logic [HEADS-1:0] read_valid;
  logic [HEADS-1:0][READ_INDEX_BITS-1:0] read_index;
  logic [HEADS-1:0][LINE_BITS-1:0] read_line;
  logic [HEADS-1:0] read_take;
  logic [HEADS-1:0] lookup_valid;
  logic [HEADS-1:0][READ_INDEX_BITS-1:0] lookup_index;
  logic [HEADS-1:0][TAG_BITS-1:0] lookup_tag;

  logic mem_reset;
  logic read_hold;

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    hfu_head #(
      .HEAD         (h),
      .TRACKER_DEPTH(TRACKER_DEPTH)
    ) u_head (
      .clk_core     (core_clk),
      .reset        (core_reset),
      .mem_reset    (mem_reset),
      .scan_en      (scan_en),
      .req_valid    (pin_req_valid[h]),
      .req_ready    (pin_req_ready[h]),
      .req_opcode   (pin_req_opcode[h]),
      .req_tag      (pin_req_tag[h]),
      .req_addr     (pin_req_addr[h]),
      .rwd_valid    (pin_rwd_valid[h]),
      .rwd_ready    (pin_rwd_ready[h]),
      .rwd_opcode   (pin_rwd_opcode[h]),
      .rwd_tag      (pin_rwd_tag[h]),
      .rwd_addr     (pin_rwd_addr[h]),
      .rwd_data     (pin_rwd_data[h]),
      .rwd_be       (pin_rwd_be[h]),
      .rwd_poison   (pin_rwd_poison[h]),
      .rwd_last     (pin_rwd_last[h]),
      .ndr_valid    (pin_ndr_valid[h]),
      .ndr_ready    (pin_ndr_ready[h]),
      .ndr_opcode   (pin_ndr_opcode[h]),
      .ndr_tag      (pin_ndr_tag[h]),
      .drs_valid    (pin_drs_valid[h]),
      .drs_ready    (pin_drs_ready[h]),
      .drs_tag      (pin_drs_tag[h]),
      .drs_data     (pin_drs_data[h]),
      .drs_poison   (pin_drs_poison[h]),
      .drs_last     (pin_drs_last[h]),
      .link_down    (pin_link_down[h]),
      .owned        (owned[h]),
      .fence        (fence[h]),
      .fence_release(fence_release[h]),
      .search_valid (search_valid[h]),
      .search_new   (search_new[h]),
      .search_write (search_write[h]),
      .search_line  (search_line[h]),
      .search_ready (search_ready[h]),
      .hit          (hit[h]),
      .grant        (grant[h]),
      .grant_entry  (grant_entry[h]),
      .rd_admit     (rd_admit[h]),
      .rd_tag       (rd_tag[h]),
      .rd_line      (rd_line[h]),
      .rd_space     (rd_space[h]),
      .wr_admit     (wr_admit[h]),
      .wr_entry     (wr_entry[h]),
      .wr_tag       (wr_tag[h]),
      .wr_line      (wr_line[h]),
      .wr_partial   (wr_partial[h]),
      .beat_valid   (beat_valid[h]),
      .beat_entry   (beat_entry[h]),
      .beat_last    (beat_last[h]),
      .beat_data    (beat_data[h]),
      .beat_be      (beat_be[h]),
      .beat_poison  (beat_poison[h]),
      .cmp_push     (cmp_push[h]),
      .cmp_tag      (cmp_tag[h]),
      .ndr_unreserve(ndr_unreserve[h]),
      .drs_push     (drs_push[h]),
      .drs_push_reserved(drs_push_reserved[h]),
      .drs_push_tag (drs_tag[h]),
      .drs_push_data(drs_data),
      .drs_push_poison(drs_poison),
      .drs_claim    (drs_claim[h]),
      .drs_space    (drs_space[h]),
      .drs_stalled  (drs_stalled[h]),
      .drs_reserve_request(drs_reserve_request[h]),
      .drs_reserve_grant(drs_reserve_grant[h])
    );

    hfu_readtag u_readtag (
      .clk         (core_clk),
      .reset       (core_reset),
      .mem_reset   (mem_reset),
      .fence       (fence[h]),
      .rd_admit    (rd_admit[h]),
      .rd_tag      (rd_tag[h]),
      .rd_line     (rd_line[h]),
      .rd_space    (rd_space[h]),
      .read_valid  (read_valid[h]),
      .read_index  (read_index[h]),
      .read_line   (read_line[h]),
      .read_take   (read_take[h]),
      .lookup_valid(lookup_valid[h]),
      .lookup_index(lookup_index[h]),
      .lookup_tag  (lookup_tag[h]),
      .replay_valid(replay_valid[h]),
      .reserve_request(drs_reserve_request[h]),
      .reserve_grant(drs_reserve_grant[h]),
      .reserved    (reserved_reads[h]),
      .fenced      (fenced_reads[h])
    );
  end

  // Hazard tracker
  // A write is granted only while its head owes the log no line.
  assign hazard_ready = search_ready & (line_space | ~search_write);

  logic [D-1:0] release_entry;
  logic [D-1:0] entry_valid;

  hfu_hazard #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_hazard (
    .clk_core    (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .search_valid(search_valid),
    .search_new  (search_new),
    .search_write(search_write),
    .search_line (search_line),
    .search_ready(hazard_ready),
    .hit         (hit),
    .grant       (grant),
    .grant_entry (grant_entry),
    .entry_release(release_entry),
    .drain_head  (drain_head),
    .drain_extent(drain_extent),
    .drain_busy  (drain_busy),
    .entry_valid (entry_valid)
  );

  // Write log and merge
  logic [HEADS-1:0] line_valid;
  logic [HEADS-1:0][ENTRY_BITS-1:0] line_entry;
  logic [HEADS-1:0][DATA_BITS-1:0] line_data;
  logic [HEADS-1:0][MASK_BITS-1:0] line_mask;
  logic [HEADS-1:0] line_grant;
  logic [1:0][HEADS-1:0] line_bank_grant;
  logic [1:0][DATA_BITS-1:0] line_bank_data;
  logic pre_write_valid;
  logic [ENTRY_BITS-1:0] pre_write_entry;
  logic [DATA_BITS-1:0] pre_write_data;
  logic log_read_valid;
  logic [ENTRY_BITS-1:0] log_read_entry;
  logic log_read_grant;
  logic [DATA_BITS-1:0] log_read_data;
  logic [DATA_BITS-1:0] log_read_pre;
  logic [MASK_BITS-1:0] log_read_mask;
  logic merge_rollback;
  logic [DATA_BITS-1:0] merged_line;

  hfu_log #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_log (
    .clk            (core_clk),
    .reset          (core_reset),
    .line_valid     (line_valid),
    .line_entry     (line_entry),
    .line_data      (line_data),
    .line_mask      (line_mask),
    .line_grant     (line_grant),
    .line_bank_grant(line_bank_grant),
    .line_bank_data (line_bank_data),
    .pre_write_valid(pre_write_valid),
    .pre_write_entry(pre_write_entry),
    .pre_write_data (pre_write_data),
    .read_valid     (log_read_valid),
    .read_entry     (log_read_entry),
    .read_grant     (log_read_grant),
    .read_data      (log_read_data),
    .read_pre       (log_read_pre),
    .read_mask      (log_read_mask)
  );

  hfu_merge u_merge (
    .data    (log_read_data),
    .pre     (log_read_pre),
    .mask    (log_read_mask),
    .rollback(merge_rollback),
    .line    (merged_line)
  );

  // Media queues, core side
  logic wr_push;
  logic [LINE_BITS-1:0] wr_push_addr;
  logic [DATA_BITS-1:0] wr_push_data;
  logic wr_push_poison;
  logic wr_push_ready;
  logic wr_retired;
  logic rd_push;
  logic [LINE_BITS-1:0] rd_push_addr;
  logic [MEDIA_TAG_BITS-1:0] rd_push_tag;
  logic rd_push_ready;
  logic pre_valid;
  logic [ENTRY_BITS-1:0] pre_entry;
  logic [D-1:0] pre_select;
  logic [DATA_BITS-1:0] pre_data;
  logic pre_poison;

  hfu_issue #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_issue (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .mem_reset      (mem_reset),
    .read_hold      (read_hold),
    .fence          (fence),
    .wr_admit       (wr_admit),
    .wr_entry       (wr_entry),
    .wr_tag         (wr_tag),
    .wr_line        (wr_line),
    .wr_partial     (wr_partial),
    .beat_valid     (beat_valid),
    .beat_entry     (beat_entry),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .beat_be        (beat_be),
    .beat_poison    (beat_poison),
    .line_space     (line_space),
    .cmp_push       (cmp_push),
    .cmp_tag        (cmp_tag),
    .ndr_unreserve  (ndr_unreserve),
    .release_entry  (release_entry),
    .entry_valid    (entry_valid),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_line      (read_line),
    .read_take      (read_take),
    .pre_valid      (pre_valid),
    .pre_entry      (pre_entry),
    .pre_select     (pre_select),
    .pre_data       (pre_data),
    .pre_poison     (pre_poison),
    .line_valid     (line_valid),
    .line_entry     (line_entry),
    .line_data      (line_data),
    .line_mask      (line_mask),
    .line_grant     (line_grant),
    .line_bank_grant(line_bank_grant),
    .line_bank_data (line_bank_data),
    .pre_write_valid(pre_write_valid),
    .pre_write_entry(pre_write_entry),
    .pre_write_data (pre_write_data),
    .log_read_valid (log_read_valid),
    .log_read_entry (log_read_entry),
    .log_read_grant (log_read_grant),
    .merge_rollback (merge_rollback),
    .merged_line    (merged_line),
    .wr_push        (wr_push),
    .wr_push_addr   (wr_push_addr),
    .wr_push_data   (wr_push_data),
    .wr_push_poison (wr_push_poison),
    .wr_push_ready  (wr_push_ready),
    .wr_retired     (wr_retired),
    .rd_push        (rd_push),
    .rd_push_addr   (rd_push_addr),
    .rd_push_tag    (rd_push_tag),
    .rd_push_ready  (rd_push_ready)
  );

  // Response routing
  logic rsp_valid;
  logic [MEDIA_TAG_BITS-1:0] rsp_tag;
  logic [DATA_BITS-1:0] rsp_data;
  logic rsp_poison;
  logic rsp_pop;

  hfu_route #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_route (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .mem_reset    (mem_reset),
    .fence        (fence),
    .fenced_reads (fenced_reads),
    .reserved_reads(reserved_reads),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .rsp_poison   (rsp_poison),
    .rsp_pop      (rsp_pop),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_tag   (lookup_tag),
    .replay_valid (replay_valid),
    .drs_space    (drs_space),
    .drs_stalled  (drs_stalled),
    .drs_claim    (drs_claim),
    .drs_push     (drs_push),
    .drs_push_reserved(drs_push_reserved),
    .drs_tag      (drs_tag),
    .drs_data     (drs_data),
    .drs_poison   (drs_poison),
    .pre_valid    (pre_valid),
    .pre_entry    (pre_entry),
    .pre_select   (pre_select),
    .pre_data     (pre_data),
    .pre_poison   (pre_poison)
  );

  // Media side and clock crossings
  hfu_media u_media (
    .clk_core      (core_clk),
    .reset_core    (core_reset),
    .scan_en       (scan_en),
    .clk_mem       (mem_clk),
    .reset_mem     (mem_domain_reset),
    .wr_push       (wr_push),
    .wr_push_addr  (wr_push_addr),
    .wr_push_data  (wr_push_data),
    .wr_push_poison(wr_push_poison),
    .wr_push_ready (wr_push_ready),
    .wr_retired    (wr_retired),
    .rd_push       (rd_push),
    .rd_push_addr  (rd_push_addr),
    .rd_push_tag   (rd_push_tag),
    .rd_push_ready (rd_push_ready),
    // Read takes need no tracking, because reads are replayed from the read tags.
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_retired    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_poison    (rsp_poison),
    .rsp_pop       (rsp_pop),
    .mem_reset     (mem_reset),
    .read_hold     (read_hold),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_poison (mem_wr_poison),
    .mem_wr_take   (mem_wr_take),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rd_take   (mem_rd_take),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_poison(mem_rsp_poison),
    .mem_rsp_credit(mem_rsp_credit)
  );

endmodule
