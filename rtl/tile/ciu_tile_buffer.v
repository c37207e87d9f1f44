// Tile input buffer

module ciu_tile_buffer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         take,
    input  wire [300:0] item,
    input  wire         frame_end,
    output wire         start,
    output reg  [312:0] head_item
);

    // The older item is always in the head register, so that the step
    // fields come straight from flip-flops in the cycle that starts a step
    reg          head_valid;
    reg          tail_valid;
    reg  [300:0] tail_item;
    reg  [3:0]   tail_shift;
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

    // Find the normalizing shift of an arriving item from the bits that
    // its widest x, y or r value leaves unused
    wire [14:0] spread [0:4];

    assign spread[0] = 15'd0;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : point
            wire [15:0] x = item[60*p+15:60*p];
            wire [15:0] y = item[60*p+31:60*p+16];
            wire [11:0] r = item[60*p+59:60*p+48];

            assign spread[p+1] = spread[p] | (x[14:0] ^ {15{x[15]}}) | (y[14:0] ^ {15{y[15]}}) | {3'd0, r};
        end
    endgenerate

    // Count leading zeros in four halving steps, with a one below the
    // spread so that a spread of zero gives a shift of 15
    wire [15:0] count_16 = {spread[4], 1'b1};
    wire        zero_8 = ~(|count_16[15:8]);
    wire [7:0]  count_8 = zero_8 ? count_16[7:0] : count_16[15:8];
    wire        zero_4 = ~(|count_8[7:4]);
    wire [3:0]  count_4 = zero_4 ? count_8[3:0] : count_8[7:4];
    wire        zero_2 = ~(|count_4[3:2]);
    wire [1:0]  count_2 = zero_2 ? count_4[1:0] : count_4[3:2];
    wire [3:0]  item_shift = {zero_8, zero_4, zero_2, ~count_2[1]};

    // Hold the entries. The tail keeps the item as it came with its shift,
    // and the head takes the shifted coordinates and radii.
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

    always @(posedge clk_tail) begin
        tail_item <= item;
        tail_shift <= item_shift;
    end

    wire [300:0] entering = head_from_tail ? tail_item : item;
    wire [3:0]   entering_shift = head_from_tail ? tail_shift : item_shift;
    wire [312:0] normalized;

    // Shift by 8 first and by 1 last, in the order in which the count's bits
    // settle
    generate
        for (p = 0; p < 4; p = p + 1) begin : entry
            wire [46:0] value_0 = {{3'd0, entering[60*p+59:60*p+48]}, entering[60*p+31:60*p]};
            wire [46:0] value_8 = entering_shift[3] ? {value_0[38:32], 8'd0, value_0[23:16], 8'd0, value_0[7:0], 8'd0} : value_0;
            wire [46:0] value_4 = entering_shift[2] ? {value_8[42:32], 4'd0, value_8[27:16], 4'd0, value_8[11:0], 4'd0} : value_8;
            wire [46:0] value_2 = entering_shift[1] ? {value_4[44:32], 2'd0, value_4[29:16], 2'd0, value_4[13:0], 2'd0} : value_4;
            wire [46:0] value_1 = entering_shift[0] ? {value_2[45:32], 1'd0, value_2[30:16], 1'd0, value_2[14:0], 1'd0} : value_2;

            assign normalized[63*p+62:63*p] = {value_1[46:32], entering[60*p+47:60*p+32], value_1[31:0]};
        end
    endgenerate

    assign normalized[312:252] = entering[300:240];

    always @(posedge clk_head) begin
        head_item <= normalized;
    end

endmodule
