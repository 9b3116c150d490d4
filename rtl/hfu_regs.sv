// Configuration registers and ownership table

module hfu_regs #(
  parameter int TRACKER_DEPTH = 128,
  parameter int NDR_DEPTH = 32
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              cfg_awvalid,
  output logic              cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              cfg_wvalid,
  output logic              cfg_wready,
  input  logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_wstrb,
  output logic              cfg_bvalid,
  input  logic              cfg_bready,
  output logic [1:0]        cfg_bresp,
  input  logic              cfg_arvalid,
  output logic              cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              cfg_rvalid,
  input  logic              cfg_rready,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_rresp,

  output logic [3:0][255:0] owned,
  output logic [3:0][1:0]   policy,
  output logic              phase_toggle,

  input  logic              handover_strobe,
  input  logic [7:0]        handover_extent,
  input  logic              handover_valid,
  input  logic [1:0]        handover_owner,
  input  logic              error_strobe,
  input  logic [3:0]        error_head,

  input  logic [3:0]        status_fence,
  input  logic [3:0]        status_failover,
  input  logic              status_busy
);

  localparam logic [31:0] IdValue = 32'h4846_5501;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlaveError = 2'b10;
  localparam logic [7:0] TrackerDepthField = 8'(TRACKER_DEPTH);
  localparam logic [7:0] NdrDepthField = 8'(NDR_DEPTH);

  logic         write_address_held;
  logic [9:0]   write_word;
  logic         write_data_held;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_fire;
  logic         write_mapped;
  logic         write_owner;
  logic [4:0]   write_owner_word;

  logic         read_address_held;
  logic [9:0]   read_word;
  logic         read_fire;
  logic         read_mapped;
  logic [31:0]  read_value;

  logic [255:0]      extent_valid;
  logic [255:0][1:0] extent_owner;
  logic [3:0]        error_flags;

  // Byte offsets within a word are ignored, because wstrb selects the
  // bytes of a write and a read always returns the whole word.

  // Classify a word address
  function automatic logic is_mapped(input logic [9:0] word);
    is_mapped = (word < 10'd8) | (word[9:5] == 5'b00010);
  endfunction

  // Accept one write at a time
  // AW and W are held separately and may arrive in either order. Neither is
  // accepted again until B has been taken.
  assign cfg_awready = ~reset & ~write_address_held & ~cfg_bvalid;
  assign cfg_wready = ~reset & ~write_data_held & ~cfg_bvalid;
  assign write_fire = write_address_held & write_data_held & ~cfg_bvalid;
  assign write_mapped = is_mapped(write_word);
  assign write_owner = write_word[9:5] == 5'b00010;
  assign write_owner_word = write_word[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RespOkay;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        write_address_held <= 1'b1;
        write_word <= cfg_awaddr[11:2];
      end
      if (cfg_wvalid && cfg_wready) begin
        write_data_held <= 1'b1;
        write_data <= cfg_wdata;
        write_strobe <= cfg_wstrb;
      end
      if (write_fire) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        cfg_bvalid <= 1'b1;
        cfg_bresp <= write_mapped ? RespOkay : RespSlaveError;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  // Update the ownership table
  // An AXI write and a handover that meet in one cycle both apply: the AXI
  // write to its word, then the handover to its own extent.
  always_ff @(posedge clk) begin
    if (reset) begin
      extent_valid <= '0;
      extent_owner <= '0;
    end else begin
      for (int e = 0; e < 256; e++) begin
        if (handover_strobe && handover_extent == 8'(e)) begin
          extent_valid[e] <= handover_valid;
          extent_owner[e] <= handover_owner;
        end else if (write_fire && write_owner && write_owner_word == 5'(e / 8) && write_strobe[(e % 8) / 2]) begin
          extent_valid[e] <= write_data[4 * (e % 8) + 3];
          extent_owner[e] <= write_data[4 * (e % 8) +: 2];
        end
      end
    end
  end

  // Update policy
  always_ff @(posedge clk) begin
    if (reset) begin
      policy <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (write_fire && write_word == 10'(4 + n) && write_strobe[0]) begin
          policy[n] <= write_data[1:0];
        end
      end
    end
  end

  // Set and clear errors
  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (error_strobe && error_head[n]) begin
          error_flags[n] <= 1'b1;
        end else if (write_fire && write_word == 10'd3 && write_strobe[0] && write_data[n]) begin
          error_flags[n] <= 1'b0;
        end
      end
    end
  end

  // Decode ownership per head
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int e = 0; e < 256; e++) begin
        owned[h][e] = extent_valid[e] & (extent_owner[e] == 2'(h));
      end
    end
  end

  // Toggle once per cycle for the core phase bit
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  // Accept one read at a time
  assign cfg_arready = ~reset & ~read_address_held & ~cfg_rvalid;
  assign read_fire = read_address_held & ~cfg_rvalid;
  assign read_mapped = is_mapped(read_word);

  always_comb begin
    read_value = 32'd0;
    if (read_word == 10'd0) begin
      read_value = IdValue;
    end else if (read_word == 10'd1) begin
      read_value = {16'd0, NdrDepthField, TrackerDepthField};
    end else if (read_word == 10'd2) begin
      read_value = {23'd0, status_busy, status_failover, status_fence};
    end else if (read_word == 10'd3) begin
      read_value = {28'd0, error_flags};
    end else if (read_word[9:2] == 8'd1) begin
      read_value = {30'd0, policy[read_word[1:0]]};
    end else if (read_word[9:5] == 5'b00010) begin
      for (int i = 0; i < 8; i++) begin
        read_value[4 * i + 3] = extent_valid[8 * read_word[4:0] + i];
        read_value[4 * i +: 2] = extent_owner[8 * read_word[4:0] + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_held <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_rresp <= RespOkay;
    end else begin
      if (cfg_arvalid && cfg_arready) begin
        read_address_held <= 1'b1;
        read_word <= cfg_araddr[11:2];
      end
      if (read_fire) begin
        read_address_held <= 1'b0;
        cfg_rvalid <= 1'b1;
        cfg_rdata <= read_mapped ? read_value : 32'd0;
        cfg_rresp <= read_mapped ? RespOkay : RespSlaveError;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

endmodule
