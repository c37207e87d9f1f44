// Curve intersection unit testbench

module ciu_top_tb;

  localparam integer JOB_LIMIT = 1024;
  localparam integer SETTING_LIMIT = 32;
  localparam integer RUN_LIMIT = 32768;
  localparam integer RECORD_LIMIT = 65536;
  localparam integer TAGS = 256;
  localparam integer SLOTS = 256;
  localparam integer STATUS_SLACK = 6;
  localparam integer CROSSING_SLOTS = 6;

  // sustained rates that the runs must reach
  localparam integer STEPS_PER_12_CYCLES = 16;
  localparam real RECORDS_PER_CYCLE = 1.0;
  localparam integer RECORD_WINDOW = 400;

  // chain latencies to and from row 3, their part at row 0, and the lag of row 3's frame behind row 0's
  localparam integer CHAIN_CYCLES = 5;
  localparam integer ROW0_CHAIN_CYCLES = 2;
  localparam integer ROW3_FRAME_LAG = 3;

  localparam [7:0] ADDRESS_CTRL = 8'h00;
  localparam [7:0] ADDRESS_HIT_TOL = 8'h04;
  localparam [7:0] ADDRESS_STEP_LIMIT = 8'h08;
  localparam [7:0] ADDRESS_STATUS = 8'h0C;
  localparam [7:0] ADDRESS_JOBS = 8'h10;
  localparam [7:0] ADDRESS_HITS = 8'h14;
  localparam [7:0] ADDRESS_CLOSED = 8'h18;
  localparam [7:0] ADDRESS_STEPS = 8'h1C;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // clock
  real period_ns = 0.888888;
  reg clk = 1'b0;

  // ports
  reg rst_n = 1'b0;
  reg axi_clk_en = 1'b0;
  reg write_ready_due = 1'b0;
  reg write_ready_next = 1'b0;
  reg read_ready_due = 1'b0;
  reg read_ready_next = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg job_in_valid = 1'b0;
  wire job_in_ready;
  reg [255:0] job_in_data = 256'b0;
  wire hit_out_valid;
  reg hit_out_ready = 1'b0;
  wire [71:0] hit_out_data;
  reg s_axi_aresetn = 1'b0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [7:0] s_axi_awaddr = 8'h00;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'h0;
  reg [3:0] s_axi_wstrb = 4'h0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [7:0] s_axi_araddr = 8'h00;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  ciu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk_en   (axi_clk_en),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .job_in_valid (job_in_valid),
    .job_in_ready (job_in_ready),
    .job_in_data  (job_in_data),
    .hit_out_valid(hit_out_valid),
    .hit_out_ready(hit_out_ready),
    .hit_out_data (hit_out_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp)
  );

  // job sets from the model
  reg [255:0] case_jobs [0:JOB_LIMIT-1];
  reg [23:0] case_settings [0:SETTING_LIMIT-1];
  reg [31:0] case_index [0:RUN_LIMIT-1];
  reg [71:0] case_records [0:RECORD_LIMIT-1];
  reg [23:0] case_steps [0:RUN_LIMIT-1];
  reg [387:0] case_crossings [0:JOB_LIMIT-1];
  integer job_total = 0;
  integer setting_total = 0;
  string case_set = "bench_traffic";
  string test_name = "workload";

  // progress and errors
  integer edges = 0;
  integer checking = 0;
  integer failures = 0;
  reg [31:0] random_state = 32'h6a09e667;

  // registers as the bench expects them
  reg shadow_enable = 1'b1;
  reg [4:0] shadow_tol = 5'd10;
  reg [9:0] shadow_limit = 10'd256;
  integer disabled_from = -1;

  // counts since the last core reset
  reg [31:0] count_jobs = 32'h0;
  reg [31:0] count_hits = 32'h0;
  reg [31:0] count_closed = 32'h0;
  integer steps_closed = 0;
  integer steps_accepted = 0;
  integer in_flight = 0;
  integer busy_since = 0;
  integer idle_since = 0;
  integer total_accepted = 0;
  integer total_closed = 0;
  integer total_records = 0;
  integer total_discarded = 0;

  // sticky status bits: 0 overflow, 1 limit
  integer sticky_dirty [0:1];
  integer sticky_owed [0:1];
  integer sticky_clear_edge [0:1];
  integer flagged_in_flight [0:1];
  integer last_flag_close [0:1];

  // reset tracking
  reg seen_rst_n = 1'b0;
  reg seen_aresetn = 1'b0;
  reg last_aclk_aresetn = 1'b0;
  integer last_core_low_edge = 0;
  integer core_resets = 0;
  integer axi_resets = 0;

  // jobs per tag
  integer job_active [0:TAGS-1];
  integer job_number [0:TAGS-1];
  integer job_setting [0:TAGS-1];
  integer job_offset [0:TAGS-1];
  integer job_count [0:TAGS-1];
  integer job_received [0:TAGS-1];
  integer job_accept_edge [0:TAGS-1];
  integer job_first_record_edge [0:TAGS-1];
  integer job_steps [0:TAGS-1];
  integer job_overflow [0:TAGS-1];
  integer job_limited [0:TAGS-1];
  reg [24:0] job_hits [0:TAGS-1][$];
  int tag_pool [$];

  // crossings of the tube, by T
  integer crossing_check = 0;
  integer crossings_judged [0:24];
  integer crossings_lost [0:24];
  integer crossings_unjudged [0:24];
  integer incomplete_jobs [0:24];

  // job source knobs
  integer offer_on = 0;
  integer offers_left = 0;
  integer offer_gap_percent = 0;
  integer offer_change_percent = 0;
  integer job_first = 0;
  integer job_last = 0;
  integer job_random = 0;
  integer job_cursor = 0;
  int job_choices [$];
  integer choice_cursor = 0;
  integer ready_percent = 100;
  integer offer_active = 0;
  integer offer_tag = 0;
  integer offer_job = 0;
  integer most_in_flight = 0;
  integer last_accepted_tag = 0;
  int probe_tags [$];
  int sent_tags [$];
  integer log_sent = 0;
  reg [7:0] bad_addresses [0:7] = '{8'h20, 8'h24, 8'h40, 8'hfc, 8'h01, 8'h06, 8'h0b, 8'h1f};

  // handshakes at the coming edge, found at each sample
  reg job_taken = 1'b0;
  reg aclk_coming = 1'b0;
  reg aclk_passed = 1'b0;
  reg write_taken = 1'b0;
  reg read_taken = 1'b0;
  reg write_answered = 1'b0;
  reg read_answered = 1'b0;

  // last sampled outputs
  reg seen_hit_valid = 1'b0;
  reg seen_hit_taken = 1'b0;
  reg [71:0] seen_hit_data = 72'b0;
  reg [40:0] seen_axi_outputs = 41'b0;
  reg held_write = 1'b0;
  reg held_read = 1'b0;
  reg [1:0] held_bresp = 2'b00;
  reg [33:0] held_read_data = 34'b0;

  // AXI4-Lite master
  reg [43:0] write_queue [$];
  reg [7:0] read_queue [$];
  integer write_state = 0;
  integer read_state = 0;
  integer write_issued = 0;
  integer write_done = 0;
  integer read_issued = 0;
  integer read_done = 0;
  integer aw_early_percent = 0;
  integer bready_percent = 100;
  integer rready_percent = 100;
  integer b_pending = 0;
  integer r_pending = 0;
  reg [1:0] write_expect_resp = 2'b00;
  reg [7:0] write_take_address = 8'h00;
  reg [31:0] write_take_data = 32'h0;
  reg [3:0] write_take_strobe = 4'h0;
  reg [1:0] read_expect_resp = 2'b00;
  reg [31:0] read_expect_value = 32'h0;
  reg [31:0] read_expect_mask = 32'h0;
  integer read_steps_check = 0;
  integer read_steps_low = 0;
  integer read_steps_high = 0;
  integer read_take_edge = 0;
  integer write_take_edge = 0;
  reg [7:0] read_take_address = 8'h00;
  reg [31:0] read_value = 32'h0;
  reg [1:0] read_resp = 2'b00;
  reg [1:0] write_resp = 2'b00;
  integer read_value_edge = 0;
  integer write_dropped = 0;
  integer read_dropped = 0;
  integer reads_checked = 0;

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

  function automatic integer chance(input integer percent);
    return (random_below(100) < percent) ? 1 : 0;
  endfunction

  task automatic fail(input string message);
    $display("ERROR at edge %0d: %s", edges, message);
    failures = failures + 1;
    if (failures >= 10) begin
      $display("BENCH FAIL: %0d errors", failures);
      $finish;
    end
  endtask

  // setting index of a pair of T and step limit
  function automatic integer setting_of(input [4:0] tol, input [9:0] limit);
    integer found;
    found = -1;
    for (int index = 0; index < setting_total; index++)
      if (case_settings[index][23:16] == {3'b000, tol} && case_settings[index][15:0] == {6'b0, limit})
        found = index;
    return found;
  endfunction

  // expected read data, before the writes and events of this edge
  task automatic expect_read(input [7:0] address, input integer edge_now);
    integer near_reset;
    read_steps_check = 0;
    read_expect_resp = OKAY;
    read_expect_mask = 32'hffffffff;
    read_expect_value = 32'h0;
    near_reset = (edge_now - last_core_low_edge <= STATUS_SLACK) || (seen_rst_n == 1'b0) || (rst_n == 1'b0);
    if (address[1:0] != 2'b00 || address >= 8'h20) begin
      read_expect_resp = SLVERR;
    end else begin
      case (address)
        ADDRESS_CTRL: read_expect_value = {31'b0, shadow_enable};
        ADDRESS_HIT_TOL: read_expect_value = {27'b0, shadow_tol};
        ADDRESS_STEP_LIMIT: read_expect_value = {22'b0, shadow_limit};
        ADDRESS_STATUS: begin
          read_expect_mask = 32'hfffffcfe;
          if (!near_reset) begin
            if (in_flight > 0 && edge_now - busy_since >= STATUS_SLACK) begin
              read_expect_value[0] = 1'b1;
              read_expect_mask[0] = 1'b1;
            end
            if (in_flight == 0 && edge_now - idle_since >= STATUS_SLACK)
              read_expect_mask[0] = 1'b1;
            for (int bit_index = 0; bit_index < 2; bit_index++) begin
              if (sticky_owed[bit_index] != 0) begin
                read_expect_value[8 + bit_index] = 1'b1;
                read_expect_mask[8 + bit_index] = 1'b1;
              end else if (sticky_dirty[bit_index] == 0 && edge_now - sticky_clear_edge[bit_index] >= 2) begin
                read_expect_mask[8 + bit_index] = 1'b1;
              end
            end
          end
        end
        ADDRESS_JOBS: read_expect_value = count_jobs;
        ADDRESS_HITS: read_expect_value = count_hits;
        ADDRESS_CLOSED: read_expect_value = count_closed;
        default: begin
          read_expect_mask = 32'h0;
          read_steps_check = 1;
          read_steps_low = steps_closed;
          read_steps_high = steps_accepted;
        end
      endcase
      if (near_reset && address >= ADDRESS_STATUS) begin
        read_expect_mask = 32'h0;
        read_steps_check = 0;
      end
    end
    read_take_edge = edge_now;
    read_take_address = address;
  endtask

  // effect of a write taken at this edge
  task automatic apply_write(input integer edge_now);
    reg [9:0] merged;
    if (write_take_address[1:0] != 2'b00 || write_take_address >= 8'h20)
      return;
    case (write_take_address)
      ADDRESS_CTRL: begin
        if (write_take_strobe[0]) begin
          if (shadow_enable && !write_take_data[0])
            disabled_from = edge_now + 3;
          if (write_take_data[0])
            disabled_from = -1;
          shadow_enable = write_take_data[0];
        end
      end
      ADDRESS_HIT_TOL: begin
        if (write_take_strobe[0])
          shadow_tol = (write_take_data[4:0] > 5'd24) ? 5'd24 : write_take_data[4:0];
      end
      ADDRESS_STEP_LIMIT: begin
        merged = shadow_limit;
        if (write_take_strobe[0])
          merged[7:0] = write_take_data[7:0];
        if (write_take_strobe[1])
          merged[9:8] = write_take_data[9:8];
        shadow_limit = (merged == 10'd0) ? 10'd1 : merged;
      end
      ADDRESS_STATUS: begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
          if (write_take_strobe[1] && write_take_data[8 + bit_index]) begin
            sticky_owed[bit_index] = 0;
            sticky_clear_edge[bit_index] = edge_now;
            sticky_dirty[bit_index] = (flagged_in_flight[bit_index] > 0 || edge_now - last_flag_close[bit_index] <= 4) ? 1 : 0;
          end
        end
      end
      default: ;
    endcase
  endtask

  // settings and the AXI4-Lite slave return to reset values
  task automatic reset_settings();
    shadow_enable = 1'b1;
    shadow_tol = 5'd10;
    shadow_limit = 10'd256;
    disabled_from = -1;
  endtask

  // every job is discarded without records
  task automatic discard_jobs(input integer edge_now);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (job_active[tag] != 0) begin
        job_active[tag] = 0;
        tag_pool.push_back(tag);
        total_discarded = total_discarded + 1;
      end
    end
    in_flight = 0;
    idle_since = edge_now;
    count_jobs = 32'h0;
    count_hits = 32'h0;
    count_closed = 32'h0;
    steps_closed = 0;
    steps_accepted = 0;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      sticky_dirty[bit_index] = 0;
      sticky_owed[bit_index] = 0;
      sticky_clear_edge[bit_index] = edge_now;
      flagged_in_flight[bit_index] = 0;
      last_flag_close[bit_index] = -100;
    end
  endtask

  // a job accepted at this edge
  task automatic accept_job(input integer edge_now);
    integer tag;
    integer setting;
    integer run;
    tag = job_in_data[255:248];
    if (offer_active == 0 || tag != offer_tag) begin
      fail("job accepted that the bench did not offer");
      return;
    end
    offer_active = 0;
    if (rst_n == 1'b0) begin
      // accepted as the core reset is first sampled, so it is discarded
      tag_pool.push_back(tag);
      total_discarded = total_discarded + 1;
      return;
    end
    if (disabled_from >= 0 && edge_now >= disabled_from)
      fail("job accepted while CTRL.ENABLE is 0");
    setting = setting_of(shadow_tol, shadow_limit);
    if (setting < 0) begin
      fail($sformatf("job accepted at T %0d and step limit %0d, which the case set lacks", shadow_tol, shadow_limit));
      setting = 0;
    end
    run = offer_job * setting_total + setting;
    job_active[tag] = 1;
    last_accepted_tag = tag;
    probe_tags.push_back(tag);
    job_number[tag] = offer_job;
    job_setting[tag] = setting;
    job_offset[tag] = case_index[run][31:16];
    job_count[tag] = case_index[run][15:0];
    job_received[tag] = 0;
    job_accept_edge[tag] = edge_now;
    job_first_record_edge[tag] = -1;
    job_steps[tag] = case_steps[run][15:0];
    job_overflow[tag] = case_steps[run][23:20];
    job_limited[tag] = case_steps[run][19:16];
    job_hits[tag].delete();
    if (in_flight == 0)
      busy_since = edge_now;
    in_flight = in_flight + 1;
    if (in_flight > most_in_flight)
      most_in_flight = in_flight;
    count_jobs = count_jobs + 1;
    steps_accepted = steps_accepted + job_steps[tag];
    total_accepted = total_accepted + 1;
    if (job_overflow[tag] != 0) begin
      flagged_in_flight[0] = flagged_in_flight[0] + 1;
      sticky_dirty[0] = 1;
    end
    if (job_limited[tag] != 0) begin
      flagged_in_flight[1] = flagged_in_flight[1] + 1;
      sticky_dirty[1] = 1;
    end
  endtask

  // Crossings are floor(t * 2^32), 256 units to an ulp. A hit is the lower end of a clipped interval that holds
  // the crossing. The interval is at most 2^T ulp wide, or else the clip could not tell D from zero across it, so
  // the hit lies no lower than the start of that stretch. Either end may lie one ulp off by rounding.
  function automatic integer near_crossing(input longint hit, input longint crossing, input longint flat_start,
                                           input integer tol);
    longint position;
    longint lowest;
    position = hit << 8;
    lowest = crossing - ((64'd1 << tol) << 8);
    if (flat_start << 8 < lowest)
      lowest = flat_start << 8;
    return (position >= lowest - (64'd1 << 8) && position <= crossing + (64'd1 << 8)) ? 1 : 0;
  endfunction

  // every crossing of a complete job needs a hit near it
  task automatic judge_crossings(input integer tag, input integer incomplete);
    reg [387:0] entry;
    longint crossing;
    longint flat_start;
    longint offset;
    longint nearest;
    integer tol;
    integer count;
    integer found;
    entry = case_crossings[job_number[tag]];
    count = entry[387:384];
    tol = case_settings[job_setting[tag]][20:16];
    if (incomplete != 0) begin
      incomplete_jobs[tol] = incomplete_jobs[tol] + 1;
      crossings_unjudged[tol] = crossings_unjudged[tol] + count;
      return;
    end
    for (int slot = 0; slot < count; slot++) begin
      crossing = longint'(entry[slot * 64 + 28 +: 36]);
      flat_start = longint'(entry[slot * 64 +: 28]);
      found = 0;
      nearest = 0;
      foreach (job_hits[tag][index]) begin
        if (near_crossing(longint'(job_hits[tag][index]), crossing, flat_start, tol) != 0)
          found = 1;
        offset = (longint'(job_hits[tag][index]) << 8) - crossing;
        if (index == 0 || (offset < 0 ? -offset : offset) < (nearest < 0 ? -nearest : nearest))
          nearest = offset;
      end
      crossings_judged[tol] = crossings_judged[tol] + 1;
      if (found == 0) begin
        crossings_lost[tol] = crossings_lost[tol] + 1;
        if (job_hits[tag].size() == 0)
          $display("lost crossing: job %0d at T %0d, crossing at %0.9f, no hit", job_number[tag], tol,
                   real'(crossing) / 4294967296.0);
        else
          $display("lost crossing: job %0d at T %0d, crossing at %0.9f, nearest hit %0.1f ulp from it", job_number[tag],
                   tol, real'(crossing) / 4294967296.0, real'(nearest) / 256.0);
      end
    end
  endtask

  // a record sent at this edge
  task automatic take_record(input integer edge_now);
    integer tag;
    reg [71:0] expected;
    tag = hit_out_data[7:0];
    if (job_active[tag] == 0) begin
      fail($sformatf("record %h for tag %0d, which has no job", hit_out_data, tag));
      return;
    end
    expected = case_records[job_offset[tag] + job_received[tag]];
    if (hit_out_data[71:8] !== expected[71:8])
      fail($sformatf("tag %0d job %0d setting %0d record %0d: %h, expected %h", tag, job_number[tag], job_setting[tag],
                     job_received[tag], hit_out_data, {expected[71:8], hit_out_data[7:0]}));
    if (job_first_record_edge[tag] < 0)
      job_first_record_edge[tag] = edge_now;
    if (log_sent != 0)
      sent_tags.push_back(tag);
    job_received[tag] = job_received[tag] + 1;
    total_records = total_records + 1;
    if (hit_out_data[9:8] == 2'd0) begin
      count_hits = count_hits + 1;
      job_hits[tag].push_back(hit_out_data[36:12]);
    end
    if (hit_out_data[10])
      count_closed = count_closed + 1;
    if (hit_out_data[10] != (job_received[tag] == job_count[tag]))
      fail($sformatf("tag %0d: last flag %b on record %0d of %0d", tag, hit_out_data[10], job_received[tag], job_count[tag]));
    if (job_received[tag] == job_count[tag]) begin
      if (crossing_check != 0)
        judge_crossings(tag, hit_out_data[11]);
      job_active[tag] = 0;
      tag_pool.push_back(tag);
      in_flight = in_flight - 1;
      if (in_flight == 0)
        idle_since = edge_now;
      steps_closed = steps_closed + job_steps[tag];
      total_closed = total_closed + 1;
      if (job_overflow[tag] != 0) begin
        flagged_in_flight[0] = flagged_in_flight[0] - 1;
        last_flag_close[0] = edge_now;
        if (job_accept_edge[tag] > sticky_clear_edge[0] + 1)
          sticky_owed[0] = 1;
      end
      if (job_limited[tag] != 0) begin
        flagged_in_flight[1] = flagged_in_flight[1] - 1;
        last_flag_close[1] = edge_now;
        if (job_accept_edge[tag] > sticky_clear_edge[1] + 1)
          sticky_owed[1] = 1;
      end
    end
  endtask

  // sample phase, at each falling edge: the values that the next rising edge sees
  task automatic sample();
    integer edge_next;
    reg [40:0] axi_outputs;
    edge_next = edges + 1;
    aclk_passed = aclk_coming;
    aclk_coming = axi_clk_en;
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    job_taken = job_in_valid && job_in_ready;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;

    // ready outputs are registered: due one aclk edge after a request is seen
    if (aclk_coming) begin
      write_ready_due = write_ready_next;
      read_ready_due = read_ready_next;
      write_ready_next = s_axi_aresetn && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
      read_ready_next = s_axi_aresetn && s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
    end

    if (checking != 0) begin
      // no transfer while the logic behind job_in and hit_out is in reset
      if (seen_rst_n == 1'b0) begin
        if (job_in_ready !== 1'b0)
          fail("job_in_ready high during the core reset");
        if (hit_out_valid !== 1'b0)
          fail("hit_out_valid high during the core reset");
      end
      if (job_in_ready !== 1'b0 && job_in_ready !== 1'b1)
        fail("job_in_ready unknown");
      if (hit_out_valid !== 1'b0 && hit_out_valid !== 1'b1)
        fail("hit_out_valid unknown");

      // an offered record holds until taken
      if (seen_hit_valid && !seen_hit_taken && seen_rst_n) begin
        if (hit_out_valid !== 1'b1)
          fail("hit_out_valid dropped before the transfer");
        else if (hit_out_data !== seen_hit_data)
          fail($sformatf("hit_out_data changed from %h to %h before the transfer", seen_hit_data, hit_out_data));
      end

      // AXI4-Lite outputs change only at aclk edges
      if (!aclk_passed && axi_outputs !== seen_axi_outputs)
        fail("AXI4-Lite outputs changed between aclk edges");

      if (aclk_coming) begin
        if (s_axi_aresetn == 1'b0 && last_aclk_aresetn == 1'b0) begin
          if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
            fail("AXI4-Lite ready or valid high during the AXI4-Lite reset");
        end else begin
          // write channel
          if (s_axi_awready !== s_axi_wready)
            fail("s_axi_awready and s_axi_wready differ");
          if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
            fail("write ready without both write address and data valid");
          if (s_axi_awready !== write_ready_due)
            fail($sformatf("s_axi_awready is %b, expected %b from the request seen at the last aclk edge", s_axi_awready, write_ready_due));
          if (s_axi_bvalid && !s_axi_bready && s_axi_awready)
            fail("write taken while a write response waits");
          if (s_axi_bvalid !== (b_pending != 0))
            fail($sformatf("s_axi_bvalid is %b with %0d write responses owed", s_axi_bvalid, b_pending));
          // read channel
          if (s_axi_arready !== read_ready_due)
            fail($sformatf("s_axi_arready is %b, expected %b from the request seen at the last aclk edge", s_axi_arready, read_ready_due));
          if (s_axi_arvalid && s_axi_rvalid && !s_axi_rready && s_axi_arready)
            fail("read taken while a read response waits");
          if (s_axi_rvalid !== (r_pending != 0))
            fail($sformatf("s_axi_rvalid is %b with %0d read responses owed", s_axi_rvalid, r_pending));
        end

        // a response holds until taken
        if (held_write && b_pending != 0 && s_axi_bresp !== held_bresp)
          fail("s_axi_bresp changed before the response was taken");
        if (held_read && r_pending != 0 && {s_axi_rresp, s_axi_rdata} !== held_read_data)
          fail("s_axi_rdata or s_axi_rresp changed before the response was taken");
        held_write = s_axi_bvalid && !s_axi_bready;
        held_read = s_axi_rvalid && !s_axi_rready;
        held_bresp = s_axi_bresp;
        held_read_data = {s_axi_rresp, s_axi_rdata};

        // responses
        if (s_axi_bvalid && s_axi_bready && b_pending != 0) begin
          write_answered = 1'b1;
          write_resp = s_axi_bresp;
          if (s_axi_bresp !== write_expect_resp)
            fail($sformatf("write to %h answered %b, expected %b", write_take_address, s_axi_bresp, write_expect_resp));
          b_pending = 0;
        end
        if (s_axi_rvalid && s_axi_rready && r_pending != 0) begin
          read_answered = 1'b1;
          read_value = s_axi_rdata;
          read_resp = s_axi_rresp;
          read_value_edge = read_take_edge;
          reads_checked = reads_checked + 1;
          if (s_axi_rresp !== read_expect_resp)
            fail($sformatf("read of %h answered %b, expected %b", read_take_address, s_axi_rresp, read_expect_resp));
          if ((s_axi_rdata & read_expect_mask) !== (read_expect_value & read_expect_mask))
            fail($sformatf("read of %h taken at edge %0d returned %h, expected %h under mask %h",
                           read_take_address, read_take_edge, s_axi_rdata, read_expect_value, read_expect_mask));
          if (read_steps_check != 0 && (integer'(s_axi_rdata) < read_steps_low || integer'(s_axi_rdata) > read_steps_high))
            fail($sformatf("STEPS read %0d, expected %0d to %0d", s_axi_rdata, read_steps_low, read_steps_high));
          r_pending = 0;
        end

        // requests taken at this edge
        read_taken = s_axi_arvalid && s_axi_arready && s_axi_aresetn;
        write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && s_axi_aresetn;
        if (read_taken) begin
          expect_read(s_axi_araddr, edge_next);
          r_pending = 1;
        end
        if (write_taken) begin
          write_take_edge = edge_next;
          write_take_address = s_axi_awaddr;
          write_take_data = s_axi_wdata;
          write_take_strobe = s_axi_wstrb;
          write_expect_resp = (s_axi_awaddr[1:0] != 2'b00 || s_axi_awaddr >= 8'h20) ? SLVERR : OKAY;
          b_pending = 1;
        end
      end

      // jobs and records
      if (job_taken)
        accept_job(edge_next);
      if (hit_out_valid && hit_out_ready)
        take_record(edge_next);
      if (rst_n == 1'b0 && seen_rst_n == 1'b1) begin
        core_resets = core_resets + 1;
        discard_jobs(edge_next);
      end
      if (rst_n == 1'b0) begin
        last_core_low_edge = edge_next;
        idle_since = edge_next;
      end

      // register writes and the AXI4-Lite reset after the jobs of this edge
      if (aclk_coming) begin
        if (write_taken)
          apply_write(edge_next);
        if (s_axi_aresetn == 1'b0) begin
          if (last_aclk_aresetn == 1'b1)
            axi_resets = axi_resets + 1;
          reset_settings();
          if (b_pending != 0 && !write_answered)
            write_dropped = write_dropped + 1;
          if (r_pending != 0 && !read_answered)
            read_dropped = read_dropped + 1;
          b_pending = 0;
          r_pending = 0;
        end
        last_aclk_aresetn = s_axi_aresetn;
      end
    end

    seen_hit_valid = hit_out_valid;
    seen_hit_taken = hit_out_valid && hit_out_ready;
    seen_hit_data = hit_out_data;
    seen_axi_outputs = axi_outputs;
    seen_rst_n = rst_n;
    seen_aresetn = s_axi_aresetn;
  endtask

  // job source
  task automatic offer_next();
    integer tag;
    if (offer_active != 0) begin
      tag_pool.push_front(offer_tag);
      offer_active = 0;
    end
    if (offer_on == 0 || offers_left <= 0 || tag_pool.size() == 0 || chance(offer_gap_percent) != 0)
      return;
    tag = tag_pool.pop_front();
    if (job_choices.size() > 0) begin
      offer_job = job_choices[choice_cursor % job_choices.size()];
      choice_cursor = choice_cursor + 1;
    end else if (job_random != 0) begin
      offer_job = job_first + random_below(job_last - job_first + 1);
    end else begin
      offer_job = job_cursor;
      job_cursor = (job_cursor >= job_last) ? job_first : job_cursor + 1;
    end
    offer_tag = tag;
    offer_active = 1;
  endtask

  // drive phase, a quarter period after each rising edge
  task automatic drive();
    axi_clk_en = ~axi_clk_en;

    // job_in: a new offer after a transfer, else now and then another one
    if (offer_on == 0 && offer_active != 0) begin
      tag_pool.push_front(offer_tag);
      offer_active = 0;
    end
    if (job_taken) begin
      offers_left = offers_left - 1;
      offer_next();
    end else if (offer_active == 0 || chance(offer_change_percent) != 0) begin
      offer_next();
    end
    if (offer_active != 0) begin
      job_in_valid = 1'b1;
      job_in_data = {offer_tag[7:0], case_jobs[offer_job][247:0]};
    end else begin
      job_in_valid = 1'b0;
      job_in_data = {8{random_word()}};
    end

    // hit_out
    hit_out_ready = chance(ready_percent) != 0;

    // AXI4-Lite master, after each aclk edge
    if (aclk_coming) begin
      if (write_taken)
        write_state = 2;
      if (write_answered || (seen_aresetn == 1'b0 && write_state == 2)) begin
        write_state = 0;
        write_done = write_done + 1;
      end
      if (read_taken)
        read_state = 2;
      if (read_answered || (seen_aresetn == 1'b0 && read_state == 2)) begin
        read_state = 0;
        read_done = read_done + 1;
      end

      if (write_state == 1 && !s_axi_wvalid)
        s_axi_wvalid = 1'b1;
      if (write_state == 0 && write_queue.size() > 0 && s_axi_aresetn) begin
        {s_axi_wstrb, s_axi_awaddr, s_axi_wdata} = write_queue.pop_front();
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = (chance(aw_early_percent) != 0) ? 1'b0 : 1'b1;
        write_state = 1;
      end
      if (write_state != 1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = random_word();
        s_axi_wdata = random_word();
        s_axi_wstrb = random_word();
      end

      if (read_state == 0 && read_queue.size() > 0 && s_axi_aresetn) begin
        s_axi_araddr = read_queue.pop_front();
        s_axi_arvalid = 1'b1;
        read_state = 1;
      end
      if (read_state != 1) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = random_word();
      end

      // the master is reset with the slave and holds its requests meanwhile
      if (!s_axi_aresetn) begin
        if (write_state == 1) begin
          write_queue.push_front({s_axi_wstrb, s_axi_awaddr, s_axi_wdata});
          write_state = 0;
        end
        if (read_state == 1) begin
          read_queue.push_front(s_axi_araddr);
          read_state = 0;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      s_axi_bready = chance(bready_percent) != 0;
      s_axi_rready = chance(rready_percent) != 0;
    end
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
    for (int tag = 0; tag < TAGS; tag++) begin
      job_active[tag] = 0;
      job_number[tag] = 0;
      job_setting[tag] = 0;
      job_offset[tag] = 0;
      job_count[tag] = 0;
      job_received[tag] = 0;
      job_accept_edge[tag] = 0;
      job_first_record_edge[tag] = 0;
      job_steps[tag] = 0;
      job_overflow[tag] = 0;
      job_limited[tag] = 0;
      tag_pool.push_back(tag);
    end
    for (int tol = 0; tol <= 24; tol++) begin
      crossings_judged[tol] = 0;
      crossings_lost[tol] = 0;
      crossings_unjudged[tol] = 0;
      incomplete_jobs[tol] = 0;
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      sticky_dirty[bit_index] = 0;
      sticky_owed[bit_index] = 0;
      sticky_clear_edge[bit_index] = 0;
      flagged_in_flight[bit_index] = 0;
      last_flag_close[bit_index] = -100;
    end
    forever begin
      @(posedge clk);
      edges = edges + 1;
      if (edges >= 3)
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
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_cycles = (name == "workload") ? 90000 : (name == "crossings") ? 60000 : 40000;
    void'($value$plusargs("cycles=%d", limit_cycles));
    #(period_ns * limit_cycles);
    $display("ERROR: watchdog expired after %0d cycles: %0d jobs in flight, %0d of %0d jobs closed",
             limit_cycles, in_flight, total_closed, total_accepted);
    $display("BENCH FAIL");
    $finish;
  end

  // sequence steps act an eighth of a period after a rising edge
  task automatic step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic cycles(input integer count);
    repeat (count) step();
  endtask

  task automatic after_aclk();
    step();
    while (!aclk_coming_at_last_edge())
      step();
  endtask

  // axi_clk_en still holds the last cycle's value when a step resumes
  function automatic integer aclk_coming_at_last_edge();
    return (axi_clk_en == 1'b1) ? 1 : 0;
  endfunction

  task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe);
    integer ticket;
    write_queue.push_back({strobe, address, data});
    write_issued = write_issued + 1;
    ticket = write_issued;
    while (write_done < ticket)
      step();
  endtask

  task automatic axi_read(input [7:0] address);
    integer ticket;
    read_queue.push_back(address);
    read_issued = read_issued + 1;
    ticket = read_issued;
    while (read_done < ticket)
      step();
  endtask

  task automatic axi_idle();
    while (write_done < write_issued || read_done < read_issued)
      step();
  endtask

  task automatic read_registers();
    for (int index = 0; index < 8; index++)
      axi_read(8'(index * 4));
  endtask

  task automatic program_setting(input integer setting);
    axi_write(ADDRESS_HIT_TOL, {24'b0, case_settings[setting][23:16]}, 4'hf);
    axi_write(ADDRESS_STEP_LIMIT, {16'b0, case_settings[setting][15:0]}, 4'hf);
  endtask

  task automatic send_jobs(input integer first, input integer last, input integer count, input integer random_order);
    job_first = first;
    job_last = (last >= job_total) ? job_total - 1 : last;
    job_cursor = first;
    job_random = random_order;
    offers_left = count;
    offer_on = 1;
  endtask

  task automatic wait_offers(input integer limit);
    integer waited;
    waited = 0;
    while (offers_left > 0 && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (offers_left > 0)
      fail($sformatf("%0d jobs not accepted after %0d cycles", offers_left, limit));
  endtask

  task automatic stop_offers();
    offer_on = 0;
    offers_left = 0;
  endtask

  task automatic wait_jobs(input integer limit);
    integer waited;
    waited = 0;
    while (offers_left > 0 || in_flight > 0) begin
      step();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("jobs not done after %0d cycles: %0d offers left, %0d in flight", limit, offers_left, in_flight));
        return;
      end
    end
    stop_offers();
  endtask

  // core reset of a given length, first sampled at an aclk edge or between two
  task automatic core_reset(input integer length, input integer at_aclk_edge);
    step();
    while ((axi_clk_en == 1'b0) != (at_aclk_edge != 0))
      step();
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  // AXI4-Lite reset for two aclk cycles
  task automatic axi_reset();
    after_aclk();
    s_axi_aresetn = 1'b0;
    cycles(4);
    s_axi_aresetn = 1'b1;
  endtask

  // both resets for a given number of clk cycles; in phase 1 the core reset starts and ends a cycle later
  task automatic both_reset(input integer length, input integer phase);
    after_aclk();
    s_axi_aresetn = 1'b0;
    if (phase != 0)
      step();
    rst_n = 1'b0;
    cycles(length - phase);
    s_axi_aresetn = 1'b1;
    cycles(phase);
    rst_n = 1'b1;
  endtask

  task automatic load_cases();
    string path;
    for (int index = 0; index < JOB_LIMIT; index++)
      case_jobs[index] = {256{1'b1}};
    for (int index = 0; index < SETTING_LIMIT; index++)
      case_settings[index] = {24{1'b1}};
    path = {"tests/cases/", case_set, "_jobs.hex"};
    $readmemh(path, case_jobs);
    path = {"tests/cases/", case_set, "_settings.hex"};
    $readmemh(path, case_settings);
    path = {"tests/cases/", case_set, "_index.hex"};
    $readmemh(path, case_index);
    path = {"tests/cases/", case_set, "_records.hex"};
    $readmemh(path, case_records);
    path = {"tests/cases/", case_set, "_steps.hex"};
    $readmemh(path, case_steps);
    if (crossing_check != 0) begin
      path = {"tests/cases/", case_set, "_crossings.hex"};
      $readmemh(path, case_crossings);
    end
    job_total = 0;
    setting_total = 0;
    while (job_total < JOB_LIMIT && case_jobs[job_total] !== {256{1'b1}})
      job_total = job_total + 1;
    while (setting_total < SETTING_LIMIT && case_settings[setting_total] !== {24{1'b1}})
      setting_total = setting_total + 1;
    $display("case set %s: %0d jobs, %0d settings", case_set, job_total, setting_total);
    if (job_total == 0 || setting_total == 0) begin
      $display("BENCH FAIL: case set %s missing", case_set);
      $finish;
    end
  endtask

  // pick a setting of the set
  function automatic integer setting_with(input integer tol, input integer limit);
    integer found;
    found = setting_of(tol[4:0], limit[9:0]);
    if (found < 0) begin
      $display("BENCH FAIL: case set %s lacks T %0d with step limit %0d", case_set, tol, limit);
      $finish;
    end
    return found;
  endfunction

  task automatic finish_run();
    integer settle;
    stop_offers();
    ready_percent = 100;
    wait_jobs(20000);
    axi_idle();
    cycles(STATUS_SLACK + 4);
    read_registers();
    axi_idle();
    settle = 0;
    while (settle < 20) begin
      step();
      if (hit_out_valid !== 1'b0)
        fail("hit_out_valid with every job closed");
      settle = settle + 1;
    end
    $display("%0d jobs accepted, %0d closed, %0d discarded, %0d records, %0d register reads, %0d core and %0d AXI4-Lite resets",
             total_accepted, total_closed, total_discarded, total_records, reads_checked, core_resets, axi_resets);
    $display("%0d write and %0d read responses dropped by AXI4-Lite resets", write_dropped, read_dropped);
    if (total_closed == 0)
      fail("no job completed");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

  // test sequences
  // background register traffic
  integer traffic_on = 0;
  integer traffic_clears = 0;
  integer traffic_settings = 1;
  integer traffic_busy = 0;

  initial begin : register_traffic
    integer choice;
    integer setting;
    reg [7:0] address;
    forever begin
      step();
      if (traffic_on != 0) begin
        traffic_busy = 1;
        choice = random_below(12);
        setting = random_below(setting_total);
        if (choice < 5) begin
          axi_read(8'(random_below(8) * 4));
        end else if (choice < 6 && traffic_settings != 0) begin
          if (case_settings[setting][20:16] == 5'd24 && chance(50) != 0)
            axi_write(ADDRESS_HIT_TOL, 32'd31, 4'hf);
          else
            axi_write(ADDRESS_HIT_TOL, {24'b0, case_settings[setting][23:16]}, 4'hf);
        end else if (choice < 7 && traffic_settings != 0) begin
          if (case_settings[setting][15:0] == 16'd1 && chance(50) != 0)
            axi_write(ADDRESS_STEP_LIMIT, 32'd0, 4'hf);
          else
            axi_write(ADDRESS_STEP_LIMIT, {random_word() & 32'hfffffc00} | {16'b0, case_settings[setting][15:0]}, 4'hf);
        end else if (choice < 8 && traffic_clears != 0) begin
          axi_write(ADDRESS_STATUS, 32'h100 << random_below(2), 4'b0010);
        end else if (choice < 9) begin
          address = random_word();
          if (address[1:0] == 2'b00 && address < 8'h20)
            address = address | 8'h40;
          if (chance(50) != 0)
            axi_read(address);
          else
            axi_write(address, random_word(), random_word());
        end else begin
          cycles(random_below(24));
        end
        traffic_busy = 0;
      end
    end
  end

  task automatic traffic_off();
    traffic_on = 0;
    while (traffic_busy != 0)
      step();
  endtask

  // lone single-step jobs, one at a time, accepted at each offset within the tiles' 12-cycle frame
  integer lone_min = 1 << 30;
  integer lone_max = 0;
  integer lone_count = 0;
  integer lone_latency [0:11];

  task automatic lone_jobs(input integer job, output integer complete);
    integer tag;
    integer latency;
    integer offset;
    integer missing;
    integer seen [0:11];
    for (int index = 0; index < 12; index++) begin
      lone_latency[index] = -1;
      seen[index] = 0;
    end
    missing = 12;
    for (int round = 0; round < 24 && missing > 0; round++) begin
      wait_jobs(2000);
      cycles(20);
      while ((edges + 1) % 12 != round % 12)
        step();
      send_jobs(job, job, 1, 0);
      wait_offers(500);
      tag = last_accepted_tag;
      wait_jobs(2000);
      latency = job_first_record_edge[tag] - job_accept_edge[tag];
      offset = job_accept_edge[tag] % 12;
      if (lone_latency[offset] < 0)
        missing = missing - 1;
      else if (lone_latency[offset] != latency)
        fail($sformatf("lone jobs accepted at frame offset %0d took %0d and %0d cycles", offset, lone_latency[offset], latency));
      lone_latency[offset] = latency;
      if (latency < lone_min)
        lone_min = latency;
      if (latency > lone_max)
        lone_max = latency;
      lone_count = lone_count + 1;
    end

    // each offset waits a different number of cycles, 0 to 11, for the frame
    complete = (missing == 0) ? 1 : 0;
    for (int index = 0; index < 12 && complete != 0; index++) begin
      if (lone_latency[index] - lone_min > 11 || seen[lone_latency[index] - lone_min] != 0)
        complete = 0;
      else
        seen[lone_latency[index] - lone_min] = 1;
    end
    if (complete == 0)
      fail($sformatf("lone jobs at the 12 frame offsets do not wait 0 to 11 cycles for the frame (%0d offsets reached)",
                     12 - missing));
  endtask

  // three single-step jobs held in column 0 and three long jobs in each other column, then column 0 freed
  int long_jobs [$];
  int held_tags [$];
  integer long_cursor = 0;

  task automatic hold_columns(input integer single_setting, input integer long_setting, input integer job);
    int anchors [$];
    held_tags.delete();
    ready_percent = 0;
    for (int round = 0; round < 3; round++) begin
      program_setting(single_setting);
      one_job(job);
      anchors.push_back(last_accepted_tag);
      program_setting(long_setting);
      for (int column = 1; column < 4; column++) begin
        one_job(long_jobs[long_cursor % long_jobs.size()]);
        long_cursor = long_cursor + 1;
        held_tags.push_back(last_accepted_tag);
      end
    end
    program_setting(single_setting);
    ready_percent = 100;
    while (job_active[anchors[0]] + job_active[anchors[1]] + job_active[anchors[2]] != 0)
      step();
  endtask

  // Four jobs two cycles apart into the freed column 0, each with its latency less that of a lone job at its
  // frame offset. The last pick comes before the first credit can return, so the dispatcher sends the jobs to
  // rows 0, 1, 2 and 3. A burst counts only while every long job is held, since their records would compete.
  integer burst_extra [0:3];
  integer burst_wait = 0;

  task automatic chain_burst(input integer job, input integer offset, output integer valid, output integer held);
    integer tag;

    // send four from the given frame offset
    cycles(20);
    while ((edges + 1) % 12 != offset)
      step();
    probe_tags.delete();
    send_jobs(job, job, 4, 0);
    wait_offers(200);
    stop_offers();
    if (probe_tags.size() != 4) begin
      fail($sformatf("%0d jobs of a burst of four accepted", probe_tags.size()));
      valid = 0;
      held = 0;
      return;
    end

    // wait for their records, then drop the burst if a long job has closed
    for (int waited = 0; waited < 1000 && job_active[probe_tags[0]] + job_active[probe_tags[1]] + job_active[probe_tags[2]]
                                      + job_active[probe_tags[3]] != 0; waited++)
      step();
    held = 1;
    foreach (held_tags[index])
      if (job_active[held_tags[index]] == 0)
        held = 0;
    valid = held;
    if (valid == 0)
      return;

    // latencies against lone jobs
    for (int row = 0; row < 4; row++) begin
      tag = probe_tags[row];
      if (job_active[tag] != 0)
        fail("a job of a burst still in flight after 1000 cycles");
      if (job_active[tag] != 0 || job_accept_edge[tag] - job_accept_edge[probe_tags[0]] != 2 * row)
        valid = 0;
      burst_extra[row] = job_first_record_edge[tag] - job_accept_edge[tag] - lone_latency[job_accept_edge[tag] % 12];
    end
    burst_wait = lone_latency[job_accept_edge[probe_tags[3]] % 12] - lone_min;
    $display("edge %0d: burst from frame offset %0d, rows 0 to 3 take %0d %0d %0d %0d cycles more than lone jobs",
             edges, job_accept_edge[probe_tags[0]] % 12, burst_extra[0], burst_extra[1], burst_extra[2], burst_extra[3]);
  endtask

  // Chain latencies to and from row 3. Row 3's frame runs ROW3_FRAME_LAG cycles behind row 0's, which absorbs as
  // many work chain cycles above row 0. Each further work chain cycle costs a whole frame at one more of the
  // smallest row-0 waits, while result chain cycles add at every wait. Contention can only add cycles, so it
  // cannot hide a long chain.
  task automatic measure_chains(input integer single_setting, input integer long_setting);
    integer row3_extra [0:11];
    integer least;
    integer late_waits;
    integer missing;
    integer trials;
    integer offset;
    integer valid;
    integer held;
    integer fixed;
    integer work_chain;
    integer result_chain;
    string extras;

    // one-record jobs of the most steps hold the other columns without records of their own
    for (int steps = 48; steps > 0; steps--)
      for (int job = 0; job < job_total; job++)
        if (case_index[job * setting_total + long_setting][15:0] == 1 && case_steps[job * setting_total + long_setting][15:0] == steps)
          long_jobs.push_back(job);
    if (long_jobs.size() < 9) begin
      fail($sformatf("case set %s has %0d one-record jobs at the long setting, fewer than 9", case_set, long_jobs.size()));
      return;
    end

    // a burst whose fourth job meets each row-0 wait
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++)
      row3_extra[wait_cycles] = -1;
    missing = 12;
    trials = 0;
    held = 0;
    while (missing > 0 && trials < 48) begin
      if (held == 0) begin
        wait_jobs(20000);
        cycles(20);
        hold_columns(single_setting, long_setting, 0);
      end
      offset = 0;
      while (row3_extra[lone_latency[offset] - lone_min] >= 0)
        offset = offset + 1;
      chain_burst(0, (offset + 6) % 12, valid, held);
      trials = trials + 1;
      if (valid != 0 && row3_extra[burst_wait] < 0) begin
        row3_extra[burst_wait] = burst_extra[3];
        missing = missing - 1;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d bursts reached row 3 at only %0d of the 12 row-0 waits", trials, 12 - missing));
      return;
    end

    // a fixed chain gives one extra latency, and a frame more at the smallest waits
    least = row3_extra[0];
    for (int wait_cycles = 1; wait_cycles < 12; wait_cycles++)
      if (row3_extra[wait_cycles] < least)
        least = row3_extra[wait_cycles];
    late_waits = 0;
    while (late_waits < 12 && row3_extra[late_waits] == least + 12)
      late_waits = late_waits + 1;
    extras = "";
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++)
      extras = {extras, $sformatf(" %0d", row3_extra[wait_cycles])};
    $display("%0d bursts: row 3 takes%s cycles more than row 0 at row-0 waits 0 to 11", trials, extras);
    fixed = 1;
    for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
      if (row3_extra[wait_cycles] != least + ((wait_cycles < late_waits) ? 12 : 0)) begin
        fail($sformatf("row 3 takes %0d cycles more than row 0 at a row-0 wait of %0d, which no fixed chain gives",
                       row3_extra[wait_cycles], wait_cycles));
        fixed = 0;
      end
    end
    if (fixed == 0)
      return;

    // figures from the two stated facts
    work_chain = ROW0_CHAIN_CYCLES + ROW3_FRAME_LAG + late_waits;
    result_chain = ROW0_CHAIN_CYCLES + least - ROW3_FRAME_LAG;
    $display("FIGURE row_spread_cycles %0d", least + late_waits);
    $display("FIGURE work_chain_cycles %0d", work_chain);
    $display("FIGURE result_chain_cycles %0d", result_chain);
    if (work_chain != CHAIN_CYCLES)
      fail($sformatf("the work chain to row 3 takes %0d cycles, the specification gives %0d", work_chain, CHAIN_CYCLES));
    if (result_chain != CHAIN_CYCLES)
      fail($sformatf("the result chain from row 3 takes %0d cycles, the specification gives %0d", result_chain, CHAIN_CYCLES));
  endtask

  // first job of the set with the given flags at one setting
  function automatic integer job_with(input integer setting, input integer overflow, input integer limited);
    integer found;
    found = -1;
    for (int job = job_total - 1; job >= 0; job--)
      if (case_steps[job * setting_total + setting][23:20] == overflow && case_steps[job * setting_total + setting][19:16] == limited)
        found = job;
    if (found < 0) begin
      $display("BENCH FAIL: case set %s has no job with overflow %0d and limit %0d at setting %0d", case_set, overflow, limited, setting);
      $finish;
    end
    return found;
  endfunction

  // admit one job and let admission count it before the next
  task automatic one_job(input integer job);
    send_jobs(job, job, 1, 0);
    wait_offers(200);
    cycles(12);
  endtask

  // a flagged job behind one held job in each lower column, so that admission puts it in the given column
  task automatic flag_in_column(input integer column, input integer setting, input integer blocker, input integer target,
                                input integer status_bit);
    wait_jobs(20000);
    program_setting(setting);
    axi_write(ADDRESS_STATUS, 32'h300, 4'b0010);
    cycles(4);
    axi_read(ADDRESS_STATUS);
    if (read_value[status_bit] !== 1'b0)
      fail($sformatf("STATUS bit %0d still set after its clear", status_bit));
    ready_percent = 0;
    for (int lower = 0; lower < column; lower++)
      one_job(blocker);
    one_job(target);
    ready_percent = 100;
    wait_jobs(20000);
    cycles(STATUS_SLACK + 4);
    axi_read(ADDRESS_STATUS);
    if (read_value[status_bit] !== 1'b1)
      fail($sformatf("STATUS bit %0d clear after a flagged job closed in column %0d", status_bit, column));
    else
      $display("edge %0d: STATUS bit %0d set by a job in column %0d", edges, status_bit, column);
  endtask

  // a job of one record whose step count at the setting lies in the given range
  function automatic integer job_of_steps(input integer setting, input integer least, input integer most);
    integer found;
    integer candidates;
    integer steps;
    found = -1;
    candidates = 0;
    for (int job = 0; job < job_total; job++) begin
      steps = case_steps[job * setting_total + setting][15:0];
      if (case_index[job * setting_total + setting][15:0] == 1 && steps >= least && steps <= most) begin
        candidates = candidates + 1;
        if (random_below(candidates) == 0)
          found = job;
      end
    end
    if (found < 0) begin
      $display("BENCH FAIL: case set %s has no one-record job of %0d to %0d steps at setting %0d", case_set, least, most, setting);
      $finish;
    end
    return found;
  endfunction

  // one record waiting in each column, then hit_out opened
  integer order_checks = 0;

  task automatic round_robin_trial(input integer setting, input integer first);
    integer waited;
    integer rising;
    integer falling;
    integer rank;
    integer order [0:3];
    wait_jobs(20000);

    // Let the freed slots reach admission's count first, since the columns are known only from an idle start.
    cycles(20);
    ready_percent = 0;
    probe_tags.delete();

    // From idle, admission fills columns 0 to 3 in turn, so the jobs are picked by step count to close in turn from the
    // first column. Two steps more than the previous rank outweigh the three admissions between them.
    for (int column = 0; column < 4; column++) begin
      rank = (column + 4 - first) % 4;
      case (rank)
        0: one_job(job_of_steps(setting, 1, 1));
        1: one_job(job_of_steps(setting, 3, 5));
        2: one_job(job_of_steps(setting, 6, 8));
        default: one_job(job_of_steps(setting, 10, 12));
      endcase
    end

    // A step takes about 72 cycles here, so a twelve-step job closes well inside the wait.
    cycles(1200 + random_below(24));
    sent_tags.delete();
    log_sent = 1;
    ready_percent = 100;
    waited = 0;
    while (sent_tags.size() < 4 && waited < 1000) begin
      step();
      waited = waited + 1;
    end
    log_sent = 0;
    if (sent_tags.size() < 4) begin
      fail($sformatf("%0d records after hit_out_ready rose with four waiting", sent_tags.size()));
      return;
    end

    // first from the job that closed first, then the columns in turn, in either direction
    for (int index = 0; index < 4; index++) begin
      order[index] = -1;
      for (int column = 0; column < 4; column++)
        if (probe_tags[column] == sent_tags[index])
          order[index] = column;
    end
    if (order[0] != first)
      fail($sformatf("first record from column %0d, not from column %0d, whose job closed first", order[0], first));
    rising = 1;
    falling = 1;
    for (int index = 1; index < 4; index++) begin
      if (order[index] != (order[index - 1] + 1) % 4)
        rising = 0;
      if (order[index] != (order[index - 1] + 3) % 4)
        falling = 0;
    end
    if (rising == 0 && falling == 0)
      fail($sformatf("records left from columns %0d %0d %0d %0d, not in round robin", order[0], order[1], order[2], order[3]));
    else
      $display("edge %0d: records left from columns %0d %0d %0d %0d", edges, order[0], order[1], order[2], order[3]);
    order_checks = order_checks + 1;
  endtask

  // each reset in mid-traffic, then an access in the first cycle after it
  task automatic reset_round(input string kind, input integer phase);
    integer setting;
    ready_percent = 50 + random_below(50);
    offer_gap_percent = random_below(40);
    send_jobs(0, job_total - 1, 100000, 1);
    cycles(150 + random_below(300));
    read_queue.push_back(ADDRESS_JOBS);
    read_issued = read_issued + 1;
    // hold a read and a write response so that the AXI4-Lite reset drops them
    if (kind != "core") begin
      bready_percent = 0;
      rready_percent = 0;
      read_queue.push_back(ADDRESS_CTRL);
      read_issued = read_issued + 1;
      write_queue.push_back({4'hf, ADDRESS_STEP_LIMIT, 32'd8});
      write_issued = write_issued + 1;
      for (int waited = 0; waited < 200 && (b_pending == 0 || r_pending == 0); waited++)
        step();
    end
    $display("edge %0d: %s reset, phase %0d, %0d jobs in flight", edges, kind, phase, in_flight);
    if (kind == "core") begin
      core_reset(8 + random_below(2), phase);
    end else if (kind == "axi") begin
      axi_reset();
    end else begin
      both_reset(8, phase);
    end
    bready_percent = 70;
    rready_percent = 70;
    offer_gap_percent = 0;
    offer_change_percent = 0;
    read_queue.push_back(ADDRESS_HIT_TOL);
    read_issued = read_issued + 1;
    cycles(12);
    offer_change_percent = 10;
    cycles(100 + random_below(200));
    stop_offers();
  endtask

  // STEPS counted over a whole number of 12-cycle windows
  task automatic measure_steps(input integer windows, input string name, inout real lowest);
    integer first_steps;
    integer first_edge;
    integer first_in_flight;
    integer first_accepted;
    integer first_records;
    integer target;
    real rate;
    axi_read(ADDRESS_STEPS);
    first_steps = read_value;
    first_edge = read_value_edge;
    first_in_flight = in_flight;
    first_accepted = total_accepted;
    first_records = total_records;
    target = first_edge + 12 * windows;
    for (int attempt = 0; attempt < 3; attempt++) begin
      while (edges < target - 2)
        step();
      axi_read(ADDRESS_STEPS);
      if ((read_value_edge - first_edge) % 12 == 0)
        break;
      target = target + 12 * 10 - (read_value_edge - target);
    end
    if ((read_value_edge - first_edge) % 12 != 0)
      fail($sformatf("STEPS reads at edges %0d and %0d do not span whole 12-cycle windows", first_edge, read_value_edge));
    rate = real'(read_value - first_steps) * 12.0 / real'(read_value_edge - first_edge);
    $display("%0d steps between edges %0d and %0d with hit_out_ready high %0d%% of cycles, %0d and %0d jobs in flight",
             read_value - first_steps, first_edge, read_value_edge, ready_percent, first_in_flight, in_flight);
    $display("%0d jobs accepted and %0d records sent meanwhile", total_accepted - first_accepted, total_records - first_records);
    $display("FIGURE %s %0.3f", name, rate);
    if (rate < lowest)
      lowest = rate;
  endtask

  initial begin : test_sequence
    integer seed;
    integer setting;
    integer tol;
    integer latency;
    integer single_setting;
    integer complete;
    integer rounds;
    integer first_records;
    real rate;
    real lowest;

    void'($value$plusargs("test=%s", test_name));
    crossing_check = (test_name == "crossings") ? 1 : 0;
    case_set = (test_name == "crossings") ? "bench_crossings" : (test_name == "workload") ? "bench_workload" : (test_name == "review" || test_name == "registers" || test_name == "columns") ? "bench_review" : (test_name == "fill") ? "bench_boundaries" : "bench_traffic";
    void'($value$plusargs("set=%s", case_set));
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    $display("test %s, seed %0d", test_name, seed);
    load_cases();

    // both resets at start
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(10);
    after_aclk();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    cycles(2);

    if (test_name == "workload") begin
      // short jobs at T = 2 keep every tile busy, with hit_out_ready high and then at 85%
      lowest = 1.0e9;
      program_setting(setting_with(2, 48));
      send_jobs(0, job_total - 1, 100000, 0);
      cycles(1500);
      measure_steps(250, "short_job_clip_steps_per_12_cycles", lowest);
      ready_percent = 85;
      measure_steps(250, "stalled_clip_steps_per_12_cycles", lowest);
      stop_offers();
      ready_percent = 100;
      wait_jobs(20000);

      // lone single-step jobs into an idle unit, then bursts of four for the chain latencies
      single_setting = setting_with(2, 1);
      program_setting(single_setting);
      lone_jobs(0, complete);
      $display("%0d lone single-step jobs, %0d to %0d cycles from job_in to hit_out", lone_count, lone_min, lone_max);
      $display("FIGURE lone_job_cycles %0d", lone_min);
      if (complete != 0)
        measure_chains(single_setting, setting_with(2, 48));

      // sustained jobs at the reset settings, first the mixed spreads, then segments centred near the ray
      wait_jobs(20000);
      case_set = "bench_sustained";
      load_cases();
      program_setting(setting_with(10, 256));
      for (int draw = 0; draw < 2; draw++) begin
        send_jobs(draw * job_total / 2, (draw + 1) * job_total / 2 - 1, 1000000, 0);
        cycles(6000);
        measure_steps(1000, (draw == 0) ? "mixed_spread_clip_steps_per_12_cycles" : "centred_clip_steps_per_12_cycles", lowest);
        stop_offers();
        wait_jobs(20000);
      end

      // the goal is the lowest of the workloads
      $display("FIGURE clip_steps_per_12_cycles %0.3f", lowest);
      if (lowest < real'(STEPS_PER_12_CYCLES))
        fail($sformatf("%0.3f clip steps per 12 cycles in the slowest workload, below %0d", lowest, STEPS_PER_12_CYCLES));
    end else if (test_name == "record_rate") begin
      // jobs whose first record is a hit fill every slot while hit_out is stalled
      setting = setting_with(24, 256);
      program_setting(setting);
      for (int job = 0; job < job_total; job++)
        if (case_records[case_index[job * setting_total + setting][31:16]][9:8] == 2'd0)
          job_choices.push_back(job);
      $display("%0d jobs of %0d hit in their first step at T 24", job_choices.size(), job_total);
      if (job_choices.size() == 0)
        fail("no job of the set hits in its first step");
      ready_percent = 0;
      send_jobs(0, job_total - 1, 1000000, 0);
      while (total_accepted < SLOTS && edges < 6000)
        step();

      // 256 single steps take about 200 cycles at the full rate, and each about 80 more to return
      cycles(1000);
      $display("edge %0d: %0d jobs held, each with its hit waiting", edges, in_flight);
      if (in_flight != SLOTS)
        fail($sformatf("%0d jobs held, expected all %0d slots", in_flight, SLOTS));

      // records that leave while hit_out_ready is high and jobs keep coming
      first_records = total_records;
      ready_percent = 100;
      cycles(RECORD_WINDOW);
      rate = real'(total_records - first_records) / real'(RECORD_WINDOW);
      $display("%0d records in %0d cycles after hit_out_ready rose", total_records - first_records, RECORD_WINDOW);
      $display("FIGURE hit_out_records_per_cycle %0.3f", rate);
      if (rate < RECORDS_PER_CYCLE)
        fail($sformatf("%0.3f records per cycle with records waiting, below %0.2f", rate, RECORDS_PER_CYCLE));
      stop_offers();
      job_choices.delete();
    end else if (test_name == "crossings") begin
      // named jobs and a random draw at T of 0 and 10, each crossing of the tube held against the hits
      ready_percent = 100;
      for (int index = 0; index < setting_total; index++) begin
        program_setting(index);
        send_jobs(0, job_total - 1, job_total, 0);
        while (offers_left > 0)
          step();
      end
      wait_jobs(50000);
      for (int index = 0; index < setting_total; index++) begin
        tol = case_settings[index][20:16];
        $display("T %0d: %0d crossings judged, %0d lost; %0d jobs ended incomplete, holding %0d crossings not judged",
                 tol, crossings_judged[tol], crossings_lost[tol], incomplete_jobs[tol], crossings_unjudged[tol]);
        $display("FIGURE lost_crossings_t%0d %0d", tol, crossings_lost[tol]);
        if (crossings_judged[tol] == 0)
          fail($sformatf("no crossing judged at T %0d", tol));
        if (crossings_lost[tol] != 0)
          fail($sformatf("%0d of %0d crossings without a hit at T %0d", crossings_lost[tol], crossings_judged[tol], tol));
      end
    end else if (test_name == "reset_core" || test_name == "reset_axi" || test_name == "reset_both") begin
      // resets from a random state, at both phases of axi_clk_en
      aw_early_percent = 30;
      bready_percent = 70;
      rready_percent = 70;
      traffic_on = 1;
      for (int round = 0; round < 4; round++)
        reset_round(test_name.substr(6, test_name.len() - 1), round % 2);
      traffic_off();
      if (test_name != "reset_core" && (write_dropped == 0 || read_dropped == 0))
        fail("no response was pending at an AXI4-Lite reset");
    end else if (test_name == "registers") begin
      // reset values
      read_registers();

      // CTRL
      axi_write(ADDRESS_CTRL, 32'h0, 4'hf);
      axi_write(ADDRESS_CTRL, 32'hffffffff, 4'he);
      axi_read(ADDRESS_CTRL);
      axi_write(ADDRESS_CTRL, 32'hfffffffe, 4'h1);
      axi_write(ADDRESS_CTRL, 32'hffffffff, 4'h1);
      axi_read(ADDRESS_CTRL);

      // HIT_TOL and its clamp
      for (int value = 0; value < 32; value += 3) begin
        axi_write(ADDRESS_HIT_TOL, value, 4'hf);
        axi_read(ADDRESS_HIT_TOL);
      end
      axi_write(ADDRESS_HIT_TOL, 32'd25, 4'h1);
      axi_read(ADDRESS_HIT_TOL);
      axi_write(ADDRESS_HIT_TOL, 32'd3, 4'he);
      axi_read(ADDRESS_HIT_TOL);

      // STEP_LIMIT, 0 stores 1
      axi_write(ADDRESS_STEP_LIMIT, 32'd0, 4'hf);
      axi_read(ADDRESS_STEP_LIMIT);
      axi_write(ADDRESS_STEP_LIMIT, 32'hfffffc00 | 32'd1023, 4'hf);
      axi_read(ADDRESS_STEP_LIMIT);
      axi_write(ADDRESS_STEP_LIMIT, 32'h155, 4'hf);
      axi_write(ADDRESS_STEP_LIMIT, 32'h2aa, 4'h1);
      axi_read(ADDRESS_STEP_LIMIT);
      axi_write(ADDRESS_STEP_LIMIT, 32'h2aa, 4'h2);
      axi_read(ADDRESS_STEP_LIMIT);
      axi_write(ADDRESS_STEP_LIMIT, 32'h0, 4'h0);
      axi_read(ADDRESS_STEP_LIMIT);

      // read-only registers and bad addresses
      for (int index = 3; index < 8; index++)
        axi_write(8'(index * 4), random_word(), 4'hf);
      foreach (bad_addresses[index]) begin
        axi_write(bad_addresses[index], random_word(), 4'hf);
        axi_read(bad_addresses[index]);
      end
      read_registers();

      // a read and a write of one register at the same edge
      aw_early_percent = 0;
      for (int index = 0; index < 4; index++) begin
        write_queue.push_back({4'hf, 8'(index * 4), (index == 3) ? 32'h300 : random_word() & 32'h1f});
        write_issued = write_issued + 1;
        read_queue.push_back(8'(index * 4));
        read_issued = read_issued + 1;
        axi_idle();
        if (write_take_edge != read_value_edge)
          fail($sformatf("read and write of %h taken at edges %0d and %0d", index * 4, read_value_edge, write_take_edge));
      end
      read_registers();

      // responses held by their ready, requests waiting meanwhile
      aw_early_percent = 50;
      bready_percent = 0;
      rready_percent = 0;
      write_queue.push_back({4'hf, ADDRESS_HIT_TOL, 32'd4});
      write_queue.push_back({4'hf, ADDRESS_HIT_TOL, 32'd0});
      write_issued = write_issued + 2;
      read_queue.push_back(ADDRESS_HIT_TOL);
      read_queue.push_back(ADDRESS_STEP_LIMIT);
      read_issued = read_issued + 2;
      cycles(30);
      bready_percent = 40;
      rready_percent = 40;
      axi_idle();
      bready_percent = 100;
      rready_percent = 100;
      aw_early_percent = 0;

      // admission off
      setting = setting_with(0, 64);
      program_setting(setting);
      axi_write(ADDRESS_CTRL, 32'h0, 4'h1);
      send_jobs(0, job_total - 1, 8, 0);
      cycles(80);
      if (total_accepted != 0)
        fail("jobs accepted with CTRL.ENABLE at 0");
      axi_write(ADDRESS_CTRL, 32'h1, 4'h1);
      wait_jobs(20000);
      read_registers();

      // sticky bits, each cleared alone, and a strobe that misses them
      axi_write(ADDRESS_STATUS, 32'h100, 4'b0010);
      axi_read(ADDRESS_STATUS);
      axi_write(ADDRESS_STATUS, 32'h200, 4'b1101);
      axi_read(ADDRESS_STATUS);
      axi_write(ADDRESS_STATUS, 32'h201, 4'b0011);
      axi_read(ADDRESS_STATUS);

      // clears against new events, with counters read in mid-traffic
      ready_percent = 60;
      send_jobs(0, job_total - 1, 150, 1);
      traffic_settings = 0;
      traffic_clears = 1;
      traffic_on = 1;
      wait_jobs(30000);
      traffic_off();
    end else if (test_name == "settings") begin
      // register writes under back-to-back jobs, every job at the settings it took
      ready_percent = 85;
      traffic_clears = 1;
      traffic_on = 1;
      send_jobs(0, job_total - 1, 900, 1);
      wait_jobs(30000);
      traffic_off();
    end else if (test_name == "backpressure") begin
      // every slot held while hit_out is stalled
      program_setting(setting_with(10, 8));
      ready_percent = 0;
      send_jobs(0, job_total - 1, SLOTS, 1);
      while (total_accepted < SLOTS && edges < 4000)
        step();
      cycles(200);
      $display("edge %0d: %0d jobs held with hit_out stalled", edges, in_flight);
      if (in_flight != SLOTS)
        fail($sformatf("%0d jobs held, expected all %0d slots", in_flight, SLOTS));
      read_registers();

      // slots reused while nearly full
      ready_percent = 25;
      send_jobs(0, job_total - 1, 1200, 1);
      traffic_on = 1;
      cycles(2500);
      traffic_off();
      $display("%0d jobs held at most", most_in_flight);
    end else if (test_name == "review") begin
      // every review job at every setting, with hit_out stalled at random
      ready_percent = 50;
      for (int index = 0; index < setting_total; index++) begin
        program_setting(index);
        send_jobs(0, job_total - 1, job_total, 0);
        while (offers_left > 0)
          step();
      end
    end else if (test_name == "columns") begin
      // OVERFLOW and LIMIT set from every column
      setting = setting_with(0, 12);
      for (int column = 0; column < 4; column++)
        flag_in_column(column, setting, job_with(setting, 0, 0), job_with(setting, 1, 1), 8);
      setting = setting_with(0, 1);
      for (int column = 0; column < 4; column++)
        flag_in_column(column, setting, job_with(setting, 0, 0), job_with(setting, 0, 1), 9);

      // round robin over the four columns at hit_out
      setting = setting_with(0, 12);
      program_setting(setting);
      for (int trial = 0; trial < 8; trial++)
        round_robin_trial(setting, trial % 4);
      $display("%0d round-robin orders checked", order_checks);
    end else if (test_name == "fill") begin
      // Fill every slot with hit_out stalled, then drain, at each setting in turn. A lightly loaded
      // column keeps its steps in its lowest rows, so only a full array takes first steps to every tile.
      rounds = setting_total;
      void'($value$plusargs("rounds=%d", rounds));
      for (int round = 0; round < rounds; round++) begin
        program_setting(round % setting_total);
        ready_percent = 0;
        send_jobs(0, job_total - 1, SLOTS, 1);
        wait_offers(4000);
        $display("edge %0d: round %0d, T %0d, %0d jobs held with hit_out stalled", edges, round,
                 case_settings[round % setting_total][20:16], in_flight);
        ready_percent = 100;
        wait_jobs(20000);
      end
    end else begin
      $display("BENCH FAIL: no test %s", test_name);
      $finish;
    end
    finish_run();
  end

endmodule
