// Clip tile testbench

module ciu_tile_tb;

  localparam integer VECTOR_LIMIT = 4096;
  localparam integer SLOTS = 64;
  localparam integer STEP_INTERVAL = 12;

  // clock
  real period_ns = 0.888888;
  reg clk = 1'b0;

  // ports
  reg rst_n_in = 1'b0;
  reg scan_en_in = 1'b0;
  reg [3:0] scan_in = 4'b0000;
  reg [311:0] work_in = 312'b0;
  reg [87:0] result_in = 88'b0;
  wire rst_n_out;
  wire scan_en_out;
  wire [3:0] scan_out;
  wire [311:0] work_out;
  wire [87:0] result_out;

  ciu_tile dut (
    .clk        (clk),
    .rst_n_in   (rst_n_in),
    .rst_n_out  (rst_n_out),
    .scan_en_in (scan_en_in),
    .scan_en_out(scan_en_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .work_in    (work_in),
    .work_out   (work_out),
    .result_in  (result_in),
    .result_out (result_out)
  );

  // vectors from the model
  reg [311:0] vector_work [0:VECTOR_LIMIT-1];
  reg [87:0] vector_result [0:VECTOR_LIMIT-1];
  integer vector_count = 0;
  string case_set = "steps";
  string test_name = "steps";

  // knobs set by the test sequence
  integer feed_first = 0;
  integer feed_last = 0;
  integer feed_on = 0;
  integer feed_gap_percent = 0;
  integer hop_percent = 0;
  integer north_per_window = 0;
  integer north_credit_on = 0;
  integer exact_interval = 0;

  // bench state
  integer edges = 0;
  integer checking = 0;
  integer failures = 0;
  integer next_vector = 0;
  integer credits = 2;
  integer sent_steps = 0;
  integer done_steps = 0;
  integer forwarded = 0;
  integer passed_south = 0;
  integer credit_pulses = 0;
  integer last_credit_edge = -1;
  integer first_credit_edge = -1;
  integer interval_checks = 0;
  integer last_result_edge = -1;
  integer latency_min = 1 << 30;
  integer latency_max = 0;
  integer next_slot = 0;
  integer slot_busy [0:SLOTS-1];
  integer slot_vector [0:SLOTS-1];
  integer slot_edge [0:SLOTS-1];
  integer north_in_window = 0;
  integer resets_done = 0;
  integer reset_quiet_cycles = 0;
  integer drain_wait = 0;
  reg [31:0] random_state = 32'h2545f491;

  // inputs as seen at the last edge and the one before
  reg [311:0] seen_work = 312'b0;
  reg [87:0] seen_result = 88'b0;
  reg seen_rst_n = 1'b0;
  reg earlier_rst_n = 1'b0;
  reg seen_reset_active = 1'b0;
  reg seen_scan_en = 1'b0;
  reg earlier_scan_en = 1'b0;
  integer seen_slot_sent = -1;

  // random numbers
  function automatic [31:0] random_word();
    reg [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic integer random_below(input integer limit);
    return (limit <= 0) ? 0 : integer'(random_word() % limit);
  endfunction

  function automatic [311:0] random_work();
    reg [311:0] value;
    for (int part = 0; part < 10; part++)
      value[part*32 +: 32] = random_word();
    return value;
  endfunction

  task automatic fail(input string message);
    $display("ERROR at edge %0d: %s", edges, message);
    failures = failures + 1;
    if (failures >= 10) begin
      $display("BENCH FAIL: %0d errors", failures);
      $finish;
    end
  endtask

  // drive phase, a quarter period after each rising edge
  task automatic drive();
    reg [311:0] item;
    integer slot;
    integer hop_now;
    work_in = random_work();
    work_in[311] = 1'b0;
    seen_slot_sent = -1;

    // hop-0 item when a credit is held
    hop_now = (hop_percent > 0) && (random_below(100) < hop_percent);
    if (feed_on != 0 && !hop_now && credits > 0 && next_vector <= feed_last && rst_n_in && seen_rst_n
        && random_below(100) >= feed_gap_percent) begin
      slot = next_slot;
      while (slot_busy[slot] != 0)
        slot = (slot + 1) % SLOTS;
      next_slot = (slot + 1) % SLOTS;
      item = vector_work[next_vector];
      item[308:303] = slot[5:0];
      item[310:309] = 2'd0;
      item[311] = 1'b1;
      work_in = item;
      slot_busy[slot] = 1;
      slot_vector[slot] = next_vector;
      slot_edge[slot] = edges + 1;
      seen_slot_sent = slot;
      next_vector = next_vector + 1;
      credits = credits - 1;
      sent_steps = sent_steps + 1;
    end else if (hop_now && rst_n_in) begin
      item = vector_work[random_below(vector_count)];
      item[308:303] = random_word();
      item[310:309] = 2'd1 + random_below(3);
      item[311] = 1'b1;
      work_in = item;
    end

    // results from the north, at most three in twelve cycles as from three tiles above
    if (edges % STEP_INTERVAL == 0)
      north_in_window = 0;
    result_in = {random_word(), random_word(), random_word()};
    result_in[83] = 1'b0;
    if (north_credit_on == 0 || !rst_n_in)
      result_in[87:84] = 4'b0000;
    if (north_in_window < north_per_window && rst_n_in && seen_rst_n
        && random_below(STEP_INTERVAL) < north_per_window) begin
      result_in[83] = 1'b1;
      north_in_window = north_in_window + 1;
    end
    if (!rst_n_in)
      result_in = 88'b0;
  endtask

  // sample phase, at each falling edge: outputs show the last rising edge
  task automatic sample();
    integer slot;
    integer reset_now;
    reg [311:0] expect_work;
    reg [87:0] expect_result;
    reg [87:0] own;

    if (scan_en_out !== scan_en_in)
      fail("scan_en_out does not follow scan_en_in");

    reset_now = (earlier_rst_n == 1'b0);
    // In scan shift every flip-flop is in a chain and the outputs have no
    // meaning; the edge after it still sees the shifted reset register.
    if (checking != 0 && (seen_scan_en || earlier_scan_en)) begin
      if (!seen_reset_active && reset_now) begin
        for (int index = 0; index < SLOTS; index++) begin
          if (slot_busy[index] != 0)
            sent_steps = sent_steps - 1;
          slot_busy[index] = 0;
        end
        credits = 2;
        reset_quiet_cycles = 0;
      end
    end else if (checking != 0) begin
      if (rst_n_out !== seen_rst_n)
        fail($sformatf("rst_n_out is %b, rst_n_in was %b at the last edge", rst_n_out, seen_rst_n));

      if (reset_now) begin
        // discard everything in flight on the first reset edge
        if (!seen_reset_active) begin
          for (int index = 0; index < SLOTS; index++) begin
            if (slot_busy[index] != 0)
              sent_steps = sent_steps - 1;
            slot_busy[index] = 0;
          end
          credits = 2;
          reset_quiet_cycles = 0;
        end
        if (work_out[311] !== 1'b0)
          fail("work_out valid while the tile is in reset");
        if (result_out[83] !== 1'b0)
          fail("result_out valid while the tile is in reset");
        if (reset_quiet_cycles > 0 && result_out[87:84] !== 4'b0000)
          fail($sformatf("credits %b on result_out while the tile is in reset", result_out[87:84]));
        reset_quiet_cycles = reset_quiet_cycles + 1;
      end else begin
        // work chain: take hop 0, pass the rest with hop minus one
        if (seen_work[311] && seen_work[310:309] != 2'd0) begin
          expect_work = seen_work;
          expect_work[310:309] = seen_work[310:309] - 2'd1;
          if (work_out !== expect_work)
            fail($sformatf("work_out %h, expected the item %h passed north", work_out, expect_work));
          forwarded = forwarded + 1;
        end else if (work_out[311] !== 1'b0) begin
          fail("work_out valid without an item to pass north");
        end

        // credit vector: the north's shifted up, own credit in bit 0
        if (result_out[87:85] !== seen_result[86:84])
          fail($sformatf("credits %b on result_out, expected %b from the north", result_out[87:85], seen_result[86:84]));
        if (result_out[84] === 1'b1) begin
          credits = credits + 1;
          credit_pulses = credit_pulses + 1;
          if (credits > 2)
            fail("credit returned without a buffer entry in use");
          if (last_credit_edge >= 0 && edges - last_credit_edge < STEP_INTERVAL)
            fail($sformatf("credits %0d cycles apart, a step starts at most every %0d", edges - last_credit_edge, STEP_INTERVAL));
          if (exact_interval != 0 && last_credit_edge >= 0 && edges - last_credit_edge != STEP_INTERVAL)
            fail($sformatf("credits %0d cycles apart with a full buffer", edges - last_credit_edge));
          if (last_credit_edge >= 0)
            interval_checks = interval_checks + 1;
          if (first_credit_edge < 0)
            first_credit_edge = edges;
          last_credit_edge = edges;
        end else if (result_out[84] !== 1'b0) begin
          fail("credit bit unknown");
        end

        // result chain: a result from the north is passed at once
        if (seen_result[83]) begin
          if (result_out[83:0] !== seen_result[83:0])
            fail($sformatf("result_out %h, expected %h from the north", result_out[83:0], seen_result[83:0]));
          passed_south = passed_south + 1;
        end else if (result_out[83] === 1'b1) begin
          own = result_out;
          slot = own[82:77];
          if (slot_busy[slot] == 0) begin
            fail($sformatf("result for slot %0d, which has no step in the tile", slot));
          end else begin
            expect_result = vector_result[slot_vector[slot]];
            if (own[82:0] !== {slot[5:0], expect_result[76:0]})
              fail($sformatf("vector %0d: result %h, expected %h", slot_vector[slot], own[82:0], {slot[5:0], expect_result[76:0]}));
            if (edges - slot_edge[slot] < latency_min)
              latency_min = edges - slot_edge[slot];
            if (edges - slot_edge[slot] > latency_max)
              latency_max = edges - slot_edge[slot];
            if (exact_interval != 0 && last_result_edge >= 0 && edges - last_result_edge != STEP_INTERVAL)
              fail($sformatf("results %0d cycles apart with a full buffer", edges - last_result_edge));
            last_result_edge = edges;
            slot_busy[slot] = 0;
            done_steps = done_steps + 1;
          end
        end else if (result_out[83] !== 1'b0) begin
          fail("result valid bit unknown");
        end
      end

      // a step that never returns
      for (int index = 0; index < SLOTS; index++)
        if (slot_busy[index] != 0 && edges - slot_edge[index] > 400)
          fail($sformatf("no result for slot %0d after 400 cycles", index));
    end

    seen_reset_active = reset_now;
    earlier_scan_en = seen_scan_en;
    seen_scan_en = scan_en_in;
    earlier_rst_n = seen_rst_n;
    seen_rst_n = rst_n_in;
    seen_work = work_in;
    seen_result = result_in;
  endtask

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.6f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // drive and sample every cycle
  initial begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_busy[index] = 0;
      slot_vector[index] = 0;
      slot_edge[index] = 0;
    end
    forever begin
      @(posedge clk);
      edges = edges + 1;
      if (edges >= 2)
        checking = 1;
      #(period_ns / 4.0);
      drive();
      @(negedge clk);
      sample();
    end
  end

  // watchdog
  initial begin
    integer limit_cycles;
    limit_cycles = 60000;
    void'($value$plusargs("cycles=%d", limit_cycles));
    #(period_ns * limit_cycles);
    $display("ERROR: watchdog expired after %0d cycles, %0d of %0d steps returned", limit_cycles, done_steps, sent_steps);
    $display("BENCH FAIL");
    $finish;
  end

  // sequence steps act an eighth of a period after a rising edge
  task automatic cycles(input integer count);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic wait_drained(input integer limit);
    drain_wait = 0;
    while ((next_vector <= feed_last && feed_on != 0) || done_steps < sent_steps || credits != 2) begin
      cycles(1);
      drain_wait = drain_wait + 1;
      if (drain_wait > limit) begin
        fail($sformatf("not drained: %0d of %0d steps returned, %0d credits held", done_steps, sent_steps, credits));
        return;
      end
    end
  endtask

  task automatic reset_tile(input integer length, input integer with_scan);
    rst_n_in = 1'b0;
    resets_done = resets_done + 1;
    if (with_scan != 0) begin
      cycles(2);
      scan_en_in = 1'b1;
      cycles(length - 4);
      scan_en_in = 1'b0;
      cycles(2);
    end else begin
      cycles(length);
    end
    rst_n_in = 1'b1;
  endtask

  task automatic feed(input integer first, input integer count);
    feed_first = first;
    feed_last = first + count - 1;
    if (feed_last >= vector_count)
      feed_last = vector_count - 1;
    next_vector = first;
    feed_on = 1;
  endtask

  // test sequence
  initial begin
    string path;
    integer seed;
    integer first;
    integer count;
    integer round;

    for (int index = 0; index < VECTOR_LIMIT; index++)
      vector_work[index] = {312{1'b1}};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("set=%s", case_set));
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    path = {"tests/cases/tile_", case_set, "_work.hex"};
    $readmemh(path, vector_work);
    path = {"tests/cases/tile_", case_set, "_result.hex"};
    $readmemh(path, vector_result);
    while (vector_count < VECTOR_LIMIT && vector_work[vector_count] !== {312{1'b1}})
      vector_count = vector_count + 1;
    $display("test %s, %0d vectors from tile_%s", test_name, vector_count, case_set);
    if (vector_count < 16) begin
      $display("BENCH FAIL: too few vectors");
      $finish;
    end
    first = 0;
    count = vector_count;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));

    // reset at start
    rst_n_in = 1'b0;
    cycles(10);
    rst_n_in = 1'b1;
    cycles(3);

    if (test_name == "steps") begin
      // full buffer: a step every 12 cycles
      exact_interval = 1;
      feed(first, count);
      wait_drained(count * 14 + 600);
      $display("%0d steps, credits every %0d cycles checked %0d times", done_steps, STEP_INTERVAL, interval_checks);
      if (credit_pulses > 1)
        $display("FIGURE tile_steps_per_12_cycles %0.3f", 12.0 * real'(credit_pulses - 1) / real'(last_credit_edge - first_credit_edge));
      $display("FIGURE tile_step_latency_cycles %0d", latency_max);
    end else if (test_name == "latency") begin
      // lone steps, each into an idle tile
      for (round = 0; round < count; round++) begin
        feed(first + round, 1);
        wait_drained(600);
        cycles(random_below(13));
      end
      $display("%0d lone steps, latency %0d to %0d cycles", done_steps, latency_min, latency_max);
      $display("FIGURE tile_lone_step_min_cycles %0d", latency_min);
      $display("FIGURE tile_lone_step_max_cycles %0d", latency_max);
    end else if (test_name == "forward") begin
      // items for the tiles above, mixed with own steps
      hop_percent = 40;
      feed_gap_percent = 20;
      feed(first, count);
      wait_drained(count * 40 + 600);
      $display("%0d steps, %0d items passed north", done_steps, forwarded);
      if (forwarded < count / 2)
        fail("too few items passed north");
    end else if (test_name == "south") begin
      // results and credits from the north
      north_per_window = 3;
      north_credit_on = 1;
      feed(first, count);
      wait_drained(count * 14 + 600);
      $display("%0d steps, %0d results passed south", done_steps, passed_south);
      if (passed_south < count)
        fail("too few results passed south");
    end else if (test_name == "reset") begin
      // resets in mid-traffic at random points
      hop_percent = 20;
      north_per_window = 2;
      north_credit_on = 1;
      for (round = 0; round < 6; round++) begin
        feed(first + round * (count / 8), count / 8);
        cycles(20 + random_below(60));
        reset_tile(8 + random_below(5), round % 2);
        cycles(random_below(3));
      end
      hop_percent = 0;
      feed(first, count / 4);
      wait_drained(count * 14 + 600);
      $display("%0d resets, %0d steps returned", resets_done, done_steps);
    end else begin
      // everything at random
      hop_percent = 25;
      feed_gap_percent = 30;
      north_per_window = 3;
      north_credit_on = 1;
      feed(first, count);
      cycles(count * 6);
      reset_tile(8, 1);
      feed(first, count);
      wait_drained(count * 30 + 600);
      $display("%0d steps, %0d passed north, %0d passed south", done_steps, forwarded, passed_south);
    end

    cycles(4);
    if (failures == 0 && done_steps > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d steps checked", failures, done_steps);
    end
    $finish;
  end

endmodule
