// Distance polynomial stage

module ciu_tile_distance (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire [53:0]  product_0,
    input  wire [53:0]  product_1,
    input  wire [53:0]  product_2,
    input  wire [53:0]  product_3,
    input  wire [53:0]  product_4,
    input  wire [53:0]  product_5,
    output wire [251:0] coefficients,
    output wire [6:0]   positive,
    output wire [6:0]   negative
);

    // D_k = (60 / C(6, k)) E_k are accumulated in place of the power
    // coefficients E_k, so that G_i is the sum of C(i, k) D_k. D and G are
    // kept modulo 2^53. Every G lies below 2^51, so the wrap never shows.
    reg [52:0] scaled_0;
    reg [52:0] scaled_1;
    reg [52:0] scaled_2;
    reg [52:0] scaled_3;
    reg [52:0] scaled_4;
    reg [52:0] scaled_5;
    reg [52:0] scaled_6;
    reg [52:0] sum_1;
    reg [52:0] sum_2;
    reg [52:0] sum_3;
    reg [52:0] sum_4;
    reg [52:0] sum_5;
    reg [52:0] sum_6;
    reg [35:0] coefficient_0;
    reg [35:0] coefficient_1;
    reg [35:0] coefficient_2;
    reg [35:0] coefficient_3;
    reg [35:0] coefficient_4;
    reg [35:0] coefficient_5;
    reg [35:0] coefficient_6;

    wire clk_scaled_0;
    wire clk_scaled_1;
    wire clk_scaled_2;
    wire clk_scaled_3;
    wire clk_scaled_4;
    wire clk_scaled_5;
    wire clk_scaled_6;
    wire clk_sum;
    wire clk_coefficient;

    // Pair products of x, y and r arrive on lanes 0 to 2 and 3 to 5
    wire [52:0] lane_0_x = product_0[52:0];
    wire [52:0] lane_0_y = product_1[52:0];
    wire [52:0] lane_0_r = product_2[52:0];
    wire [52:0] lane_1_x = product_3[52:0];
    wire [52:0] lane_1_y = product_4[52:0];
    wire [52:0] lane_1_r = product_5[52:0];

    // Accumulate D0 = 60 X0 X0
    ciu_clock_gate gate_scaled_0 (
        .clk        (clk),
        .enable     (phase[6]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_0)
    );

    always @(posedge clk_scaled_0) begin
        scaled_0 <= (lane_1_x << 6) + (lane_1_y << 6) - (lane_1_r << 6) - (lane_1_x << 2) - (lane_1_y << 2) + (lane_1_r << 2);
    end

    // Accumulate D1 = 10 (2 X0 X1)
    ciu_clock_gate gate_scaled_1 (
        .clk        (clk),
        .enable     (phase[1]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_1)
    );

    always @(posedge clk_scaled_1) begin
        scaled_1 <= (lane_1_x << 4) + (lane_1_y << 4) - (lane_1_r << 4) + (lane_1_x << 2) + (lane_1_y << 2) - (lane_1_r << 2);
    end

    // Accumulate D2 = 4 (2 X0 X2), then 4 X1 X1
    wire [52:0] scaled_2_base = phase[0] ? 53'd0 : scaled_2;
    wire [52:0] scaled_2_x = phase[0] ? lane_1_x << 3 : lane_0_x << 2;
    wire [52:0] scaled_2_y = phase[0] ? lane_1_y << 3 : lane_0_y << 2;
    wire [52:0] scaled_2_r = phase[0] ? lane_1_r << 3 : lane_0_r << 2;

    ciu_clock_gate gate_scaled_2 (
        .clk        (clk),
        .enable     (phase[0] | phase[4]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_2)
    );

    always @(posedge clk_scaled_2) begin
        scaled_2 <= scaled_2_base + scaled_2_x + scaled_2_y - scaled_2_r;
    end

    // Accumulate D3 = 3 (2 X1 X2), then 3 (2 X0 X3)
    wire [52:0] scaled_3_base = phase[1] ? 53'd0 : scaled_3;
    wire [52:0] scaled_3_x = phase[1] ? lane_0_x : lane_1_x;
    wire [52:0] scaled_3_y = phase[1] ? lane_0_y : lane_1_y;
    wire [52:0] scaled_3_r = phase[1] ? lane_0_r : lane_1_r;

    ciu_clock_gate gate_scaled_3 (
        .clk        (clk),
        .enable     (phase[1] | phase[7]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_3)
    );

    always @(posedge clk_scaled_3) begin
        scaled_3 <= scaled_3_base + (scaled_3_x << 2) + (scaled_3_y << 2) - (scaled_3_r << 2) + (scaled_3_x << 1) + (scaled_3_y << 1) - (scaled_3_r << 1);
    end

    // Accumulate D4 = 4 X2 X2, then 4 (2 X1 X3)
    wire [52:0] scaled_4_base = phase[10] ? 53'd0 : scaled_4;
    wire [52:0] scaled_4_x = phase[10] ? lane_1_x << 2 : lane_1_x << 3;
    wire [52:0] scaled_4_y = phase[10] ? lane_1_y << 2 : lane_1_y << 3;
    wire [52:0] scaled_4_r = phase[10] ? lane_1_r << 2 : lane_1_r << 3;

    ciu_clock_gate gate_scaled_4 (
        .clk        (clk),
        .enable     (phase[10] | phase[4]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_4)
    );

    always @(posedge clk_scaled_4) begin
        scaled_4 <= scaled_4_base + scaled_4_x + scaled_4_y - scaled_4_r;
    end

    // Accumulate D5 = 10 (2 X2 X3)
    ciu_clock_gate gate_scaled_5 (
        .clk        (clk),
        .enable     (phase[11]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_5)
    );

    always @(posedge clk_scaled_5) begin
        scaled_5 <= (lane_0_x << 4) + (lane_0_y << 4) - (lane_0_r << 4) + (lane_0_x << 2) + (lane_0_y << 2) - (lane_0_r << 2);
    end

    // Accumulate D6 = 60 X3 X3
    ciu_clock_gate gate_scaled_6 (
        .clk        (clk),
        .enable     (phase[0]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled_6)
    );

    always @(posedge clk_scaled_6) begin
        scaled_6 <= (lane_0_x << 6) + (lane_0_y << 6) - (lane_0_r << 6) - (lane_0_x << 2) - (lane_0_y << 2) + (lane_0_r << 2);
    end

    // Sum C(i, k) D_k. G0 is D0 itself.
    ciu_clock_gate gate_sum (
        .clk        (clk),
        .enable     (phase[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum)
    );

    wire [52:0] sum_0 = scaled_0;

    always @(posedge clk_sum) begin
        sum_1 <= scaled_0 + scaled_1;
        sum_2 <= scaled_0 + (scaled_1 << 1) + scaled_2;
        sum_3 <= scaled_0 + (scaled_1 << 1) + scaled_1 + (scaled_2 << 1) + scaled_2 + scaled_3;
        sum_4 <= scaled_0 + (scaled_1 << 2) + (scaled_2 << 2) + (scaled_2 << 1) + (scaled_3 << 2) + scaled_4;
        sum_5 <= scaled_0 + (scaled_1 << 2) + scaled_1 + (scaled_2 << 3) + (scaled_2 << 1) + (scaled_3 << 3) + (scaled_3 << 1) + (scaled_4 << 2) + scaled_4 + scaled_5;
        sum_6 <= scaled_0 + (scaled_1 << 2) + (scaled_1 << 1) + (scaled_2 << 4) - scaled_2 + (scaled_3 << 4) + (scaled_3 << 2) + (scaled_4 << 4) - scaled_4 + (scaled_5 << 2) + (scaled_5 << 1) + scaled_6;
    end

    // Round to 36 bits, ties to even
    ciu_clock_gate gate_coefficient (
        .clk        (clk),
        .enable     (phase[9]),
        .test_enable(test_enable),
        .gated_clk  (clk_coefficient)
    );

    wire round_0 = sum_0[16] & (sum_0[17] | (|sum_0[15:0]));
    wire round_1 = sum_1[16] & (sum_1[17] | (|sum_1[15:0]));
    wire round_2 = sum_2[16] & (sum_2[17] | (|sum_2[15:0]));
    wire round_3 = sum_3[16] & (sum_3[17] | (|sum_3[15:0]));
    wire round_4 = sum_4[16] & (sum_4[17] | (|sum_4[15:0]));
    wire round_5 = sum_5[16] & (sum_5[17] | (|sum_5[15:0]));
    wire round_6 = sum_6[16] & (sum_6[17] | (|sum_6[15:0]));

    always @(posedge clk_coefficient) begin
        coefficient_0 <= sum_0[52:17] + {35'd0, round_0};
        coefficient_1 <= sum_1[52:17] + {35'd0, round_1};
        coefficient_2 <= sum_2[52:17] + {35'd0, round_2};
        coefficient_3 <= sum_3[52:17] + {35'd0, round_3};
        coefficient_4 <= sum_4[52:17] + {35'd0, round_4};
        coefficient_5 <= sum_5[52:17] + {35'd0, round_5};
        coefficient_6 <= sum_6[52:17] + {35'd0, round_6};
    end

    assign coefficients = {coefficient_6, coefficient_5, coefficient_4, coefficient_3,
                           coefficient_2, coefficient_1, coefficient_0};

    // Classify the rounded coefficients from their sums
    wire [52:0] rounds_up = 53'd65537;
    wire [52:0] rounds_down = -53'd65537;

    assign positive[0] = $signed(sum_0) >= $signed(rounds_up);
    assign positive[1] = $signed(sum_1) >= $signed(rounds_up);
    assign positive[2] = $signed(sum_2) >= $signed(rounds_up);
    assign positive[3] = $signed(sum_3) >= $signed(rounds_up);
    assign positive[4] = $signed(sum_4) >= $signed(rounds_up);
    assign positive[5] = $signed(sum_5) >= $signed(rounds_up);
    assign positive[6] = $signed(sum_6) >= $signed(rounds_up);
    assign negative[0] = $signed(sum_0) <= $signed(rounds_down);
    assign negative[1] = $signed(sum_1) <= $signed(rounds_down);
    assign negative[2] = $signed(sum_2) <= $signed(rounds_down);
    assign negative[3] = $signed(sum_3) <= $signed(rounds_down);
    assign negative[4] = $signed(sum_4) <= $signed(rounds_down);
    assign negative[5] = $signed(sum_5) <= $signed(rounds_down);
    assign negative[6] = $signed(sum_6) <= $signed(rounds_down);

endmodule
