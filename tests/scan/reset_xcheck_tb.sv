// Control outputs known after reset

`timescale 1ps/1ps

module reset_xcheck_tb;

  `include "hfu_ports.svh"

  localparam int CORE_HALF = 476;
  localparam int MEM_HALF = 625;
  localparam int TST_HALF = 5000;
  localparam int RESET_CFG_CYCLES = 24;
  localparam int IN_RESET_FROM_CFG_CYCLE = 12;
  localparam int SETTLE_CORE_CYCLES = 32;
  localparam int CHECK_CORE_CYCLES = 256;
  localparam int RELEASE_SKEW = 137;

  localparam int HEADS = 4;
  localparam int HEAD_CONTROLS = 5;
  localparam int CORE_CONTROLS = HEADS * HEAD_CONTROLS;
  localparam int MEM_CONTROLS = 3;
  localparam int CFG_CONTROLS = 5;

  hfu dut (.*);

  // Control outputs by clock domain
  logic [CORE_CONTROLS-1:0] core_controls;
  logic [MEM_CONTROLS-1:0] mem_controls;
  logic [CFG_CONTROLS-1:0] cfg_controls;

  `define HEAD_CONTROLS(n) \
    assign core_controls[HEAD_CONTROLS * n + 0] = h``n``_req_ready; \
    assign core_controls[HEAD_CONTROLS * n + 1] = h``n``_rwd_ready; \
    assign core_controls[HEAD_CONTROLS * n + 2] = h``n``_ndr_valid; \
    assign core_controls[HEAD_CONTROLS * n + 3] = h``n``_drs_valid; \
    assign core_controls[HEAD_CONTROLS * n + 4] = h``n``_drs_last;

  `HEAD_CONTROLS(0)
  `HEAD_CONTROLS(1)
  `HEAD_CONTROLS(2)
  `HEAD_CONTROLS(3)
  assign mem_controls = {mem_rsp_credit, mem_rd_valid, mem_wr_valid};
  assign cfg_controls = {cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready};

  function automatic string control_name(string domain, int index);
    string head_names [HEAD_CONTROLS] = '{"req_ready", "rwd_ready", "ndr_valid", "drs_valid", "drs_last"};
    string mem_names [MEM_CONTROLS] = '{"mem_wr_valid", "mem_rd_valid", "mem_rsp_credit"};
    string cfg_names [CFG_CONTROLS] = '{"cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid"};
    if (domain == "clk_core") begin
      return $sformatf("h%0d_%s", index / HEAD_CONTROLS, head_names[index % HEAD_CONTROLS]);
    end
    if (domain == "clk_mem") begin
      return mem_names[index];
    end
    return cfg_names[index];
  endfunction

  // Clocks at their periods
  // clk_cfg toggles on every clk_core rising edge, so the two are 2:1 and edge-aligned.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #CORE_HALF;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #CORE_HALF;
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_mem = 1'b0;
    #211;
    forever begin
      #MEM_HALF clk_mem = ~clk_mem;
    end
  end

  initial begin
    clk_tst = 1'b0;
    forever begin
      #TST_HALF clk_tst = ~clk_tst;
    end
  end

  // Unknown and wrong samples by output
  typedef enum {START, IN_RESET, AFTER_RESET, IDLE} phase_t;
  phase_t phase = START;
  int unknown_at_start [string];
  int samples [string];
  int unknown [string];
  int active_in_reset [string];
  longint first_unknown [string];
  string domain_of [string];
  logic last_value [string];

  // Sample an output in the middle of its clock's cycle
  // In reset, every ready, valid and credit output must be low, since no port may accept or
  // offer a transfer while the logic behind it is in reset. After reset each must be known.
  function automatic void sample(string domain, int index, logic value);
    string name;
    name = control_name(domain, index);
    domain_of[name] = domain;
    last_value[name] = value;
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      active_in_reset[name] = 0;
    end
    if (phase == START) begin
      if ($isunknown(value)) begin
        unknown_at_start[name] = 1;
      end
    end else if (phase == IN_RESET) begin
      if (value !== 1'b0 && !(domain == "clk_core" && index % HEAD_CONTROLS == 4)) begin
        active_in_reset[name]++;
      end
    end else if (phase == AFTER_RESET) begin
      samples[name]++;
      if ($isunknown(value)) begin
        if (unknown[name] == 0) begin
          first_unknown[name] = $time;
        end
        unknown[name]++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    #(CORE_HALF / 2);
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      sample("clk_core", index, core_controls[index]);
    end
  end

  always @(posedge clk_mem) begin
    #(MEM_HALF / 2);
    for (int index = 0; index < MEM_CONTROLS; index++) begin
      sample("clk_mem", index, mem_controls[index]);
    end
  end

  always @(posedge clk_cfg) begin
    #(CORE_HALF);
    for (int index = 0; index < CFG_CONTROLS; index++) begin
      sample("clk_cfg", index, cfg_controls[index]);
    end
  end

  initial begin
    int failed;

    // Start from unknown state in functional mode with every port idle
    hold_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_mem_n = 1'b0;
    $display("reset_xcheck: resets asserted for %0d clk_cfg cycles", RESET_CFG_CYCLES);

    // Hold all three resets, then release them apart and off every clock edge
    repeat (2) @(posedge clk_cfg);
    phase = IDLE;
    $display("reset_xcheck: %0d control outputs unknown before the reset took effect", unknown_at_start.num());
    repeat (IN_RESET_FROM_CFG_CYCLE - 2) @(posedge clk_cfg);
    phase = IN_RESET;
    repeat (RESET_CFG_CYCLES - IN_RESET_FROM_CFG_CYCLE) @(posedge clk_cfg);
    phase = IDLE;
    #(RELEASE_SKEW);
    rst_mem_n = 1'b1;
    #(RELEASE_SKEW);
    rst_core_n = 1'b1;
    #(RELEASE_SKEW);
    rst_cfg_n = 1'b1;
    $display("reset_xcheck: resets released at %0t", $time);

    // Leave the synchronizers their cycles, then watch every control output
    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    phase = AFTER_RESET;
    $display("reset_xcheck: checking from %0t for %0d clk_core cycles", $time, CHECK_CORE_CYCLES);
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    #1;
    phase = IDLE;

    // Report each output
    failed = 0;
    for (int domain = 0; domain < 3; domain++) begin
      string domain_name;
      int count;
      domain_name = domain == 0 ? "clk_core" : domain == 1 ? "clk_mem" : "clk_cfg";
      count = domain == 0 ? CORE_CONTROLS : domain == 1 ? MEM_CONTROLS : CFG_CONTROLS;
      for (int index = 0; index < count; index++) begin
        string name;
        name = control_name(domain_name, index);
        if (!samples.exists(name) || samples[name] < 100) begin
          $display("%s (%s): FAIL, only %0d samples after reset", name, domain_name,
                   samples.exists(name) ? samples[name] : 0);
          failed++;
        end else if (unknown[name] != 0) begin
          $display("%s (%s): FAIL, unknown in %0d of %0d cycles, first at %0t", name, domain_name,
                   unknown[name], samples[name], first_unknown[name]);
          failed++;
        end else if (active_in_reset[name] != 0) begin
          $display("%s (%s): FAIL, not low in %0d cycles while in reset", name, domain_name,
                   active_in_reset[name]);
          failed++;
        end else begin
          $display("%s (%s): PASS, known in %0d cycles, ends at %b", name, domain_name, samples[name],
                   last_value[name]);
        end
      end
    end
    if (failed != 0) begin
      $error("RESET XCHECK FAIL: %0d of %0d control outputs", failed, CORE_CONTROLS + MEM_CONTROLS + CFG_CONTROLS);
    end else begin
      $display("RESET XCHECK PASS: %0d control outputs", CORE_CONTROLS + MEM_CONTROLS + CFG_CONTROLS);
    end
    $finish;
  end

endmodule
