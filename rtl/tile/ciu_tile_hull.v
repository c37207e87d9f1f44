// Hull clip stage

module ciu_tile_hull (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire [741:0] sums,
    output reg  [16:0]  lower_clip,
    output reg  [16:0]  upper_clip,
    output reg          found
);

    // Pairs (a, b) with a < b are numbered in order: (0,1) is 0, (5,6) is 20
    localparam [20:0] FIRST_IS_0 = 21'h00003F;
    localparam [20:0] FIRST_IS_1 = 21'h0007C0;
    localparam [20:0] FIRST_IS_2 = 21'h007800;
    localparam [20:0] FIRST_IS_3 = 21'h038000;
    localparam [20:0] FIRST_IS_4 = 21'h0C0000;
    localparam [20:0] FIRST_IS_5 = 21'h100000;
    localparam [20:0] SECOND_IS_1 = 21'h000001;
    localparam [20:0] SECOND_IS_2 = 21'h000042;
    localparam [20:0] SECOND_IS_3 = 21'h000884;
    localparam [20:0] SECOND_IS_4 = 21'h009108;
    localparam [20:0] SECOND_IS_5 = 21'h052210;
    localparam [20:0] SECOND_IS_6 = 21'h1A4420;

    reg  [20:0] pending;
    reg  [20:0] first_positive;
    reg  [6:0]  zero;
    reg         candidate_valid;
    reg  [2:0]  candidate_positive;
    reg  [2:0]  candidate_negative;
    reg  [35:0] candidate_positive_value;
    reg  [35:0] candidate_negative_value;
    reg         division_valid;
    reg  [37:0] numerator;
    reg  [37:0] denominator;
    wire        clk_candidate;
    wire        clk_division;
    wire        clk_coefficient;

    wire [35:0] value [0:6];
    wire [6:0]  positive;
    wire [6:0]  negative;

    // Round G to 36 bits, ties to even, and classify the coefficients. Both
    // take G + 2^16 and G - 2^16 - 1 from the sum and carry words through one
    // carry-save layer, so that no increment follows the add and the signs need
    // only a carry out. Since rne(G, 17) is floor((G + 2^16) / 2^17) with the
    // last bit cleared on a tie, c > 0 exactly when G > 2^16 and c < 0 exactly
    // when G < -2^16.
    ciu_clock_gate gate_coefficient (
        .clk        (clk),
        .enable     (phase[9]),
        .test_enable(test_enable),
        .gated_clk  (clk_coefficient)
    );

    // Add with a prefix carry tree, since the mapped adders rippled
    function [52:0] prefix_add;
        input [52:0] left;
        input [52:0] right;
        reg   [52:0] carry_generate;
        reg   [52:0] carry_propagate;
        integer      level;
        integer      position;
        begin
            carry_generate = left & right;
            carry_propagate = left ^ right;
            for (level = 0; level < 6; level = level + 1) begin
                for (position = 0; position < 53; position = position + 1) begin
                    if ((position >> level) % 2 == 1) begin
                        carry_generate[position] = carry_generate[position] |
                            (carry_propagate[position] & carry_generate[((position >> level) << level) - 1]);
                        carry_propagate[position] = carry_propagate[position] &
                            carry_propagate[((position >> level) << level) - 1];
                    end
                end
            end
            prefix_add = left ^ right ^ {carry_generate[51:0], 1'b0};
        end
    endfunction

    localparam [52:0] HALF = 53'h0_0000_0001_0000;
    localparam [52:0] LESS_HALF = 53'h1F_FFFF_FFFE_FFFF;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : coefficient
            wire [52:0] sum_word = sums[106*k+52:106*k];
            wire [52:0] carry_word = sums[106*k+105:106*k+53];

            // Fold in the constants
            wire [52:0] up_sum = sum_word ^ carry_word ^ HALF;
            wire [52:0] up_carry = (sum_word & carry_word) | ((sum_word | carry_word) & HALF);
            wire [52:0] down_sum = sum_word ^ carry_word ^ LESS_HALF;
            wire [52:0] down_carry = (sum_word & carry_word) | ((sum_word | carry_word) & LESS_HALF);

            wire [52:0] up = prefix_add(up_sum, {up_carry[51:0], 1'b0});
            wire [52:0] down = prefix_add(down_sum, {down_carry[51:0], 1'b0});
            wire        tie = ~(|up[16:0]);
            reg  [35:0] rounded;

            always @(posedge clk_coefficient) begin
                rounded <= {up[52:18], up[17] & ~tie};
            end

            assign value[k] = rounded;

            assign positive[k] = ~down[52];
            assign negative[k] = up[52];
        end
    endgenerate

    // List the pairs of opposite sign
    wire [20:0] opposite;
    wire [20:0] first_is_positive;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 6; a = a + 1) begin : first
            for (b = a + 1; b < 7; b = b + 1) begin : second
                assign opposite[a * 6 - a * (a - 1) / 2 + b - a - 1] =
                    (positive[a] & negative[b]) | (negative[a] & positive[b]);
                assign first_is_positive[a * 6 - a * (a - 1) / 2 + b - a - 1] = positive[a];
            end
        end
    endgenerate

    // Issue one pair a cycle, lowest number first
    wire [20:0] lowest = pending & (~pending + 21'd1);

    // Pick the positive and the negative coefficient of the pair, with the
    // signs listed at the reload, so that the next cycle needs no swap
    wire [20:0] positive_first = lowest & first_positive;
    wire [20:0] positive_second = lowest & ~first_positive;
    wire [6:0]  positive_select = {|(positive_second & SECOND_IS_6),
                                   |(positive_first & FIRST_IS_5) | |(positive_second & SECOND_IS_5),
                                   |(positive_first & FIRST_IS_4) | |(positive_second & SECOND_IS_4),
                                   |(positive_first & FIRST_IS_3) | |(positive_second & SECOND_IS_3),
                                   |(positive_first & FIRST_IS_2) | |(positive_second & SECOND_IS_2),
                                   |(positive_first & FIRST_IS_1) | |(positive_second & SECOND_IS_1),
                                   |(positive_first & FIRST_IS_0)};
    wire [6:0]  negative_select = {|(positive_first & SECOND_IS_6),
                                   |(positive_second & FIRST_IS_5) | |(positive_first & SECOND_IS_5),
                                   |(positive_second & FIRST_IS_4) | |(positive_first & SECOND_IS_4),
                                   |(positive_second & FIRST_IS_3) | |(positive_first & SECOND_IS_3),
                                   |(positive_second & FIRST_IS_2) | |(positive_first & SECOND_IS_2),
                                   |(positive_second & FIRST_IS_1) | |(positive_first & SECOND_IS_1),
                                   |(positive_second & FIRST_IS_0)};

    wire [2:0]  positive_index = {positive_select[4] | positive_select[5] | positive_select[6],
                                  positive_select[2] | positive_select[3] | positive_select[6],
                                  positive_select[1] | positive_select[3] | positive_select[5]};
    wire [2:0]  negative_index = {negative_select[4] | negative_select[5] | negative_select[6],
                                  negative_select[2] | negative_select[3] | negative_select[6],
                                  negative_select[1] | negative_select[3] | negative_select[5]};

    wire [35:0] positive_value = ({36{positive_select[0]}} & value[0]) | ({36{positive_select[1]}} & value[1]) |
                                 ({36{positive_select[2]}} & value[2]) | ({36{positive_select[3]}} & value[3]) |
                                 ({36{positive_select[4]}} & value[4]) | ({36{positive_select[5]}} & value[5]) |
                                 ({36{positive_select[6]}} & value[6]);
    wire [35:0] negative_value = ({36{negative_select[0]}} & value[0]) | ({36{negative_select[1]}} & value[1]) |
                                 ({36{negative_select[2]}} & value[2]) | ({36{negative_select[3]}} & value[3]) |
                                 ({36{negative_select[4]}} & value[4]) | ({36{negative_select[5]}} & value[5]) |
                                 ({36{negative_select[6]}} & value[6]);

    // Reload the pairs and zeros of the next step in the frame's last issue cycle
    always @(posedge clk) begin
        if (phase[9]) begin
            pending <= opposite;
            first_positive <= first_is_positive;
            zero <= ~(positive | negative);
        end else begin
            pending <= pending & ~lowest;
        end
    end

    always @(posedge clk) begin
        candidate_valid <= |pending;
    end

    ciu_clock_gate gate_candidate (
        .clk        (clk),
        .enable     (|pending),
        .test_enable(test_enable),
        .gated_clk  (clk_candidate)
    );

    always @(posedge clk_candidate) begin
        candidate_positive <= positive_index;
        candidate_negative <= negative_index;
        candidate_positive_value <= positive_value;
        candidate_negative_value <= negative_value;
    end

    // Form j c_i - i c_j and 6 (c_i - c_j) with c_i > 0 > c_j
    wire [2:0]  index_i = candidate_positive;
    wire [2:0]  index_j = candidate_negative;
    wire [37:0] value_i = {{2{candidate_positive_value[35]}}, candidate_positive_value};
    wire [37:0] value_j = {{2{candidate_negative_value[35]}}, candidate_negative_value};

    // Reduce the terms in carry-save layers before one prefix add. Each
    // subtracted term is inverted, and its +1 rides in a free carry bit.
    wire [37:0] cross_plus_0 = {38{index_j[0]}} & value_i;
    wire [37:0] cross_plus_1 = {38{index_j[1]}} & {value_i[36:0], 1'b0};
    wire [37:0] cross_plus_2 = {38{index_j[2]}} & {value_i[35:0], 2'b00};
    wire [37:0] cross_minus_0 = ~({38{index_i[0]}} & value_j);
    wire [37:0] cross_minus_1 = ~({38{index_i[1]}} & {value_j[36:0], 1'b0});
    wire [37:0] cross_minus_2 = ~({38{index_i[2]}} & {value_j[35:0], 2'b00});
    wire [37:0] plus_sum = cross_plus_0 ^ cross_plus_1 ^ cross_plus_2;
    wire [37:0] plus_carry = {(cross_plus_0[36:0] & cross_plus_1[36:0]) | (cross_plus_2[36:0] & (cross_plus_0[36:0] | cross_plus_1[36:0])), 1'b1};
    wire [37:0] minus_sum = cross_minus_0 ^ cross_minus_1 ^ cross_minus_2;
    wire [37:0] minus_carry = {(cross_minus_0[36:0] & cross_minus_1[36:0]) | (cross_minus_2[36:0] & (cross_minus_0[36:0] | cross_minus_1[36:0])), 1'b1};
    wire [37:0] mixed_sum = plus_sum ^ plus_carry ^ minus_sum;
    wire [37:0] mixed_carry = {(plus_sum[36:0] & plus_carry[36:0]) | (minus_sum[36:0] & (plus_sum[36:0] | plus_carry[36:0])), 1'b1};
    wire [37:0] cross_sum = mixed_sum ^ mixed_carry ^ minus_carry;
    wire [37:0] cross_carry = {(mixed_sum[36:0] & mixed_carry[36:0]) | (minus_carry[36:0] & (mixed_sum[36:0] | mixed_carry[36:0])), 1'b0};
    wire [52:0] crossing = prefix_add({15'd0, cross_sum}, {15'd0, cross_carry});

    wire [37:0] span_first = {value_i[35:0], 2'b00};
    wire [37:0] span_second = {value_i[36:0], 1'b0};
    wire [37:0] span_third = ~{value_j[35:0], 2'b00};
    wire [37:0] span_fourth = ~{value_j[36:0], 1'b0};
    wire [37:0] span_partial_sum = span_first ^ span_second ^ span_third;
    wire [37:0] span_partial_carry = {(span_first[36:0] & span_second[36:0]) | (span_third[36:0] & (span_first[36:0] | span_second[36:0])), 1'b1};
    wire [37:0] span_sum = span_partial_sum ^ span_partial_carry ^ span_fourth;
    wire [37:0] span_carry = {(span_partial_sum[36:0] & span_partial_carry[36:0]) | (span_fourth[36:0] & (span_partial_sum[36:0] | span_partial_carry[36:0])), 1'b1};
    wire [52:0] span_six = prefix_add({15'd0, span_sum}, {15'd0, span_carry});

    always @(posedge clk) begin
        division_valid <= candidate_valid;
    end

    ciu_clock_gate gate_division (
        .clk        (clk),
        .enable     (candidate_valid),
        .test_enable(test_enable),
        .gated_clk  (clk_division)
    );

    always @(posedge clk_division) begin
        numerator <= crossing[37:0];
        denominator <= span_six[37:0];
    end

    // Divide one candidate a cycle
    wire        result_valid;
    wire [16:0] result_floor;
    wire [16:0] result_ceil;

    ciu_tile_divider divider (
        .clk           (clk),
        .test_enable   (test_enable),
        .in_valid      (division_valid),
        .numerator     (numerator),
        .denominator   (denominator),
        .out_valid     (result_valid),
        .quotient_floor(result_floor),
        .quotient_ceil (result_ceil)
    );

    // Zero coefficients give k/6 rounded outward. The bounds are registered
    // in the cycle after the zeros, so that the merge starts from a register.
    wire [16:0] zero_floor = zero[0] ? 17'd0 : zero[1] ? 17'd10922 : zero[2] ? 17'd21845 :
                             zero[3] ? 17'd32768 : zero[4] ? 17'd43690 : zero[5] ? 17'd54613 : 17'd65536;
    wire [16:0] zero_ceil = zero[6] ? 17'd65536 : zero[5] ? 17'd54614 : zero[4] ? 17'd43691 :
                            zero[3] ? 17'd32768 : zero[2] ? 17'd21846 : zero[1] ? 17'd10923 : 17'd0;
    wire        any_zero = |zero;
    reg  [16:0] lower_start;
    reg  [16:0] upper_start;
    reg         found_start;

    always @(posedge clk) begin
        if (phase[10]) begin
            lower_start <= any_zero ? zero_floor : 17'h1FFFF;
            upper_start <= any_zero ? zero_ceil : 17'd0;
            found_start <= any_zero;
        end
    end

    // Keep the least floor and greatest ceiling of the step, starting in its first result cycle
    wire        below_start = result_floor < lower_start;
    wire        below_clip = result_floor < lower_clip;
    wire        above_start = result_ceil > upper_start;
    wire        above_clip = result_ceil > upper_clip;
    wire [16:0] lower_base = phase[9] ? lower_start : lower_clip;
    wire [16:0] upper_base = phase[9] ? upper_start : upper_clip;
    wire        lower_take = result_valid & (phase[9] ? below_start : below_clip);
    wire        upper_take = result_valid & (phase[9] ? above_start : above_clip);
    wire        found_base = phase[9] ? found_start : found;

    always @(posedge clk) begin
        lower_clip <= lower_take ? result_floor : lower_base;
        upper_clip <= upper_take ? result_ceil : upper_base;
        found <= found_base | result_valid;
    end

endmodule
