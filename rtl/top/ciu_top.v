// Curve intersection unit top

module ciu_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_clk_en,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // job-in
    input  wire         job_in_valid,
    output wire         job_in_ready,
    input  wire [255:0] job_in_data,

    // hit-out
    output wire         hit_out_valid,
    input  wire         hit_out_ready,
    output wire [71:0]  hit_out_data,

    // AXI4-Lite
    input  wire         s_axi_aresetn,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp
);

    wire         aclk;
    reg          rst_n_pin;
    reg          rst_n_strip;
    reg          aclk_phase;
    wire         enable;
    wire [4:0]   tolerance;
    wire [9:0]   step_limit;
    wire         clear_overflow;
    wire         clear_limit;
    wire         status_busy;
    wire         status_overflow;
    wire         status_limit;
    wire [31:0]  jobs_count;
    wire [31:0]  hits_count;
    wire [31:0]  closed_count;
    wire [31:0]  steps_count;
    wire         job_accept;
    wire         admission_busy;
    wire [3:0]   alloc_request;
    wire [3:0]   alloc_done;
    wire [27:0]  free_counts;
    wire [255:0] job_record;
    wire [4:0]   job_tolerance;
    wire [9:0]   job_steps;
    wire [3:0]   record_valid;
    wire [287:0] record_data;
    wire [23:0]  record_slot;
    wire [7:0]   record_state;
    wire [3:0]   record_taken;
    wire [3:0]   record_release;
    wire [5:0]   release_slot;
    wire [1:0]   release_state;
    wire         slot_freed;
    wire         hit_sent;
    wire         close_sent;
    wire [3:0]   step_events;
    wire [3:0]   overflow_events;
    wire [3:0]   limit_events;
    wire [3:0]   column_busy;

    // AXI4-Lite clock
    ciu_clock_gate aclk_gate (
        .clk        (clk),
        .enable     (axi_clk_en),
        .test_enable(scan_en),
        .gated_clk  (aclk)
    );

    // core reset at the pin, and a copy for the central strip beside the column bases
    always @(posedge clk) begin
        rst_n_pin <= rst_n;
        rst_n_strip <= rst_n_pin;
    end

    // Register the AXI clock enable at its pin for the core's own use. The
    // enable from the west edge to the status registers missed setup by
    // 72.3 ps at SS (run top-8). The register is high in the first clk
    // cycle of each aclk cycle.
    always @(posedge clk) begin
        aclk_phase <= axi_clk_en;
    end

    ciu_axi_regs registers (
        .aclk           (aclk),
        .s_axi_aresetn  (s_axi_aresetn),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .enable         (enable),
        .tolerance      (tolerance),
        .step_limit     (step_limit),
        .clear_overflow (clear_overflow),
        .clear_limit    (clear_limit),
        .status_busy    (status_busy),
        .status_overflow(status_overflow),
        .status_limit   (status_limit),
        .jobs_count     (jobs_count),
        .hits_count     (hits_count),
        .closed_count   (closed_count),
        .steps_count    (steps_count)
    );

    ciu_status status (
        .clk            (clk),
        .rst_n          (rst_n_strip),
        .aclk_phase     (aclk_phase),
        .job_accept     (job_accept),
        .hit_sent       (hit_sent),
        .close_sent     (close_sent),
        .step_events    (step_events),
        .overflow_events(overflow_events),
        .limit_events   (limit_events),
        .busy           (admission_busy || (|column_busy)),
        .clear_overflow (clear_overflow),
        .clear_limit    (clear_limit),
        .status_busy    (status_busy),
        .status_overflow(status_overflow),
        .status_limit   (status_limit),
        .jobs_count     (jobs_count),
        .hits_count     (hits_count),
        .closed_count   (closed_count),
        .steps_count    (steps_count)
    );

    ciu_admission admission (
        .clk          (clk),
        .rst_n        (rst_n_strip),
        .rst_n_port   (rst_n),
        .rst_n_pin    (rst_n_pin),
        .scan_en      (scan_en),
        .job_in_valid (job_in_valid),
        .job_in_ready (job_in_ready),
        .job_in_data  (job_in_data),
        .enable       (enable),
        .tolerance    (tolerance),
        .step_limit   (step_limit),
        .free_counts  (free_counts),
        .alloc_done   (alloc_done),
        .slot_freed   (slot_freed),
        .alloc_request(alloc_request),
        .job_record   (job_record),
        .job_tolerance(job_tolerance),
        .job_steps    (job_steps),
        .job_accept   (job_accept),
        .busy         (admission_busy)
    );

    ciu_hit_return hit_return (
        .clk           (clk),
        .rst_n         (rst_n_strip),
        .rst_n_port    (rst_n),
        .rst_n_pin     (rst_n_pin),
        .scan_en       (scan_en),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .record_slot   (record_slot),
        .record_state  (record_state),
        .record_taken  (record_taken),
        .record_release(record_release),
        .release_slot  (release_slot),
        .release_state (release_state),
        .slot_freed    (slot_freed),
        .hit_out_valid (hit_out_valid),
        .hit_out_ready (hit_out_ready),
        .hit_out_data  (hit_out_data),
        .hit_sent      (hit_sent),
        .close_sent    (close_sent)
    );

    // column 0
    wire         rst_c0_r0;
    wire         rst_c0_r1;
    wire         rst_c0_r2;
    wire         rst_c0_r3;
    wire         scan_en_c0_r1;
    wire         scan_en_c0_r2;
    wire         scan_en_c0_r3;
    wire [1:0]   scan_up_c0_r1;
    wire [1:0]   scan_up_c0_r2;
    wire [1:0]   scan_up_c0_r3;
    wire [1:0]   scan_down_c0_r0;
    wire [1:0]   scan_down_c0_r1;
    wire [1:0]   scan_down_c0_r2;
    wire [1:0]   scan_down_c0_r3;
    wire [311:0] work_c0_r0;
    wire [311:0] work_c0_r1;
    wire [311:0] work_c0_r2;
    wire [311:0] work_c0_r3;
    wire [87:0]  result_c0_r0;
    wire [87:0]  result_c0_r1;
    wire [87:0]  result_c0_r2;
    wire [87:0]  result_c0_r3;

    ciu_column column0 (
        .clk           (clk),
        .rst_n_pin     (rst_n_pin),
        .scan_en       (scan_en),
        .tile_rst_n    (rst_c0_r0),
        .work_out      (work_c0_r0),
        .result_in     (result_c0_r0),
        .alloc_request (alloc_request[0]),
        .job_record    (job_record),
        .job_tolerance (job_tolerance),
        .job_steps     (job_steps),
        .alloc_done    (alloc_done[0]),
        .free_count    (free_counts[6:0]),
        .record_valid  (record_valid[0]),
        .record_data   (record_data[71:0]),
        .record_slot   (record_slot[5:0]),
        .record_state  (record_state[1:0]),
        .record_taken  (record_taken[0]),
        .record_release(record_release[0]),
        .release_slot  (release_slot),
        .release_state (release_state),
        .step_event    (step_events[0]),
        .overflow_event(overflow_events[0]),
        .limit_event   (limit_events[0]),
        .busy          (column_busy[0])
    );

    ciu_tile tile_c0_r0 (
        .clk        (clk),
        .rst_n_in   (rst_c0_r0),
        .rst_n_out  (rst_c0_r1),
        .scan_en_in (scan_en),
        .scan_en_out(scan_en_c0_r1),
        .scan_in    ({scan_down_c0_r0, scan_in[1:0]}),
        .scan_out   ({scan_out[1:0], scan_up_c0_r1}),
        .work_in    (work_c0_r0),
        .work_out   (work_c0_r1),
        .result_in  (result_c0_r1),
        .result_out (result_c0_r0)
    );

    ciu_tile tile_c0_r1 (
        .clk        (clk),
        .rst_n_in   (rst_c0_r1),
        .rst_n_out  (rst_c0_r2),
        .scan_en_in (scan_en_c0_r1),
        .scan_en_out(scan_en_c0_r2),
        .scan_in    ({scan_down_c0_r1, scan_up_c0_r1}),
        .scan_out   ({scan_down_c0_r0, scan_up_c0_r2}),
        .work_in    (work_c0_r1),
        .work_out   (work_c0_r2),
        .result_in  (result_c0_r2),
        .result_out (result_c0_r1)
    );

    ciu_tile tile_c0_r2 (
        .clk        (clk),
        .rst_n_in   (rst_c0_r2),
        .rst_n_out  (rst_c0_r3),
        .scan_en_in (scan_en_c0_r2),
        .scan_en_out(scan_en_c0_r3),
        .scan_in    ({scan_down_c0_r2, scan_up_c0_r2}),
        .scan_out   ({scan_down_c0_r1, scan_up_c0_r3}),
        .work_in    (work_c0_r2),
        .work_out   (work_c0_r3),
        .result_in  (result_c0_r3),
        .result_out (result_c0_r2)
    );

    ciu_tile tile_c0_r3 (
        .clk        (clk),
        .rst_n_in   (rst_c0_r3),
        .rst_n_out  (),
        .scan_en_in (scan_en_c0_r3),
        .scan_en_out(),
        .scan_in    ({scan_down_c0_r3, scan_up_c0_r3}),
        .scan_out   ({scan_down_c0_r2, scan_down_c0_r3}),
        .work_in    (work_c0_r3),
        .work_out   (),
        .result_in  (88'd0),
        .result_out (result_c0_r3)
    );

    // column 1
    wire         rst_c1_r0;
    wire         rst_c1_r1;
    wire         rst_c1_r2;
    wire         rst_c1_r3;
    wire         scan_en_c1_r1;
    wire         scan_en_c1_r2;
    wire         scan_en_c1_r3;
    wire [1:0]   scan_up_c1_r1;
    wire [1:0]   scan_up_c1_r2;
    wire [1:0]   scan_up_c1_r3;
    wire [1:0]   scan_down_c1_r0;
    wire [1:0]   scan_down_c1_r1;
    wire [1:0]   scan_down_c1_r2;
    wire [1:0]   scan_down_c1_r3;
    wire [311:0] work_c1_r0;
    wire [311:0] work_c1_r1;
    wire [311:0] work_c1_r2;
    wire [311:0] work_c1_r3;
    wire [87:0]  result_c1_r0;
    wire [87:0]  result_c1_r1;
    wire [87:0]  result_c1_r2;
    wire [87:0]  result_c1_r3;

    ciu_column column1 (
        .clk           (clk),
        .rst_n_pin     (rst_n_pin),
        .scan_en       (scan_en),
        .tile_rst_n    (rst_c1_r0),
        .work_out      (work_c1_r0),
        .result_in     (result_c1_r0),
        .alloc_request (alloc_request[1]),
        .job_record    (job_record),
        .job_tolerance (job_tolerance),
        .job_steps     (job_steps),
        .alloc_done    (alloc_done[1]),
        .free_count    (free_counts[13:7]),
        .record_valid  (record_valid[1]),
        .record_data   (record_data[143:72]),
        .record_slot   (record_slot[11:6]),
        .record_state  (record_state[3:2]),
        .record_taken  (record_taken[1]),
        .record_release(record_release[1]),
        .release_slot  (release_slot),
        .release_state (release_state),
        .step_event    (step_events[1]),
        .overflow_event(overflow_events[1]),
        .limit_event   (limit_events[1]),
        .busy          (column_busy[1])
    );

    ciu_tile tile_c1_r0 (
        .clk        (clk),
        .rst_n_in   (rst_c1_r0),
        .rst_n_out  (rst_c1_r1),
        .scan_en_in (scan_en),
        .scan_en_out(scan_en_c1_r1),
        .scan_in    ({scan_down_c1_r0, scan_in[3:2]}),
        .scan_out   ({scan_out[3:2], scan_up_c1_r1}),
        .work_in    (work_c1_r0),
        .work_out   (work_c1_r1),
        .result_in  (result_c1_r1),
        .result_out (result_c1_r0)
    );

    ciu_tile tile_c1_r1 (
        .clk        (clk),
        .rst_n_in   (rst_c1_r1),
        .rst_n_out  (rst_c1_r2),
        .scan_en_in (scan_en_c1_r1),
        .scan_en_out(scan_en_c1_r2),
        .scan_in    ({scan_down_c1_r1, scan_up_c1_r1}),
        .scan_out   ({scan_down_c1_r0, scan_up_c1_r2}),
        .work_in    (work_c1_r1),
        .work_out   (work_c1_r2),
        .result_in  (result_c1_r2),
        .result_out (result_c1_r1)
    );

    ciu_tile tile_c1_r2 (
        .clk        (clk),
        .rst_n_in   (rst_c1_r2),
        .rst_n_out  (rst_c1_r3),
        .scan_en_in (scan_en_c1_r2),
        .scan_en_out(scan_en_c1_r3),
        .scan_in    ({scan_down_c1_r2, scan_up_c1_r2}),
        .scan_out   ({scan_down_c1_r1, scan_up_c1_r3}),
        .work_in    (work_c1_r2),
        .work_out   (work_c1_r3),
        .result_in  (result_c1_r3),
        .result_out (result_c1_r2)
    );

    ciu_tile tile_c1_r3 (
        .clk        (clk),
        .rst_n_in   (rst_c1_r3),
        .rst_n_out  (),
        .scan_en_in (scan_en_c1_r3),
        .scan_en_out(),
        .scan_in    ({scan_down_c1_r3, scan_up_c1_r3}),
        .scan_out   ({scan_down_c1_r2, scan_down_c1_r3}),
        .work_in    (work_c1_r3),
        .work_out   (),
        .result_in  (88'd0),
        .result_out (result_c1_r3)
    );

    // column 2
    wire         rst_c2_r0;
    wire         rst_c2_r1;
    wire         rst_c2_r2;
    wire         rst_c2_r3;
    wire         scan_en_c2_r1;
    wire         scan_en_c2_r2;
    wire         scan_en_c2_r3;
    wire [1:0]   scan_up_c2_r1;
    wire [1:0]   scan_up_c2_r2;
    wire [1:0]   scan_up_c2_r3;
    wire [1:0]   scan_down_c2_r0;
    wire [1:0]   scan_down_c2_r1;
    wire [1:0]   scan_down_c2_r2;
    wire [1:0]   scan_down_c2_r3;
    wire [311:0] work_c2_r0;
    wire [311:0] work_c2_r1;
    wire [311:0] work_c2_r2;
    wire [311:0] work_c2_r3;
    wire [87:0]  result_c2_r0;
    wire [87:0]  result_c2_r1;
    wire [87:0]  result_c2_r2;
    wire [87:0]  result_c2_r3;

    ciu_column column2 (
        .clk           (clk),
        .rst_n_pin     (rst_n_pin),
        .scan_en       (scan_en),
        .tile_rst_n    (rst_c2_r0),
        .work_out      (work_c2_r0),
        .result_in     (result_c2_r0),
        .alloc_request (alloc_request[2]),
        .job_record    (job_record),
        .job_tolerance (job_tolerance),
        .job_steps     (job_steps),
        .alloc_done    (alloc_done[2]),
        .free_count    (free_counts[20:14]),
        .record_valid  (record_valid[2]),
        .record_data   (record_data[215:144]),
        .record_slot   (record_slot[17:12]),
        .record_state  (record_state[5:4]),
        .record_taken  (record_taken[2]),
        .record_release(record_release[2]),
        .release_slot  (release_slot),
        .release_state (release_state),
        .step_event    (step_events[2]),
        .overflow_event(overflow_events[2]),
        .limit_event   (limit_events[2]),
        .busy          (column_busy[2])
    );

    ciu_tile tile_c2_r0 (
        .clk        (clk),
        .rst_n_in   (rst_c2_r0),
        .rst_n_out  (rst_c2_r1),
        .scan_en_in (scan_en),
        .scan_en_out(scan_en_c2_r1),
        .scan_in    ({scan_down_c2_r0, scan_in[5:4]}),
        .scan_out   ({scan_out[5:4], scan_up_c2_r1}),
        .work_in    (work_c2_r0),
        .work_out   (work_c2_r1),
        .result_in  (result_c2_r1),
        .result_out (result_c2_r0)
    );

    ciu_tile tile_c2_r1 (
        .clk        (clk),
        .rst_n_in   (rst_c2_r1),
        .rst_n_out  (rst_c2_r2),
        .scan_en_in (scan_en_c2_r1),
        .scan_en_out(scan_en_c2_r2),
        .scan_in    ({scan_down_c2_r1, scan_up_c2_r1}),
        .scan_out   ({scan_down_c2_r0, scan_up_c2_r2}),
        .work_in    (work_c2_r1),
        .work_out   (work_c2_r2),
        .result_in  (result_c2_r2),
        .result_out (result_c2_r1)
    );

    ciu_tile tile_c2_r2 (
        .clk        (clk),
        .rst_n_in   (rst_c2_r2),
        .rst_n_out  (rst_c2_r3),
        .scan_en_in (scan_en_c2_r2),
        .scan_en_out(scan_en_c2_r3),
        .scan_in    ({scan_down_c2_r2, scan_up_c2_r2}),
        .scan_out   ({scan_down_c2_r1, scan_up_c2_r3}),
        .work_in    (work_c2_r2),
        .work_out   (work_c2_r3),
        .result_in  (result_c2_r3),
        .result_out (result_c2_r2)
    );

    ciu_tile tile_c2_r3 (
        .clk        (clk),
        .rst_n_in   (rst_c2_r3),
        .rst_n_out  (),
        .scan_en_in (scan_en_c2_r3),
        .scan_en_out(),
        .scan_in    ({scan_down_c2_r3, scan_up_c2_r3}),
        .scan_out   ({scan_down_c2_r2, scan_down_c2_r3}),
        .work_in    (work_c2_r3),
        .work_out   (),
        .result_in  (88'd0),
        .result_out (result_c2_r3)
    );

    // column 3
    wire         rst_c3_r0;
    wire         rst_c3_r1;
    wire         rst_c3_r2;
    wire         rst_c3_r3;
    wire         scan_en_c3_r1;
    wire         scan_en_c3_r2;
    wire         scan_en_c3_r3;
    wire [1:0]   scan_up_c3_r1;
    wire [1:0]   scan_up_c3_r2;
    wire [1:0]   scan_up_c3_r3;
    wire [1:0]   scan_down_c3_r0;
    wire [1:0]   scan_down_c3_r1;
    wire [1:0]   scan_down_c3_r2;
    wire [1:0]   scan_down_c3_r3;
    wire [311:0] work_c3_r0;
    wire [311:0] work_c3_r1;
    wire [311:0] work_c3_r2;
    wire [311:0] work_c3_r3;
    wire [87:0]  result_c3_r0;
    wire [87:0]  result_c3_r1;
    wire [87:0]  result_c3_r2;
    wire [87:0]  result_c3_r3;

    ciu_column column3 (
        .clk           (clk),
        .rst_n_pin     (rst_n_pin),
        .scan_en       (scan_en),
        .tile_rst_n    (rst_c3_r0),
        .work_out      (work_c3_r0),
        .result_in     (result_c3_r0),
        .alloc_request (alloc_request[3]),
        .job_record    (job_record),
        .job_tolerance (job_tolerance),
        .job_steps     (job_steps),
        .alloc_done    (alloc_done[3]),
        .free_count    (free_counts[27:21]),
        .record_valid  (record_valid[3]),
        .record_data   (record_data[287:216]),
        .record_slot   (record_slot[23:18]),
        .record_state  (record_state[7:6]),
        .record_taken  (record_taken[3]),
        .record_release(record_release[3]),
        .release_slot  (release_slot),
        .release_state (release_state),
        .step_event    (step_events[3]),
        .overflow_event(overflow_events[3]),
        .limit_event   (limit_events[3]),
        .busy          (column_busy[3])
    );

    ciu_tile tile_c3_r0 (
        .clk        (clk),
        .rst_n_in   (rst_c3_r0),
        .rst_n_out  (rst_c3_r1),
        .scan_en_in (scan_en),
        .scan_en_out(scan_en_c3_r1),
        .scan_in    ({scan_down_c3_r0, scan_in[7:6]}),
        .scan_out   ({scan_out[7:6], scan_up_c3_r1}),
        .work_in    (work_c3_r0),
        .work_out   (work_c3_r1),
        .result_in  (result_c3_r1),
        .result_out (result_c3_r0)
    );

    ciu_tile tile_c3_r1 (
        .clk        (clk),
        .rst_n_in   (rst_c3_r1),
        .rst_n_out  (rst_c3_r2),
        .scan_en_in (scan_en_c3_r1),
        .scan_en_out(scan_en_c3_r2),
        .scan_in    ({scan_down_c3_r1, scan_up_c3_r1}),
        .scan_out   ({scan_down_c3_r0, scan_up_c3_r2}),
        .work_in    (work_c3_r1),
        .work_out   (work_c3_r2),
        .result_in  (result_c3_r2),
        .result_out (result_c3_r1)
    );

    ciu_tile tile_c3_r2 (
        .clk        (clk),
        .rst_n_in   (rst_c3_r2),
        .rst_n_out  (rst_c3_r3),
        .scan_en_in (scan_en_c3_r2),
        .scan_en_out(scan_en_c3_r3),
        .scan_in    ({scan_down_c3_r2, scan_up_c3_r2}),
        .scan_out   ({scan_down_c3_r1, scan_up_c3_r3}),
        .work_in    (work_c3_r2),
        .work_out   (work_c3_r3),
        .result_in  (result_c3_r3),
        .result_out (result_c3_r2)
    );

    ciu_tile tile_c3_r3 (
        .clk        (clk),
        .rst_n_in   (rst_c3_r3),
        .rst_n_out  (),
        .scan_en_in (scan_en_c3_r3),
        .scan_en_out(),
        .scan_in    ({scan_down_c3_r3, scan_up_c3_r3}),
        .scan_out   ({scan_down_c3_r2, scan_down_c3_r3}),
        .work_in    (work_c3_r3),
        .work_out   (),
        .result_in  (88'd0),
        .result_out (result_c3_r3)
    );

endmodule
