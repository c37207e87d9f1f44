// Work-list slot table

module ciu_slot_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // admission
    input  wire        alloc_valid,
    input  wire [5:0]  alloc_slot,
    input  wire [4:0]  alloc_tolerance,
    input  wire [9:0]  alloc_steps,

    // dispatch
    input  wire        pick_valid,
    input  wire [63:0] pick_select,
    output reg  [3:0]  pick_depth,
    output reg  [4:0]  pick_tolerance,

    // results
    input  wire [5:0]  result_slot,
    output wire [3:0]  result_depth,
    output wire [9:0]  result_steps,
    input  wire        update_valid,
    input  wire [5:0]  update_slot,
    input  wire [1:0]  update_state,
    input  wire [3:0]  update_depth,
    input  wire [9:0]  update_steps,
    input  wire        update_incomplete,
    input  wire        update_hit_found,

    // hit return
    input  wire        record_pick,
    input  wire [63:0] record_select,
    output reg  [2:0]  record_level,
    output reg         record_incomplete,
    output reg         record_hit_found,
    output wire        record_closing,
    input  wire        release_valid,
    input  wire [5:0]  release_slot,
    input  wire [1:0]  release_state,

    // slot vectors
    output wire [63:0] free_slots,
    output wire [63:0] ready_slots,
    output wire [63:0] waiting_slots
);

    localparam [1:0] TO_READY = 2'd0;
    localparam [1:0] TO_HIT   = 2'd1;
    localparam [1:0] TO_CLOSE = 2'd2;

    reg  [63:0]  ready_q;
    reg  [63:0]  flight_q;
    reg  [63:0]  wait_hit_q;
    reg  [63:0]  wait_close_q;
    reg  [63:0]  returning_q;
    wire [63:0]  alloc_hits;
    wire [63:0]  pick_hits;
    wire [63:0]  update_hits;
    wire [63:0]  record_hits;
    wire [63:0]  release_hits;
    wire [255:0] depth_all;
    wire [319:0] tolerance_all;
    wire [639:0] steps_all;
    wire [63:0]  incomplete_all;
    wire [63:0]  hit_found_all;
    integer      index;

    // decode the events
    assign alloc_hits = {64{alloc_valid}} & (64'd1 << alloc_slot);
    assign pick_hits = {64{pick_valid}} & pick_select;
    assign update_hits = {64{update_valid}} & (64'd1 << update_slot);
    assign record_hits = {64{record_pick}} & record_select;
    assign release_hits = {64{release_valid}} & (64'd1 << release_slot);

    // Move a slot from waiting to returning when the hit return picks its
    // record, and on to its next state only when the record has left hit_out.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 64'd0;
            flight_q <= 64'd0;
            wait_hit_q <= 64'd0;
            wait_close_q <= 64'd0;
            returning_q <= 64'd0;
        end else begin
            ready_q <= (ready_q & ~pick_hits) | alloc_hits | (update_hits & {64{update_state == TO_READY}}) | (release_hits & {64{release_state == TO_READY}});
            flight_q <= (flight_q & ~update_hits) | pick_hits;
            wait_hit_q <= (wait_hit_q & ~record_hits) | (update_hits & {64{update_state == TO_HIT}});
            wait_close_q <= (wait_close_q & ~record_hits) | (update_hits & {64{update_state == TO_CLOSE}}) | (release_hits & {64{release_state == TO_CLOSE}});
            returning_q <= (returning_q & ~release_hits) | record_hits;
        end
    end

    assign free_slots = ~(ready_q | flight_q | wait_hit_q | wait_close_q | returning_q);
    assign ready_slots = ready_q;
    assign waiting_slots = wait_hit_q | wait_close_q;

    // per-slot job data, loaded through its own clock gates
    genvar slot;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : entry
            wire      setup_clk;
            wire      progress_clk;
            reg [4:0] tolerance_q;
            reg [3:0] depth_q;
            reg [9:0] steps_q;
            reg       incomplete_q;
            reg       hit_found_q;

            ciu_clock_gate setup_gate (
                .clk        (clk),
                .enable     (alloc_hits[slot]),
                .test_enable(scan_en),
                .gated_clk  (setup_clk)
            );

            ciu_clock_gate progress_gate (
                .clk        (clk),
                .enable     (alloc_hits[slot] | update_hits[slot]),
                .test_enable(scan_en),
                .gated_clk  (progress_clk)
            );

            always @(posedge setup_clk) begin
                tolerance_q <= alloc_tolerance;
            end

            always @(posedge progress_clk) begin
                depth_q <= alloc_hits[slot] ? 4'd1 : update_depth;
                steps_q <= alloc_hits[slot] ? alloc_steps : update_steps;
                incomplete_q <= !alloc_hits[slot] & (incomplete_q | update_incomplete);
                hit_found_q <= !alloc_hits[slot] & (hit_found_q | update_hit_found);
            end

            assign depth_all[4*slot +: 4] = depth_q;
            assign tolerance_all[5*slot +: 5] = tolerance_q;
            assign steps_all[10*slot +: 10] = steps_q;
            assign incomplete_all[slot] = incomplete_q;
            assign hit_found_all[slot] = hit_found_q;
        end
    endgenerate

    // read for dispatch
    always @* begin
        pick_depth = 4'd0;
        pick_tolerance = 5'd0;
        for (index = 0; index < 64; index = index + 1) begin
            pick_depth = pick_depth | (depth_all[4*index +: 4] & {4{pick_select[index]}});
            pick_tolerance = pick_tolerance | (tolerance_all[5*index +: 5] & {5{pick_select[index]}});
        end
    end

    // read for results
    assign result_depth = depth_all[4*result_slot +: 4];
    assign result_steps = steps_all[10*result_slot +: 10];

    // read for hit return
    always @* begin
        record_level = 3'd0;
        record_incomplete = 1'b0;
        record_hit_found = 1'b0;
        for (index = 0; index < 64; index = index + 1) begin
            record_level = record_level | (depth_all[4*index +: 3] & {3{record_select[index]}});
            record_incomplete = record_incomplete | (incomplete_all[index] & record_select[index]);
            record_hit_found = record_hit_found | (hit_found_all[index] & record_select[index]);
        end
    end

    assign record_closing = |(wait_close_q & record_select);

endmodule
