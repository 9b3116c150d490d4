// Asynchronous FIFO one-sided reset testbench

module hfu_fifo_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;
  localparam int DEPTH = 8;
  localparam int POINTERS = 16;
  localparam int BURST = 12;

  // Clocks and the two sides of the FIFO
  real push_period;
  real pop_period;
  logic push_clk;
  logic pop_clk;
  logic push_reset;
  logic pop_reset;
  logic push;
  logic [WIDTH-1:0] push_data;
  logic push_ready;
  logic push_retired;
  logic push_flush;
  logic pop_valid;
  logic [WIDTH-1:0] pop_data;
  logic pop_ahead;
  logic pop;
  logic pop_flush;

  hfu_async_fifo #(.WIDTH(WIDTH)) dut (
    .scan_en      (1'b0),
    .push_clk     (push_clk),
    .push_reset   (push_reset),
    .push         (push),
    .push_data    (push_data),
    .push_ready   (push_ready),
    .push_retired (push_retired),
    .push_flush   (push_flush),
    .pop_clk      (pop_clk),
    .pop_reset    (pop_reset),
    .pop_valid    (pop_valid),
    .pop_data     (pop_data),
    .pop_ahead    (pop_ahead),
    .pop          (pop),
    .pop_flush    (pop_flush)
  );

  // Bench state
  int errors;
  int checks;
  int scenarios;
  string current;
  string first_error;
  bit push_enable;
  bit pop_enable;
  int push_pct;
  int pop_pct;
  bit head_mode;
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic pop_want;
  int unsigned next_token;
  int unsigned last_taken;
  int unsigned pushed [$];
  bit taken [int unsigned];
  int takes;
  int retires;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $error("FIFO RESET FAIL at %t, %s: %s", $realtime, current, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Clocks
  initial begin
    push_period = 0.952;
    pop_period = 1.25;
    push_clk = 1'b0;
    pop_clk = 1'b0;
    fork
      forever begin
        #(push_period / 2.0);
        push_clk = ~push_clk;
      end
      begin
        #0.313;
        forever begin
          #(pop_period / 2.0);
          pop_clk = ~pop_clk;
        end
      end
    join_none
  end

  // A taken entry must have been pushed, never taken before, and younger than every entry taken before it
  function automatic void check_take(logic [WIDTH-1:0] value);
    int unsigned token;
    checks++;
    if ($isunknown(value)) begin
      fail("the pop side took an entry with unknown data");
      return;
    end
    token = value;
    if (taken.exists(token)) begin
      fail($sformatf("the pop side took entry %0d a second time", token));
    end else if (token == 0 || token >= next_token) begin
      fail($sformatf("the pop side took entry %0d, which was never pushed", token));
    end else if (token <= last_taken) begin
      fail($sformatf("the pop side took entry %0d after entry %0d", token, last_taken));
    end
    taken[token] = 1'b1;
    last_taken = token;
    takes++;
  endfunction

  // Push side
  // Every retirement must match the oldest entry pushed since the last flush, and that entry must have been taken.
  always @(posedge push_clk) begin
    if (push_reset && push_ready) begin
      fail("push_ready is high while the push side is in reset");
    end
    if (push && push_ready) begin
      pushed.push_back(push_data);
      next_token++;
    end
    if (push_retired) begin
      checks++;
      retires++;
      if (pushed.size() == 0) begin
        fail("the push side counted a take with no entry pushed since its flush");
      end else begin
        int unsigned token;
        token = pushed.pop_front();
        if (!taken.exists(token)) begin
          fail($sformatf("the push side counted a take of entry %0d, which the pop side never took", token));
        end
      end
    end
    if (push_flush) begin
      pushed.delete();
    end
    push <= push_enable && $urandom_range(99) < push_pct;
    push_data <= next_token;
  end

  // Pop side, with or without a queue head register as the media port keeps
  assign pop = head_mode ? (head_valid & pop_want) : pop_want;
  assign pop_ahead = head_mode & head_valid;

  always @(posedge pop_clk) begin
    if (pop_reset && pop_valid) begin
      fail("pop_valid is high while the pop side is in reset");
    end
    if (head_mode) begin
      if (pop) begin
        check_take(head_data);
      end
      if (pop_flush) begin
        head_valid <= 1'b0;
      end else if (pop || !head_valid) begin
        head_valid <= pop_valid;
        if (pop_valid) begin
          head_data <= pop_data;
        end
      end
    end else if (pop && pop_valid) begin
      check_take(pop_data);
    end
    pop_want <= pop_enable && $urandom_range(99) < pop_pct;
  end

  task automatic wait_push(int cycles);
    repeat (cycles) @(posedge push_clk);
    #0.01;
  endtask

  task automatic wait_pop(int cycles);
    repeat (cycles) @(posedge pop_clk);
    #0.01;
  endtask

  // Wait until neither side shows a flush for ten cycles of the slower clock
  task automatic wait_settled();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 10 && cycles < 400) begin
      wait_pop(1);
      wait_push(1);
      quiet = (push_flush || pop_flush) ? 0 : quiet + 1;
      cycles++;
    end
    expect_true(quiet >= 10, $sformatf("a side still shows its flush after %0d cycles", cycles));
  endtask

  // Push a burst with the pop side running, and expect every entry taken and retired
  task automatic burst();
    int unsigned first;
    int cycles;
    first = next_token;
    push_pct = 100;
    pop_pct = 60;
    pop_enable = 1'b1;
    push_enable = 1'b1;
    cycles = 0;
    while (next_token < first + BURST && cycles < 400) begin
      wait_push(1);
      cycles++;
    end
    push_enable = 1'b0;
    wait_push(2);
    cycles = 0;
    while (!(last_taken == next_token - 1 && pushed.size() == 0) && cycles < 400) begin
      wait_push(1);
      cycles++;
    end
    expect_true(last_taken == next_token - 1, $sformatf("entry %0d was the last taken of a burst up to entry %0d", last_taken, next_token - 1));
    for (int unsigned token = first; token < next_token; token++) begin
      expect_true(taken.exists(token), $sformatf("entry %0d of the burst was never taken", token));
    end
    expect_true(pushed.size() == 0, $sformatf("%0d entries of the burst were never retired", pushed.size()));
  endtask

  task automatic reset_side(bit reset_push, int length);
    if (reset_push) begin
      push_reset = 1'b1;
      wait_push(length);
      push_reset = 1'b0;
    end else begin
      pop_reset = 1'b1;
      wait_pop(length);
      pop_reset = 1'b0;
    end
  endtask

  // Bring both pointers to the given value, leave the given number of entries, then reset one side alone
  // A second reset of either side may follow within a few cycles, while the first flush is still ending.
  task automatic scenario(int pointer, int fill, bit reset_push, int length, int lead, int again);
    string what;
    int cycles;
    bit second_push;
    second_push = $urandom_range(1);
    what = $sformatf("pointer %0d, %0d entries, %s reset for %0d cycles%s%s", pointer, fill, reset_push ? "push" : "pop", length,
                     again >= 0 ? $sformatf(", %s reset %0d cycles later", second_push ? "push" : "pop", again) : "",
                     head_mode ? ", queue head register" : "");
    current = what;

    // Advance both pointers from zero
    push_pct = 100;
    pop_pct = 100;
    pop_enable = 1'b1;
    push_enable = 1'b1;
    cycles = 0;
    for (int i = 0; i < pointer && cycles < 400; ) begin
      int unsigned start;
      start = next_token;
      wait_push(1);
      i += next_token - start;
      cycles++;
      if (i >= pointer) begin
        push_enable = 1'b0;
      end
    end
    push_enable = 1'b0;
    cycles = 0;
    while (!(last_taken == next_token - 1 && pushed.size() == 0) && cycles < 400) begin
      wait_push(1);
      cycles++;
    end
    expect_true(cycles < 400, "the FIFO did not drain while its pointers advanced");

    // Fill with the pop side held
    pop_enable = 1'b0;
    wait_pop(2);
    push_enable = 1'b1;
    cycles = 0;
    for (int i = 0; i < fill && cycles < 400; ) begin
      int unsigned start;
      start = next_token;
      wait_push(1);
      i += next_token - start;
      cycles++;
      if (i >= fill) begin
        push_enable = 1'b0;
      end
    end
    push_enable = 1'b0;
    wait_pop(8);

    // Let both sides run at random, then reset one of them while the other keeps working
    push_pct = 50;
    pop_pct = 50;
    push_enable = 1'b1;
    pop_enable = 1'b1;
    if (reset_push) begin
      wait_push(lead);
    end else begin
      wait_pop(lead);
    end
    reset_side(reset_push, length);
    if (again >= 0) begin
      wait_pop(again);
      reset_side(second_push, $urandom_range(1, 6));
    end
    wait_pop(20);
    push_enable = 1'b0;
    pop_enable = 1'b1;
    wait_settled();
    burst();
    scenarios++;
  endtask

  task automatic sweep(string clocks);
    for (int pointer = 0; pointer < POINTERS; pointer++) begin
      int errors_before;
      errors_before = errors;
      for (int fill_index = 0; fill_index < 4; fill_index++) begin
        int fill;
        fill = fill_index == 0 ? 0 : (fill_index == 1 ? 1 : (fill_index == 2 ? DEPTH / 2 : DEPTH));
        for (int side = 0; side < 2; side++) begin
          for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            head_mode = $urandom_range(1);
            scenario(pointer, fill, side == 0, $urandom_range(1, 12), $urandom_range(0, 5), repeat_index == 0 ? -1 : $urandom_range(0, 12));
          end
        end
      end
      $display("[%t] %s: pointer %0d, 8 resets of each side and 8 pairs, %0d errors", $realtime, clocks, pointer, errors - errors_before);
    end
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    scenarios = 0;
    first_error = "";
    current = "first reset";
    push_enable = 1'b0;
    pop_enable = 1'b0;
    push_pct = 0;
    pop_pct = 0;
    head_mode = 1'b0;
    head_valid = 1'b0;
    head_data = '0;
    pop_want = 1'b0;
    push = 1'b0;
    push_data = '0;
    next_token = 1;
    last_taken = 0;
    takes = 0;
    retires = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);

    // Watchdog
    fork
      begin
        #400us;
        fail("watchdog: the sweep did not finish in 400 us");
        $display("FIFO RESET FAIL: %0d errors, first: %s", errors, first_error);
        $finish;
      end
    join_none

    // Reset both sides together
    push_reset = 1'b1;
    pop_reset = 1'b1;
    wait_pop(12);
    push_reset = 1'b0;
    pop_reset = 1'b0;
    wait_settled();

    $display("[%t] push side on 0.952 ns, pop side on 1.25 ns", $realtime);
    sweep("faster push");
    current = "clock change";
    wait_settled();
    push_period = 1.25;
    pop_period = 0.952;
    wait_push(4);
    $display("[%t] push side on 1.25 ns, pop side on 0.952 ns", $realtime);
    sweep("faster pop");

    $display("[%t] %0d scenarios, %0d entries taken, %0d retired, %0d checks, %0d errors", $realtime, scenarios, takes, retires, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("FIFO RESET PASS: %0d one-sided resets", scenarios);
    end else begin
      $display("FIFO RESET FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
