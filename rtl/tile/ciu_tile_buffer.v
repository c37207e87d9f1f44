// Tile input buffer

module ciu_tile_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         take,
    input  wire [300:0] item,
    input  wire         frame_end,
    output wire         start,
    output wire [300:0] head_item
);

    reg  [1:0]   entry_valid;
    reg          head;
    reg  [300:0] entry_0;
    reg  [300:0] entry_1;
    wire         clk_entry_0;
    wire         clk_entry_1;

    // Write the older free entry and read the older full one
    wire write_index = entry_valid[head] ? ~head : head;
    wire write_0 = take & ~write_index;
    wire write_1 = take & write_index;

    assign start = frame_end & entry_valid[head];
    assign head_item = head ? entry_1 : entry_0;

    // Track occupancy and age
    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= 2'b00;
            head <= 1'b0;
        end else begin
            entry_valid[0] <= write_0 | (entry_valid[0] & ~(start & ~head));
            entry_valid[1] <= write_1 | (entry_valid[1] & ~(start & head));
            head <= head ^ start;
        end
    end

    // Hold the entries
    ciu_clock_gate gate_entry_0 (
        .clk        (clk),
        .enable     (write_0),
        .test_enable(test_enable),
        .gated_clk  (clk_entry_0)
    );

    ciu_clock_gate gate_entry_1 (
        .clk        (clk),
        .enable     (write_1),
        .test_enable(test_enable),
        .gated_clk  (clk_entry_1)
    );

    always @(posedge clk_entry_0) begin
        entry_0 <= item;
    end

    always @(posedge clk_entry_1) begin
        entry_1 <= item;
    end

endmodule
