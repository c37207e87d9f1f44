// Column work-list manager

module ciu_manager (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // result chain from row 0
    input  wire [87:0]  result_in,
    output reg  [3:0]   credit_return,

    // slot table
    output wire [5:0]   result_slot,
    input  wire [3:0]   result_depth,
    input  wire [9:0]   result_steps,
    output reg          update_valid,
    output reg  [5:0]   update_slot,
    output reg  [1:0]   update_state,
    output reg  [3:0]   update_depth,
    output reg  [9:0]   update_steps,
    output reg          update_incomplete,
    output reg          update_hit_found,
    input  wire [63:0]  free_slots,
    input  wire [63:0]  waiting_slots,
    output wire         alloc_valid,
    output reg  [5:0]   alloc_slot,
    output wire         record_pick,
    output wire [63:0]  record_select,
    input  wire [2:0]   record_level,
    input  wire         record_incomplete,
    input  wire         record_hit_found,
    input  wire         record_closing,

    // admission
    input  wire         alloc_request,
    output reg  [6:0]   free_count,

    // dispatcher
    input  wire         pop_valid,
    input  wire [5:0]   pop_slot,
    input  wire [2:0]   pop_level,
    output wire         pop_issue,

    // hit return
    output wire         record_valid,
    output wire [71:0]  record_data,
    output wire [5:0]   record_slot,
    output wire [1:0]   record_state,
    input  wire         record_taken,
    input  wire         record_release,
    input  wire [1:0]   release_state,

    // status
    output reg          overflow_event,
    output reg          limit_event,
    output reg          busy,

    // SRAM ports
    output wire         record_ce,
    output wire         record_we,
    output wire [5:0]   record_addr,
    input  wire [255:0] record_rd,
    output wire         even_ce,
    output wire         even_we,
    output wire [7:0]   even_addr,
    output wire [63:0]  even_wd,
    input  wire [63:0]  even_rd,
    output wire         odd_ce,
    output wire         odd_we,
    output wire [7:0]   odd_addr,
    output wire [63:0]  odd_wd,
    input  wire [63:0]  odd_rd
);

    localparam [1:0] TO_READY = 2'd0;
    localparam [1:0] TO_HIT   = 2'd1;
    localparam [1:0] TO_CLOSE = 2'd2;
    localparam [1:0] TO_FREE  = 2'd3;

    localparam [1:0] KIND_DROP     = 2'd0;
    localparam [1:0] KIND_CONTINUE = 2'd1;
    localparam [1:0] KIND_SPLIT    = 2'd2;
    localparam [1:0] KIND_HIT      = 2'd3;

    // level 0 of a new job holds [0, 1.0]
    localparam [63:0] FIRST_INTERVAL = {14'd0, 25'h1000000, 25'd0};

    wire        result_clk;
    reg         result_valid_q;
    reg  [1:0]  result_kind_q;
    reg  [5:0]  result_slot_q;
    reg  [74:0] result_payload_q;

    // column base result register
    ciu_clock_gate result_gate (
        .clk        (clk),
        .enable     (result_in[83]),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid_q <= 1'b0;
            credit_return <= 4'd0;
        end else begin
            result_valid_q <= result_in[83];
            credit_return <= result_in[87:84];
        end
    end

    always @(posedge result_clk) begin
        result_payload_q <= result_in[74:0];
        result_kind_q <= result_in[76:75];
        result_slot_q <= result_in[82:77];
    end

    // Read the job's depth and steps from the registered slot, in a cycle
    // of its own, so that the slot table's 64-way read neither follows the
    // result's path from the tile nor comes before the stack update in one
    // cycle. A job has one step in flight, and only its own update or a new
    // allocation writes its slot, so the read returns what it held when the
    // result arrived.
    assign result_slot = result_slot_q;

    wire        step_clk;
    reg         step_valid_q;
    reg  [1:0]  step_kind_q;
    reg  [5:0]  step_slot_q;
    reg  [74:0] step_payload_q;
    reg  [3:0]  step_depth_q;
    reg  [9:0]  step_steps_q;

    ciu_clock_gate step_gate (
        .clk        (clk),
        .enable     (result_valid_q),
        .test_enable(scan_en),
        .gated_clk  (step_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            step_valid_q <= 1'b0;
        end else begin
            step_valid_q <= result_valid_q;
        end
    end

    always @(posedge step_clk) begin
        step_payload_q <= result_payload_q;
        step_kind_q <= result_kind_q;
        step_slot_q <= result_slot_q;
        step_depth_q <= result_depth;
        step_steps_q <= result_steps;
    end

    wire        steps_exhausted = step_steps_q == 10'd1;

    // apply the result to the job's stack
    wire        kind_drop = step_kind_q == KIND_DROP;
    wire        kind_continue = step_kind_q == KIND_CONTINUE;
    wire        kind_split = step_kind_q == KIND_SPLIT;
    wire        kind_hit = step_kind_q == KIND_HIT;
    wire [2:0]  level = step_depth_q[2:0] - 3'd1;
    wire        split_top = kind_split && (level == 3'd7);
    wire        split_both = kind_split && !split_top;
    wire [3:0]  depth_after_step = (kind_drop || kind_hit) ? step_depth_q - 4'd1 : split_both ? step_depth_q + 4'd1 : step_depth_q;
    wire        discard = steps_exhausted && (depth_after_step != 4'd0);
    wire [3:0]  depth_next = discard ? 4'd0 : depth_after_step;
    wire [2:0]  first_level = discard ? 3'd0 : level;
    wire [2:0]  second_level = level + 3'd1;
    wire        first_write = kind_hit || ((kind_continue || kind_split) && !discard);
    wire        second_write = split_both && !discard;
    wire [51:0] first_word = kind_hit ? step_payload_q[51:0] : split_both ? {2'd0, step_payload_q[74:25]} : {2'd0, step_payload_q[49:0]};
    wire [51:0] second_word = {2'd0, step_payload_q[49:0]};
    wire        even_first = first_write && !first_level[0];
    wire        odd_first = first_write && first_level[0];
    wire        even_write = even_first || (second_write && !second_level[0]);
    wire        odd_write = odd_first || (second_write && second_level[0]);
    wire [1:0]  state_next = kind_hit ? TO_HIT : (depth_next == 4'd0) ? TO_CLOSE : TO_READY;

    // stack write and slot update registers
    wire        apply_clk;
    reg         even_write_q;
    reg         odd_write_q;
    reg  [7:0]  even_address_q;
    reg  [7:0]  odd_address_q;
    reg  [51:0] even_word_q;
    reg  [51:0] odd_word_q;

    ciu_clock_gate apply_gate (
        .clk        (clk),
        .enable     (step_valid_q),
        .test_enable(scan_en),
        .gated_clk  (apply_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            even_write_q <= 1'b0;
            odd_write_q <= 1'b0;
            overflow_event <= 1'b0;
            limit_event <= 1'b0;
        end else begin
            update_valid <= step_valid_q;
            even_write_q <= step_valid_q && even_write;
            odd_write_q <= step_valid_q && odd_write;
            overflow_event <= step_valid_q && split_top;
            limit_event <= step_valid_q && discard;
        end
    end

    always @(posedge apply_clk) begin
        update_slot <= step_slot_q;
        update_state <= state_next;
        update_depth <= depth_next;
        update_steps <= step_steps_q - 10'd1;
        update_incomplete <= split_top || discard;
        update_hit_found <= kind_hit;
        even_address_q <= {step_slot_q, even_first ? first_level[2:1] : second_level[2:1]};
        odd_address_q <= {step_slot_q, odd_first ? first_level[2:1] : second_level[2:1]};
        even_word_q <= even_first ? first_word : second_word;
        odd_word_q <= odd_first ? first_word : second_word;
    end

    // admission takes the lowest free slot when no result writes the even stack
    reg [63:0] free_below;
    wire [63:0] first_free;
    reg [5:0]  first_free_index;
    integer    index;

    always @* begin
        free_below = free_slots << 1;
        free_below = free_below | (free_below << 1);
        free_below = free_below | (free_below << 2);
        free_below = free_below | (free_below << 4);
        free_below = free_below | (free_below << 8);
        free_below = free_below | (free_below << 16);
        free_below = free_below | (free_below << 32);
    end

    assign first_free = free_slots & ~free_below;

    always @* begin
        first_free_index = 6'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (first_free[index]) begin
                first_free_index = first_free_index | index[5:0];
            end
        end
    end

    always @(posedge clk) begin
        alloc_slot <= first_free_index;
    end

    assign alloc_valid = alloc_request && !even_write_q;

    // hit return pick stage
    reg        return_valid_q;
    reg  [5:0] return_slot_q;
    reg  [2:0] return_level_q;
    reg        return_closing_q;
    reg        return_incomplete_q;
    reg        return_hit_found_q;
    reg  [1:0] return_credit_q;
    wire       any_waiting;
    wire [5:0] waiting_index;
    wire       hit_issue;
    wire       hit_stack_busy;
    wire       pop_stack_busy;

    ciu_slot_picker picker (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (waiting_slots),
        .advance    (record_pick),
        .any_request(any_waiting),
        .grant      (record_select),
        .grant_index(waiting_index)
    );

    assign record_pick = any_waiting && (!return_valid_q || hit_issue);

    always @(posedge clk) begin
        if (!rst_n) begin
            return_valid_q <= 1'b0;
        end else begin
            return_valid_q <= record_pick || (return_valid_q && !hit_issue);
        end
    end

    always @(posedge clk) begin
        if (record_pick) begin
            return_slot_q <= waiting_index;
            return_level_q <= record_level;
            return_closing_q <= record_closing;
            return_incomplete_q <= record_incomplete;
            return_hit_found_q <= record_hit_found;
        end
    end

    // The hit return holds two records of the column, and SRAM data cannot
    // wait, so a read is issued only while one of them is free. The hit
    // return hands an entry back one cycle after it takes the record.
    always @(posedge clk) begin
        if (!rst_n) begin
            return_credit_q <= 2'd2;
        end else begin
            return_credit_q <= return_credit_q - {1'b0, hit_issue} + {1'b0, record_taken};
        end
    end

    // fetch stage, SRAM data arrives in this cycle
    reg        fetch_valid_q;
    reg  [5:0] fetch_slot_q;
    reg  [1:0] fetch_state_q;
    reg        fetch_odd_q;
    reg        fetch_closing_q;
    reg        fetch_incomplete_q;
    reg  [1:0] fetch_kind_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= hit_issue;
        end
    end

    // the slot's next state, applied when the record leaves hit_out
    always @(posedge clk) begin
        fetch_slot_q <= return_slot_q;
        fetch_state_q <= return_closing_q ? TO_FREE : (return_level_q == 3'd0) ? TO_CLOSE : TO_READY;
        fetch_odd_q <= return_level_q[0];
        fetch_closing_q <= return_closing_q;
        fetch_incomplete_q <= return_closing_q && return_incomplete_q;
        fetch_kind_q <= !return_closing_q ? 2'd0 : return_hit_found_q ? 2'd2 : 2'd1;
    end

    // form the hit-out record from the SRAM outputs
    wire [63:0] return_word = fetch_odd_q ? odd_rd : even_rd;
    wire [24:0] record_t = fetch_closing_q ? 25'd0 : return_word[24:0];
    wire [26:0] record_depth = fetch_closing_q ? 27'd0 : return_word[51:25];

    assign record_valid = fetch_valid_q;
    assign record_data = {record_rd[247:240], record_depth, record_t, fetch_incomplete_q, fetch_closing_q, fetch_kind_q, record_rd[255:248]};
    assign record_slot = fetch_slot_q;
    assign record_state = fetch_state_q;

    // free slot count
    always @(posedge clk) begin
        if (!rst_n) begin
            free_count <= 7'd64;
        end else begin
            free_count <= free_count - {6'd0, alloc_valid} + {6'd0, record_release && (release_state == TO_FREE)};
        end
    end

    // Register the column's busy flag here, because the status register
    // sits across the strip. STATUS.BUSY follows one cycle later.
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ~&free_slots;
        end
    end

    // SRAM ports: result writes, then admission, then pops, then hit return
    assign pop_stack_busy = pop_level[0] ? odd_write_q : (even_write_q || alloc_valid);
    assign pop_issue = pop_valid && !alloc_valid && !pop_stack_busy;
    assign hit_stack_busy = return_level_q[0] ? odd_write_q : (even_write_q || alloc_valid);
    assign hit_issue = return_valid_q && (return_credit_q != 2'd0) && !alloc_valid && !pop_issue && (return_closing_q || !hit_stack_busy);

    wire even_pop = pop_issue && !pop_level[0];
    wire odd_pop = pop_issue && pop_level[0];
    wire even_hit = hit_issue && !return_closing_q && !return_level_q[0];
    wire odd_hit = hit_issue && !return_closing_q && return_level_q[0];

    assign record_ce = alloc_valid || pop_issue || hit_issue;
    assign record_we = alloc_valid;
    assign record_addr = alloc_valid ? alloc_slot : pop_issue ? pop_slot : return_slot_q;

    assign even_ce = even_write_q || alloc_valid || even_pop || even_hit;
    assign even_we = even_write_q || alloc_valid;
    assign even_addr = even_write_q ? even_address_q : alloc_valid ? {alloc_slot, 2'd0} : even_pop ? {pop_slot, pop_level[2:1]} : {return_slot_q, return_level_q[2:1]};
    assign even_wd = even_write_q ? {12'd0, even_word_q} : FIRST_INTERVAL;

    assign odd_ce = odd_write_q || odd_pop || odd_hit;
    assign odd_we = odd_write_q;
    assign odd_addr = odd_write_q ? odd_address_q : odd_pop ? {pop_slot, pop_level[2:1]} : {return_slot_q, return_level_q[2:1]};
    assign odd_wd = {12'd0, odd_word_q};

endmodule
