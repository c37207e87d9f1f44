// Column strip: manager, dispatcher and SRAMs

module ciu_column (
    input  wire         clk,
    input  wire         rst_n_pin,
    input  wire         scan_en,

    // row 0 tile
    output wire         tile_rst_n,
    output wire [311:0] work_out,
    input  wire [87:0]  result_in,

    // admission
    input  wire         alloc_request,
    input  wire [255:0] job_record,
    input  wire [4:0]   job_tolerance,
    input  wire [9:0]   job_steps,
    output wire         alloc_done,
    output wire [6:0]   free_count,

    // hit return
    output wire         record_valid,
    output wire [71:0]  record_data,
    output wire [5:0]   record_slot,
    output wire [1:0]   record_state,
    input  wire         record_taken,
    input  wire         record_release,
    input  wire [5:0]   release_slot,
    input  wire [1:0]   release_state,

    // status
    output wire         step_event,
    output wire         overflow_event,
    output wire         limit_event,
    output wire         busy
);

    // Column base reset register. Synthesis keeps it as a module of its own,
    // because the flat netlist merged the four columns' registers and the
    // strip's into one flip-flop that drove the whole strip.
    wire rst_n_base;

    ciu_reset_stage base_reset (
        .clk      (clk),
        .rst_n_in (rst_n_pin),
        .rst_n_out(rst_n_base)
    );

    assign tile_rst_n = rst_n_base;

    wire         alloc_valid;
    wire [5:0]   alloc_slot;
    wire         pick_valid;
    wire [63:0]  pick_select;
    wire [3:0]   pick_depth;
    wire [4:0]   pick_tolerance;
    wire [5:0]   result_slot;
    wire [3:0]   result_depth;
    wire [9:0]   result_steps;
    wire         update_valid;
    wire [5:0]   update_slot;
    wire [1:0]   update_state;
    wire [3:0]   update_depth;
    wire [9:0]   update_steps;
    wire         update_incomplete;
    wire         update_hit_found;
    wire         record_pick;
    wire [63:0]  record_select;
    wire [2:0]   record_level;
    wire         record_incomplete;
    wire         record_hit_found;
    wire         record_closing;
    wire [63:0]  free_slots;
    wire [63:0]  ready_slots;
    wire [63:0]  waiting_slots;
    wire [3:0]   credit_return;
    wire         pop_valid;
    wire [5:0]   pop_slot;
    wire [2:0]   pop_level;
    wire         pop_issue;
    wire         record_ce;
    wire         record_we;
    wire [5:0]   record_addr;
    wire [255:0] record_rd;
    wire         even_ce;
    wire         even_we;
    wire [7:0]   even_addr;
    wire [63:0]  even_wd;
    wire [63:0]  even_rd;
    wire         odd_ce;
    wire         odd_we;
    wire [7:0]   odd_addr;
    wire [63:0]  odd_wd;
    wire [63:0]  odd_rd;

    ciu_slot_table slots (
        .clk              (clk),
        .rst_n            (rst_n_base),
        .scan_en          (scan_en),
        .alloc_valid      (alloc_valid),
        .alloc_slot       (alloc_slot),
        .alloc_tolerance  (job_tolerance),
        .alloc_steps      (job_steps),
        .pick_valid       (pick_valid),
        .pick_select      (pick_select),
        .pick_depth       (pick_depth),
        .pick_tolerance   (pick_tolerance),
        .result_slot      (result_slot),
        .result_depth     (result_depth),
        .result_steps     (result_steps),
        .update_valid     (update_valid),
        .update_slot      (update_slot),
        .update_state     (update_state),
        .update_depth     (update_depth),
        .update_steps     (update_steps),
        .update_incomplete(update_incomplete),
        .update_hit_found (update_hit_found),
        .record_pick      (record_pick),
        .record_select    (record_select),
        .record_level     (record_level),
        .record_incomplete(record_incomplete),
        .record_hit_found (record_hit_found),
        .record_closing   (record_closing),
        .release_valid    (record_release),
        .release_slot     (release_slot),
        .release_state    (release_state),
        .free_slots       (free_slots),
        .ready_slots      (ready_slots),
        .waiting_slots    (waiting_slots)
    );

    ciu_manager manager (
        .clk              (clk),
        .rst_n            (rst_n_base),
        .scan_en          (scan_en),
        .result_in        (result_in),
        .credit_return    (credit_return),
        .result_slot      (result_slot),
        .result_depth     (result_depth),
        .result_steps     (result_steps),
        .update_valid     (update_valid),
        .update_slot      (update_slot),
        .update_state     (update_state),
        .update_depth     (update_depth),
        .update_steps     (update_steps),
        .update_incomplete(update_incomplete),
        .update_hit_found (update_hit_found),
        .free_slots       (free_slots),
        .waiting_slots    (waiting_slots),
        .alloc_valid      (alloc_valid),
        .alloc_slot       (alloc_slot),
        .record_pick      (record_pick),
        .record_select    (record_select),
        .record_level     (record_level),
        .record_incomplete(record_incomplete),
        .record_hit_found (record_hit_found),
        .record_closing   (record_closing),
        .alloc_request    (alloc_request),
        .free_count       (free_count),
        .pop_valid        (pop_valid),
        .pop_slot         (pop_slot),
        .pop_level        (pop_level),
        .pop_issue        (pop_issue),
        .record_valid     (record_valid),
        .record_data      (record_data),
        .record_slot      (record_slot),
        .record_state     (record_state),
        .record_taken     (record_taken),
        .record_release   (record_release),
        .release_state    (release_state),
        .overflow_event   (overflow_event),
        .limit_event      (limit_event),
        .busy             (busy),
        .record_ce        (record_ce),
        .record_we        (record_we),
        .record_addr      (record_addr),
        .record_rd        (record_rd),
        .even_ce          (even_ce),
        .even_we          (even_we),
        .even_addr        (even_addr),
        .even_wd          (even_wd),
        .even_rd          (even_rd),
        .odd_ce           (odd_ce),
        .odd_we           (odd_we),
        .odd_addr         (odd_addr),
        .odd_wd           (odd_wd),
        .odd_rd           (odd_rd)
    );

    ciu_dispatcher dispatcher (
        .clk           (clk),
        .rst_n         (rst_n_base),
        .scan_en       (scan_en),
        .ready_slots   (ready_slots),
        .pick_valid    (pick_valid),
        .pick_select   (pick_select),
        .pick_depth    (pick_depth),
        .pick_tolerance(pick_tolerance),
        .credit_return (credit_return),
        .pop_valid     (pop_valid),
        .pop_slot      (pop_slot),
        .pop_level     (pop_level),
        .pop_issue     (pop_issue),
        .record_rd     (record_rd),
        .even_rd       (even_rd),
        .odd_rd        (odd_rd),
        .work_out      (work_out)
    );

    assign alloc_done = alloc_valid;
    assign step_event = pick_valid;

    // SRAMs
    ciu_sram_64x256 record_sram (
        .clk    (clk),
        .ce_in  (record_ce),
        .we_in  (record_we),
        .addr_in(record_addr),
        .wd_in  (job_record),
        .rd_out (record_rd)
    );

    ciu_sram_256x64 stack_even_sram (
        .clk    (clk),
        .ce_in  (even_ce),
        .we_in  (even_we),
        .addr_in(even_addr),
        .wd_in  (even_wd),
        .rd_out (even_rd)
    );

    ciu_sram_256x64 stack_odd_sram (
        .clk    (clk),
        .ce_in  (odd_ce),
        .we_in  (odd_we),
        .addr_in(odd_addr),
        .wd_in  (odd_wd),
        .rd_out (odd_rd)
    );

endmodule
