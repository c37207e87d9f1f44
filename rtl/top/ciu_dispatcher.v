// Column dispatcher

module ciu_dispatcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // slot table
    input  wire [63:0]  ready_slots,
    output wire         pick_valid,
    output wire [63:0]  pick_select,
    input  wire [3:0]   pick_depth,
    input  wire [4:0]   pick_tolerance,

    // credits from the result chain
    input  wire [3:0]   credit_return,

    // SRAM reads
    output reg          pop_valid,
    output reg  [5:0]   pop_slot,
    output reg  [2:0]   pop_level,
    input  wire         pop_issue,
    input  wire [255:0] record_rd,
    input  wire [63:0]  even_rd,
    input  wire [63:0]  odd_rd,

    // column base register under row 0
    output wire [311:0] work_out
);

    wire [3:0]   row_has_one;
    wire [3:0]   row_has_two;
    wire [3:0]   row_candidates;
    wire [1:0]   target_row;
    wire         any_ready;
    wire [5:0]   pick_index;
    reg  [4:0]   pop_tolerance;
    reg  [1:0]   pop_row;
    reg          fetch_valid_q;
    reg  [5:0]   fetch_slot_q;
    reg          fetch_odd_q;
    reg  [4:0]   fetch_tolerance_q;
    reg  [1:0]   fetch_row_q;
    wire         work_clk;
    reg          work_valid_q;
    reg  [310:0] work_data_q;
    wire [49:0]  interval;

    // pick the row with most credits, lowest row on a tie
    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : credit
            reg  [1:0] count_q;
            wire       taken = pick_valid && (target_row == row);

            always @(posedge clk) begin
                if (!rst_n) begin
                    count_q <= 2'd2;
                end else begin
                    count_q <= count_q + {1'b0, credit_return[row]} - {1'b0, taken};
                end
            end

            assign row_has_one[row] = count_q != 2'd0;
            assign row_has_two[row] = count_q[1];
        end
    endgenerate

    assign row_candidates = (|row_has_two) ? row_has_two : row_has_one;
    assign target_row = row_candidates[0] ? 2'd0 : row_candidates[1] ? 2'd1 : row_candidates[2] ? 2'd2 : 2'd3;

    // pick a ready job
    ciu_slot_picker picker (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (ready_slots),
        .advance    (pick_valid),
        .any_request(any_ready),
        .grant      (pick_select),
        .grant_index(pick_index)
    );

    assign pick_valid = any_ready && (|row_has_one) && (!pop_valid || pop_issue);

    // pop stage
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= pick_valid || (pop_valid && !pop_issue);
        end
    end

    always @(posedge clk) begin
        if (pick_valid) begin
            pop_slot <= pick_index;
            pop_level <= pick_depth[2:0] - 3'd1;
            pop_tolerance <= pick_tolerance;
            pop_row <= target_row;
        end
    end

    // fetch stage, SRAM data arrives in this cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= pop_issue;
        end
    end

    always @(posedge clk) begin
        fetch_slot_q <= pop_slot;
        fetch_odd_q <= pop_level[0];
        fetch_tolerance_q <= pop_tolerance;
        fetch_row_q <= pop_row;
    end

    // column base register
    assign interval = fetch_odd_q ? odd_rd[49:0] : even_rd[49:0];

    ciu_clock_gate work_gate (
        .clk        (clk),
        .enable     (fetch_valid_q),
        .test_enable(scan_en),
        .gated_clk  (work_clk)
    );

    always @(posedge work_clk) begin
        work_data_q <= {fetch_row_q, fetch_slot_q, fetch_tolerance_q, interval, record_rd[247:0]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            work_valid_q <= 1'b0;
        end else begin
            work_valid_q <= fetch_valid_q;
        end
    end

    assign work_out = {work_valid_q, work_data_q};

endmodule
