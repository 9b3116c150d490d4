// Host failover unit testbench

module hfu_tb;
  import hfu_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real MEM_PERIOD = 1.25;
  localparam real TST_PERIOD = 10.0;
  localparam int MEDIA_ROUND_TRIP = 128;
  localparam int CREDITS = 8;

  // Clocks, resets and test
  logic clk_core;
  logic clk_cfg;
  logic clk_mem;
  logic clk_tst;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_mem_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  real core_period;
  logic core_free;
  logic cfg_free;
  logic mem_free;
  bit functional_stopped;
  bit core_running = 1'b1;
  bit cfg_running = 1'b1;
  bit mem_running = 1'b1;
  logic core_clock;
  logic cfg_clock;
  logic mem_clock;

  // Head ports
  logic req_valid [HEADS];
  logic req_ready [HEADS];
  logic [3:0] req_opcode [HEADS];
  logic [15:0] req_tag [HEADS];
  logic [29:0] req_addr [HEADS];
  logic rwd_valid [HEADS];
  logic rwd_ready [HEADS];
  logic [3:0] rwd_opcode [HEADS];
  logic [15:0] rwd_tag [HEADS];
  logic [29:0] rwd_addr [HEADS];
  logic [255:0] rwd_data [HEADS];
  logic [31:0] rwd_be [HEADS];
  logic rwd_poison [HEADS];
  logic rwd_last [HEADS];
  logic ndr_valid [HEADS];
  logic ndr_ready [HEADS];
  logic [2:0] ndr_opcode [HEADS];
  logic [15:0] ndr_tag [HEADS];
  logic drs_valid [HEADS];
  logic drs_ready [HEADS];
  logic [15:0] drs_tag [HEADS];
  logic [255:0] drs_data [HEADS];
  logic drs_poison [HEADS];
  logic drs_last [HEADS];
  logic link_down [HEADS];

  // Media port
  logic mem_wr_valid;
  logic [29:0] mem_wr_addr;
  logic [511:0] mem_wr_data;
  logic mem_wr_poison;
  logic mem_wr_take;
  logic mem_rd_valid;
  logic [29:0] mem_rd_addr;
  logic [9:0] mem_rd_tag;
  logic mem_rd_take;
  logic mem_rsp_valid;
  logic [9:0] mem_rsp_tag;
  logic [511:0] mem_rsp_data;
  logic mem_rsp_poison;
  logic mem_rsp_credit;

  // Register port
  logic cfg_awvalid;
  logic cfg_awready;
  logic [11:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [11:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  hfu dut (
    .h0_req_valid(req_valid[0]),
    .h0_req_ready(req_ready[0]),
    .h0_req_opcode(req_opcode[0]),
    .h0_req_tag(req_tag[0]),
    .h0_req_addr(req_addr[0]),
    .h0_rwd_valid(rwd_valid[0]),
    .h0_rwd_ready(rwd_ready[0]),
    .h0_rwd_opcode(rwd_opcode[0]),
    .h0_rwd_tag(rwd_tag[0]),
    .h0_rwd_addr(rwd_addr[0]),
    .h0_rwd_data(rwd_data[0]),
    .h0_rwd_be(rwd_be[0]),
    .h0_rwd_poison(rwd_poison[0]),
    .h0_rwd_last(rwd_last[0]),
    .h0_ndr_valid(ndr_valid[0]),
    .h0_ndr_ready(ndr_ready[0]),
    .h0_ndr_opcode(ndr_opcode[0]),
    .h0_ndr_tag(ndr_tag[0]),
    .h0_drs_valid(drs_valid[0]),
    .h0_drs_ready(drs_ready[0]),
    .h0_drs_tag(drs_tag[0]),
    .h0_drs_data(drs_data[0]),
    .h0_drs_poison(drs_poison[0]),
    .h0_drs_last(drs_last[0]),
    .h0_link_down(link_down[0]),
    .h1_req_valid(req_valid[1]),
    .h1_req_ready(req_ready[1]),
    .h1_req_opcode(req_opcode[1]),
    .h1_req_tag(req_tag[1]),
    .h1_req_addr(req_addr[1]),
    .h1_rwd_valid(rwd_valid[1]),
    .h1_rwd_ready(rwd_ready[1]),
    .h1_rwd_opcode(rwd_opcode[1]),
    .h1_rwd_tag(rwd_tag[1]),
    .h1_rwd_addr(rwd_addr[1]),
    .h1_rwd_data(rwd_data[1]),
    .h1_rwd_be(rwd_be[1]),
    .h1_rwd_poison(rwd_poison[1]),
    .h1_rwd_last(rwd_last[1]),
    .h1_ndr_valid(ndr_valid[1]),
    .h1_ndr_ready(ndr_ready[1]),
    .h1_ndr_opcode(ndr_opcode[1]),
    .h1_ndr_tag(ndr_tag[1]),
    .h1_drs_valid(drs_valid[1]),
    .h1_drs_ready(drs_ready[1]),
    .h1_drs_tag(drs_tag[1]),
    .h1_drs_data(drs_data[1]),
    .h1_drs_poison(drs_poison[1]),
    .h1_drs_last(drs_last[1]),
    .h1_link_down(link_down[1]),
    .h2_req_valid(req_valid[2]),
    .h2_req_ready(req_ready[2]),
    .h2_req_opcode(req_opcode[2]),
    .h2_req_tag(req_tag[2]),
    .h2_req_addr(req_addr[2]),
    .h2_rwd_valid(rwd_valid[2]),
    .h2_rwd_ready(rwd_ready[2]),
    .h2_rwd_opcode(rwd_opcode[2]),
    .h2_rwd_tag(rwd_tag[2]),
    .h2_rwd_addr(rwd_addr[2]),
    .h2_rwd_data(rwd_data[2]),
    .h2_rwd_be(rwd_be[2]),
    .h2_rwd_poison(rwd_poison[2]),
    .h2_rwd_last(rwd_last[2]),
    .h2_ndr_valid(ndr_valid[2]),
    .h2_ndr_ready(ndr_ready[2]),
    .h2_ndr_opcode(ndr_opcode[2]),
    .h2_ndr_tag(ndr_tag[2]),
    .h2_drs_valid(drs_valid[2]),
    .h2_drs_ready(drs_ready[2]),
    .h2_drs_tag(drs_tag[2]),
    .h2_drs_data(drs_data[2]),
    .h2_drs_poison(drs_poison[2]),
    .h2_drs_last(drs_last[2]),
    .h2_link_down(link_down[2]),
    .h3_req_valid(req_valid[3]),
    .h3_req_ready(req_ready[3]),
    .h3_req_opcode(req_opcode[3]),
    .h3_req_tag(req_tag[3]),
    .h3_req_addr(req_addr[3]),
    .h3_rwd_valid(rwd_valid[3]),
    .h3_rwd_ready(rwd_ready[3]),
    .h3_rwd_opcode(rwd_opcode[3]),
    .h3_rwd_tag(rwd_tag[3]),
    .h3_rwd_addr(rwd_addr[3]),
    .h3_rwd_data(rwd_data[3]),
    .h3_rwd_be(rwd_be[3]),
    .h3_rwd_poison(rwd_poison[3]),
    .h3_rwd_last(rwd_last[3]),
    .h3_ndr_valid(ndr_valid[3]),
    .h3_ndr_ready(ndr_ready[3]),
    .h3_ndr_opcode(ndr_opcode[3]),
    .h3_ndr_tag(ndr_tag[3]),
    .h3_drs_valid(drs_valid[3]),
    .h3_drs_ready(drs_ready[3]),
    .h3_drs_tag(drs_tag[3]),
    .h3_drs_data(drs_data[3]),
    .h3_drs_poison(drs_poison[3]),
    .h3_drs_last(drs_last[3]),
    .h3_link_down(link_down[3]),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_wr_poison(mem_wr_poison),
    .mem_wr_take(mem_wr_take),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_tag(mem_rd_tag),
    .mem_rd_take(mem_rd_take),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_poison(mem_rsp_poison),
    .mem_rsp_credit(mem_rsp_credit),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_mem(clk_mem),
    .clk_tst(clk_tst),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_mem_n(rst_mem_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  scoreboard board;
  media_image image;
  string test_name;
  bit checking;
  bit ownership_unsettled;
  bit image_unsettled;
  int core_cycle;
  realtime core_edge_time;
  int cfg_cycle;
  logic [15:0] next_tag [HEADS];

  // Host side of each head
  read_item req_queue [HEADS][$];
  write_item rwd_queue [HEADS][$];
  read_item req_current [HEADS];
  write_item rwd_current [HEADS];
  int rwd_beat [HEADS];
  int rwd_wait [HEADS];
  bit rwd_hold [HEADS];
  bit host_abandon [HEADS];
  bit fenced_host [HEADS];
  bit silenced [HEADS];
  realtime link_raise_time [HEADS];
  int req_idle_pct [HEADS];
  int rwd_idle_pct [HEADS];
  int ndr_ready_pct [HEADS];
  int drs_ready_pct [HEADS];
  int link_edges [HEADS];
  int link_quiet [HEADS];
  int req_transfers [HEADS];
  int rwd_transfers [HEADS];
  int ndr_transfers [HEADS];
  int drs_transfers [HEADS];
  bit ndr_stalled [HEADS];
  logic [18:0] ndr_stalled_payload [HEADS];
  bit drs_stalled [HEADS];
  logic [273:0] drs_stalled_payload [HEADS];
  int drs_low_run [HEADS];
  bit drs_half [HEADS];
  logic [15:0] drs_half_tag [HEADS];
  logic [255:0] drs_half_data [HEADS];
  logic drs_half_poison [HEADS];

  // Media model state
  typedef struct {
    int due;
    logic [9:0] tag;
    line_addr_t line;
    line_data_t data;
    bit poison;
    bit stale;
  } response_t;

  response_t pending [$];
  bit media_write_enable;
  bit write_hold_enable;
  line_addr_t write_hold_line;
  bit write_take_open;
  bit write_hold_open;
  line_addr_t write_hold_address;
  bit read_take_open;
  int media_round_trip;
  int preimage_entry_head [int];
  // clk_core cycle counts at the media port's pre-image takes and response transfers, by line
  int preimage_take_cycle [line_addr_t];
  int preimage_response_cycle [line_addr_t];
  line_addr_t response_line;
  bit read_index_seen [HEADS][int];
  bit media_read_enable;
  int media_extra_delay;
  bit hold_line [line_addr_t];
  bit media_ignore_credits;
  int credits;
  int port_credits;
  int mem_cycle;
  int write_takes;
  int read_takes;
  realtime write_take_time [line_addr_t];
  int write_take_count [line_addr_t];
  // Takes of head reads per line
  int read_take_count [line_addr_t];
  // Core cycles from each response sent by the media to its credit, with its line, while credit_watch is set
  bit credit_watch;
  realtime response_sent_time [$];
  line_addr_t response_sent_line [$];
  real credit_latency [$];
  line_addr_t credit_line [$];
  bit window_open;
  int window_cycles;
  int window_takes;

  // Register port transfer counts
  int axi_aw_count;
  int axi_w_count;
  int axi_b_count;
  int axi_ar_count;
  int axi_r_count;
  int axi_ar_cycle;
  logic [1:0] axi_b_resp;
  logic [31:0] axi_r_data;
  logic [1:0] axi_r_resp;

  // Reset monitors
  int core_reset_edges;
  int mem_reset_edges;
  int cfg_reset_edges;
  int reset_edges;
  bit core_reset_recent;

  // Media takes from copies of the bench's controls that change only in the clk_mem process
  // The tasks set media_write_enable, media_read_enable and the write hold at any time, which can be the
  // instant of a clk_mem edge. The copies change with nonblocking assignments, so that every flop and clock
  // gate of the unit sees a take change after the edge, as from the media scheduler's own flops.
  assign mem_wr_take = mem_wr_valid && write_take_open && rst_mem_n && !(write_hold_open && mem_wr_addr == write_hold_address);
  assign mem_rd_take = mem_rd_valid && read_take_open && rst_mem_n;

  // Report and fail
  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    board.fail({test_name, ": ", message});
  endfunction

  function automatic void expect_true(bit condition, string message);
    board.check(condition, {test_name, ": ", message});
  endfunction

  task automatic finish_bench();
    // Let stray responses show before the final checks
    wait_core(300);
    checking = 1'b0;
    board.check_drained();
    board.check_image(image, image_unsettled);
    note($sformatf("%0d checks, %0d errors", board.checks, board.errors));
    if (board.errors == 0 && board.checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, board.errors, board.first_error);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    core_free = 1'b0;
    cfg_free = 1'b0;
    mem_free = 1'b0;
    clk_tst = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.952;
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_free = ~core_free;
      end
      begin
        // Start clk_cfg on the first clk_core rising edge so that every clk_cfg edge meets a clk_core rising edge
        #(core_period / 2.0);
        forever begin
          cfg_free = ~cfg_free;
          #(core_period);
        end
      end
      begin
        #0.313;
        forever begin
          #(MEM_PERIOD / 2.0);
          mem_free = ~mem_free;
        end
      end
      forever begin
        #(TST_PERIOD / 2.0);
        clk_tst = ~clk_tst;
      end
    join_none
  end

  // Gate the functional clocks on their falling edges, so that stopping them makes no short pulse
  // clk_core and clk_cfg restart together while clk_cfg is low, which keeps their edges aligned.
  always @(negedge core_free) begin
    if (functional_stopped) begin
      core_running <= 1'b0;
      cfg_running <= 1'b0;
    end else if (!cfg_free) begin
      core_running <= 1'b1;
      cfg_running <= 1'b1;
    end
  end

  always @(negedge mem_free) begin
    mem_running <= !functional_stopped;
  end

  assign clk_core = core_free & core_running;
  assign clk_cfg = cfg_free & cfg_running;
  assign clk_mem = mem_free & mem_running;

  // The bench follows the clock that each domain of the unit runs on
  assign core_clock = test_mode ? clk_tst : clk_core;
  assign cfg_clock = test_mode ? clk_tst : clk_cfg;
  assign mem_clock = test_mode ? clk_tst : clk_mem;

  always @(posedge core_clock) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge cfg_clock) begin
    cfg_cycle++;
  end

  // Host drivers and response monitors of each head
  for (genvar h = 0; h < HEADS; h++) begin : head_bench

    // Drive Req
    always @(posedge core_clock) begin
      if (req_valid[h] && req_ready[h] && req_current[h] != null) begin
        req_current[h].sent_time = $realtime;
        board.read_started(req_current[h], ownership_unsettled);
        if (drs_low_run[h] >= 3) begin
          req_current[h].replay_possible = 1'b1;
        end
        if (fenced_host[h]) begin
          req_current[h].allow_none = 1'b1;
        end
        if (silenced[h]) begin
          req_current[h].allow_done = 1'b0;
          req_current[h].allow_reject = 1'b0;
        end
        req_transfers[h]++;
        req_current[h] = null;
      end
      if (host_abandon[h]) begin
        req_current[h] = null;
        req_queue[h].delete();
      end
      if (req_current[h] == null && req_queue[h].size() > 0 && $urandom_range(99) >= req_idle_pct[h]) begin
        req_current[h] = req_queue[h].pop_front();
      end
      req_valid[h] <= req_current[h] != null;
      if (req_current[h] != null) begin
        req_opcode[h] <= req_current[h].opcode;
        req_tag[h] <= req_current[h].tag;
        req_addr[h] <= req_current[h].line;
      end
    end

    // Drive RwD beats
    always @(posedge core_clock) begin
      if (rwd_valid[h] && rwd_ready[h] && rwd_current[h] != null) begin
        if (rwd_beat[h] == 0) begin
          rwd_current[h].first_beat_time = $realtime;
          rwd_current[h].beats_sent = 1;
          board.write_started(rwd_current[h], ownership_unsettled);
          if (fenced_host[h]) begin
            rwd_current[h].allow_none = 1'b1;
          end
          if (silenced[h]) begin
            rwd_current[h].allow_done = 1'b0;
            rwd_current[h].allow_reject = 1'b0;
          end
        end else begin
          rwd_current[h].beats_sent = 2;
          rwd_current[h].last_beat_time = $realtime;
        end
        rwd_transfers[h]++;
        rwd_beat[h]++;
        if (rwd_beat[h] >= rwd_current[h].beats_to_send) begin
          rwd_current[h] = null;
          rwd_beat[h] = 0;
        end else begin
          rwd_wait[h] = rwd_current[h].beat_gap;
        end
      end else if (rwd_wait[h] > 0) begin
        rwd_wait[h]--;
      end
      if (host_abandon[h]) begin
        rwd_current[h] = null;
        rwd_beat[h] = 0;
        rwd_wait[h] = 0;
        rwd_queue[h].delete();
      end
      if (rwd_current[h] == null && rwd_queue[h].size() > 0 && $urandom_range(99) >= rwd_idle_pct[h]) begin
        rwd_current[h] = rwd_queue[h].pop_front();
        rwd_beat[h] = 0;
        rwd_wait[h] = 0;
      end
      if (rwd_current[h] != null && rwd_wait[h] == 0 && !(rwd_beat[h] == 1 && rwd_current[h].hold_second_beat && rwd_hold[h])) begin
        rwd_valid[h] <= 1'b1;
        rwd_opcode[h] <= rwd_current[h].opcode;
        rwd_tag[h] <= rwd_current[h].tag;
        rwd_addr[h] <= rwd_current[h].line;
        rwd_data[h] <= rwd_beat[h] == 0 ? rwd_current[h].data[255:0] : rwd_current[h].data[511:256];
        rwd_be[h] <= rwd_beat[h] == 0 ? rwd_current[h].mask[31:0] : rwd_current[h].mask[63:32];
        rwd_poison[h] <= rwd_current[h].beat_poison[rwd_beat[h]];
        rwd_last[h] <= rwd_beat[h] == 1;
      end else begin
        rwd_valid[h] <= 1'b0;
      end
    end

    // Take NDR
    always @(posedge core_clock) begin
      if (checking && ndr_valid[h] && ndr_ready[h]) begin
        board.ndr_seen(h, ndr_opcode[h], ndr_tag[h]);
        ndr_transfers[h]++;
      end
      if (checking && ndr_stalled[h] && link_quiet[h] > 8 && !core_reset_recent) begin
        expect_true(ndr_valid[h] && {ndr_opcode[h], ndr_tag[h]} == ndr_stalled_payload[h],
                    $sformatf("head %0d NDR changed or dropped valid before its transfer", h));
      end
      ndr_stalled[h] = ndr_valid[h] && !ndr_ready[h];
      ndr_stalled_payload[h] = {ndr_opcode[h], ndr_tag[h]};
      ndr_ready[h] <= $urandom_range(99) < ndr_ready_pct[h];
    end

    // Take DRS and join the two beats of a line
    always @(posedge core_clock) begin
      if (checking && drs_valid[h] && drs_ready[h]) begin
        drs_transfers[h]++;
        if (!drs_last[h]) begin
          if (drs_half[h]) begin
            fail($sformatf("head %0d DRS beat 0 of tag %h arrived before beat 1 of tag %h", h, drs_tag[h], drs_half_tag[h]));
          end
          drs_half[h] = 1'b1;
          drs_half_tag[h] = drs_tag[h];
          drs_half_data[h] = drs_data[h];
          drs_half_poison[h] = drs_poison[h];
        end else if (!drs_half[h]) begin
          fail($sformatf("head %0d DRS beat 1 of tag %h arrived without its beat 0", h, drs_tag[h]));
        end else begin
          drs_half[h] = 1'b0;
          if (drs_tag[h] != drs_half_tag[h]) begin
            fail($sformatf("head %0d DRS beats of one line carry tags %h and %h", h, drs_half_tag[h], drs_tag[h]));
          end else begin
            board.drs_seen(h, drs_tag[h], {drs_data[h], drs_half_data[h]}, drs_half_poison[h], drs_poison[h]);
          end
        end
      end
      if (checking && drs_stalled[h] && link_quiet[h] > 8 && !core_reset_recent) begin
        expect_true(drs_valid[h] && {drs_tag[h], drs_data[h], drs_poison[h], drs_last[h]} == drs_stalled_payload[h],
                    $sformatf("head %0d DRS changed or dropped valid before its transfer", h));
      end
      drs_stalled[h] = drs_valid[h] && !drs_ready[h];
      drs_stalled_payload[h] = {drs_tag[h], drs_data[h], drs_poison[h], drs_last[h]};

      // Count stalled ready cycles, after which the unit may discard a response and replay its read
      drs_low_run[h] = drs_ready[h] ? 0 : drs_low_run[h] + 1;
      if (drs_low_run[h] == 3) begin
        board.mark_replay_possible(h);
      end
      drs_ready[h] <= $urandom_range(99) < drs_ready_pct[h];
    end

    // Fence reaches the pins within four edges
    always @(posedge core_clock) begin
      if (link_down[h]) begin
        if (checking && link_edges[h] >= 4) begin
          if (req_ready[h] || rwd_ready[h] || ndr_valid[h] || drs_valid[h]) begin
            fail($sformatf("head %0d still shows ready or valid %0d edges after link down (req_ready %0b rwd_ready %0b ndr_valid %0b drs_valid %0b)",
                           h, link_edges[h] + 1, req_ready[h], rwd_ready[h], ndr_valid[h], drs_valid[h]));
          end
        end
        link_edges[h]++;
        link_quiet[h] = 0;
        drs_half[h] = 1'b0;
      end else begin
        link_edges[h] = 0;
        link_quiet[h]++;
      end
    end
  end

  // Register port transfers
  always @(posedge cfg_clock) begin
    if (cfg_awvalid && cfg_awready) begin
      axi_aw_count++;
    end
    if (cfg_wvalid && cfg_wready) begin
      axi_w_count++;
    end
    if (cfg_bvalid && cfg_bready) begin
      axi_b_count++;
      axi_b_resp = cfg_bresp;
    end
    if (cfg_arvalid && cfg_arready) begin
      axi_ar_count++;
      axi_ar_cycle = cfg_cycle;
    end
    if (cfg_rvalid && cfg_rready) begin
      axi_r_count++;
      axi_r_data = cfg_rdata;
      axi_r_resp = cfg_rresp;
    end
  end

  // Head ports quiet during a core reset
  always @(posedge core_clock) begin
    if (!rst_core_n) begin
      if (checking && core_reset_edges >= reset_edges) begin
        for (int h = 0; h < HEADS; h++) begin
          if (req_ready[h] || rwd_ready[h] || ndr_valid[h] || drs_valid[h]) begin
            fail($sformatf("head %0d shows ready or valid during the core reset", h));
          end
        end
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  // AXI port quiet during a configuration reset
  always @(posedge cfg_clock) begin
    if (!rst_cfg_n) begin
      if (checking && cfg_reset_edges >= reset_edges) begin
        if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
          fail("AXI port shows ready or valid during the configuration reset");
        end
      end
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // Media scheduler with a fixed round trip
  always @(posedge mem_clock) begin
    mem_cycle++;
    write_take_open <= media_write_enable;
    write_hold_open <= write_hold_enable;
    write_hold_address <= write_hold_line;
    read_take_open <= media_read_enable;
    if (!rst_mem_n) begin
      if (checking && mem_reset_edges >= reset_edges && (mem_wr_valid || mem_rd_valid || mem_rsp_credit)) begin
        fail("media port shows valid or credit during the memory reset");
      end
      mem_reset_edges++;
      pending.delete();
      response_sent_time.delete();
      response_sent_line.delete();
      credits = CREDITS;
      mem_rsp_valid <= 1'b0;
    end else begin
      bit sent;
      mem_reset_edges = 0;
      if (mem_rsp_valid && mem_rsp_tag[9]) begin
        preimage_response_cycle[response_line] = core_cycle;
      end
      if (mem_wr_take) begin
        image.write(mem_wr_addr, mem_wr_data, mem_wr_poison);
        if (checking) begin
          board.media_write_seen(mem_wr_addr, mem_wr_data, mem_wr_poison);
        end
        write_takes++;
        write_take_time[mem_wr_addr] = $realtime;
        if (!write_take_count.exists(mem_wr_addr)) begin
          write_take_count[mem_wr_addr] = 0;
        end
        write_take_count[mem_wr_addr]++;
        if (window_open) begin
          window_takes++;
        end
      end
      if (mem_rd_take) begin
        response_t response;
        if (mem_rd_tag[9]) begin
          preimage_entry_head[int'(mem_rd_tag[6:0])] = int'(extent_of(mem_rd_addr)) % HEADS;
          preimage_take_cycle[mem_rd_addr] = core_cycle;
        end else begin
          read_index_seen[mem_rd_tag[8:7]][int'(mem_rd_tag[6:0])] = 1'b1;
        end
        if (checking) begin
          board.media_read_seen(mem_rd_tag, mem_rd_addr);
          if (mem_rd_tag[9] && mem_rd_tag[8:7] != 2'b00) begin
            fail($sformatf("pre-image read tag %h has bits [8:7] set", mem_rd_tag));
          end
          foreach (pending[i]) begin
            if (pending[i].tag == mem_rd_tag) begin
              fail($sformatf("media tag %h of line %h reused while its response for line %h is outstanding", mem_rd_tag, mem_rd_addr, pending[i].line));
            end
            if (pending[i].stale) begin
              fail($sformatf("read of line %h sent to the media while a response from before the core reset is outstanding", mem_rd_addr));
              break;
            end
          end
        end
        response.due = mem_cycle + media_round_trip + (media_extra_delay > 0 ? $urandom_range(media_extra_delay) : 0);
        response.tag = mem_rd_tag;
        response.line = mem_rd_addr;
        response.data = image.read_data(mem_rd_addr);
        response.poison = image.read_poison(mem_rd_addr);
        response.stale = 1'b0;
        pending.push_back(response);
        read_takes++;
        if (!mem_rd_tag[9]) begin
          if (!read_take_count.exists(mem_rd_addr)) begin
            read_take_count[mem_rd_addr] = 0;
          end
          read_take_count[mem_rd_addr]++;
        end
      end
      if (mem_rsp_credit) begin
        credits++;
        if (credit_watch && response_sent_time.size() > 0) begin
          credit_latency.push_back(($realtime - response_sent_time.pop_front()) / core_period);
          credit_line.push_back(response_sent_line.pop_front());
        end
        if (checking && credits > CREDITS) begin
          fail($sformatf("media holds %0d response credits, more than %0d", credits, CREDITS));
        end
      end
      sent = 1'b0;
      foreach (pending[i]) begin
        if (!sent && (credits > 0 || media_ignore_credits) && pending[i].due <= mem_cycle && !hold_line.exists(pending[i].line)) begin
          mem_rsp_tag <= pending[i].tag;
          mem_rsp_data <= pending[i].data;
          mem_rsp_poison <= pending[i].poison;
          response_line = pending[i].line;
          credits--;
          pending.delete(i);
          sent = 1'b1;
        end
      end
      mem_rsp_valid <= sent;
      if (sent && credit_watch) begin
        response_sent_time.push_back($realtime);
        response_sent_line.push_back(response_line);
      end
      if (window_open) begin
        window_cycles++;
      end
    end
  end

  // Credit rule of the media port, kept apart from the media model's own count
  // The media holds eight credits after its reset, spends one on each response and gets one back in each cycle with mem_rsp_credit high.
  always @(posedge mem_clock) begin
    if (!rst_mem_n) begin
      port_credits = CREDITS;
    end else begin
      if (checking && mem_rsp_valid && port_credits <= 0) begin
        fail($sformatf("media sent a response with tag %h while it held no credit", mem_rsp_tag));
      end
      port_credits = port_credits - int'(mem_rsp_valid) + int'(mem_rsp_credit);
    end
  end

  // Responses taken before a core reset ends must drain before any new read
  always @(posedge rst_core_n) begin
    foreach (pending[i]) begin
      pending[i].stale = 1'b1;
    end
  end

  // Change rst_mem_n on a falling edge of clk_mem, half a cycle from the edges that sample it
  task automatic drive_mem_reset(bit level);
    @(negedge mem_clock);
    rst_mem_n = level;
  endtask

  // Waits end 10 ps after a rising edge, so that the tasks drive and read only between edges
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clock);
    #0.01;
  endtask

  task automatic wait_mem(int cycles);
    repeat (cycles) @(posedge mem_clock);
    #0.01;
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clock);
    #0.01;
  endtask

  function automatic bit host_idle();
    for (int h = 0; h < HEADS; h++) begin
      if (req_queue[h].size() > 0 || rwd_queue[h].size() > 0 || req_current[h] != null || rwd_current[h] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int missing_responses();
    int count;
    count = 0;
    for (int h = 0; h < HEADS; h++) begin
      count += board.outstanding(h);
    end
    return count;
  endfunction

  // Wait until every request has been sent and answered
  task automatic wait_quiet(int limit, string what);
    int cycles;
    cycles = 0;
    while ((!host_idle() || missing_responses() > 0) && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: %0d responses missing after %0d cycles%s", what, missing_responses(), limit, host_idle() ? "" : ", host still sending"));
    end
    wait_core(4);
  endtask

  // Host transactions
  function automatic logic [15:0] new_tag(int head);
    next_tag[head] = next_tag[head] + 16'd1;
    return next_tag[head];
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic write_item make_write(int head, line_addr_t line, bit partial);
    write_item item;
    logic [15:0] tag;
    // Take the tag first, because a function call as a constructor argument loses its result in the simulator
    tag = new_tag(head);
    item = new(head, tag, partial ? RWD_MEM_WR_PTL : RWD_MEM_WR, line);
    item.data = random_line();
    item.mask = partial ? {$urandom, $urandom} : '1;
    return item;
  endfunction

  function automatic write_item send_write(int head, line_addr_t line, bit partial);
    write_item item;
    item = make_write(head, line, partial);
    rwd_queue[head].push_back(item);
    return item;
  endfunction

  function automatic read_item make_read(int head, line_addr_t line, logic [3:0] opcode);
    read_item item;
    logic [15:0] tag;
    tag = new_tag(head);
    item = new(head, tag, opcode, line);
    return item;
  endfunction

  function automatic read_item send_read(int head, line_addr_t line);
    read_item item;
    item = make_read(head, line, REQ_MEM_RD);
    req_queue[head].push_back(item);
    return item;
  endfunction

  task automatic wait_sent(write_item item, int beats, int limit);
    int cycles;
    cycles = 0;
    while (item.beats_sent < beats && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    if (item.beats_sent < beats) begin
      fail($sformatf("%s: beat %0d not taken after %0d cycles", item.describe(), beats - 1, limit));
    end
  endtask

  task automatic wait_read_sent(read_item item, int limit);
    int cycles;
    cycles = 0;
    while (item.sent_time == 0 && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    if (item.sent_time == 0) begin
      fail($sformatf("%s not taken after %0d cycles", item.describe(), limit));
    end
  endtask

  // Register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int address_seen;
    int data_seen;
    int response_seen;
    int cycles;
    address_seen = axi_aw_count;
    data_seen = axi_w_count;
    response_seen = axi_b_count;
    wait_cfg(1);
    if (order != 2) begin
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
    end
    if (order != 1) begin
      cfg_wvalid = 1'b1;
      cfg_wdata = value;
      cfg_wstrb = strobe;
    end
    cycles = 0;
    while (!(axi_aw_count != address_seen && axi_w_count != data_seen) && cycles < 64) begin
      wait_cfg(1);
      cycles++;
      if (axi_aw_count != address_seen && cfg_awvalid) begin
        cfg_awvalid = 1'b0;
        if (order == 1) begin
          cfg_wvalid = 1'b1;
          cfg_wdata = value;
          cfg_wstrb = strobe;
        end
      end
      if (axi_w_count != data_seen && cfg_wvalid) begin
        cfg_wvalid = 1'b0;
        if (order == 2) begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = address;
        end
      end
    end
    if (cycles >= 64) begin
      fail($sformatf("AXI write to %h not accepted", address));
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      response = 2'b11;
      return;
    end
    cycles = 0;
    while (axi_b_count == response_seen && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    expect_true(axi_b_count != response_seen, $sformatf("AXI write to %h got no B response", address));
    expect_true(cycles <= 3, $sformatf("AXI write to %h: B came %0d cycles after AW and W", address, cycles));
    response = axi_b_resp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int address_seen;
    int data_seen;
    int cycles;
    address_seen = axi_ar_count;
    data_seen = axi_r_count;
    wait_cfg(1);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cycles = 0;
    while (axi_ar_count == address_seen && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    cfg_arvalid = 1'b0;
    if (cycles >= 64) begin
      fail($sformatf("AXI read of %h not accepted", address));
      value = '0;
      response = 2'b11;
      return;
    end
    cycles = 0;
    while (axi_r_count == data_seen && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    expect_true(axi_r_count != data_seen, $sformatf("AXI read of %h got no R response", address));
    expect_true(cycles <= 3, $sformatf("AXI read of %h: R came %0d cycles after AR", address, cycles));
    value = axi_r_data;
    response = axi_r_resp;
  endtask

  // Offer AW and W together and drop each valid once it is taken
  task automatic axi_offer_write(logic [11:0] address, logic [31:0] value);
    int address_seen;
    int data_seen;
    int cycles;
    address_seen = axi_aw_count;
    data_seen = axi_w_count;
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = value;
    cfg_wstrb = 4'hF;
    cycles = 0;
    while ((cfg_awvalid || cfg_wvalid) && cycles < 64) begin
      wait_cfg(1);
      cycles++;
      if (axi_aw_count != address_seen) begin
        cfg_awvalid = 1'b0;
      end
      if (axi_w_count != data_seen) begin
        cfg_wvalid = 1'b0;
      end
    end
    expect_true(cycles < 64, $sformatf("AXI write to %h not accepted", address));
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
  endtask

  // Hold B and R ready low, so that the unit must keep each response and take no other request until it is transferred
  task automatic axi_stalled_access(logic [11:0] address, logic [31:0] value, logic [1:0] expected, logic [31:0] expected_data, int stall);
    logic [1:0] response;
    logic [31:0] data;
    int address_seen;
    int data_seen;
    int responses_seen;
    int cycles;

    cfg_bready = 1'b0;
    responses_seen = axi_b_count;
    wait_cfg(1);
    axi_offer_write(address, value);
    wait_cfg(3);
    expect_true(cfg_bvalid, $sformatf("AXI write to %h: no B within two cycles", address));
    response = cfg_bresp;
    expect_true(response == expected, $sformatf("AXI write to %h answered %b with B held, expected %b", address, response, expected));

    // Offer a write to ID, which must wait for the held B
    address_seen = axi_aw_count;
    data_seen = axi_w_count;
    cfg_awvalid = 1'b1;
    cfg_awaddr = ADDR_ID;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h0;
    cfg_wstrb = 4'hF;
    for (int i = 0; i < stall; i++) begin
      wait_cfg(1);
      expect_true(cfg_bvalid && cfg_bresp == response, $sformatf("AXI write to %h: B changed or fell before its transfer", address));
      expect_true(axi_aw_count == address_seen && axi_w_count == data_seen, "AXI port took a second write before the B transfer of the first");
    end
    cfg_bready = 1'b1;
    cycles = 0;
    while ((cfg_awvalid || cfg_wvalid) && cycles < 64) begin
      wait_cfg(1);
      cycles++;
      if (axi_aw_count != address_seen) begin
        cfg_awvalid = 1'b0;
      end
      if (axi_w_count != data_seen) begin
        cfg_wvalid = 1'b0;
      end
    end
    cycles = 0;
    while (axi_b_count < responses_seen + 2 && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    expect_true(axi_b_count == responses_seen + 2 && axi_b_resp == RESP_OKAY, "AXI write to ID after a held B got no OKAY");

    // Read back with R held
    cfg_rready = 1'b0;
    responses_seen = axi_r_count;
    address_seen = axi_ar_count;
    wait_cfg(1);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cycles = 0;
    while (axi_ar_count == address_seen && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    cfg_araddr = ADDR_ID;
    address_seen = axi_ar_count;
    wait_cfg(2);
    expect_true(cfg_rvalid, $sformatf("AXI read of %h: no R within two cycles", address));
    data = cfg_rdata;
    response = cfg_rresp;
    expect_true(response == expected && data == expected_data,
                $sformatf("AXI read of %h returned %h, %b with R held, expected %h, %b", address, data, response, expected_data, expected));
    for (int i = 0; i < stall; i++) begin
      wait_cfg(1);
      expect_true(cfg_rvalid && cfg_rdata == data && cfg_rresp == response, $sformatf("AXI read of %h: R changed or fell before its transfer", address));
      expect_true(axi_ar_count == address_seen, "AXI port took a second read before the R transfer of the first");
    end
    cfg_rready = 1'b1;
    cycles = 0;
    while (axi_ar_count == address_seen && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    cfg_arvalid = 1'b0;
    cycles = 0;
    while (axi_r_count < responses_seen + 2 && cycles < 64) begin
      wait_cfg(1);
      cycles++;
    end
    expect_true(axi_r_count == responses_seen + 2 && axi_r_data == ID_VALUE && axi_r_resp == RESP_OKAY, "AXI read of ID after a held R did not return ID");
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    ownership_unsettled = 1'b1;
    axi_write(address, value, 4'hF, 0, response);
    expect_true(response == RESP_OKAY, $sformatf("write of %h to %h answered %b", value, address, response));
    if (address >= ADDR_OWNER && address < ADDR_OWNER + 128) begin
      board.ownership.write_owner_word((address - ADDR_OWNER) / 4, value, 4'hF);
    end else if (address >= ADDR_POLICY && address < ADDR_POLICY + 16) begin
      board.ownership.policy[(address - ADDR_POLICY) / 4] = value[1:0];
    end
    ownership_unsettled = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    expect_true(response == RESP_OKAY, $sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    expect_true((value & mask) == (expected & mask), $sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, expected & mask));
  endtask

  // Give extent e to head e % 4, leaving every sixteenth extent unowned on request
  task automatic own_by_head(bit leave_gaps);
    for (int word = 0; word < 32; word++) begin
      logic [31:0] value;
      for (int i = 0; i < 8; i++) begin
        int extent;
        extent = 8 * word + i;
        value[4*i +: 4] = (leave_gaps && extent % 16 == 15) ? 4'h0 : {1'b1, 1'b0, 2'(extent % 4)};
      end
      reg_write(ADDR_OWNER + 12'(4 * word), value);
    end
  endtask

  // Give extent e to head 3 - e mod 4, so that every owner bit of every extent takes both values
  task automatic own_inverted();
    for (int word = 0; word < 32; word++) begin
      logic [31:0] value;
      for (int i = 0; i < 8; i++) begin
        value[4*i +: 4] = {2'b10, ~2'((8 * word + i) % 4)};
      end
      reg_write(ADDR_OWNER + 12'(4 * word), value);
    end
  endtask

  task automatic read_every_extent(int offset, string what);
    note(what);
    for (int extent = 0; extent < EXTENTS; extent++) begin
      for (int h = 0; h < HEADS; h++) begin
        void'(send_read(h, line_of(extent, offset)));
      end
    end
    wait_quiet(8000, what);
  endtask

  task automatic check_owner_table(string what);
    for (int word = 0; word < 32; word++) begin
      reg_expect(ADDR_OWNER + 12'(4 * word), board.ownership.owner_word(word), 32'hFFFF_FFFF, what);
    end
  endtask

  // Copy the ownership table into the model after the unit has changed it
  task automatic read_owner_table();
    for (int word = 0; word < 32; word++) begin
      logic [31:0] value;
      reg_read(ADDR_OWNER + 12'(4 * word), value);
      board.ownership.write_owner_word(word, value, 4'hF);
    end
  endtask

  task automatic wait_status_clear(logic [31:0] mask, int limit, string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    reg_read(ADDR_STATUS, value);
    while ((value & mask) != 0 && polls < limit) begin
      wait_core(16);
      reg_read(ADDR_STATUS, value);
      polls++;
    end
    expect_true((value & mask) == 0, $sformatf("%s: STATUS still %h after %0d polls", what, value, polls));
  endtask

  // Read the OWNER words in turn while a failover runs, until STATUS reads zero or the limit in clk_core cycles ends
  // An extent of the failed head that one read shows handed over must not be followed by a read that shows a
  // lower extent of that head still unmoved, because the handover goes in ascending order. After STATUS clears,
  // one more pass checks that every extent of the head reads as the survivor's and the rest are unchanged.
  task automatic watch_handover(int head, int survivor, int limit, string what, output bit finished, output int cycles);
    int first_moved [EXTENTS];
    int last_held [EXTENTS];
    int reads;
    int start;
    int word;
    int final_words;
    int latest_held;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] status;
    logic [3:0] moved_nibble;
    logic [3:0] held_nibble;
    moved_nibble = {2'b10, 2'(survivor)};
    held_nibble = {2'b10, 2'(head)};
    for (int extent = 0; extent < EXTENTS; extent++) begin
      first_moved[extent] = -1;
      last_held[extent] = -1;
    end
    start = core_cycle;
    reads = 0;
    word = 0;
    finished = 1'b0;
    final_words = 0;
    cycles = 0;
    while (final_words < 32) begin
      reg_read(ADDR_OWNER + 12'(4 * word), value);
      expected = board.ownership.owner_word(word);
      reads++;
      for (int i = 0; i < 8; i++) begin
        int extent;
        extent = 8 * word + i;
        if (!board.ownership.owns(head, line_of(extent, 0))) begin
          expect_true(value[4*i +: 4] == expected[4*i +: 4],
                      $sformatf("%s: extent %0d reads %h during the handover of head %0d, expected %h", what, extent, value[4*i +: 4], head, expected[4*i +: 4]));
          continue;
        end
        if (value[4*i +: 4] == moved_nibble) begin
          if (first_moved[extent] < 0) begin
            first_moved[extent] = reads;
          end
        end else if (value[4*i +: 4] == held_nibble) begin
          last_held[extent] = reads;
          expect_true(!finished, $sformatf("%s: extent %0d still reads %h after STATUS cleared", what, extent, value[4*i +: 4]));
        end else begin
          fail($sformatf("%s: extent %0d reads %h, neither head %0d's nor survivor %0d's", what, extent, value[4*i +: 4], head, survivor));
        end
      end
      word = (word + 1) % 32;
      if (finished) begin
        final_words++;
      end else if (word % 4 == 0) begin
        reg_read(ADDR_STATUS, status);
        if (status[8:0] == 9'h0) begin
          finished = 1'b1;
          cycles = core_cycle - start;
        end else if (core_cycle - start > limit) begin
          fail($sformatf("%s: STATUS still %h %0d cycles after the link-down", what, status, core_cycle - start));
          return;
        end
      end
    end

    // Order of the handover
    latest_held = -1;
    for (int extent = 0; extent < EXTENTS; extent++) begin
      if (!board.ownership.owns(head, line_of(extent, 0))) begin
        continue;
      end
      expect_true(first_moved[extent] < 0 || first_moved[extent] > latest_held,
                  $sformatf("%s: extent %0d read as handed over while a lower extent of head %0d was still unmoved", what, extent, head));
      if (last_held[extent] > latest_held) begin
        latest_held = last_held[extent];
      end
      expect_true(first_moved[extent] >= 0, $sformatf("%s: extent %0d never read as handed to head %0d", what, extent, survivor));
    end
    for (int extent = 0; extent < EXTENTS; extent++) begin
      if (board.ownership.owns(head, line_of(extent, 0))) begin
        board.ownership.hand_over(extent, survivor, 1'b1);
      end
    end
  endtask

  // End a failover that does not finish with a core reset, so that the run can go on
  task automatic core_reset_recovery();
    note("core reset to end the failover");
    #0.3;
    rst_core_n = 1'b0;
    core_reset_recent = 1'b1;
    for (int h = 0; h < HEADS; h++) begin
      host_abandon[h] = 1'b1;
    end
    wait_core(3);
    for (int h = 0; h < HEADS; h++) begin
      board.expect_no_response(h);
    end
    wait_cfg(10);
    for (int h = 0; h < HEADS; h++) begin
      host_abandon[h] = 1'b0;
    end
    #0.2;
    rst_core_n = 1'b1;
    wait_core(16);
    core_reset_recent = 1'b0;
    read_owner_table();
  endtask

  function automatic line_addr_t line_of(int extent, int offset);
    return line_in_extent(extent, offset);
  endfunction

  // Reset every domain and bring the bench to idle
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_mem_n = 1'b0;
    wait_cfg(12);
    #0.2;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    drive_mem_reset(1'b1);

    // Check from the release on, because no port may show a transfer that nobody requested
    checking = 1'b1;
    wait_core(16);
  endtask

  // Fail a head: raise its link after a clock edge and resolve its writes in the model
  task automatic raise_link(int head);
    int complete;
    int rolled_back;
    int dropped;
    link_down[head] = 1'b1;
    fenced_host[head] = 1'b1;
    link_raise_time[head] = $realtime;
    board.resolve_failed_head(head, complete, rolled_back, dropped);
    note($sformatf("link down on head %0d: %0d writes complete, %0d rolled back, %0d dropped", head, complete, rolled_back, dropped));

    // Forbid every response of the head after edge 4, because those not transferred by then are lost
    fork
      begin
        int fenced_head;
        fenced_head = head;
        wait_core(4);
        silenced[fenced_head] = 1'b1;
        board.expect_no_response(fenced_head);
      end
    join_none
  endtask

  task automatic lower_link(int head);
    link_down[head] = 1'b0;
  endtask

  // Release a fenced head once its failover has finished
  task automatic release_head(int head);
    lower_link(head);
    wait_status_clear(32'(1) << head, 100, $sformatf("fence release of head %0d", head));
    host_abandon[head] = 1'b0;
    fenced_host[head] = 1'b0;
    silenced[head] = 1'b0;
    ndr_ready_pct[head] = 100;
    drs_ready_pct[head] = 100;
  endtask

  // Pair of full writes from two heads into an empty write queue
  task automatic write_pair(int first_head, int second_head, int round, inout real worst_cycles);
    write_item first;
    write_item second;
    realtime first_latency;
    realtime second_latency;
    realtime bound;
    int cycles;
    wait_quiet(2000, "write pair setup");
    first = make_write(first_head, line_of(4 * (32 + round) + first_head, 5), 1'b0);
    second = make_write(second_head, line_of(4 * (32 + round) + second_head, 5), 1'b0);
    rwd_queue[first_head].push_back(first);
    wait_core(1);
    rwd_queue[second_head].push_back(second);
    wait_sent(first, 2, 100);
    wait_sent(second, 2, 100);
    cycles = 0;
    while (!(write_take_time.exists(first.line) && write_take_time.exists(second.line)) && cycles < 200) begin
      wait_core(1);
      cycles++;
    end
    if (!(write_take_time.exists(first.line) && write_take_time.exists(second.line))) begin
      fail($sformatf("O4: write pair of heads %0d and %0d never reached the media", first_head, second_head));
      return;
    end

    // The queue head loads two synchronizer stages after the push and is taken one clk_mem edge later, so the port bound is 5 clk_core plus 4 clk_mem periods
    first_latency = write_take_time[first.line] - first.last_beat_time;
    second_latency = write_take_time[second.line] - second.last_beat_time;
    bound = 5 * core_period + 4 * MEM_PERIOD;
    expect_true(first_latency <= bound + (write_take_time[first.line] > write_take_time[second.line] ? MEM_PERIOD : 0.0),
                $sformatf("O4: head %0d write took %0.3f ns from its last beat to the media take, bound %0.3f ns", first_head, first_latency, bound));
    expect_true(second_latency <= bound + (write_take_time[second.line] > write_take_time[first.line] ? MEM_PERIOD : 0.0),
                $sformatf("O4: head %0d write took %0.3f ns from its last beat to the media take, bound %0.3f ns", second_head, second_latency, bound));
    if (first_latency > worst_cycles * core_period) begin
      worst_cycles = first_latency / core_period;
    end
    if (second_latency > worst_cycles * core_period) begin
      worst_cycles = second_latency / core_period;
    end
  endtask

  // C1: one head reads a stream alone with DRS ready high
  // The media returns a line every clk_mem cycle and the port sends one every two clk_core cycles, so once the
  // first line has arrived the port must carry a beat in every cycle, and no read may go to the media twice.
  task automatic read_stream(int head, int count, int row);
    read_item reads [$];
    int start_beats;
    int beats;
    int cycles;
    int gaps;
    int repeated;
    note($sformatf("C1: head %0d reads a stream of %0d lines alone with DRS ready high", head, count));
    wait_quiet(2000, "C1: idle before the read stream");
    start_beats = drs_transfers[head];
    for (int i = 0; i < count; i++) begin
      reads.push_back(send_read(head, line_of(4 * (i % 64) + head, row + i / 64)));
    end
    cycles = 0;
    while (drs_transfers[head] == start_beats && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    expect_true(drs_transfers[head] > start_beats, "C1: no DRS beat of the read stream arrived");

    // Count the edges without a beat between the first and the last beat of the stream
    gaps = 0;
    beats = drs_transfers[head];
    cycles = 0;
    while (drs_transfers[head] - start_beats < 2 * count && cycles < 4 * count) begin
      wait_core(1);
      cycles++;
      if (drs_transfers[head] == beats) begin
        gaps++;
      end
      beats = drs_transfers[head];
    end
    expect_true(drs_transfers[head] - start_beats == 2 * count, $sformatf("C1: %0d DRS beats for %0d lines", drs_transfers[head] - start_beats, count));
    expect_true(gaps == 0, $sformatf("C1: the DRS port of head %0d idled in %0d cycles of the stream with ready high", head, gaps));
    wait_quiet(2000, "C1: read stream");
    repeated = 0;
    foreach (reads[i]) begin
      if (!read_take_count.exists(reads[i].line) || read_take_count[reads[i].line] != 1) begin
        repeated++;
      end
    end
    expect_true(repeated == 0, $sformatf("C1: %0d lines of the stream were read from the media other than once", repeated));
    note($sformatf("C1: %0d DRS beats in %0d cycles, %0d idle, %0d lines read twice", 2 * count, cycles + 1, gaps, repeated));
  endtask

  // Partial writes hold their entries for the pre-image round trip, which sets their rate at the media
  // The share of clk_mem cycles with a write take is counted over a 2,000-cycle window that opens once
  // every pool has turned over twice. Each entry is held for at least the 128-cycle round trip, so the
  // rate cannot pass TRACKER_DEPTH / 128.
  task automatic partial_write_rate(int row);
    int start_takes;
    int cycles;
    real rate;
    real ceiling;
    note("partial-write rate: four heads stream partial writes at their peak rate");
    start_takes = write_takes;
    for (int i = 0; i < 140; i++) begin
      for (int h = 0; h < HEADS; h++) begin
        void'(send_write(h, line_of(4 * (i % 64) + h, row + i / 64), 1'b1));
      end
    end
    cycles = 0;
    while (write_takes < start_takes + 2 * TRACKER_DEPTH && cycles < 5000) begin
      wait_mem(1);
      cycles++;
    end
    window_cycles = 0;
    window_takes = 0;
    window_open = 1'b1;
    while (window_cycles < 2000 && cycles < 20000) begin
      wait_mem(1);
      cycles++;
    end
    window_open = 1'b0;
    expect_true(window_cycles >= 2000, "partial-write rate: the measuring window did not close");
    expect_true(!host_idle(), "partial-write rate: the heads ran out of writes before the window closed");
    rate = window_cycles > 0 ? 100.0 * window_takes / window_cycles : 0.0;
    ceiling = 100.0 * TRACKER_DEPTH / MEDIA_ROUND_TRIP;
    $display("FIGURE partial_write_rate_pct %0.1f", rate);
    note($sformatf("%0d partial writes taken in %0d clk_mem cycles at tracker depth %0d, ceiling %0.1f%%", window_takes, window_cycles, TRACKER_DEPTH, ceiling));
    expect_true(rate > 0.0 && rate <= ceiling, $sformatf("partial-write rate %0.1f%% outside (0, %0.1f%%]", rate, ceiling));

    // Drop the writes not yet begun, since the window has closed
    for (int h = 0; h < HEADS; h++) begin
      rwd_queue[h].delete();
    end
    wait_quiet(8000, "partial-write stream drain");
  endtask

  task automatic test_workload();
    real worst_cycles;
    int start_takes;
    int cycles;
    real rate;
    own_by_head(1'b0);

    note("five-cycle bound: pairs of full writes from two heads into an empty queue");
    worst_cycles = 0.0;
    for (int round = 0; round < 12; round++) begin
      write_pair(round % 4, (round % 4 + 1 + round / 4) % 4, round, worst_cycles);
    end
    note($sformatf("longest last beat to media take %0.2f clk_core periods, bound 5 plus 4 clk_mem periods", worst_cycles));

    note("peak rate: four heads stream full writes");
    start_takes = write_takes;
    for (int i = 0; i < 800; i++) begin
      for (int h = 0; h < HEADS; h++) begin
        void'(send_write(h, line_of(4 * (i % 64) + h, 64 + i / 64), 1'b0));
      end
    end
    cycles = 0;
    while (write_takes < start_takes + 300 && cycles < 5000) begin
      wait_mem(1);
      cycles++;
    end
    window_cycles = 0;
    window_takes = 0;
    window_open = 1'b1;
    while (window_cycles < 2000 && cycles < 20000) begin
      wait_mem(1);
      cycles++;
    end
    window_open = 1'b0;
    expect_true(window_cycles >= 2000, "workload: the measuring window did not close");
    expect_true(!host_idle(), "workload: the heads ran out of writes before the window closed");
    rate = window_cycles > 0 ? 100.0 * window_takes / window_cycles : 0.0;
    $display("FIGURE write_rate_pct %0.1f", rate);
    note($sformatf("%0d writes taken in %0d clk_mem cycles", window_takes, window_cycles));
    expect_true(window_takes == window_cycles, $sformatf("workload: the media took a write in only %0d of %0d clk_mem cycles, not one in every cycle", window_takes, window_cycles));
    wait_quiet(20000, "workload drain");

    note("five-cycle bound after the stream, with entries spread over both banks");
    for (int round = 12; round < 18; round++) begin
      write_pair(round % 4, (round + 2) % 4, round, worst_cycles);
    end
    wait_quiet(2000, "last write pair");
    note($sformatf("longest last beat to media take %0.2f clk_core periods", worst_cycles));

    read_stream(1, 100, 120);
    partial_write_rate(140);
  endtask

  // R5: head 0's write V waits in C1 behind an older write to its line, write W to line L hands over beat 0 on
  // RwD, and a read of L hands over on Req some cycles later. The media holds W, so a read that entered C1
  // ahead of W would reach the media first and return the old line.
  // Each contest between a waiting read and a waiting write of one head may change which channel it prefers
  // next, so the round runs after zero and after one contest.
  task automatic intake_order_round(int delay, int contests);
    write_item older;
    write_item held;
    write_item later;
    read_item read;
    int cycles;
    note($sformatf("R5: a read of line L %0d cycles after beat 0 of head 0's write W to L, behind a write held in C1, after %0d contests",
                   delay, contests));
    wait_quiet(3000, "R5: idle");
    for (int i = 0; i < contests; i++) begin
      void'(send_read(0, line_of(4 * 9, 20 + i)));
      void'(send_write(0, line_of(4 * 10, 20 + i), 1'b0));
      wait_quiet(3000, "R5: contest");
    end
    media_write_enable = 1'b0;
    older = send_write(0, line_of(4 * 6, 14 + delay + 16 * contests), 1'b0);
    wait_sent(older, 2, 100);
    wait_core(8);
    held = send_write(0, older.line, 1'b0);
    wait_sent(held, 1, 100);
    wait_core(4);
    later = send_write(0, line_of(4 * 7, 14 + delay + 16 * contests), 1'b0);
    write_hold_line = later.line;
    write_hold_enable = 1'b1;
    wait_sent(later, 1, 100);
    wait_core(delay);
    read = send_read(0, later.line);
    read.exact_write = later.id;
    wait_read_sent(read, 100);
    expect_true(read.sent_time > later.first_beat_time, "R5: the read handed over before beat 0 of W");
    wait_core(20);
    media_write_enable = 1'b1;
    cycles = 0;
    while (!(write_take_count.exists(older.line) && write_take_count[older.line] >= 2) && cycles < 400) begin
      wait_core(1);
      cycles++;
    end
    expect_true(cycles < 400, "R5: the write held in C1 never reached the media");
    wait_core(400);
    expect_true(!read_take_count.exists(later.line), "R5: the read of L reached the media while W, handed over before it, was held");
    write_hold_enable = 1'b0;
    wait_quiet(3000, "R5: read behind W");
    expect_true(read.responded && read.returned_data === board.history(later.line).data[board.history(later.line).index_of(later.id)],
                "R5: the read of L did not return the data of W, whose beat 0 handed over first");
  endtask

  // A write that is being rejected waits in C1 for an NDR slot of its head, while another head reads the same
  // line. The rejected write does not count in the search, so the read must be answered. Head 1's own read
  // behind the rejected write shows that the write still holds C1.
  task automatic rejected_write_round();
    write_item fillers [$];
    write_item rejected;
    read_item read;
    read_item behind;
    int cycles;
    int start_takes;
    note("rejected write: head 1's write to a line of head 0 waits in C1 for an NDR slot while head 0 reads that line");
    wait_quiet(3000, "rejected write: idle");
    ndr_ready_pct[1] = 0;
    start_takes = write_takes;
    for (int i = 0; i < NDR_DEPTH; i++) begin
      fillers.push_back(send_write(1, line_of(4 * (i % 64) + 1, 16), 1'b0));
    end
    cycles = 0;
    while (write_takes < start_takes + NDR_DEPTH && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    expect_true(write_takes == start_takes + NDR_DEPTH, $sformatf("rejected write: %0d of head 1's %0d writes taken", write_takes - start_takes, NDR_DEPTH));
    rejected = send_write(1, line_of(4 * 8, 16), 1'b0);
    wait_sent(rejected, 2, 100);
    wait_core(10);
    read = send_read(0, rejected.line);
    behind = send_read(1, line_of(4 * 8 + 1, 16));
    wait_read_sent(read, 100);
    wait_core(600);
    note({"rejected write: after 600 cycles head 0's read is ", read.responded ? string'("answered") : string'("unanswered"),
          ", head 1's own read behind the rejected write is ", behind.responded ? string'("answered") : string'("unanswered")});
    expect_true(read.responded, "rejected write: head 0's read waited for head 1's rejected write to the same line");
    expect_true(!behind.responded, "rejected write: head 1's read behind its rejected write was answered, so the write did not wait in C1");
    ndr_ready_pct[1] = 100;
    wait_quiet(3000, "rejected write: NDR ready released");
    expect_true(rejected.response == NDR_ERROR, "rejected write: head 1's write to head 0's extent was not rejected");
  endtask

  task automatic test_hazard();
    write_item write;
    write_item writes [$];
    read_item read;
    read_item readers [$];
    bit rejected;
    own_by_head(1'b0);

    // Hold the media's write takes, so that a read that misses the new entry overtakes the write and returns old data
    note("a head's next request hits the write it has just admitted, with the media holding writes");
    for (int h = 0; h < HEADS; h++) begin
      for (int partial = 0; partial < 2; partial++) begin
        media_write_enable = 1'b0;
        write = send_write(h, line_of(4 * (2 + partial) + h, 10), partial[0]);
        wait_sent(write, 2, 100);
        read = send_read(h, write.line);
        read.exact_write = write.id;
        wait_core(partial ? 400 : 200);
        expect_true(!read.responded && !read_take_count.exists(write.line),
                    $sformatf("head %0d read of the line of its own %s write reached the media before the write", h, partial ? "partial" : "full"));
        media_write_enable = 1'b1;
        wait_quiet(3000, "next request after a write");
      end
    end

    // Round k fills entries 0 to k of every pool, so that the read can wait only on entry k
    // Each head writes into its own extent of OWNER_8, and a rotation hands these extents on by one to three heads, so that every search port meets every entry.
    note("every head's read waits on each entry of every pool, with the media holding writes");
    for (int index = 0; index < TRACKER_DEPTH / HEADS; index++) begin
      for (int rotation = 0; rotation < HEADS; rotation++) begin
        write_item youngest [HEADS];
        read_item waiting [HEADS];
        media_write_enable = 1'b0;
        for (int h = 0; h < HEADS; h++) begin
          for (int i = 0; i <= index; i++) begin
            youngest[h] = send_write(h, line_of(64 + h, 200 + 8 * (HEADS * index + rotation) + i), 1'b0);
          end
        end
        for (int h = 0; h < HEADS; h++) begin
          wait_sent(youngest[h], 2, 200);
        end

        // Let beat 0 of the last write leave the skid, because Req and RwD of one head are not ordered before admission
        wait_core(16);
        if (rotation != 0) begin
          for (int h = 0; h < HEADS; h++) begin
            board.ownership.hand_over(64 + h, (h + rotation) % HEADS, 1'b1);
          end
          reg_write(ADDR_OWNER + 12'(4 * 8), board.ownership.owner_word(8));
        end
        for (int h = 0; h < HEADS; h++) begin
          waiting[h] = send_read((h + rotation) % HEADS, youngest[h].line);
          waiting[h].exact_write = youngest[h].id;
        end
        wait_core(80);
        for (int h = 0; h < HEADS; h++) begin
          expect_true(!waiting[h].responded && !read_take_count.exists(youngest[h].line),
                      $sformatf("head %0d read of the line in tracker entry %0d reached the media before the write", (h + rotation) % HEADS, h * TRACKER_DEPTH / HEADS + index));
        end
        media_write_enable = 1'b1;
        wait_quiet(3000, "read behind each tracker entry");
        if (rotation != 0) begin
          for (int h = 0; h < HEADS; h++) begin
            board.ownership.hand_over(64 + h, h, 1'b1);
          end
          reg_write(ADDR_OWNER + 12'(4 * 8), board.ownership.owner_word(8));
        end
      end
    end

    note("writes of one head to one line land in order");
    for (int h = 0; h < HEADS; h++) begin
      void'(send_write(h, line_of(4 * 4 + h, 10), 1'b0));
      void'(send_write(h, line_of(4 * 4 + h, 10), 1'b1));
      void'(send_write(h, line_of(4 * 4 + h, 10), 1'b1));
    end
    wait_quiet(3000, "same-line writes");
    for (int h = 0; h < HEADS; h++) begin
      void'(send_read(h, line_of(4 * 4 + h, 10)));
    end
    wait_quiet(3000, "reads after same-line writes");

    note("O1: a read of the same line between the two beats of a write");
    for (int h = 0; h < HEADS; h++) begin
      write = make_write(h, line_of(4 * 5 + h, 11), h[0]);
      write.beat_gap = 12;
      rwd_queue[h].push_back(write);
      wait_sent(write, 1, 100);
      wait_core(2);
      read = send_read(h, write.line);
      read.exact_write = write.id;
      wait_quiet(3000, "O1: read between the beats of a write");
      if (read.sent_time > write.last_beat_time) begin
        note($sformatf("head %0d took the read only after the second beat", h));
      end
    end

    note("cross-head: the extent moves while the old owner's write waits for the media");
    media_write_enable = 1'b0;
    write = send_write(0, line_of(40, 12), 1'b0);
    wait_sent(write, 2, 100);
    wait_core(20);
    board.ownership.hand_over(40, 1, 1'b1);
    reg_write(ADDR_OWNER + 12'(4 * 5), board.ownership.owner_word(5));
    read = send_read(1, write.line);
    read.exact_write = write.id;
    readers.push_back(send_read(0, write.line));
    wait_core(150);
    expect_true(!read.responded, "cross-head: head 1's read returned before head 0's write reached the media");
    expect_true(!read_take_count.exists(write.line), "cross-head: head 1's read reached the media ahead of head 0's write");
    media_write_enable = 1'b1;
    wait_quiet(3000, "cross-head hazard");
    void'(send_write(1, write.line, 1'b1));
    wait_quiet(3000, "cross-head partial write");
    void'(send_read(1, write.line));
    wait_quiet(3000, "cross-head read back");

    note("O2: head 3 reads a line that head 0 streams writes to while the extent moves");
    writes.delete();
    for (int i = 0; i < 40; i++) begin
      write = make_write(0, line_of(60, 13), 1'b0);
      write.outcome_from_owner = 1'b0;
      write.allow_done = 1'b1;
      write.allow_reject = 1'b1;
      writes.push_back(write);
      rwd_queue[0].push_back(write);
    end
    wait_sent(writes[8], 2, 1000);
    board.ownership.hand_over(60, 3, 1'b1);
    reg_write(ADDR_OWNER + 12'(4 * 7), board.ownership.owner_word(7));
    read = send_read(3, line_of(60, 13));
    wait_read_sent(read, 100);
    wait_quiet(8000, "O2: shared line");
    expect_true(read.response_time - read.sent_time <= MEDIA_ROUND_TRIP * MEM_PERIOD + 200 * core_period,
                $sformatf("O2: head 3's read of the shared line took %0.1f ns", read.response_time - read.sent_time));
    expect_true(read.returned_data === board.history(read.line).data[board.history(read.line).newest()],
                "O2: head 3's read did not return the last write of head 0 that completed");
    rejected = 1'b0;
    foreach (writes[i]) begin
      if (writes[i].response == NDR_ERROR) begin
        rejected = 1'b1;
      end else if (rejected) begin
        fail($sformatf("O2: head 0 write %0d completed after an earlier one was rejected", i));
      end
    end
    expect_true(rejected, "O2: no write of head 0 was rejected after the extent moved");

    for (int contests = 0; contests < 2; contests++) begin
      intake_order_round(2, contests);
      intake_order_round(9, contests);
    end
    rejected_write_round();
  endtask

  // R4: heads 1 to 3 read and write partial lines while head 0 has reads outstanding, with head 0's DRS ready
  // high or held low for 2,000 cycles. Returns the mean and worst read latency of heads 1 to 3 in core cycles
  // and their partial writes per 100 core cycles.
  task automatic isolation_round(bit stall, int row, output real read_mean, output real read_worst, output real write_rate);
    localparam int STALL_CYCLES = 2000;
    read_item stalled [$];
    read_item others [$];
    write_item writes [$];
    write_item younger;
    realtime first_beat;
    realtime last_cmp;
    real latency;
    int start_cycle;
    int cycles;
    int waiting;
    int twice;
    string ready_text;
    ready_text = stall ? string'("low for 2000 cycles") : string'("high");
    note({"R4: head 0 holds 32 reads with DRS ready ", ready_text, " while heads 1 to 3 read and write partial lines"});
    wait_quiet(3000, "R4: idle before the round");
    if (stall) begin
      drs_ready_pct[0] = 0;
    end
    wait_core(8);
    start_cycle = core_cycle;
    for (int i = 0; i < 32; i++) begin
      stalled.push_back(send_read(0, line_of(4 * i, row)));
    end
    for (int i = 0; i < 40; i++) begin
      for (int h = 1; h < HEADS; h++) begin
        others.push_back(send_read(h, line_of(4 * (i % 64) + h, row)));
        if (i % 2 == 0) begin
          writes.push_back(send_write(h, line_of(4 * (i % 64) + h, row + 1), 1'b1));
        end
      end
    end

    // Raise head 0's ready after the stall whatever the other heads do, so that a blocked path ends
    if (stall) begin
      fork
        begin
          int raise_at;
          raise_at = start_cycle + STALL_CYCLES;
          while (core_cycle < raise_at) begin
            wait_core(1);
          end
          waiting = 0;
          foreach (stalled[i]) begin
            waiting += !stalled[i].responded;
          end
          note($sformatf("R4: head 0 raises DRS ready after %0d cycles with %0d of its reads outstanding", core_cycle - start_cycle, waiting));
          expect_true(waiting > 0, "R4: head 0 had no read outstanding at the end of its stall");
          drs_ready_pct[0] = 100;
        end
      join_none
    end

    // Head 0 writes a line that it reads, so a replay of that read may return the younger data
    if (stall) begin
      wait_core(400);
      younger = send_write(0, stalled[0].line, 1'b0);
    end

    cycles = 0;
    do begin
      waiting = 0;
      foreach (others[i]) begin
        waiting += !others[i].responded;
      end
      foreach (writes[i]) begin
        waiting += !writes[i].responded;
      end
      wait_core(1);
      cycles++;
    end while (waiting > 0 && cycles < 3 * STALL_CYCLES);
    expect_true(waiting == 0, $sformatf("R4: %0d requests of heads 1 to 3 unanswered", waiting));

    read_mean = 0.0;
    read_worst = 0.0;
    foreach (others[i]) begin
      latency = (others[i].response_time - others[i].sent_time) / core_period;
      read_mean += latency / others.size();
      if (latency > read_worst) begin
        read_worst = latency;
      end
    end
    first_beat = writes[0].first_beat_time;
    last_cmp = 0;
    foreach (writes[i]) begin
      if (writes[i].first_beat_time < first_beat) begin
        first_beat = writes[i].first_beat_time;
      end
      if (writes[i].response_time > last_cmp) begin
        last_cmp = writes[i].response_time;
      end
    end
    write_rate = 100.0 * writes.size() * core_period / (last_cmp - first_beat);
    note($sformatf("R4: heads 1 to 3 read latency mean %0.1f, worst %0.1f cycles, %0.2f partial writes per 100 cycles",
                   read_mean, read_worst, write_rate));

    // Head 0 gets every response once its ready is high, each read sent to the media at most twice
    wait_quiet(4 * STALL_CYCLES, "R4: head 0's reads after its stall");
    twice = 0;
    foreach (stalled[i]) begin
      expect_true(stalled[i].responded, $sformatf("R4: %s got no DRS after the stall", stalled[i].describe()));
      expect_true(read_take_count.exists(stalled[i].line) && read_take_count[stalled[i].line] <= 2,
                  $sformatf("R4: %s went to the media %0d times, more than one replay", stalled[i].describe(),
                            read_take_count.exists(stalled[i].line) ? read_take_count[stalled[i].line] : 0));
      if (read_take_count.exists(stalled[i].line) && read_take_count[stalled[i].line] == 2) begin
        twice++;
      end
    end
    note($sformatf("R4: %0d of head 0's 32 reads were replayed", twice));
  endtask

  // R4 bound: the run with the stall may be at most 10% and 8 cycles slower in mean read latency, 10% and 16
  // cycles in worst read latency, and 10% lower in partial-write rate than the same sequence without it.
  // A stalled head may hold the shared response path for at most four cycles before its response is
  // discarded, and the two runs differ in clk_mem phase and in how the media interleaves head 0's reads.
  // A path that waits for the stalled head instead costs the other heads about 2,000 cycles.
  task automatic stalled_head_isolation();
    real free_mean;
    real free_worst;
    real free_rate;
    real stall_mean;
    real stall_worst;
    real stall_rate;
    isolation_round(1'b0, 160, free_mean, free_worst, free_rate);
    isolation_round(1'b1, 162, stall_mean, stall_worst, stall_rate);
    expect_true(stall_mean <= 1.1 * free_mean + 8.0,
                $sformatf("R4: heads 1 to 3 mean read latency %0.1f cycles with head 0 stalled, %0.1f without", stall_mean, free_mean));
    expect_true(stall_worst <= 1.1 * free_worst + 16.0,
                $sformatf("R4: heads 1 to 3 worst read latency %0.1f cycles with head 0 stalled, %0.1f without", stall_worst, free_worst));
    expect_true(stall_rate >= 0.9 * free_rate,
                $sformatf("R4: heads 1 to 3 partial-write rate %0.2f per 100 cycles with head 0 stalled, %0.2f without", stall_rate, free_rate));
  endtask

  function automatic int read_takes_of(line_addr_t line);
    return read_take_count.exists(line) ? read_take_count[line] : 0;
  endfunction

  // Send reads one at a time, far enough apart that each response meets the head of the response path alone
  task automatic spaced_reads(int head, int row, int count, output read_item reads [$]);
    for (int i = 0; i < count; i++) begin
      reads.push_back(send_read(head, line_of(4 * i + head, row)));
      wait_core(17);
    end
  endtask

  // Start timing credits with no response outstanding
  function automatic void watch_credits();
    credit_latency.delete();
    credit_line.delete();
    response_sent_time.delete();
    response_sent_line.delete();
    credit_watch = 1'b1;
  endfunction

  // Wait for at least count credits and return the worst latency among them
  task automatic wait_credits(int count, int limit, output real worst);
    int cycles;
    cycles = 0;
    while (credit_latency.size() < count && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    worst = 0.0;
    foreach (credit_latency[i]) begin
      if (credit_latency[i] > worst) begin
        worst = credit_latency[i];
      end
    end
  endtask

  // DRS stall on one head. A response that meets a head stalled for four cycles or more must be dropped at
  // once, so its credit comes back as fast as that of a response that the queue takes. Each dropped read
  // waits for a reserved line and goes to the media exactly once more after ready rises. The 17-cycle spacing
  // of the reads moves each response against the stall count, so a count that leaves the limit shows.
  // Further reads then hold every read tag with a dropped response, so that replays come from the whole tag
  // range, and two reads beyond them must wait for a free tag.
  task automatic stall_drop_round(int head, int row);
    localparam int READS = 12;
    localparam int TAGS = 128;
    localparam int BEYOND = 2;
    read_item reference [$];
    read_item filling [$];
    read_item dropped [$];
    read_item waiting [$];
    real reference_worst;
    real dropped_worst;
    int start_drs;
    int twice;
    int cycles;
    string what;
    what = $sformatf("DRS stall on head %0d", head);
    note($sformatf("%s: %0d spaced reads with ready high, then two to fill the queue and %0d with ready low", what, READS, READS));
    wait_quiet(3000, {what, ": idle before the round"});

    // Time the credits of responses that the queue takes
    watch_credits();
    spaced_reads(head, row, READS, reference);
    wait_quiet(3000, {what, ": reference reads"});
    wait_credits(READS, 200, reference_worst);
    expect_true(credit_latency.size() == READS, $sformatf("%s: %0d credits for %0d responses with ready high", what, credit_latency.size(), READS));

    // Fill both lines of the queue and stall well past the limit
    drs_ready_pct[head] = 0;
    wait_core(8);
    start_drs = drs_transfers[head];
    read_index_seen[head].delete();
    filling.push_back(send_read(head, line_of(head, row + 1)));
    filling.push_back(send_read(head, line_of(4 + head, row + 1)));
    wait_core(400);
    watch_credits();

    // Nothing leaves and nothing is sent twice while ready is low
    spaced_reads(head, row + 2, READS, dropped);
    wait_core(400);
    expect_true(drs_transfers[head] == start_drs, $sformatf("%s: DRS transferred with ready low", what));
    foreach (filling[i]) begin
      expect_true(read_takes_of(filling[i].line) == 1, $sformatf("%s: %s went to the media %0d times with ready low", what, filling[i].describe(), read_takes_of(filling[i].line)));
    end
    foreach (dropped[i]) begin
      expect_true(read_takes_of(dropped[i].line) == 1,
                  $sformatf("%s: %s went to the media %0d times with ready low, while no line was free to reserve for its replay",
                            what, dropped[i].describe(), read_takes_of(dropped[i].line)));
    end

    // Time the credits of responses that meet the stalled head
    wait_credits(READS, 200, dropped_worst);
    credit_watch = 1'b0;
    expect_true(credit_latency.size() >= READS, $sformatf("%s: %0d credits for %0d responses with ready low", what, credit_latency.size(), READS));
    note($sformatf("%s: worst credit return %0.1f cycles for a dropped response, %0.1f for a queued one", what, dropped_worst, reference_worst));
    // Allow one clk_mem cycle for the synchronizers of the two crossings
    foreach (credit_latency[i]) begin
      expect_true(credit_latency[i] <= reference_worst + MEM_PERIOD / core_period + 0.2,
                  $sformatf("%s: credit for line %h came %0.1f cycles after its response, against %0.1f when the queue takes it, so the response waited at a head stalled for more than four cycles",
                            what, credit_line[i], credit_latency[i], reference_worst));
    end

    // Hold every read tag with a dropped read, then offer two more
    note($sformatf("%s: %0d more reads with ready low to hold all %0d read tags, and %0d beyond them", what, TAGS - READS, TAGS, BEYOND));
    for (int i = 0; i < TAGS - READS; i++) begin
      dropped.push_back(send_read(head, line_of(4 * (i % 64) + head, row + 3 + i / 64)));
    end
    for (int i = 0; i < BEYOND; i++) begin
      waiting.push_back(send_read(head, line_of(4 * i + head, row + 5)));
    end

    // Wait until the media has answered every first read, then leave time for a replay or a late admission
    cycles = 0;
    while (!(lines_read(dropped) == TAGS && pending.size() == 0) && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    wait_core(200);
    note($sformatf("%s: media read %0d of the %0d reads that hold tags, %0d read-tag indices seen", what, lines_read(dropped), TAGS, read_index_seen[head].size()));
    expect_true(read_index_seen[head].size() == TAGS, $sformatf("%s: reads used %0d read-tag indices at the media with ready low, not %0d", what, read_index_seen[head].size(), TAGS));
    expect_true(drs_transfers[head] == start_drs, $sformatf("%s: DRS transferred with ready low and every tag held", what));
    foreach (dropped[i]) begin
      expect_true(read_takes_of(dropped[i].line) == 1,
                  $sformatf("%s: %s went to the media %0d times with ready low and every tag held, not once", what, dropped[i].describe(), read_takes_of(dropped[i].line)));
    end
    foreach (waiting[i]) begin
      expect_true(read_takes_of(waiting[i].line) == 0,
                  $sformatf("%s: %s reached the media while dropped reads held all %0d read tags", what, waiting[i].describe(), TAGS));
    end

    // Release ready and expect one replay of each dropped read
    // The media answers the replays after 16 cycles in place of 128, because a head has at most two replays
    // outstanding and 128 of them would take about 11,000 core cycles at the full round trip.
    media_round_trip = 16;
    drs_ready_pct[head] = 100;
    wait_quiet(6000, {what, ": ready raised"});
    media_round_trip = MEDIA_ROUND_TRIP;
    foreach (filling[i]) begin
      expect_true(filling[i].responded && read_takes_of(filling[i].line) == 1,
                  $sformatf("%s: queued %s answered %0b after %0d media reads, not once after one", what, filling[i].describe(), filling[i].responded, read_takes_of(filling[i].line)));
    end
    twice = 0;
    foreach (dropped[i]) begin
      expect_true(dropped[i].responded && read_takes_of(dropped[i].line) == 2,
                  $sformatf("%s: dropped %s answered %0b after %0d media reads, not once after exactly one replay", what, dropped[i].describe(), dropped[i].responded, read_takes_of(dropped[i].line)));
      twice += read_takes_of(dropped[i].line) == 2;
    end

    // A read admitted after the stall may still meet replays holding both lines, so it can be replayed once
    foreach (waiting[i]) begin
      expect_true(waiting[i].responded && read_takes_of(waiting[i].line) inside {[1:2]},
                  $sformatf("%s: %s held back for a tag answered %0b after %0d media reads", what, waiting[i].describe(), waiting[i].responded, read_takes_of(waiting[i].line)));
    end
    note($sformatf("%s: %0d of %0d dropped reads replayed once", what, twice, dropped.size()));
  endtask

  task automatic test_backpressure();
    write_item write;
    int start_takes;
    int taken;
    int start_ndr;
    int start_drs;
    write_item writes [$];
    own_by_head(1'b0);

    note("O3: head 0 holds NDR ready low under a stream of 100 full writes");
    ndr_ready_pct[0] = 0;
    start_takes = write_takes;
    start_ndr = ndr_transfers[0];
    for (int i = 0; i < 100; i++) begin
      void'(send_write(0, line_of(4 * (i % 64), 20 + i / 64), 1'b0));
    end
    wait_core(800);
    taken = write_takes - start_takes;
    expect_true(taken <= NDR_DEPTH, $sformatf("O3: %0d writes of head 0 taken while its NDR ready was low, the %0d NDR slots allow no more", taken, NDR_DEPTH));
    expect_true(taken > 0, "O3: no write of head 0 reached the media");
    ndr_ready_pct[0] = 100;
    wait_quiet(6000, "O3: NDR ready released");
    expect_true(ndr_transfers[0] - start_ndr == 100, $sformatf("O3: %0d Cmp for 100 writes", ndr_transfers[0] - start_ndr));

    // Rejected writes go first, because each of them holds an NDR slot as well
    note("review case 2: 4 rejected, 20 partial and 20 full writes with NDR ready low on head 1");
    ndr_ready_pct[1] = 0;
    start_ndr = ndr_transfers[1];
    writes.delete();
    for (int i = 0; i < 4; i++) begin
      write = make_write(1, line_of(4 * i + 1, 19), 1'b0);
      write.opcode = 4'h4 + 4'(i);
      rwd_queue[1].push_back(write);
    end
    for (int i = 0; i < 40; i++) begin
      writes.push_back(send_write(1, line_of(4 * (i % 64) + 1, 21), i < 20));
    end
    wait_core(1000);
    taken = 0;
    foreach (writes[i]) begin
      if (write_take_count.exists(writes[i].line)) begin
        taken++;
      end
    end
    expect_true(taken <= NDR_DEPTH - 4, $sformatf("review case 2: %0d writes taken with NDR ready low, the %0d NDR slots left by 4 rejects allow no more", taken, NDR_DEPTH - 4));
    expect_true(taken >= 20, $sformatf("review case 2: only %0d writes taken with NDR ready low", taken));
    ndr_ready_pct[1] = 100;
    wait_quiet(6000, "review case 2: NDR ready released");
    expect_true(ndr_transfers[1] - start_ndr == 44, $sformatf("review case 2: %0d NDR for 44 writes", ndr_transfers[1] - start_ndr));

    // With 140 reads waiting, every one of the 128 read tags of a head must come into use
    note("read tags: the media holds reads while every head sends 140");
    media_read_enable = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      read_index_seen[h].delete();
      for (int i = 0; i < 140; i++) begin
        void'(send_read(h, line_of(4 * (i % 64) + h, 26 + i / 64)));
      end
    end
    wait_core(400);
    media_read_enable = 1'b1;
    wait_quiet(8000, "read tags used up");
    for (int h = 0; h < HEADS; h++) begin
      expect_true(read_index_seen[h].size() == 128, $sformatf("read tags: head %0d used %0d read-tag indices at the media, not 128", h, read_index_seen[h].size()));
    end

    // Every admitted partial write sends one pre-image read tagged with its entry, so the tags show the pool in use
    note("tracker pools full: the media holds writes while every head sends 40 partial writes");
    media_write_enable = 1'b0;
    preimage_entry_head.delete();
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < 40; i++) begin
        void'(send_write(h, line_of(4 * (i % 64) + h, 31 + i / 64), 1'b1));
      end
    end
    wait_core(600);
    for (int h = 0; h < HEADS; h++) begin
      int entries;
      entries = 0;
      foreach (preimage_entry_head[entry]) begin
        if (preimage_entry_head[entry] == h) begin
          entries++;
          expect_true(entry / (TRACKER_DEPTH / HEADS) == h, $sformatf("tracker pools: head %0d write holds entry %0d outside its pool", h, entry));
        end
      end
      expect_true(entries == TRACKER_DEPTH / HEADS, $sformatf("tracker pools: head %0d holds %0d entries with the media holding writes, not %0d", h, entries, TRACKER_DEPTH / HEADS));
    end
    media_write_enable = 1'b1;
    wait_quiet(8000, "tracker pools full");

    note("DRS back-pressure: head 2 holds DRS ready low with reads outstanding");
    drs_ready_pct[2] = 0;
    start_drs = drs_transfers[2];
    for (int i = 0; i < 40; i++) begin
      void'(send_read(2, line_of(4 * (i % 64) + 2, 22)));
      void'(send_read(3, line_of(4 * (i % 64) + 3, 22)));
    end
    for (int i = 0; i < 4; i++) begin
      void'(send_read(2, line_of(4 * i + 3, 23)));
    end
    wait_core(600);
    expect_true(drs_transfers[2] == start_drs, "DRS back-pressure: head 2 transferred DRS with ready low");
    drs_ready_pct[2] = 100;
    wait_quiet(6000, "DRS back-pressure released");

    stalled_head_isolation();

    for (int h = 0; h < HEADS; h++) begin
      stall_drop_round(h, 40 + 6 * h);
    end

    note("random NDR and DRS ready on every head");
    for (int h = 0; h < HEADS; h++) begin
      ndr_ready_pct[h] = 40;
      drs_ready_pct[h] = 40;
      for (int i = 0; i < 30; i++) begin
        void'(send_read(h, line_of(4 * (i % 64) + h, 24)));
        void'(send_write(h, line_of(4 * (i % 64) + h, 25), i[0]));
      end
    end
    wait_quiet(12000, "random ready");
    for (int h = 0; h < HEADS; h++) begin
      ndr_ready_pct[h] = 100;
      drs_ready_pct[h] = 100;
    end
  endtask

  // Writes of a failing head in every state, one extent held back by a late pre-image
  task automatic failover_round(int head, int survivor, bit partial_cut, int held_extent);
    write_item clean_full;
    write_item poison_full;
    write_item clean_partial;
    write_item waiting_partial;
    write_item poison_taken;
    write_item poison_waiting;
    write_item cut;
    write_item written [$];
    read_item lost_read;
    read_item read;
    logic [31:0] value;

    note($sformatf("head %0d: writes in flight in every state, survivor head %0d", head, survivor));
    media_write_enable = 1'b0;
    clean_full = send_write(head, line_of(4 * 1 + head, 30), 1'b0);
    poison_full = make_write(head, line_of(4 * 2 + head, 30), 1'b0);
    poison_full.beat_poison[1] = 1'b1;
    rwd_queue[head].push_back(poison_full);
    clean_partial = send_write(head, line_of(4 * 3 + head, 30), 1'b1);
    waiting_partial = make_write(head, line_of(4 * 4 + head, 30), 1'b1);
    hold_line[waiting_partial.line] = 1'b1;
    rwd_queue[head].push_back(waiting_partial);
    // Enable every byte, so that the rollback write must restore each byte of the pre-image
    poison_taken = make_write(head, line_of(4 * 5 + head, 30), 1'b1);
    poison_taken.beat_poison[0] = 1'b1;
    poison_taken.mask = '1;
    rwd_queue[head].push_back(poison_taken);
    poison_waiting = make_write(head, line_of(held_extent, 30), 1'b1);
    poison_waiting.beat_poison[1] = 1'b1;
    hold_line[poison_waiting.line] = 1'b1;
    rwd_queue[head].push_back(poison_waiting);
    wait_sent(poison_waiting, 2, 300);
    wait_mem(MEDIA_ROUND_TRIP + 40);
    lost_read = send_read(head, line_of(4 * 6 + head, 30));
    hold_line[lost_read.line] = 1'b1;
    cut = make_write(head, line_of(4 * 7 + head, 30), partial_cut);
    cut.beats_to_send = 1;
    rwd_queue[head].push_back(cut);
    wait_sent(cut, 1, 300);
    wait_read_sent(lost_read, 300);
    if (partial_cut) begin
      wait_mem(MEDIA_ROUND_TRIP + 40);
    end
    wait_core(6);
    raise_link(head);
    wait_core(8);
    host_abandon[head] = 1'b1;
    wait_core(20);
    media_write_enable = 1'b1;
    wait_core(60);
    hold_line.delete(waiting_partial.line);
    wait_core(400);

    // Review case 1: the dropped partial write still waits for its pre-image
    note($sformatf("review case 1: handover stops at extent %0d until the dropped write's pre-image returns", held_extent));
    reg_expect(ADDR_STATUS, (32'(1) << head) | (32'(1) << (4 + head)) | 32'h100, 32'h1FF, "failover running");
    for (int word = 0; word < 32; word++) begin
      reg_read(ADDR_OWNER + 12'(4 * word), value);
      for (int i = 0; i < 8; i++) begin
        int extent;
        extent = 8 * word + i;
        if (extent % 4 != head) begin
          continue;
        end
        if (extent < held_extent) begin
          expect_true(value[4*i +: 4] == {2'b10, 2'(survivor)}, $sformatf("extent %0d below the held extent reads %h, not handed to head %0d", extent, value[4*i +: 4], survivor));
        end else begin
          expect_true(value[4*i +: 4] != {2'b10, 2'(survivor)}, $sformatf("extent %0d handed over ahead of held extent %0d", extent, held_extent));
        end
      end
    end
    read = send_read(survivor, poison_waiting.line);
    read.outcome_from_owner = 1'b0;
    read.allow_done = 1'b0;
    read.allow_reject = 1'b1;
    read = send_read(survivor, clean_full.line);
    read.outcome_from_owner = 1'b0;
    wait_core(400);
    expect_true(read.responded, "survivor's read of a handed-over extent got no answer");

    hold_line.delete(poison_waiting.line);
    hold_line.delete(lost_read.line);
    wait_status_clear(32'(1) << (4 + head), 200, $sformatf("failover of head %0d", head));
    read_owner_table();
    for (int extent = head; extent < EXTENTS; extent += 4) begin
      expect_true(board.ownership.valid[extent] && board.ownership.owner[extent] == 2'(survivor),
                  $sformatf("extent %0d not handed to head %0d", extent, survivor));
    end
    reg_expect(ADDR_ERROR, 32'h0, 32'hF, "failover with a valid survivor");

    note("survivor reads every line the failed head wrote");
    written = '{clean_full, poison_full, clean_partial, waiting_partial, poison_taken, poison_waiting, cut};
    foreach (written[i]) begin
      void'(send_read(survivor, written[i].line));
    end
    wait_quiet(3000, "survivor reads");

    note($sformatf("release the fence of head %0d", head));
    release_head(head);
    void'(send_read(head, clean_full.line));
    void'(send_write(head, clean_full.line, 1'b0));
    wait_quiet(3000, "released head owns nothing");
  endtask

  // A full write with only beat 0 sent, or a partial write whose beat 1 comes after the fence
  task automatic fence_edge_round(int head, int survivor, int delay, bit partial);
    write_item write;
    read_item read;
    int beat_edge;
    write = make_write(head, line_of(head, 200 + delay + 8 * partial), partial);
    if (partial) begin
      write.hold_second_beat = 1'b1;
      rwd_hold[head] = 1'b1;
    end else begin
      write.beats_to_send = 1;
    end
    rwd_queue[head].push_back(write);
    wait_sent(write, 1, 100);
    if (partial) begin
      note($sformatf("head %0d: partial write with beat 1 released at the link-down edge", head));
      wait_core(4);
      raise_link(head);
      rwd_hold[head] = 1'b0;
    end else begin
      note($sformatf("head %0d: link down %0d edges after beat 0 of a full write whose beat 1 never comes", head, delay));
      wait_core(delay);
      raise_link(head);
    end
    wait_core(8);
    if (partial && write.beats_sent == 2) begin
      beat_edge = int'((write.last_beat_time - link_raise_time[head] + 0.01) / core_period);
      note($sformatf("beat 1 transferred at edge %0d of the fence", beat_edge));
      expect_true(beat_edge >= 2, $sformatf("bench sent beat 1 at edge %0d, before the fence", beat_edge));
    end
    host_abandon[head] = 1'b1;
    wait_status_clear(32'h10 << head, 300, $sformatf("failover of head %0d at the fence edge", head));
    read_owner_table();
    expect_true(board.ownership.valid[head] && board.ownership.owner[head] == 2'(survivor),
                $sformatf("extent %0d of the cut write not handed to head %0d", head, survivor));
    expect_true(!write.responded, $sformatf("%s got an NDR after its fence", write.describe()));
    release_head(head);
    read = send_read(survivor, write.line);
    read.exact_write = BACKGROUND;
    wait_quiet(3000, "survivor reads the line of the cut write");
  endtask

  // Fill the write queue with head 2's lines, so that merged lines of heads 0 and 1 wait in the two result places
  task automatic queued_merge_round();
    write_item fillers [$];
    write_item clean;
    write_item poisoned;
    read_item read;
    note("head 1 fails while its poisoned merged line waits behind head 0's for a full write queue");
    media_write_enable = 1'b0;
    for (int i = 0; i < TRACKER_DEPTH / HEADS; i++) begin
      fillers.push_back(send_write(2, line_of(4 * i + 2, 33), 1'b0));
    end
    clean = send_write(0, line_of(4 * 9, 33), 1'b1);
    poisoned = make_write(1, line_of(4 * 9 + 1, 33), 1'b1);
    poisoned.beat_poison[1] = 1'b1;
    hold_line[poisoned.line] = 1'b1;
    rwd_queue[1].push_back(poisoned);
    wait_sent(fillers[fillers.size() - 1], 2, 400);
    wait_sent(clean, 2, 100);
    wait_sent(poisoned, 2, 100);

    // Release head 1's pre-image only after head 0's line has been merged, which orders the two places
    wait_mem(MEDIA_ROUND_TRIP + 40);
    hold_line.delete(poisoned.line);
    wait_core(60);
    raise_link(1);
    wait_core(8);
    host_abandon[1] = 1'b1;
    wait_core(20);
    media_write_enable = 1'b1;
    wait_status_clear(32'h20, 300, "failover of head 1 with its merged line queued");
    read_owner_table();
    release_head(1);
    read = send_read(3, poisoned.line);
    read.exact_write = BACKGROUND;
    read = send_read(0, clean.line);
    read.exact_write = clean.id;
    wait_quiet(3000, "lines of the queued merges");
  endtask

  // Time from t to the first clk_core edge after it, with clk_core running
  function automatic real core_edge_gap(realtime t);
    real since;
    since = t - core_edge_time;
    return core_period - (since - core_period * $floor(since / core_period));
  endfunction

  // Release a held response on a clk_mem edge whose transfer edge, two clk_mem edges later, has the next
  // clk_core edge 0.30 to 0.60 ns after it, and give the clk_core cycle count at the transfer edge
  // Every round of a sweep then meets the clocks in the same phase, so that its offsets step the link-down
  // across the response one clk_core cycle at a time.
  task automatic release_response(line_addr_t line, output int transfer_cycle);
    realtime transfer;
    for (int edges = 0; edges < 16; edges++) begin
      wait_mem(1);
      transfer = $realtime - 0.01 + 2.0 * MEM_PERIOD;
      if (core_edge_gap(transfer) >= 0.30 && core_edge_gap(transfer) < 0.60) begin
        break;
      end
    end
    hold_line.delete(line);
    transfer_cycle = core_cycle + int'($floor((transfer - core_edge_time) / core_period));
  endtask

  // Kinds of rolled-back partial write in the pre-image sweep
  localparam int POISON_BEAT_0 = 0;
  localparam int POISON_BEAT_1 = 1;
  localparam int BEAT_0_ONLY = 2;

  // The interface gives no time for a handover. The limit allows each of the 256 extents one read and one
  // write of its ownership at the register port's bound of two clk_cfg cycles each.
  localparam int HANDOVER_LIMIT = 8 * EXTENTS;

  // Head 3's rolled-back partial write to extent 7 waits for its pre-image when head 3 fails
  // The offset counts the clk_core edges from the clk_mem edge that transfers the response at the media port
  // to the rise of the one-cycle h3_link_down pulse, and is negative when the link goes down first. The media
  // holds writes until the fence is set, so that a line merged before it is rolled back from the write queue.
  task automatic preimage_race_round(int kind, int offset, int row, inout string missed);
    string kinds [3];
    write_item write;
    read_item read;
    int cycles;
    int transfer_cycle;
    int raise_cycle;
    int measured;
    int finish_cycles;
    bit finished;
    string what;
    kinds = '{"poison on beat 0", "poison on beat 1", "beat 0 only"};
    write = make_write(3, line_of(7, row), 1'b1);
    if (kind == BEAT_0_ONLY) begin
      write.beats_to_send = 1;
    end else begin
      write.beat_poison[kind == POISON_BEAT_1] = 1'b1;
    end
    hold_line[write.line] = 1'b1;
    media_write_enable = 1'b0;
    rwd_queue[3].push_back(write);
    wait_sent(write, write.beats_to_send, 100);
    cycles = 0;
    while (!preimage_take_cycle.exists(write.line) && cycles < 200) begin
      wait_core(1);
      cycles++;
    end
    expect_true(preimage_take_cycle.exists(write.line), $sformatf("pre-image race: the pre-image read of %s never reached the media", write.describe()));

    // Hold the response for about 20 cycles after it falls due, then pulse the link at the offset
    wait_core(24);
    release_response(write.line, transfer_cycle);
    while (core_cycle < transfer_cycle + offset) begin
      wait_core(1);
    end
    raise_cycle = core_cycle;
    raise_link(3);
    wait_core(1);
    lower_link(3);
    cycles = 0;
    while (!preimage_response_cycle.exists(write.line) && cycles < 40) begin
      wait_mem(1);
      cycles++;
    end
    expect_true(preimage_response_cycle.exists(write.line), $sformatf("pre-image race: the media never answered the pre-image read of %s", write.describe()));
    measured = raise_cycle - preimage_response_cycle[write.line];
    expect_true(measured == offset, $sformatf("pre-image race: bench pulsed the link at offset %0d, not %0d", measured, offset));
    what = $sformatf("pre-image race, %s, offset %0d", kinds[kind], measured);

    // Watch the handover with the media taking writes again
    wait_core(8);
    host_abandon[3] = 1'b1;
    media_write_enable = 1'b1;
    watch_handover(3, 0, HANDOVER_LIMIT, what, finished, finish_cycles);
    if (finished) begin
      note($sformatf("%s: STATUS clear %0d cycles after the link-down", what, finish_cycles));
    end else begin
      missed = {missed, $sformatf(" %s at offset %0d,", kinds[kind], measured)};
      core_reset_recovery();
    end
    expect_true(image.read_data(write.line) === background(write.line) && !image.read_poison(write.line),
                $sformatf("%s: line %h does not hold its pre-image", what, write.line));
    release_head(3);
    if (finished) begin
      read = send_read(0, write.line);
      read.exact_write = BACKGROUND;
      wait_quiet(1000, what);
    end
    own_by_head(1'b0);
  endtask

  // Sweep the offset across the cycle in which the response meets the classification of the write
  task automatic preimage_race_sweep();
    string missed;
    int row;
    note("pre-image race: head 3 fails around the pre-image response of its rolled-back partial write");
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd12, 32'd0);
    media_round_trip = 16;
    missed = "";
    row = 300;
    for (int kind = POISON_BEAT_0; kind <= BEAT_0_ONLY; kind++) begin
      for (int offset = -2; offset <= 7; offset++) begin
        preimage_race_round(kind, offset, row, missed);
        row++;
      end
    end
    media_round_trip = MEDIA_ROUND_TRIP;
    if (missed == "") begin
      note("pre-image race: every failover finished");
    end else begin
      note({"pre-image race: failovers that did not finish:", missed});
    end
  endtask

  task automatic test_failover();
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd0, 32'd1);
    reg_write(ADDR_POLICY + 12'd4, 32'd3);
    reg_write(ADDR_POLICY + 12'd8, 32'd3);
    queued_merge_round();
    failover_round(0, 1, 1'b0, 128);
    failover_round(2, 3, 1'b1, 130);

    // Entry 28 of head 3's pool takes the write that is rolled back from the write queue
    reg_write(ADDR_POLICY + 12'd12, 32'd1);
    failover_round(3, 1, 1'b0, 131);

    // Head 1 now owns every extent, and heads 1 and 3 hand them to each other
    for (int delay = 0; delay < 2; delay++) begin
      fence_edge_round(delay % 2 == 0 ? 1 : 3, delay % 2 == 0 ? 3 : 1, delay, 1'b0);
    end
    fence_edge_round(1, 3, 0, 1'b1);
    preimage_race_sweep();
  endtask

  // After a handover to an invalid survivor, every extent that the failed head owned must read as unowned
  // (zero), so that setting only its valid bit later gives it to no survivor. The other nibbles stay as they were.
  task automatic check_left_unowned(int head, string what);
    logic [31:0] value;
    logic [31:0] expected;
    int left;
    left = 0;
    for (int word = 0; word < 32; word++) begin
      reg_read(ADDR_OWNER + 12'(4 * word), value);
      expected = board.ownership.owner_word(word);
      for (int i = 0; i < 8; i++) begin
        int extent;
        extent = 8 * word + i;
        if (board.ownership.owns(head, line_of(extent, 0))) begin
          expect_true(value[4*i +: 4] == 4'h0, $sformatf("%s: extent %0d of head %0d reads %h, not unowned (zero)", what, extent, head, value[4*i +: 4]));
          board.ownership.hand_over(extent, 0, 1'b0);
          left++;
        end else begin
          expect_true(value[4*i +: 4] == expected[4*i +: 4], $sformatf("%s: extent %0d reads %h, expected %h", what, extent, value[4*i +: 4], expected[4*i +: 4]));
        end
      end
    end
    note($sformatf("%s: %0d extents of head %0d read as unowned", what, left, head));
    expect_true(left > 0, $sformatf("%s: head %0d owned no extent", what, head));
  endtask

  // Two heads fail with every entry of their pools holding a clean partial write that waits for its pre-image
  task automatic full_pool_failover(int first, int second);
    write_item pool_writes [$];
    read_item read;
    int survivor [HEADS];
    note($sformatf("heads %0d and %0d fail with all %0d entries holding clean partial writes that wait for pre-images", first, second, TRACKER_DEPTH / HEADS));
    for (int h = 0; h < HEADS; h++) begin
      survivor[h] = (h + 1) % HEADS;
      reg_write(ADDR_POLICY + 12'(4 * h), 32'(survivor[h]));
    end
    foreach (survivor[h]) begin
      if (h != first && h != second) begin
        continue;
      end
      for (int i = 0; i < TRACKER_DEPTH / HEADS; i++) begin
        write_item write;
        write = make_write(h, line_of(4 * i + h, 110 + first), 1'b1);
        hold_line[write.line] = 1'b1;
        rwd_queue[h].push_back(write);
        pool_writes.push_back(write);
      end
    end
    foreach (pool_writes[i]) begin
      wait_sent(pool_writes[i], 2, 400);
    end
    wait_mem(40);
    raise_link(first);
    wait_core(2);
    raise_link(second);
    wait_core(8);
    host_abandon[first] = 1'b1;
    host_abandon[second] = 1'b1;
    wait_core(100);
    hold_line.delete();
    wait_status_clear((32'h10 << first) | (32'h10 << second), 400, "failover of two heads with full pools");
    read_owner_table();
    release_head(first);
    release_head(second);
    foreach (pool_writes[i]) begin
      read = send_read(survivor[pool_writes[i].head], pool_writes[i].line);
      read.exact_write = pool_writes[i].id;
    end
    wait_quiet(4000, "survivors read the lines of the full pools");
  endtask

  task automatic test_failover_double();
    write_item waiting_partial;
    write_item full;
    write_item clean_partial;
    write_item poison_partial;
    write_item cut;
    write_item written [$];
    int reads_sent;
    logic [1:0] response;
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd0, 32'd2);
    reg_write(ADDR_POLICY + 12'd4, 32'd3);

    note("L1: head 0 waits for a pre-image while head 1 has 40 reads outstanding with DRS ready low");
    waiting_partial = make_write(0, line_of(4, 40), 1'b1);
    hold_line[waiting_partial.line] = 1'b1;
    rwd_queue[0].push_back(waiting_partial);
    full = send_write(0, line_of(8, 40), 1'b0);
    drs_ready_pct[1] = 0;
    reads_sent = req_transfers[1];
    for (int i = 0; i < 40; i++) begin
      void'(send_read(1, line_of(4 * (i % 32) + 1, 41 + i / 32)));
    end
    clean_partial = send_write(1, line_of(4 * 3 + 1, 40), 1'b1);
    poison_partial = make_write(1, line_of(4 * 4 + 1, 40), 1'b1);
    poison_partial.beat_poison[0] = 1'b1;
    rwd_queue[1].push_back(poison_partial);
    wait_sent(full, 2, 400);
    wait_sent(poison_partial, 2, 400);
    for (int cycles = 0; req_transfers[1] - reads_sent < 40 && cycles < 400; cycles++) begin
      wait_core(1);
    end
    expect_true(req_transfers[1] - reads_sent == 40, "L1: head 1 did not take its 40 reads");

    // Send the cut write last, because its first beat keeps head 1's reads out of C1 until the second beat
    wait_core(20);
    cut = make_write(1, line_of(4 * 5 + 1, 40), 1'b0);
    cut.hold_second_beat = 1'b1;
    rwd_hold[1] = 1'b1;
    rwd_queue[1].push_back(cut);
    wait_sent(cut, 1, 400);
    wait_mem(MEDIA_ROUND_TRIP / 2);

    // Review case 3: head 1's second beat reaches the pins after its fence is set
    note("review case 3: head 1 fails two cycles after head 0, its last beat arrives after the fence");
    raise_link(0);
    wait_core(2);
    raise_link(1);
    wait_core(1);
    rwd_hold[1] = 1'b0;
    wait_core(8);
    host_abandon[0] = 1'b1;
    host_abandon[1] = 1'b1;
    wait_core(300);
    hold_line.delete(waiting_partial.line);
    wait_status_clear(32'h1F0, 300, "L1: failover of heads 0 and 1");
    reg_expect(ADDR_ERROR, 32'h0, 32'hF, "two failovers with valid survivors");
    read_owner_table();
    for (int extent = 0; extent < EXTENTS; extent++) begin
      if (extent % 4 == 0) begin
        expect_true(board.ownership.valid[extent] && board.ownership.owner[extent] == 2'd2, $sformatf("extent %0d not handed from head 0 to head 2", extent));
      end else if (extent % 4 == 1) begin
        expect_true(board.ownership.valid[extent] && board.ownership.owner[extent] == 2'd3, $sformatf("extent %0d not handed from head 1 to head 3", extent));
      end
    end
    written = '{waiting_partial, full, clean_partial, poison_partial, cut};
    foreach (written[i]) begin
      void'(send_read(written[i].head == 0 ? 2 : 3, written[i].line));
    end
    wait_quiet(3000, "survivor reads after two failovers");
    release_head(0);
    release_head(1);

    note("survivor invalid: head 2 names itself");
    reg_write(ADDR_POLICY + 12'd8, 32'd2);
    raise_link(2);
    wait_core(20);
    wait_status_clear(32'h1F0, 300, "failover of head 2");
    reg_expect(ADDR_ERROR, 32'h4, 32'hF, "head 2 named itself as survivor");
    check_left_unowned(2, "head 2 named itself as survivor");

    note("survivor invalid: head 3 names head 2, whose fence is set");
    reg_write(ADDR_POLICY + 12'd12, 32'd2);
    raise_link(3);
    wait_core(20);
    wait_status_clear(32'h1F0, 300, "failover of head 3");
    reg_expect(ADDR_ERROR, 32'hC, 32'hF, "head 3 named a fenced survivor");
    check_left_unowned(3, "head 3 named a fenced survivor");
    read_owner_table();
    for (int extent = 0; extent < EXTENTS; extent++) begin
      expect_true(!board.ownership.valid[extent], $sformatf("extent %0d still owned after failovers with no valid survivor", extent));
    end
    axi_write(ADDR_ERROR, 32'h4, 4'hF, 0, response);
    reg_expect(ADDR_ERROR, 32'h8, 32'hF, "ERROR bit 2 cleared by writing one");
    axi_write(ADDR_ERROR, 32'h8, 4'hF, 0, response);
    reg_expect(ADDR_ERROR, 32'h0, 32'hF, "ERROR bit 3 cleared by writing one");
    release_head(2);
    release_head(3);

    // Extents handed to head 1 before its fence move on to head 2 in its own failover, the rest are left unowned
    note("survivor fails mid-handover: head 0 hands to head 1, which fails 150 cycles later and hands to head 2");
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd0, 32'd1);
    reg_write(ADDR_POLICY + 12'd4, 32'd2);
    raise_link(0);
    wait_core(150);
    raise_link(1);
    wait_core(8);
    host_abandon[0] = 1'b1;
    host_abandon[1] = 1'b1;
    wait_status_clear(32'h1F0, 300, "failover of head 0 and its survivor head 1");
    reg_expect(ADDR_ERROR, 32'h1, 32'hF, "survivor head 1 failed during the handover of head 0");
    read_owner_table();
    begin
      int moved;
      int left;
      moved = 0;
      left = 0;
      for (int extent = 0; extent < EXTENTS; extent++) begin
        if (extent % 4 == 0) begin
          if (board.ownership.valid[extent]) begin
            expect_true(board.ownership.owner[extent] == 2'd2 && left == 0,
                        $sformatf("extent %0d of head 0 reads owner %0d after unowned extents below it", extent, board.ownership.owner[extent]));
            moved++;
          end else begin
            expect_true(board.ownership.owner[extent] == 2'd0,
                        $sformatf("extent %0d of head 0, left unowned after its survivor failed, reads %h, not zero", extent, {2'b00, board.ownership.owner[extent]}));
            left++;
          end
        end else if (extent % 4 == 1) begin
          expect_true(board.ownership.valid[extent] && board.ownership.owner[extent] == 2'd2, $sformatf("extent %0d not handed from head 1 to head 2", extent));
        end
      end
      note($sformatf("%0d extents of head 0 reached head 2 through head 1, %0d left unowned", moved, left));
      expect_true(moved > 0 && left > 0, "head 1 did not fail in the middle of the handover of head 0");
    end
    axi_write(ADDR_ERROR, 32'h1, 4'hF, 0, response);
    release_head(0);
    release_head(1);

    own_by_head(1'b0);
    full_pool_failover(1, 3);
  endtask

  // C2: head 0 fails during a DRS stall with every read tag in use, some replays sent to the media and the
  // rest still queued. The media holds the responses of the sent replays across the handover.
  task automatic replay_fence_round(int row);
    read_item stalled [$];
    read_item fresh [$];
    read_item read;
    int cycles;
    int sent;
    int admitted;
    note("C2: head 0 fails with all 128 read tags waiting behind a DRS stall, replays queued and sent");
    wait_quiet(3000, "C2: idle");
    reg_write(ADDR_POLICY + 12'd0, 32'd1);
    drs_ready_pct[0] = 0;
    wait_core(8);
    for (int i = 0; i < 128; i++) begin
      stalled.push_back(send_read(0, line_of(4 * (i % 64), row + i / 64)));
    end

    // Wait until the media has answered every first read, so that each tag is either queued for DRS or waits for its replay
    cycles = 0;
    while (!(lines_read(stalled) == 128 && pending.size() == 0) && cycles < 3000) begin
      wait_core(1);
      cycles++;
    end
    expect_true(cycles < 3000, $sformatf("C2: the media took %0d of head 0's 128 reads and still holds %0d responses for want of credits",
                                         lines_read(stalled), pending.size()));
    foreach (stalled[i]) begin
      hold_line[stalled[i].line] = 1'b1;
    end

    // Let two lines leave, which frees DRS room for replays, then stall again
    drs_ready_pct[0] = 100;
    wait_core(6);
    drs_ready_pct[0] = 0;
    cycles = 0;
    sent = 0;
    while (sent == 0 && cycles < 600) begin
      wait_core(1);
      cycles++;
      sent = replays_taken(stalled);
    end
    expect_true(sent > 0, "C2: no replay of head 0 reached the media after its DRS queue drained");
    wait_core(20);
    sent = replays_taken(stalled);
    note($sformatf("C2: %0d replays taken by the media and held, link down with the others queued", sent));
    raise_link(0);
    wait_core(8);
    host_abandon[0] = 1'b1;
    wait_status_clear(32'h10, 400, "C2: failover of head 0");
    read_owner_table();
    release_head(0);
    own_by_head(1'b0);

    // The fence frees every unsent replay, while each sent replay keeps its tag until its response is discarded
    sent = replays_taken(stalled);
    read_index_seen[0].delete();
    for (int i = 0; i < 140; i++) begin
      read = send_read(0, line_of(4 * (i % 64), row + 2 + i / 64));
      hold_line[read.line] = 1'b1;
      fresh.push_back(read);
    end
    wait_core(600);
    admitted = read_index_seen[0].size();
    note($sformatf("C2: head 0 has %0d reads at the media after the handover, %0d tags held by sent replays", admitted, sent));
    expect_true(admitted == 128 - sent, $sformatf("C2: head 0 admitted %0d reads after the handover with %0d replays outstanding, not %0d",
                                                  admitted, sent, 128 - sent));
    foreach (stalled[i]) begin
      hold_line.delete(stalled[i].line);
    end
    wait_core(400);
    foreach (fresh[i]) begin
      hold_line.delete(fresh[i].line);
    end
    wait_quiet(4000, "C2: reads after the handover");
    expect_true(read_index_seen[0].size() == 128, $sformatf("C2: head 0 used %0d read-tag indices after the handover, not 128", read_index_seen[0].size()));
    expect_true(replays_taken(stalled) == sent, $sformatf("C2: %0d replays reached the media after the fence", replays_taken(stalled) - sent));
  endtask

  // Lines of a list that the media has read, and those it has read twice
  function automatic int lines_read(read_item reads [$]);
    int count;
    count = 0;
    foreach (reads[i]) begin
      count += read_take_count.exists(reads[i].line);
    end
    return count;
  endfunction

  function automatic int replays_taken(read_item reads [$]);
    int count;
    count = 0;
    foreach (reads[i]) begin
      count += read_take_count.exists(reads[i].line) && read_take_count[reads[i].line] >= 2;
    end
    return count;
  endfunction

  task automatic test_fence();
    read_item stale [$];
    int answered;
    write_item first;
    write_item held_write;
    read_item first_read;
    read_item held_read;
    int cycles;
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd8, 32'd3);
    reg_write(ADDR_POLICY + 12'd4, 32'd0);
    reg_write(ADDR_POLICY + 12'd12, 32'd0);

    note("L4: head 2 fenced with NDR and DRS waiting and a read held in C1");
    ndr_ready_pct[2] = 0;
    drs_ready_pct[2] = 0;
    first = send_write(2, line_of(4 * 1 + 2, 50), 1'b0);
    first_read = send_read(2, line_of(4 * 2 + 2, 50));
    cycles = 0;
    while (!(ndr_valid[2] && drs_valid[2]) && cycles < 600) begin
      wait_core(1);
      cycles++;
    end
    expect_true(ndr_valid[2] && drs_valid[2], "L4: head 2 has no NDR and DRS waiting");
    media_write_enable = 1'b0;
    held_write = send_write(2, line_of(4 * 3 + 2, 50), 1'b0);
    wait_sent(held_write, 2, 100);
    held_read = send_read(2, held_write.line);
    held_read.outcome_from_owner = 1'b0;
    held_read.allow_done = 1'b0;
    held_read.allow_none = 1'b1;
    held_read.media_forbidden = 1'b1;
    wait_read_sent(held_read, 100);
    wait_core(10);
    raise_link(2);
    wait_core(8);
    host_abandon[2] = 1'b1;
    wait_core(30);
    media_write_enable = 1'b1;
    wait_core(400);
    expect_true(!read_take_count.exists(held_write.line), "L4: the read held in C1 reached the media after the fence");
    wait_status_clear(32'h40, 200, "failover of head 2");

    note("fence stays while link down is high");
    reg_expect(ADDR_STATUS, 32'h4, 32'h1FF, "fence held by the link");
    wait_core(20);
    expect_true(!req_ready[2] && !rwd_ready[2], "head 2 ready while its link is down");
    release_head(2);
    read_owner_table();
    void'(send_read(2, first.line));
    void'(send_write(2, first.line, 1'b0));
    wait_quiet(3000, "released head owns nothing");
    board.ownership.hand_over(4 * 1 + 2, 2, 1'b1);
    reg_write(ADDR_OWNER, board.ownership.owner_word(0));
    void'(send_read(2, first.line));
    wait_quiet(3000, "extent given back by register write");

    note("head 1 fails one edge after the last beat of a clean and a poisoned partial write");
    begin
      write_item clean;
      write_item poisoned;
      clean = send_write(1, line_of(4 * 6 + 1, 54), 1'b1);
      poisoned = make_write(1, line_of(4 * 7 + 1, 54), 1'b1);
      poisoned.beat_poison[1] = 1'b1;
      rwd_queue[1].push_back(poisoned);
      wait_sent(poisoned, 2, 100);
      wait_core(1);
      raise_link(1);
      wait_core(8);
      host_abandon[1] = 1'b1;
      wait_status_clear(32'h20, 300, "failover of head 1 after its last beats");
      release_head(1);
      read_owner_table();
      void'(send_read(0, clean.line));
      void'(send_read(0, poisoned.line));
      wait_quiet(3000, "survivor reads of head 1's last writes");
    end

    note("four-edge bound with head 1 streaming reads and Cmp waiting");
    ndr_ready_pct[1] = 0;
    drs_ready_pct[1] = 0;
    for (int i = 0; i < 4; i++) begin
      void'(send_write(1, line_of(4 * i + 1, 51), 1'b0));
    end
    for (int i = 0; i < 200; i++) begin
      void'(send_read(1, line_of(4 * (i % 64) + 1, 52)));
    end
    wait_core(300);
    raise_link(1);
    wait_core(40);
    host_abandon[1] = 1'b1;
    wait_status_clear(32'h20, 300, "failover of head 1");
    release_head(1);

    // Keep the requests in the skid by stalling C1 on a rejected read that waits for DRS room
    note("head 1 owns nothing: reads and a first write beat wait behind C1 when a one-cycle link-down pulse comes");
    stale.delete();
    drs_ready_pct[1] = 0;
    cycles = 0;
    while (cycles < 8 && stale.size() < 64) begin
      if (req_current[1] == null && req_queue[1].size() == 0) begin
        stale.push_back(send_read(1, line_of(4 * stale.size() + 1, 55)));
      end
      wait_core(1);
      cycles = (!req_ready[1] && req_current[1] != null) ? cycles + 1 : 0;
    end
    expect_true(cycles >= 8, "head 1 Req ready never fell with DRS ready low and rejected reads waiting");
    note($sformatf("head 1 Req ready low after %0d reads", stale.size()));
    first = make_write(1, line_of(4 * 30 + 1, 55), 1'b0);
    first.beats_to_send = 1;
    rwd_queue[1].push_back(first);
    wait_sent(first, 1, 50);
    wait_core(2);
    raise_link(1);
    wait_core(1);
    lower_link(1);
    wait_core(3);
    answered = 0;
    foreach (stale[i]) begin
      answered += stale[i].responded;
    end
    wait_core(5);
    host_abandon[1] = 1'b1;
    release_head(1);
    wait_core(300);
    foreach (stale[i]) begin
      answered -= stale[i].responded;
    end
    expect_true(answered == 0, $sformatf("head 1 got %0d DRS after the pulse for reads held behind C1", -answered));
    expect_true(!first.responded, "head 1 got an NDR after the pulse for a write whose first beat waited behind C1");
    void'(send_read(1, line_of(4 * 31 + 1, 55)));
    void'(send_write(1, line_of(4 * 31 + 1, 55), 1'b0));
    wait_quiet(3000, "head 1 after the pulse");

    note("a one-cycle link-down pulse fences head 3 with a read taken by the media");
    held_read = send_read(3, line_of(4 * 3 + 3, 53));
    hold_line[held_read.line] = 1'b1;
    wait_read_sent(held_read, 100);
    cycles = 0;
    while (!read_take_count.exists(held_read.line) && cycles < 400) begin
      wait_core(1);
      cycles++;
    end
    expect_true(read_take_count.exists(held_read.line), "head 3 read not taken by the media before the pulse");
    raise_link(3);
    wait_core(1);
    lower_link(3);
    wait_core(4);
    wait_status_clear(32'h88, 300, "failover after a one-cycle pulse");
    read_owner_table();
    for (int extent = 3; extent < EXTENTS; extent += 4) begin
      expect_true(board.ownership.valid[extent] && board.ownership.owner[extent] == 2'd0, $sformatf("extent %0d not handed from head 3 to head 0 after a pulse", extent));
    end
    fenced_host[3] = 1'b0;
    silenced[3] = 1'b0;
    hold_line.delete(held_read.line);
    wait_core(300);
    expect_true(!held_read.responded, "head 3 got a DRS after the pulse for a read outstanding at the fence");
    void'(send_read(0, line_of(3, 53)));
    void'(send_read(3, line_of(4 * 4 + 3, 53)));
    wait_quiet(3000, "survivor of the pulse");

    replay_fence_round(170);
  endtask

  task automatic test_reset_core();
    read_item first_read;
    write_item first_write;
    int cycles;
    logic [31:0] value;
    own_by_head(1'b0);

    note("traffic with reads taken by the media");
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < 30; i++) begin
        void'(send_read(h, line_of(4 * (i % 16) + h, 60)));
      end
      for (int i = 0; i < 10; i++) begin
        void'(send_write(h, line_of(4 * (i % 16) + h, 61), i[0]));
      end
    end
    cycles = 0;
    while (read_takes < 40 && cycles < 600) begin
      wait_core(1);
      cycles++;
    end
    wait_core(20);

    note("core reset in mid-traffic");
    #0.3;
    rst_core_n = 1'b0;
    core_reset_recent = 1'b1;
    for (int h = 0; h < HEADS; h++) begin
      host_abandon[h] = 1'b1;
    end
    wait_core(3);
    for (int h = 0; h < HEADS; h++) begin
      board.expect_no_response(h);
    end
    image_unsettled = 1'b1;
    reg_read(ADDR_STATUS, value);
    expect_true(value[8:0] == 9'h0, $sformatf("STATUS reads %h during the core reset", value));
    wait_cfg(10);
    for (int h = 0; h < HEADS; h++) begin
      host_abandon[h] = 1'b0;
    end
    first_read = send_read(0, line_of(4 * 20, 62));
    first_write = send_write(1, line_of(4 * 20 + 1, 62), 1'b0);
    wait_core(2);
    #0.2;
    rst_core_n = 1'b1;
    cycles = 0;
    while (!req_ready[0] && cycles < 20) begin
      wait_core(1);
      cycles++;
    end
    expect_true(cycles <= 7, $sformatf("core reset: head 0 can transfer only at edge %0d after the reset", cycles + 1));
    wait_quiet(4000, "first requests after the core reset");
    core_reset_recent = 1'b0;
    check_owner_table("core reset keeps ownership");

    note("reads of the same lines after the reset");
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < 30; i++) begin
        void'(send_read(h, line_of(4 * (i % 16) + h, 60)));
      end
    end
    wait_quiet(6000, "reads after the core reset");
    wait_mem(200);
    expect_true(credits == CREDITS && pending.size() == 0, $sformatf("core reset: media holds %0d credits and %0d responses at the end", credits, pending.size()));

    // Each round leaves the write FIFO's pointers at another value, and the untaken lines must be dropped
    note("core resets with 0 to 7 untaken writes in the write queue");
    for (int count = 0; count < 8; count++) begin
      write_item held [$];
      wait_quiet(3000, "core reset round");
      media_write_enable = 1'b0;
      for (int i = 0; i < count; i++) begin
        held.push_back(send_write(i % HEADS, line_of(4 * (8 + i) + i % HEADS, 64 + count), 1'b0));
      end
      foreach (held[i]) begin
        wait_sent(held[i], 2, 200);
      end
      wait_core(20);
      #0.3;
      rst_core_n = 1'b0;
      core_reset_recent = 1'b1;
      wait_core(3);
      for (int h = 0; h < HEADS; h++) begin
        board.expect_no_response(h);
      end
      wait_cfg(10);
      #0.2;
      rst_core_n = 1'b1;
      media_write_enable = 1'b1;
      wait_core(200);
      core_reset_recent = 1'b0;
      foreach (held[i]) begin
        expect_true(!write_take_count.exists(held[i].line), $sformatf("core reset: %s, untaken at the reset, reached the media after it", held[i].describe()));
      end
    end
    wait_mem(200);
    expect_true(credits == CREDITS && pending.size() == 0, $sformatf("core reset rounds: media holds %0d credits and %0d responses at the end", credits, pending.size()));
  endtask

  // Memory reset against the link-down pulse
  // Head 3's poisoned partial write either waits for a pre-image that the reset loses, or has been merged and
  // waits in the write queue, which the media holds. The offset counts the clk_core edges from the fall or
  // the rise of rst_mem_n to the rise of the one-cycle h3_link_down pulse, so that the classification of the
  // write meets the first and the last cycles of the flush that the reset starts on the core side.
  task automatic reset_race_round(bit pushed, bit from_rise, int offset, int row, inout string missed);
    write_item write;
    read_item read;
    realtime rise;
    int fall_cycle;
    int rise_cycle;
    int actual_rise_cycle;
    int raise_cycle;
    int cycles;
    int finish_cycles;
    bit finished;
    string what;
    what = $sformatf("memory reset race, %s, offset %0d from the %s", pushed ? "merged line queued" : "pre-image outstanding",
                     offset, from_rise ? "rise" : "fall");
    write = make_write(3, line_of(7, row), 1'b1);
    write.beat_poison[1] = 1'b1;
    media_write_enable = 1'b0;
    if (!pushed) begin
      hold_line[write.line] = 1'b1;
    end
    rwd_queue[3].push_back(write);
    wait_sent(write, 2, 100);
    cycles = 0;
    while (!preimage_take_cycle.exists(write.line) && cycles < 200) begin
      wait_core(1);
      cycles++;
    end
    expect_true(preimage_take_cycle.exists(write.line), $sformatf("%s: the pre-image read never reached the media", what));
    if (pushed) begin
      cycles = 0;
      while (!(mem_wr_valid && mem_wr_addr == write.line) && cycles < 400) begin
        wait_core(1);
        cycles++;
      end
      expect_true(mem_wr_valid && mem_wr_addr == write.line, $sformatf("%s: the merged line never reached the write queue head", what));
    end

    // Hold the reset for 13 clk_mem cycles, just over eight clk_cfg cycles
    // The reset starts in the same phase of clk_core in every round, so that the offsets step the link-down
    // across the flush one cycle at a time.
    for (int edges = 0; edges < 32; edges++) begin
      wait_mem(1);
      if (core_edge_gap($realtime - 0.01 + MEM_PERIOD / 2.0) >= 0.40 && core_edge_gap($realtime - 0.01 + MEM_PERIOD / 2.0) < 0.50) begin
        break;
      end
    end
    drive_mem_reset(1'b0);
    fall_cycle = core_cycle;
    rise = $realtime + 13 * MEM_PERIOD;
    rise_cycle = core_cycle + int'($floor((rise - core_edge_time) / core_period));
    fork
      begin
        repeat (12) @(negedge mem_clock);
        drive_mem_reset(1'b1);
        actual_rise_cycle = core_cycle;
      end
      begin
        while (core_cycle < (from_rise ? rise_cycle : fall_cycle) + offset) begin
          wait_core(1);
        end
        raise_cycle = core_cycle;
        raise_link(3);
        wait_core(1);
        lower_link(3);
      end
    join
    expect_true(raise_cycle - (from_rise ? actual_rise_cycle : fall_cycle) == offset,
                $sformatf("%s: bench pulsed the link at offset %0d", what, raise_cycle - (from_rise ? actual_rise_cycle : fall_cycle)));

    // Watch the handover with the media answering and taking writes again
    wait_core(8);
    host_abandon[3] = 1'b1;
    media_write_enable = 1'b1;
    hold_line.delete(write.line);
    watch_handover(3, 0, HANDOVER_LIMIT, what, finished, finish_cycles);
    if (finished) begin
      note($sformatf("%s: STATUS clear %0d cycles after the link-down", what, finish_cycles));
    end else begin
      missed = {missed, " ", what, ","};
      core_reset_recovery();
    end
    expect_true(image.read_data(write.line) === background(write.line) && !image.read_poison(write.line),
                $sformatf("%s: line %h does not hold its pre-image", what, write.line));
    release_head(3);
    if (finished) begin
      read = send_read(0, write.line);
      read.exact_write = BACKGROUND;
      wait_quiet(1000, what);
    end
    own_by_head(1'b0);
  endtask

  // Sweep the offset across the first and the last cycles of the core side's flush
  task automatic reset_race_sweep();
    string missed;
    int row;
    note("memory reset race: head 3 fails around the start and the end of a memory reset");
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd12, 32'd0);
    media_round_trip = 16;
    missed = "";
    row = 400;
    for (int pushed = 0; pushed < 2; pushed++) begin
      for (int from_rise = 0; from_rise < 2; from_rise++) begin
        for (int offset = 0; offset <= 7; offset++) begin
          reset_race_round(pushed[0], from_rise[0], offset, row, missed);
          row++;
        end
      end
    end
    media_round_trip = MEDIA_ROUND_TRIP;
    if (missed == "") begin
      note("memory reset race: every failover finished");
    end else begin
      note({"memory reset race: failovers that did not finish:", missed});
    end
  endtask

  task automatic test_reset_mem();
    write_item cut;
    write_item last_write;
    write_item last_writes [$];
    read_item read;
    write_item reset_writes [$];
    read_item reset_reads [$];
    int pool;
    int partials;
    int cycles;
    own_by_head(1'b0);

    // Leave half of every pool free, so that the free entries outnumber what the pin registers and the skid can hold
    pool = TRACKER_DEPTH / HEADS;
    partials = pool / 2 * 3 / 4;
    note($sformatf("traffic with %0d partial writes waiting for pre-images and %0d full writes held by the media per head", partials, pool / 2 - partials));
    media_write_enable = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < partials; i++) begin
        last_write = send_write(h, line_of(4 * i + h, 70), 1'b1);
      end
      for (int i = 0; i < pool / 2 - partials; i++) begin
        last_write = send_write(h, line_of(4 * i + h, 71), 1'b0);
      end
      for (int i = 0; i < 12; i++) begin
        void'(send_read(h, line_of(4 * i + h, 72)));
      end
      last_writes.push_back(last_write);
    end
    foreach (last_writes[i]) begin
      wait_sent(last_writes[i], 2, 400);
    end
    cycles = 0;
    while (read_takes < 30 && cycles < 600) begin
      wait_core(1);
      cycles++;
    end
    wait_mem(10);

    note($sformatf("memory reset in mid-traffic, every head sends %0d writes and 16 reads during it", pool / 2));
    drive_mem_reset(1'b0);
    media_write_enable = 1'b1;
    wait_cfg(4);
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < pool / 4; i++) begin
        reset_writes.push_back(send_write(h, line_of(4 * (16 + i) + h, 76), 1'b1));
      end
      for (int i = 0; i < 8; i++) begin
        reset_reads.push_back(send_read(h, line_of(4 * i + h, 77)));
      end
    end
    wait_cfg(8);
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < pool / 4; i++) begin
        reset_writes.push_back(send_write(h, line_of(4 * (24 + i) + h, 76), 1'b0));
      end
      for (int i = 8; i < 16; i++) begin
        reset_reads.push_back(send_read(h, line_of(4 * i + h, 77)));
      end
    end

    // Check the transfers at the pins while the reset is still held
    cycles = 0;
    foreach (reset_writes[i]) begin
      while (reset_writes[i].beats_sent < 2 && cycles < 300) begin
        wait_core(1);
        cycles++;
      end
      expect_true(reset_writes[i].beats_sent == 2, $sformatf("memory reset: head %0d did not take %s into a free entry during the reset", reset_writes[i].head, reset_writes[i].describe()));
    end
    foreach (reset_reads[i]) begin
      while (reset_reads[i].sent_time == 0 && cycles < 300) begin
        wait_core(1);
        cycles++;
      end
      expect_true(reset_reads[i].sent_time != 0, $sformatf("memory reset: head %0d did not take %s during the reset", reset_reads[i].head, reset_reads[i].describe()));
    end
    drive_mem_reset(1'b1);
    wait_quiet(8000, "replay after the memory reset");
    wait_mem(200);
    expect_true(credits == CREDITS && pending.size() == 0, $sformatf("memory reset: media holds %0d credits and %0d responses at the end", credits, pending.size()));

    // Hold the pre-images at the media, so that every partial write has its read taken and unanswered at the reset
    note("memory reset with the pre-image read of every partial write taken and unanswered");
    media_write_enable = 1'b0;
    preimage_entry_head.delete();
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < pool; i++) begin
        cut = send_write(h, line_of(4 * i + h, 74), 1'b1);
        hold_line[cut.line] = 1'b1;
      end
    end
    cycles = 0;
    while (preimage_entry_head.size() < TRACKER_DEPTH && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    expect_true(preimage_entry_head.size() == TRACKER_DEPTH, $sformatf("memory reset: %0d pre-image reads taken before the reset, not %0d", preimage_entry_head.size(), TRACKER_DEPTH));
    wait_mem(4);
    drive_mem_reset(1'b0);
    media_write_enable = 1'b1;
    hold_line.delete();
    wait_cfg(10);
    drive_mem_reset(1'b1);
    wait_quiet(8000, "replay of the held pre-images");

    // The reset loses the held pre-image, so the dropped write must stop waiting for it
    note("memory reset during a failover: head 2 drops a partial write whose pre-image the media holds");
    reg_write(ADDR_POLICY + 12'd8, 32'd3);
    cut = make_write(2, line_of(4 * 14 + 2, 73), 1'b1);
    cut.beats_to_send = 1;
    hold_line[cut.line] = 1'b1;
    rwd_queue[2].push_back(cut);
    wait_sent(cut, 1, 100);
    wait_mem(40);
    raise_link(2);
    wait_core(8);
    host_abandon[2] = 1'b1;
    wait_core(400);
    reg_expect(ADDR_STATUS, 32'h44, 32'h44, "failover of head 2 waits for the pre-image of its dropped write");
    drive_mem_reset(1'b0);
    wait_cfg(10);
    drive_mem_reset(1'b1);
    hold_line.delete(cut.line);
    wait_status_clear(32'h40, 300, "failover of head 2 after the memory reset");
    read_owner_table();
    expect_true(board.ownership.valid[4 * 14 + 2] && board.ownership.owner[4 * 14 + 2] == 2'd3, "extent of the dropped write not handed to head 3 after the memory reset");
    release_head(2);
    read = send_read(3, cut.line);
    read.exact_write = BACKGROUND;
    void'(send_write(2, cut.line, 1'b0));
    wait_quiet(3000, "after the failover across a memory reset");
    wait_mem(200);
    expect_true(credits == CREDITS && pending.size() == 0, $sformatf("memory reset in a failover: media holds %0d credits and %0d responses at the end", credits, pending.size()));

    // Each round leaves the write FIFO's pointers at another value. A write with its Cmp sent must never
    // reach the media again, and each held write must reach it once.
    note("memory resets with 0 to 7 writes completed and the rest of 8 held in the write queue");
    own_by_head(1'b0);
    for (int count = 0; count < 8; count++) begin
      write_item done [$];
      write_item held [$];
      wait_quiet(3000, "memory reset round");
      for (int i = 0; i < count; i++) begin
        done.push_back(send_write(i % HEADS, line_of(4 * (8 + i) + i % HEADS, 78 + 2 * count), 1'b0));
      end
      wait_quiet(3000, "writes completed before the memory reset");
      media_write_enable = 1'b0;
      for (int i = count; i < 8; i++) begin
        held.push_back(send_write(i % HEADS, line_of(4 * (8 + i) + i % HEADS, 79 + 2 * count), 1'b0));
      end
      foreach (held[i]) begin
        wait_sent(held[i], 2, 200);
      end
      wait_core(20);
      drive_mem_reset(1'b0);
      media_write_enable = 1'b1;
      wait_cfg(10);
      drive_mem_reset(1'b1);
      wait_quiet(4000, "replay after a memory reset round");
      foreach (done[i]) begin
        expect_true(write_take_count[done[i].line] == 1, $sformatf("memory reset: %s, completed before the reset, reached the media %0d times",
                                                                   done[i].describe(), write_take_count[done[i].line]));
      end
      foreach (held[i]) begin
        expect_true(write_take_count.exists(held[i].line) && write_take_count[held[i].line] == 1,
                    $sformatf("memory reset: %s, held at the reset, reached the media %0d times", held[i].describe(),
                              write_take_count.exists(held[i].line) ? write_take_count[held[i].line] : 0));
      end
    end
    reset_race_sweep();
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [1:0] response;
    int release_cycle;
    write_item held;
    read_item read;
    own_by_head(1'b0);
    reg_write(ADDR_POLICY + 12'd4, 32'd2);

    note("traffic through a configuration reset");
    for (int h = 0; h < HEADS; h++) begin
      req_idle_pct[h] = 60;
      rwd_idle_pct[h] = 60;
      for (int i = 0; i < 40; i++) begin
        void'(send_read(h, line_of(4 * (i % 64) + h, 80 + i / 64)));
        void'(send_write(h, line_of(4 * (i % 64) + h, 82 + i / 64), i[0]));
      end
    end
    wait_core(60);
    ownership_unsettled = 1'b1;
    #0.3;
    rst_cfg_n = 1'b0;
    board.ownership.reset();
    for (int h = 0; h < HEADS; h++) begin
      board.unsettle_ownership(h);
    end
    wait_cfg(10);
    #0.2;
    rst_cfg_n = 1'b1;
    release_cycle = cfg_cycle;
    axi_read(ADDR_ID, value, response);
    expect_true(value == ID_VALUE && response == RESP_OKAY, $sformatf("first read after the configuration reset returned %h, %b", value, response));
    expect_true(axi_ar_cycle - release_cycle <= 8, $sformatf("AXI port took AR %0d clk_cfg edges after the configuration reset", axi_ar_cycle - release_cycle));
    wait_quiet(6000, "traffic through the configuration reset");
    for (int h = 0; h < HEADS; h++) begin
      req_idle_pct[h] = 0;
      rwd_idle_pct[h] = 0;
    end
    ownership_unsettled = 1'b0;
    reg_expect(ADDR_POLICY + 12'd4, 32'h0, 32'hFFFF_FFFF, "POLICY_1 after the configuration reset");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the configuration reset");
    check_owner_table("ownership after the configuration reset");

    note("requests rejected until ownership is written again");
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send_read(h, line_of(4 * i + h, 84)));
        void'(send_write(h, line_of(4 * i + h, 85), i[0]));
      end
    end
    wait_quiet(3000, "requests with no ownership");
    own_by_head(1'b0);
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send_read(h, line_of(4 * i + h, 84)));
        void'(send_write(h, line_of(4 * i + h, 86), i[0]));
      end
    end
    wait_quiet(3000, "requests after ownership is written again");

    // The drain ends inside the reset, so the sequencer meets the extent unowned and scans on once clk_cfg is back
    note("configuration reset while head 0's failover drains an extent held by a late pre-image");
    reg_write(ADDR_POLICY, 32'd1);
    held = make_write(0, line_of(4 * 20, 87), 1'b1);
    held.beat_poison[0] = 1'b1;
    hold_line[held.line] = 1'b1;
    rwd_queue[0].push_back(held);
    wait_sent(held, 2, 200);
    wait_core(20);
    raise_link(0);
    wait_core(8);
    host_abandon[0] = 1'b1;
    wait_core(300);
    reg_expect(ADDR_STATUS, 32'h111, 32'h1FF, "failover of head 0 waits for the held pre-image");
    reg_read(ADDR_OWNER + 12'(4 * 9), value);
    expect_true(value[19:16] == 4'h9, $sformatf("extent 76 reads %h, not handed to head 1", value[19:16]));
    reg_read(ADDR_OWNER + 12'(4 * 10), value);
    expect_true(value[3:0] == 4'h8, $sformatf("extent 80 reads %h, not held by head 0", value[3:0]));
    ownership_unsettled = 1'b1;
    #0.3;
    rst_cfg_n = 1'b0;
    board.ownership.reset();
    wait_cfg(4);
    hold_line.delete(held.line);
    wait_mem(MEDIA_ROUND_TRIP / 2);
    #0.2;
    rst_cfg_n = 1'b1;
    wait_status_clear(32'h10, 300, "failover of head 0 across the configuration reset");
    ownership_unsettled = 1'b0;
    check_owner_table("ownership after a failover across the configuration reset");
    reg_expect(ADDR_ERROR, 32'h0, 32'hF, "ERROR after a failover across the configuration reset");
    release_head(0);
    own_by_head(1'b0);
    read = send_read(0, held.line);
    read.exact_write = BACKGROUND;
    wait_quiet(3000, "rolled-back line after a failover across the configuration reset");
    void'(send_write(0, held.line, 1'b1));
    wait_quiet(3000, "write after a failover across the configuration reset");
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [5];
    logic [31:0] value;
    logic [1:0] response;
    write_item write;
    read_item read;
    write_item held;

    note("identity, parameters and reset values");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_PARAM, {16'h0, 8'(NDR_DEPTH), 8'(TRACKER_DEPTH)}, 32'hFFFF_FFFF, "PARAM");
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS at rest");
    reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR at reset");
    for (int head = 0; head < HEADS; head++) begin
      reg_expect(ADDR_POLICY + 12'(4 * head), 32'h0, 32'hFFFF_FFFF, "POLICY at reset");
    end
    check_owner_table("OWNER at reset");

    note("policy and ownership writes in every AW and W order");
    for (int head = 0; head < HEADS; head++) begin
      axi_write(ADDR_POLICY + 12'(4 * head), 32'hFFFF_FFFC | 32'(head ^ 3), 4'hF, head % 3, response);
      expect_true(response == RESP_OKAY, "POLICY write answered SLVERR");
      board.ownership.policy[head] = 2'(head ^ 3);
      reg_expect(ADDR_POLICY + 12'(4 * head), 32'(head ^ 3), 32'hFFFF_FFFF, "POLICY read back, reserved bits zero");
    end
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDR_OWNER + 12'(4 * order), 32'hFFFF_FFFF, 4'hF, order, response);
      expect_true(response == RESP_OKAY, "OWNER write answered SLVERR");
      board.ownership.write_owner_word(order, 32'hFFFF_FFFF, 4'hF);
    end
    reg_expect(ADDR_OWNER, 32'hBBBB_BBBB, 32'hFFFF_FFFF, "OWNER reserved bit of each nibble");
    axi_write(ADDR_OWNER + 12'd4, 32'h1234_5678, 4'b0101, 1, response);
    board.ownership.write_owner_word(1, 32'h1234_5678, 4'b0101);
    reg_expect(ADDR_OWNER + 12'd4, board.ownership.owner_word(1), 32'hFFFF_FFFF, "OWNER byte strobes");
    axi_write(ADDR_OWNER + 12'd8, 32'h0000_9900, 4'b0010, 2, response);
    board.ownership.write_owner_word(2, 32'h0000_9900, 4'b0010);
    reg_expect(ADDR_OWNER + 12'd8, board.ownership.owner_word(2), 32'hFFFF_FFFF, "OWNER byte strobes");
    reg_expect(ADDR_OWNER + 12'd6, board.ownership.owner_word(1), 32'hFFFF_FFFF, "address bits [1:0] ignored");

    note("read-only and unmapped addresses");
    unmapped = '{12'h020, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
    axi_write(ADDR_ID, 32'h0, 4'hF, 0, response);
    expect_true(response == RESP_OKAY, "write to ID answered SLVERR");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      axi_read(address, value, response);
      expect_true(response == RESP_SLVERR && value == 32'h0, $sformatf("read of unmapped %h returned %h, %b", address, value, response));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, 0, response);
      expect_true(response == RESP_SLVERR, $sformatf("write to unmapped %h answered %b", address, response));
    end
    check_owner_table("OWNER after unmapped writes");
    for (int head = 0; head < HEADS; head++) begin
      reg_expect(ADDR_POLICY + 12'(4 * head), 32'(head ^ 3), 32'hFFFF_FFFF, "POLICY after unmapped writes");
    end

    note("a read and a write in progress together");
    fork
      axi_read(ADDR_ID, value, response);
      reg_write(ADDR_POLICY + 12'd8, 32'd1);
    join
    expect_true(value == ID_VALUE, "ID read beside a write");

    note("B and R held by the master, on a mapped and an unmapped address");
    axi_stalled_access(ADDR_POLICY + 12'd12, 32'h0000_0002, RESP_OKAY, 32'h0000_0002, 6);
    board.ownership.policy[3] = 2'd2;
    axi_stalled_access(12'h040, 32'hFFFF_FFFF, RESP_SLVERR, 32'h0, 5);
    reg_expect(ADDR_POLICY + 12'd12, 32'd2, 32'hFFFF_FFFF, "POLICY_3 after held responses");

    note("ownership rejects and unknown opcodes");
    for (int word = 0; word < 32; word++) begin
      reg_write(ADDR_OWNER + 12'(4 * word), 32'h0);
    end
    read_every_extent(88, "every head reads every unowned extent");
    own_by_head(1'b0);
    read_every_extent(89, "every head reads every extent, extent e owned by head e mod 4");
    own_inverted();
    read_every_extent(89, "every head reads every extent, extent e owned by head 3 - e mod 4");
    for (int word = 0; word < 32; word++) begin
      reg_write(ADDR_OWNER + 12'(4 * word), 32'h0);
    end
    for (int h = 0; h < HEADS; h++) begin
      void'(send_read(h, line_of(4 * 9 + h, 90)));
      void'(send_write(h, line_of(4 * 9 + h, 90), 1'b0));
    end
    wait_quiet(3000, "requests to unowned extents");
    own_by_head(1'b0);
    for (int h = 0; h < HEADS; h++) begin
      read = make_read(h, line_of(4 * 9 + h, 91), 4'h0);
      req_queue[h].push_back(read);
      read = make_read(h, line_of(4 * 9 + h, 91), 4'h5);
      req_queue[h].push_back(read);
      read = make_read(h, line_of(4 * 9 + h, 91), REQ_MEM_RD_DATA);
      req_queue[h].push_back(read);
      write = make_write(h, line_of(4 * 9 + h, 92), 1'b0);
      write.opcode = 4'h3;
      rwd_queue[h].push_back(write);
      write = make_write(h, line_of(4 * 9 + h, 92), 1'b1);
      write.opcode = 4'hF;
      rwd_queue[h].push_back(write);
      void'(send_write(h, line_of(4 * 9 + h, 92), 1'b1));
      void'(send_read(h, line_of(4 * 9 + ((h + 1) % 4), 91)));
      void'(send_write(h, line_of(4 * 9 + ((h + 1) % 4), 93), 1'b0));
    end
    wait_quiet(3000, "unknown opcodes and foreign extents");
    for (int h = 0; h < HEADS; h++) begin
      void'(send_read(h, line_of(4 * 9 + h, 92)));
    end
    wait_quiet(3000, "read back after rejected writes");

    // B3: handovers land at both clk_cfg phases while software rewrites other heads' nibbles
    note("B3: handover during register writes, link down at both clk_cfg phases");
    reg_write(ADDR_POLICY + 12'd0, 32'd1);
    reg_write(ADDR_POLICY + 12'd8, 32'd3);
    held = make_write(0, line_of(128, 94), 1'b1);
    held.beat_poison[0] = 1'b1;
    hold_line[held.line] = 1'b1;
    rwd_queue[0].push_back(held);
    wait_sent(held, 2, 200);
    wait_core(20);
    wait_cfg(1);
    raise_link(0);
    wait_core(8);
    host_abandon[0] = 1'b1;
    wait_core(200);
    reg_expect(ADDR_STATUS, 32'h111, 32'h1FF, "STATUS during the failover of head 0");
    for (int word = 0; word < 32; word++) begin
      axi_write(ADDR_OWNER + 12'(4 * word), 32'hAB00_AB00, 4'b1010, word % 3, response);
      expect_true(response == RESP_OKAY, "OWNER write during a failover answered SLVERR");
      board.ownership.write_owner_word(word, 32'hAB00_AB00, 4'b1010);
    end

    // Give the held extent to head 2 while the sequencer drains it, so that the handover must skip it
    note("the extent being drained is moved to head 2 by a register write");
    reg_read(ADDR_OWNER + 12'(4 * 15), value);
    expect_true(value[19:16] == 4'h9, $sformatf("extent 124 reads %h before the held extent 128, not handed to head 1", value[19:16]));
    axi_write(ADDR_OWNER + 12'(4 * 16), 32'h0000_009A, 4'b0001, 0, response);
    expect_true(response == RESP_OKAY, "OWNER write of the drained extent answered SLVERR");
    board.ownership.write_owner_word(16, 32'h0000_009A, 4'b0001);
    hold_line.delete(held.line);
    wait_status_clear(32'h10, 300, "failover of head 0");
    for (int extent = 0; extent < EXTENTS; extent += 4) begin
      if (extent != 128) begin
        board.ownership.hand_over(extent, 1, 1'b1);
      end
    end
    check_owner_table("handover of head 0 beside register writes");
    release_head(0);

    wait_cfg(1);
    wait_core(1);
    raise_link(2);
    wait_core(8);
    host_abandon[2] = 1'b1;
    wait_status_clear(32'h40, 300, "failover of head 2");
    for (int extent = 0; extent < EXTENTS; extent++) begin
      if (board.ownership.valid[extent] && board.ownership.owner[extent] == 2'd2) begin
        board.ownership.hand_over(extent, 3, 1'b1);
      end
    end
    check_owner_table("handover of head 2 at the other clk_cfg phase");
    release_head(2);
    reg_expect(ADDR_ERROR, 32'h0, 32'hF, "ERROR after handovers to valid survivors");
    test_mode_traffic();
  endtask

  // Switch the muxes only while every clock is low, so that no domain sees a short pulse
  task automatic enter_test_mode();
    functional_stopped = 1'b1;
    #(4 * MEM_PERIOD);
    @(negedge clk_tst);
    test_mode = 1'b1;
    media_round_trip = 8;
    wait_core(2);
  endtask

  task automatic leave_test_mode();
    @(negedge clk_tst);
    test_mode = 1'b0;
    functional_stopped = 1'b0;
    media_round_trip = MEDIA_ROUND_TRIP;
    wait_core(4);
  endtask

  // Run traffic and register access with every domain clocked from clk_tst
  task automatic test_mode_traffic();
    write_item written [$];
    logic [31:0] value;
    wait_quiet(3000, "idle before test mode");
    own_by_head(1'b0);
    note("test mode: every domain on clk_tst with scan enable low");
    enter_test_mode();
    reg_write(ADDR_POLICY + 12'd4, 32'd2);
    reg_expect(ADDR_POLICY + 12'd4, 32'd2, 32'hFFFF_FFFF, "POLICY_1 written in test mode");
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode");
    for (int h = 0; h < HEADS; h++) begin
      written.push_back(send_write(h, line_of(4 * 11 + h, 95), 1'b0));
      written.push_back(send_write(h, line_of(4 * 12 + h, 95), 1'b1));
      void'(send_read(h, line_of(4 * 13 + h, 95)));
      void'(send_read(h, line_of(4 * 11 + ((h + 1) % 4), 95)));
    end
    wait_quiet(600, "traffic in test mode");
    foreach (written[i]) begin
      void'(send_read(written[i].head, written[i].line));
    end
    wait_quiet(600, "read back in test mode");
    reg_read(ADDR_OWNER + 12'(4 * 5), value);
    expect_true(value == board.ownership.owner_word(5), $sformatf("OWNER_5 reads %h in test mode", value));
    leave_test_mode();
    void'(send_read(0, written[0].line));
    wait_quiet(3000, "functional mode after test mode");
  endtask

  task automatic test_random();
    line_addr_t pool [HEADS][$];
    int count;
    own_by_head(1'b1);
    media_extra_delay = 48;
    for (int h = 0; h < HEADS; h++) begin
      req_idle_pct[h] = 30;
      rwd_idle_pct[h] = 30;
      ndr_ready_pct[h] = 75;
      drs_ready_pct[h] = 75;
      for (int i = 0; i < 12; i++) begin
        pool[h].push_back(line_of(4 * (i % 6) + h, 100 + i / 6));
      end
    end

    note("mixed random traffic on four heads");
    fork
      begin
        while (!host_idle() || missing_responses() > 0 || count < 10) begin
          wait_mem(1);
          media_write_enable = $urandom_range(99) < 85;
        end
        media_write_enable = 1'b1;
      end
    join_none
    count = 0;
    for (int n = 0; n < 250; n++) begin
      for (int h = 0; h < HEADS; h++) begin
        int choice;
        line_addr_t line;
        write_item write;
        read_item read;
        choice = $urandom_range(99);
        line = pool[h][$urandom_range(pool[h].size() - 1)];
        if (choice < 45) begin
          void'(send_read(h, line));
        end else if (choice < 93) begin
          write = make_write(h, line, choice >= 69);
          write.beat_poison[0] = $urandom_range(99) < 3;
          write.beat_gap = $urandom_range(99) < 20 ? $urandom_range(3) : 0;
          rwd_queue[h].push_back(write);
        end else if (choice < 96) begin
          read = make_read(h, line, 4'($urandom_range(3, 15)));
          req_queue[h].push_back(read);
        end else begin
          write = make_write(h, line, 1'b0);
          write.opcode = 4'($urandom_range(3, 15));
          rwd_queue[h].push_back(write);
        end
      end
    end
    count = 10;
    wait_quiet(40000, "random traffic");

    note("read back every line");
    for (int h = 0; h < HEADS; h++) begin
      req_idle_pct[h] = 0;
      drs_ready_pct[h] = 100;
      foreach (pool[h][i]) begin
        void'(send_read(h, pool[h][i]));
      end
    end
    wait_quiet(4000, "read back");
  endtask

  initial begin
    int seed;
    board = new();
    image = new();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_mem_n = 1'b0;
    checking = 1'b0;
    ownership_unsettled = 1'b0;
    image_unsettled = 1'b0;
    core_cycle = 0;
    core_edge_time = 0;
    cfg_cycle = 0;
    mem_cycle = 0;
    credits = CREDITS;
    port_credits = CREDITS;
    media_ignore_credits = $test$plusargs("media_ignore_credits");
    media_write_enable = 1'b1;
    write_hold_enable = 1'b0;
    write_hold_line = '0;
    media_read_enable = 1'b1;
    write_take_open = 1'b1;
    write_hold_open = 1'b0;
    write_hold_address = '0;
    read_take_open = 1'b1;
    media_extra_delay = 0;
    media_round_trip = MEDIA_ROUND_TRIP;
    functional_stopped = 1'b0;
    write_takes = 0;
    read_takes = 0;
    window_open = 1'b0;
    window_cycles = 0;
    window_takes = 0;
    core_reset_edges = 0;
    mem_reset_edges = 0;
    cfg_reset_edges = 0;

    // A synchronizer model with random latency may take one more edge to pass a reset
    reset_edges = $test$plusargs("sync_random") ? 4 : 3;
    core_reset_recent = 1'b0;
    axi_aw_count = 0;
    axi_w_count = 0;
    axi_b_count = 0;
    axi_ar_count = 0;
    axi_r_count = 0;
    axi_ar_cycle = 0;
    axi_b_resp = '0;
    axi_r_data = '0;
    axi_r_resp = '0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    mem_rsp_poison = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b1;
    for (int h = 0; h < HEADS; h++) begin
      req_valid[h] = 1'b0;
      req_opcode[h] = '0;
      req_tag[h] = '0;
      req_addr[h] = '0;
      rwd_valid[h] = 1'b0;
      rwd_opcode[h] = '0;
      rwd_tag[h] = '0;
      rwd_addr[h] = '0;
      rwd_data[h] = '0;
      rwd_be[h] = '0;
      rwd_poison[h] = 1'b0;
      rwd_last[h] = 1'b0;
      ndr_ready[h] = 1'b0;
      drs_ready[h] = 1'b0;
      link_down[h] = 1'b0;
      next_tag[h] = 16'(h * 16'h1000);
      req_current[h] = null;
      rwd_current[h] = null;
      rwd_beat[h] = 0;
      rwd_wait[h] = 0;
      rwd_hold[h] = 1'b0;
      host_abandon[h] = 1'b0;
      fenced_host[h] = 1'b0;
      silenced[h] = 1'b0;
      link_raise_time[h] = 0;
      req_idle_pct[h] = 0;
      rwd_idle_pct[h] = 0;
      ndr_ready_pct[h] = 100;
      drs_ready_pct[h] = 100;
      link_edges[h] = 0;
      link_quiet[h] = 100;
      req_transfers[h] = 0;
      rwd_transfers[h] = 0;
      ndr_transfers[h] = 0;
      drs_transfers[h] = 0;
      ndr_stalled[h] = 1'b0;
      ndr_stalled_payload[h] = '0;
      drs_stalled[h] = 1'b0;
      drs_stalled_payload[h] = '0;
      drs_half[h] = 1'b0;
      drs_half_tag[h] = '0;
      drs_half_data[h] = '0;
      drs_half_poison[h] = 1'b0;
      drs_low_run[h] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Watchdog
    fork
      begin
        #80us;
        fail("watchdog: the run did not finish in 80 us");
        finish_bench();
      end
    join_none

    $timeformat(-9, 3, " ns", 0);
    note($sformatf("clk_core period %0.3f ns, seed %0d", core_period, seed));
    reset_all();
    case (test_name)
      "workload": test_workload();
      "hazard": test_hazard();
      "backpressure": test_backpressure();
      "failover": test_failover();
      "failover_double": test_failover_double();
      "fence": test_fence();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_cfg": test_reset_cfg();
      "registers": test_registers();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
