// Host head port

module hfu_head
  import hfu_pkg::*;
#(
  parameter int HEAD = 0,
  parameter int TRACKER_DEPTH = 128,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic                  clk_core,
  input  logic                  reset,
  input  logic                  mem_reset,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [3:0]            req_opcode,
  input  logic [15:0]           req_tag,
  input  logic [29:0]           req_addr,

  input  logic                  rwd_valid,
  output logic                  rwd_ready,
  input  logic [3:0]            rwd_opcode,
  input  logic [15:0]           rwd_tag,
  input  logic [29:0]           rwd_addr,
  input  logic [255:0]          rwd_data,
  input  logic [31:0]           rwd_be,
  input  logic                  rwd_poison,
  input  logic                  rwd_last,

  output logic                  ndr_valid,
  input  logic                  ndr_ready,
  output logic [2:0]            ndr_opcode,
  output logic [15:0]           ndr_tag,

  output logic                  drs_valid,
  input  logic                  drs_ready,
  output logic [15:0]           drs_tag,
  output logic [255:0]          drs_data,
  output logic                  drs_poison,
  output logic                  drs_last,

  input  logic                  link_down,

  input  logic [255:0]          owned,
  output logic                  fence,
  input  logic                  fence_release,

  output logic                  search_valid,
  output logic                  search_new,
  output logic                  search_write,
  output logic [29:0]           search_line,
  output logic                  search_ready,
  input  logic                  hit,
  input  logic                  grant,
  input  logic [ENTRY_BITS-1:0] grant_entry,

  output logic                  rd_admit,
  output logic [15:0]           rd_tag,
  output logic [29:0]           rd_line,
  input  logic                  rd_space,

  output logic                  wr_admit,
  output logic [ENTRY_BITS-1:0] wr_entry,
  output logic [15:0]           wr_tag,
  output logic [29:0]           wr_line,
  output logic                  wr_partial,
  output logic                  beat_valid,
  output logic [ENTRY_BITS-1:0] beat_entry,
  output logic                  beat_last,
  output logic [255:0]          beat_data,
  output logic [31:0]           beat_be,
  output logic                  beat_poison,

  input  logic                  cmp_push,
  input  logic [15:0]           cmp_tag,
  input  logic                  ndr_unreserve,

  input  logic                  drs_push,
  input  logic                  drs_push_reserved,
  input  logic [15:0]           drs_push_tag,
  input  logic [511:0]          drs_push_data,
  input  logic                  drs_push_poison,
  input  logic                  drs_claim,
  output logic                  drs_space,
  output logic                  drs_stalled,
  input  logic                  drs_reserve_request,
  output logic                  drs_reserve_grant
);

  localparam int SKID_DEPTH = 3;
  localparam int RWD_ROWS = 4;
  localparam int DRS_DEPTH = 2;
  localparam int DRS_STALL_LIMIT = 4;
  localparam int POOL_SIZE = TRACKER_DEPTH / 4;
  localparam int ORDER_DEPTH = SKID_DEPTH + RWD_ROWS + 1;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [15:0] tag;
    logic [29:0] line;
  } header_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  be;
    logic         poison;
  } payload_t;

  typedef struct packed {
    header_t header;
    logic    last;
  } beat_t;

  typedef struct packed {
    logic        error;
    logic [15:0] tag;
  } ndr_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic         poison;
    logic         reject;
    logic [511:0] data;
  } line_t;

  // Link-down pin register and fence
  // The fence is kept in three copies: one at the pins, one beside the
  // tracker for admission and one for the other units.
  logic link_down_q;
  logic fence_q;
  logic fence_admit_q;
  logic fence_gate_q;
  logic release_seen_q;
  logic head_idle;
  logic fence_clear;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      link_down_q <= 1'b0;
    end else begin
      link_down_q <= link_down;
    end
  end

  assign fence_clear = fence_q & release_seen_q & !link_down_q & head_idle;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      fence_q <= 1'b0;
      fence_admit_q <= 1'b0;
      fence_gate_q <= 1'b0;
      release_seen_q <= 1'b0;
    end else begin
      if (link_down_q) begin
        fence_q <= 1'b1;
        fence_admit_q <= 1'b1;
        fence_gate_q <= 1'b1;
      end else if (fence_clear) begin
        fence_q <= 1'b0;
        fence_admit_q <= 1'b0;
        fence_gate_q <= 1'b0;
      end
      release_seen_q <= fence_q & !fence_clear & (release_seen_q | fence_release);
    end
  end

  assign fence = fence_q;

  // Req pin register
  logic    req_ready_q;
  logic    req_pin_valid;
  header_t req_pin;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      req_pin_valid <= 1'b0;
    end else begin
      req_pin_valid <= req_valid & req_ready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    req_pin <= '{opcode: req_opcode, tag: req_tag, line: req_addr};
  end

  // RwD pin register
  logic  rwd_ready_q;
  logic  rwd_pin_valid;
  beat_t rwd_pin;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      rwd_pin_valid <= 1'b0;
    end else begin
      rwd_pin_valid <= rwd_valid & rwd_ready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    rwd_pin.header <= '{opcode: rwd_opcode, tag: rwd_tag, line: rwd_addr};
    rwd_pin.last <= rwd_last;
  end

  // C1 candidate selection
  logic    c1_valid;
  logic    c1_rwd;
  logic    c1_continue;
  logic    c1_last;
  logic    c1_new;
  header_t c1_header;
  logic    c1_leave;
  logic    c1_load;
  logic    lock_q;
  logic    rwd_only;
  logic    rwd_older;
  logic    pick_rwd;
  logic    next_valid;
  logic    take_req;
  logic    take_rwd;

  logic [1:0] req_count;
  logic       req_skid_any;
  logic [1:0] req_read_ptr;
  logic [1:0] req_write_ptr;
  header_t    req_skid [SKID_DEPTH];
  header_t    req_skid_head;
  logic       req_head_valid;
  header_t    req_head;

  logic [1:0] rwd_write_ptr;
  logic [1:0] rwd_next_ptr;
  logic [1:0] rwd_free_ptr;
  logic [2:0] rwd_waiting;
  logic [2:0] rwd_used;
  beat_t      rwd_rows [RWD_ROWS];
  payload_t   rwd_payloads [RWD_ROWS];
  logic       rwd_head_valid;
  header_t    rwd_head;
  logic       rwd_head_last;
  logic       rwd_skid_any;

  logic [ORDER_DEPTH-1:0] order_q;
  logic [3:0]             order_count;
  logic                   order_taken;
  logic                   order_oldest;

  // Select the oldest request of each channel
  always_comb begin
    req_skid_head = req_skid[0];
    for (int row = 1; row < SKID_DEPTH; row++) begin
      if (req_read_ptr == 2'(row)) begin
        req_skid_head = req_skid[row];
      end
    end
  end

  assign req_head_valid = (req_count != 2'd0) | req_pin_valid;
  assign req_head = (req_count != 2'd0) ? req_skid_head : req_pin;
  assign rwd_head_valid = (rwd_waiting != 3'd0) | rwd_pin_valid;
  assign rwd_head = (rwd_waiting != 3'd0) ? rwd_rows[rwd_next_ptr].header : rwd_pin.header;
  assign rwd_head_last = (rwd_waiting != 3'd0) ? rwd_rows[rwd_next_ptr].last : rwd_pin.last;

  // Once a write beat without last has left C1, only RwD beats follow until
  // last, so a read can never sit between the two beats of an admitted write.
  // While fenced, Req is flushed and RwD drains through C1.
  assign rwd_only = fence_admit_q | ((c1_valid & c1_rwd) ? !c1_last : lock_q);

  // Pick the older of Req and RwD
  // A request in a pin register is younger than every skid entry, and Req and
  // RwD in the two pin registers were transferred in the same cycle, which
  // RwD wins. Only when both channels wait in skid entries does the order
  // queue decide, from its oldest bit that is still waiting.
  assign rwd_skid_any = rwd_waiting != 3'd0;
  assign rwd_older = !req_skid_any | (rwd_skid_any & order_oldest);
  assign pick_rwd = rwd_only | (rwd_head_valid & rwd_older);
  assign next_valid = pick_rwd ? rwd_head_valid : req_head_valid;
  assign c1_load = !c1_valid | c1_leave;
  assign take_rwd = c1_load & pick_rwd & rwd_head_valid;
  assign take_req = c1_load & !pick_rwd & req_head_valid;

  always_ff @(posedge clk_core) begin
    if (reset || fence_clear) begin
      lock_q <= 1'b0;
    end else if (c1_valid && c1_rwd) begin
      lock_q <= !c1_last;
    end
  end

  // Req skid buffer
  // The pin register is written into the free row every cycle, and the
  // pointer advances only when the request did not go straight to C1.
  // Counts and pointers are formed for both outcomes before the grant
  // arrives, which then only selects.
  logic [1:0] req_write_next;
  logic [1:0] req_read_next;
  logic [1:0] req_count_kept;
  logic [1:0] req_count_taken;
  logic [1:0] req_write_kept;
  logic [1:0] req_write_taken;

  assign req_skid_any = req_count != 2'd0;
  assign req_write_next = (req_write_ptr == 2'(SKID_DEPTH - 1)) ? 2'd0 : req_write_ptr + 2'd1;
  assign req_read_next = (req_read_ptr == 2'(SKID_DEPTH - 1)) ? 2'd0 : req_read_ptr + 2'd1;
  assign req_count_kept = req_count + 2'(req_pin_valid);
  assign req_count_taken = req_skid_any ? req_count_kept - 2'd1 : 2'd0;
  assign req_write_kept = req_pin_valid ? req_write_next : req_write_ptr;
  assign req_write_taken = (req_pin_valid & req_skid_any) ? req_write_next : req_write_ptr;

  for (genvar row = 0; row < SKID_DEPTH; row++) begin : g_req_skid
    logic    row_clock;
    header_t row_value;

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (req_pin_valid && req_write_ptr == 2'(row)),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= req_pin;
    end

    assign req_skid[row] = row_value;
  end

  always_ff @(posedge clk_core) begin
    if (reset || fence_admit_q) begin
      req_count <= 2'd0;
      req_read_ptr <= 2'd0;
      req_write_ptr <= 2'd0;
    end else begin
      req_count <= take_req ? req_count_taken : req_count_kept;
      req_write_ptr <= take_req ? req_write_taken : req_write_kept;
      req_read_ptr <= (take_req & req_skid_any) ? req_read_next : req_read_ptr;
    end
  end

  // RwD rows
  // Every beat takes a row as it leaves the pin register, also one that
  // goes straight to C1, and keeps it until it leaves C1.
  logic       rwd_row_free;
  logic [1:0] rwd_payload_ptr;
  logic       rwd_transfer;

  assign rwd_row_free = c1_leave & c1_rwd;
  assign rwd_payload_ptr = rwd_write_ptr + 2'(rwd_pin_valid);
  assign rwd_transfer = rwd_valid & rwd_ready_q;

  for (genvar row = 0; row < RWD_ROWS; row++) begin : g_rwd_row
    logic  row_clock;
    beat_t row_value;

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (rwd_pin_valid && rwd_write_ptr == 2'(row)),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= rwd_pin;
    end

    assign rwd_rows[row] = row_value;
  end

  // Capture the payload straight from the pins
  // Data, byte enables and poison skip the pin register and go to the row
  // that the beat will take one cycle later. The registered ready already
  // bounds rows, pin register and a transfer together to four, so the row
  // is free. The row then stays untouched in the cycle after the beat
  // leaves C1, which is when the beat output reads it.
  for (genvar row = 0; row < RWD_ROWS; row++) begin : g_rwd_payload
    logic     row_clock;
    payload_t row_value;

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (rwd_transfer && rwd_payload_ptr == 2'(row)),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= '{data: rwd_data, be: rwd_be, poison: rwd_poison};
    end

    assign rwd_payloads[row] = row_value;
  end

  logic [2:0] rwd_waiting_kept;
  logic [2:0] rwd_used_kept;

  assign rwd_waiting_kept = rwd_waiting + 3'(rwd_pin_valid);
  assign rwd_used_kept = rwd_used + 3'(rwd_pin_valid);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      rwd_write_ptr <= 2'd0;
      rwd_next_ptr <= 2'd0;
      rwd_free_ptr <= 2'd0;
      rwd_waiting <= 3'd0;
      rwd_used <= 3'd0;
    end else begin
      rwd_write_ptr <= rwd_write_ptr + 2'(rwd_pin_valid);
      rwd_next_ptr <= take_rwd ? rwd_next_ptr + 2'd1 : rwd_next_ptr;
      rwd_free_ptr <= rwd_row_free ? rwd_free_ptr + 2'd1 : rwd_free_ptr;
      rwd_waiting <= take_rwd ? rwd_waiting_kept - 3'd1 : rwd_waiting_kept;
      rwd_used <= rwd_row_free ? rwd_used_kept - 3'd1 : rwd_used_kept;
    end
  end

  // Order of the skid entries
  // Each bit stands for one Req (0) or one first RwD beat (1) that has been in
  // its pin register, oldest in bit 0. Second beats are not entered, because
  // the lock takes them without a choice. The queue is updated from registers
  // alone, one cycle behind C1: an entry taken into C1 leaves it at the next
  // edge, and until then the bit behind it counts as the oldest. This keeps
  // the queue out of the search loop.
  logic rwd_first_q;
  logic rwd_pin_first;

  always_ff @(posedge clk_core) begin
    if (reset || fence_clear) begin
      rwd_first_q <= 1'b1;
    end else if (rwd_pin_valid) begin
      rwd_first_q <= rwd_pin.last;
    end
  end

  assign rwd_pin_first = rwd_pin_valid & rwd_first_q;
  assign order_taken = c1_new & !c1_continue;
  assign order_oldest = order_taken ? order_q[1] : order_q[0];

  // Remove the entry taken last cycle, then append RwD before Req
  logic [ORDER_DEPTH-1:0] order_kept;
  logic [3:0]             order_rwd_place;
  logic [3:0]             order_req_place;

  assign order_kept = order_taken ? order_q >> 1 : order_q;
  assign order_rwd_place = order_count - 4'(order_taken);
  assign order_req_place = order_rwd_place + 4'(rwd_pin_first);

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (rwd_pin_first && order_rwd_place == 4'(i)) begin
        order_q[i] <= 1'b1;
      end else if (req_pin_valid && order_req_place == 4'(i)) begin
        order_q[i] <= 1'b0;
      end else begin
        order_q[i] <= order_kept[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset || fence_admit_q) begin
      order_count <= 4'd0;
    end else begin
      order_count <= order_req_place + 4'(req_pin_valid);
    end
  end

  // Registered ready
  // Ready stays high only while the rows can still take the pin register,
  // a transfer in this cycle and one in the next with nothing leaving.
  always_ff @(posedge clk_core) begin
    if (reset || fence_gate_q) begin
      req_ready_q <= 1'b0;
      rwd_ready_q <= 1'b0;
    end else begin
      req_ready_q <= (3'(req_count) + 3'(req_pin_valid) + 3'(req_ready_q)) <= 3'(SKID_DEPTH - 1);
      rwd_ready_q <= (rwd_used + 3'(rwd_pin_valid) + 3'(rwd_ready_q)) <= 3'(RWD_ROWS - 1);
    end
  end

  assign req_ready = req_ready_q;
  assign rwd_ready = rwd_ready_q;

  // C1 register
  // The search copy of the line drives only the tracker compare. The
  // register is clock-gated by c1_load, so the stall at the end of the
  // search loop reaches one clock gate instead of a hold multiplexer on
  // every bit.
  logic [29:0] c1_search_line;
  logic        c1_clock;

  hfu_clock_gate u_c1_gate (
    .clk_in      (clk_core),
    .enable      (c1_load),
    .test_enable (scan_en),
    .clk_out     (c1_clock)
  );

  always_ff @(posedge c1_clock) begin
    c1_header <= pick_rwd ? rwd_head : req_head;
    c1_search_line <= pick_rwd ? rwd_head.line : req_head.line;
    c1_last <= rwd_head_last;
  end

  // Look up ownership one cycle ahead
  // The next request and the held request have their own select, and the
  // bit is refreshed every cycle, so a request held in C1 sees an ownership
  // change one cycle late. This keeps the 256-way select out of the search
  // loop and out of drs_space. The next request's extent is picked before
  // its select, because pick_rwd comes from registers alone.
  logic [7:0] extent_next;
  logic       owned_next;
  logic       owned_held;
  logic       c1_owned_q;

  assign extent_next = pick_rwd ? rwd_head.line[29:22] : req_head.line[29:22];
  assign owned_next = owned[extent_next];
  assign owned_held = owned[c1_header.line[29:22]];

  always_ff @(posedge clk_core) begin
    c1_owned_q <= c1_load ? owned_next : owned_held;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c1_rwd <= 1'b0;
      c1_continue <= 1'b0;
      c1_new <= 1'b0;
    end else begin
      c1_new <= c1_load & next_valid;
      if (c1_load) begin
        c1_valid <= next_valid;
        c1_rwd <= pick_rwd;
        c1_continue <= pick_rwd & ((c1_valid & c1_rwd) ? !c1_last : lock_q);
      end
    end
  end

  // Decode the request in C1
  logic c1_first;
  logic read_legal;
  logic write_legal;
  logic admissible_read;
  logic admissible_write;
  logic reject_read;
  logic reject_write;
  logic reject_read_go;
  logic reject_write_go;
  logic write_admitted_q;
  logic [ENTRY_BITS-1:0] write_entry_q;
  logic [5:0] reserved_q;
  logic slot_free;
  logic [1:0] drs_count;
  logic       drs_room;

  assign c1_first = c1_valid & !c1_continue;
  assign read_legal = (c1_header.opcode == REQ_MEM_RD) | (c1_header.opcode == REQ_MEM_RD_DATA);
  assign write_legal = (c1_header.opcode == RWD_MEM_WR) | (c1_header.opcode == RWD_MEM_WR_PTL);
  assign admissible_read = c1_first & !c1_rwd & read_legal & c1_owned_q & !fence_admit_q;
  assign admissible_write = c1_first & c1_rwd & write_legal & c1_owned_q & !fence_admit_q;
  assign reject_read = c1_first & !c1_rwd & !(read_legal & c1_owned_q) & !fence_admit_q;
  assign reject_write = c1_first & c1_rwd & !(write_legal & c1_owned_q) & !fence_admit_q;
  assign slot_free = reserved_q < 6'(NDR_DEPTH);
  assign reject_read_go = reject_read & drs_room;
  assign reject_write_go = reject_write & slot_free;

  // Search the tracker
  assign search_valid = c1_first & !fence_admit_q;
  assign search_new = c1_new;
  assign search_write = admissible_write;
  assign search_line = c1_search_line;
  assign search_ready = (admissible_read & rd_space) | (admissible_write & slot_free);

  // Leave C1
  // A continuation beat never waits. While fenced every request leaves,
  // and only the second beat of an admitted write goes on to the log.
  assign c1_leave = c1_valid & (c1_continue | fence_admit_q | reject_read_go | reject_write_go | grant);

  logic admit_read;
  logic admit_write;

  assign admit_read = grant & !c1_rwd;
  assign admit_write = grant & c1_rwd;

  always_ff @(posedge clk_core) begin
    if (reset || fence_clear) begin
      write_admitted_q <= 1'b0;
    end else if (c1_first && c1_rwd) begin
      write_admitted_q <= grant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (c1_first && c1_rwd) begin
      write_entry_q <= grant_entry;
    end
  end

  // Registered admissions
  logic                  rd_admit_q;
  logic                  wr_admit_q;
  logic                  beat_valid_q;
  logic [ENTRY_BITS-1:0] beat_entry_q;
  logic [15:0]           admit_tag_q;
  logic [29:0]           admit_line_q;
  logic                  admit_partial_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      rd_admit_q <= 1'b0;
      wr_admit_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      rd_admit_q <= admit_read;
      wr_admit_q <= admit_write;
      beat_valid_q <= admit_write | (c1_valid & c1_continue & write_admitted_q);
    end
  end

  always_ff @(posedge clk_core) begin
    beat_entry_q <= c1_continue ? write_entry_q : grant_entry;
    admit_tag_q <= c1_header.tag;
    admit_line_q <= c1_header.line;
    admit_partial_q <= c1_header.opcode == RWD_MEM_WR_PTL;
  end

  // Read the beat from the row it just left
  logic [1:0] beat_row;

  assign beat_row = rwd_free_ptr - 2'd1;

  assign rd_admit = rd_admit_q;
  assign rd_tag = admit_tag_q;
  assign rd_line = admit_line_q;
  assign wr_admit = wr_admit_q;
  assign wr_entry = beat_entry_q;
  assign wr_tag = admit_tag_q;
  assign wr_line = admit_line_q;
  assign wr_partial = admit_partial_q;
  assign beat_valid = beat_valid_q;
  assign beat_entry = beat_entry_q;
  assign beat_last = rwd_rows[beat_row].last;
  assign beat_data = rwd_payloads[beat_row].data;
  assign beat_be = rwd_payloads[beat_row].be;
  assign beat_poison = rwd_payloads[beat_row].poison;

  // NDR slot reservation
  // Both sums are formed before the grant arrives, which then only selects.
  logic       ndr_sent;
  logic       reserve;
  logic [5:0] reserved_kept;
  logic [5:0] reserved_added;

  assign reserve = admit_write | reject_write_go;
  assign reserved_kept = reserved_q - 6'(ndr_sent) - 6'(ndr_unreserve);
  assign reserved_added = reserved_kept + 6'd1;

  always_ff @(posedge clk_core) begin
    if (reset || fence_gate_q) begin
      reserved_q <= 6'd0;
    end else begin
      reserved_q <= reserve ? reserved_added : reserved_kept;
    end
  end

  // NDR queue
  // A Cmp and a reject can arrive in one cycle, and the reject then takes
  // the row after the Cmp. A row holds only an error bit for the opcode,
  // since Cmp and the error code are the only two that the head sends.
  logic [4:0] ndr_read_ptr;
  logic [4:0] ndr_write_ptr;
  logic [4:0] ndr_reject_ptr;
  logic [5:0] ndr_count;
  logic [5:0] ndr_count_next;
  ndr_t       ndr_queue [NDR_DEPTH];
  ndr_t       ndr_reject;
  ndr_t       ndr_head;
  logic       cmp_accept;
  logic       ndr_valid_q;

  assign cmp_accept = cmp_push & !fence_gate_q;
  assign ndr_sent = ndr_valid_q & ndr_ready;
  assign ndr_count_next = ndr_count + 6'(cmp_accept) + 6'(reject_write_go) - 6'(ndr_sent);
  assign ndr_reject_ptr = ndr_write_ptr + 5'(cmp_accept);
  assign ndr_reject = '{error: 1'b1, tag: c1_header.tag};

  for (genvar row = 0; row < NDR_DEPTH; row++) begin : g_ndr_row
    logic row_clock;
    logic row_cmp;
    logic row_reject;
    ndr_t row_value;

    assign row_cmp = cmp_accept & (ndr_write_ptr == 5'(row));
    assign row_reject = reject_write_go & (ndr_reject_ptr == 5'(row));

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (row_cmp | row_reject),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= row_cmp ? '{error: 1'b0, tag: cmp_tag} : ndr_reject;
    end

    assign ndr_queue[row] = row_value;
  end

  // Send straight from the head row
  // The row is kept until its NDR is transferred, so the queue alone holds
  // every reserved slot.
  always_ff @(posedge clk_core) begin
    if (reset || fence_gate_q) begin
      ndr_count <= 6'd0;
      ndr_read_ptr <= 5'd0;
      ndr_write_ptr <= 5'd0;
      ndr_valid_q <= 1'b0;
    end else begin
      ndr_count <= ndr_count_next;
      ndr_write_ptr <= ndr_write_ptr + 5'(cmp_accept) + 5'(reject_write_go);
      ndr_read_ptr <= ndr_read_ptr + 5'(ndr_sent);
      ndr_valid_q <= ndr_count_next != 6'd0;
    end
  end

  assign ndr_head = ndr_queue[ndr_read_ptr];
  assign ndr_valid = ndr_valid_q;
  assign ndr_opcode = ndr_head.error ? NDR_ERROR : NDR_CMP;
  assign ndr_tag = ndr_head.tag;

  // DRS line queue
  // A reject row is marked instead of cleared, and its data is forced to
  // zero on the way out, so the 512 row bits need no second write source.
  logic       drs_read_ptr;
  logic       drs_write_ptr;
  line_t      drs_queue [DRS_DEPTH];
  logic       line_accept;
  logic       drs_sent;
  logic       drs_pop;
  logic [1:0] drs_count_next;
  logic       drs_beat_q;
  logic       drs_valid_q;
  line_t      drs_head;

  // A line pushed into its reservation leaves the occupancy unchanged.
  logic [1:0] drs_reserved_q;
  logic       ordinary_accept;
  logic       reserved_accept;
  logic [2:0] drs_occupied;

  assign line_accept = drs_push & !fence_gate_q;
  assign ordinary_accept = line_accept & !drs_push_reserved;
  assign reserved_accept = line_accept & drs_push_reserved;
  assign drs_occupied = 3'(drs_count) + 3'(drs_reserved_q) + 3'(ordinary_accept);
  assign drs_room = drs_occupied < 3'(DRS_DEPTH);

  for (genvar row = 0; row < DRS_DEPTH; row++) begin : g_drs_row
    logic  row_clock;
    logic  row_line;
    logic  row_reject;
    line_t row_value;

    assign row_line = line_accept & (drs_write_ptr == 1'(row));
    assign row_reject = reject_read_go & ((drs_write_ptr ^ line_accept) == 1'(row));

    hfu_clock_gate u_gate (
      .clk_in      (clk_core),
      .enable      (row_line | row_reject),
      .test_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value.tag <= row_line ? drs_push_tag : c1_header.tag;
      row_value.poison <= row_line ? drs_push_poison : 1'b1;
      row_value.reject <= !row_line;
      row_value.data <= drs_push_data;
    end

    assign drs_queue[row] = row_value;
  end

  // Send beats straight from the head row
  // The row is kept until its second beat is transferred, and valid is set
  // by the edge that writes the line. Valid must not wait a cycle longer,
  // because the route decides on drs_space a cycle ahead of its push, and
  // one line every two cycles then needs the row free a cycle sooner.
  assign drs_head = drs_queue[drs_read_ptr];
  assign drs_sent = drs_valid_q & drs_ready;
  assign drs_pop = drs_sent & drs_beat_q;
  assign drs_count_next = drs_count + 2'(line_accept) + 2'(reject_read_go) - 2'(drs_pop);

  always_ff @(posedge clk_core) begin
    if (reset || fence_gate_q) begin
      drs_count <= 2'd0;
      drs_read_ptr <= 1'b0;
      drs_write_ptr <= 1'b0;
      drs_beat_q <= 1'b0;
      drs_valid_q <= 1'b0;
    end else begin
      drs_count <= drs_count_next;
      drs_write_ptr <= drs_write_ptr ^ line_accept ^ reject_read_go;
      drs_read_ptr <= drs_read_ptr ^ drs_pop;
      drs_beat_q <= drs_beat_q ^ drs_sent;
      drs_valid_q <= drs_count_next != 2'd0;
    end
  end

  // A line may arrive one cycle after drs_space was seen, so the space
  // counts a line arriving now. The route is held back while a reject waits,
  // so that the reject is not starved.
  assign drs_space = fence_gate_q | (!reject_read & drs_room);

  // Reserve a line for a replayed read
  // A reservation takes the room that is left after the line claimed by the
  // route in this cycle and a reject, so the claim never waits for it.
  assign drs_reserve_grant = drs_reserve_request & !fence_gate_q
                             & (drs_occupied + 3'(drs_claim) + 3'(reject_read_go) < 3'(DRS_DEPTH));

  // A memory reset loses every replay, so their lines are released with it.
  always_ff @(posedge clk_core) begin
    if (reset || fence_gate_q || mem_reset) begin
      drs_reserved_q <= 2'd0;
    end else begin
      drs_reserved_q <= drs_reserved_q + 2'(drs_reserve_grant) - 2'(reserved_accept);
    end
  end

  // Count the cycles without room and without a beat sent
  // The flag is taken from a register, because DRS ready arrives late from
  // the pin and the route's pop decision must not wait for it.
  logic [2:0] drs_stall_count_q;
  logic       drs_blocked;

  assign drs_blocked = !fence_gate_q & !drs_room & !drs_sent;

  always_ff @(posedge clk_core) begin
    if (reset || !drs_blocked) begin
      drs_stall_count_q <= 3'd0;
    end else if (drs_stall_count_q != 3'(DRS_STALL_LIMIT)) begin
      drs_stall_count_q <= drs_stall_count_q + 3'd1;
    end
  end

  assign drs_stalled = drs_stall_count_q == 3'(DRS_STALL_LIMIT);

  assign drs_valid = drs_valid_q;
  assign drs_tag = drs_head.tag;
  assign drs_data = (drs_beat_q ? drs_head.data[511:256] : drs_head.data[255:0]) & {256{!drs_head.reject}};
  assign drs_poison = drs_head.poison;
  assign drs_last = drs_beat_q;

  // Idle check for fence release
  assign head_idle = !req_pin_valid & !rwd_pin_valid & (req_count == 2'd0) & (rwd_used == 3'd0) & !c1_valid;

  // Count the Req entries still waiting in the order queue
  int order_zeros;

  always_comb begin
    order_zeros = 0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (i >= int'(order_taken) && 4'(i) < order_count && !order_q[i]) begin
        order_zeros++;
      end
    end
  end

  // Check the tracker and queue handshakes
  always_ff @(posedge clk_core) begin
    if (!reset) begin
      grant_without_request: assert (!grant || (search_valid && search_ready && !hit));
      entry_outside_pool: assert (!admit_write || (int'(grant_entry) >= HEAD * POOL_SIZE && int'(grant_entry) < (HEAD + 1) * POOL_SIZE));
      reservation_underflow: assert (fence_gate_q || reserved_q + 6'(reserve) >= 6'(ndr_sent) + 6'(ndr_unreserve));
      ndr_overflow: assert (ndr_count + 6'(cmp_accept) + 6'(reject_write_go) <= 6'(NDR_DEPTH) + 6'(ndr_sent));
      drs_overflow: assert (3'(drs_count) + 3'(drs_reserved_q) + 3'(ordinary_accept) + 3'(reject_read_go) + 3'(drs_reserve_grant) <= 3'(DRS_DEPTH) + 3'(drs_pop));
      drs_push_unreserved: assert (!reserved_accept || drs_reserved_q != 2'd0);
      order_overflow: assert (fence_admit_q || int'(order_count) + int'(rwd_pin_first) + int'(req_pin_valid) <= ORDER_DEPTH + int'(order_taken));
      order_underflow: assert (fence_admit_q || !order_taken || order_count != 4'd0);
      order_req_taken: assert (fence_admit_q || !(take_req && req_skid_any) || order_oldest == 1'b0);
      order_rwd_taken: assert (fence_admit_q || !(take_rwd && !rwd_only && rwd_skid_any) || order_oldest == 1'b1);
      order_req_count: assert (fence_admit_q || order_zeros == int'(req_count));
    end
  end

endmodule
