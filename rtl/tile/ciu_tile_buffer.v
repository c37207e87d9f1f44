// Tile input buffer

module ciu_tile_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         take,
    input  wire [300:0] item,
    input  wire         frame_end,
    output wire         start,
    output reg  [300:0] head_item
);

    // The older item is always in the head register, so that the step
    // fields come straight from flip-flops in the cycle that starts a step
    reg          head_valid;
    reg          tail_valid;
    reg  [300:0] tail_item;
    wire         clk_head;
    wire         clk_tail;

    assign start = frame_end & head_valid;

    // Fill the head when it is empty or leaves with no tail behind it
    wire head_from_item = take & (start ? ~tail_valid : ~head_valid);
    wire head_from_tail = start & tail_valid;
    wire tail_from_item = take & (start ? tail_valid : head_valid);

    // Track occupancy
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_from_item | head_from_tail | (head_valid & ~start);
            tail_valid <= tail_from_item | (tail_valid & ~start);
        end
    end

    // Hold the entries
    ciu_clock_gate gate_head (
        .clk        (clk),
        .enable     (head_from_item | head_from_tail),
        .test_enable(test_enable),
        .gated_clk  (clk_head)
    );

    ciu_clock_gate gate_tail (
        .clk        (clk),
        .enable     (tail_from_item),
        .test_enable(test_enable),
        .gated_clk  (clk_tail)
    );

    always @(posedge clk_head) begin
        head_item <= head_from_tail ? tail_item : item;
    end

    always @(posedge clk_tail) begin
        tail_item <= item;
    end

endmodule
