// Distance polynomial stage

module ciu_tile_distance (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire [53:0]  product_0,
    input  wire [53:0]  product_1,
    input  wire [53:0]  product_2,
    input  wire [53:0]  product_3,
    input  wire [53:0]  product_4,
    input  wire [53:0]  product_5,
    input  wire [80:0]  local_0,
    input  wire [80:0]  local_1,
    input  wire [80:0]  local_2,
    input  wire [80:0]  local_3,
    input  wire [5:0]   error_factor,
    output wire [741:0] sums,
    output wire [22:0]  bound
);

    // Every pair product adds C(i, k) (60 / C(6, k)) m_ij to each G_i with
    // i >= k = i + j, so G0 to G6 are accumulated directly and no sum of
    // power coefficients is formed. Each G is held as a sum and a carry word
    // modulo 2^53, and the hull adds the two. Every G lies below 2^51, so
    // the wrap never shows.
    reg  [52:0] pair_0;
    reg  [52:0] pair_1;
    wire        clk_pair_0;
    wire        clk_pair_1;

    // Reduce nine words to a sum and a carry word in four carry-save levels
    function [105:0] compress;
        input [476:0] rows;
        reg   [52:0]  level_1 [0:5];
        reg   [52:0]  level_2 [0:3];
        reg   [52:0]  level_3 [0:2];
        integer       group;
        reg   [52:0]  first;
        reg   [52:0]  second;
        reg   [52:0]  third;
        begin
            for (group = 0; group < 3; group = group + 1) begin
                first = rows[159*group+52 -: 53];
                second = rows[159*group+105 -: 53];
                third = rows[159*group+158 -: 53];
                level_1[2*group] = first ^ second ^ third;
                level_1[2*group+1] = {(first[51:0] & second[51:0]) | (first[51:0] & third[51:0]) | (second[51:0] & third[51:0]), 1'b0};
            end
            for (group = 0; group < 2; group = group + 1) begin
                first = level_1[3*group];
                second = level_1[3*group+1];
                third = level_1[3*group+2];
                level_2[2*group] = first ^ second ^ third;
                level_2[2*group+1] = {(first[51:0] & second[51:0]) | (first[51:0] & third[51:0]) | (second[51:0] & third[51:0]), 1'b0};
            end
            level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
            level_3[1] = {(level_2[0][51:0] & level_2[1][51:0]) | (level_2[0][51:0] & level_2[2][51:0]) | (level_2[1][51:0] & level_2[2][51:0]), 1'b0};
            level_3[2] = level_2[3];
            compress[52:0] = level_3[0] ^ level_3[1] ^ level_3[2];
            compress[105:53] = {(level_3[0][51:0] & level_3[1][51:0]) | (level_3[0][51:0] & level_3[2][51:0]) | (level_3[1][51:0] & level_3[2][51:0]), 1'b0};
        end
    endfunction

    // Add x and y and subtract r for each lane
    ciu_clock_gate gate_pair_0 (
        .clk        (clk),
        .enable     (phase[11] | phase[0] | phase[1] | phase[4]),
        .test_enable(test_enable),
        .gated_clk  (clk_pair_0)
    );

    always @(posedge clk_pair_0) begin
        pair_0 <= product_0[52:0] + product_1[52:0] - product_2[52:0];
    end

    ciu_clock_gate gate_pair_1 (
        .clk        (clk),
        .enable     (phase[10] | phase[0] | phase[1] | phase[4] | phase[6] | phase[7]),
        .test_enable(test_enable),
        .gated_clk  (clk_pair_1)
    );

    always @(posedge clk_pair_1) begin
        pair_1 <= product_3[52:0] + product_4[52:0] - product_5[52:0];
    end

    // Lane 0 brings 2 X2 X3, X3 X3, 2 X1 X2 and X1 X1 in phases 0, 1, 2 and
    // 5. Lane 1 brings X2 X2, 2 X0 X2, 2 X0 X1, 2 X1 X3, X0 X0 and 2 X0 X3
    // in phases 11, 1, 2, 5, 7 and 8. Each weight is split into two or three
    // signed powers of two, and a subtracted word enters inverted with its
    // ones added in a word of its own.
    //
    // Each accumulator runs its own copy of the frame phase, so that no
    // phase flip-flop has to drive the selects of all seven.

    // Accumulate G0, which takes 60 X0 X0 alone in phase 7
    reg  [52:0] sum_0;
    reg  [52:0] carry_0;
    wire        clk_sum_0;
    wire [105:0] next_0 = compress({318'd0, 53'd4, ~pair_1[50:0], 2'd0, pair_1[46:0], 6'd0});

    ciu_clock_gate gate_sum_0 (
        .clk        (clk),
        .enable     (phase[7]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_0)
    );

    always @(posedge clk_sum_0) begin
        sum_0 <= next_0[52:0];
        carry_0 <= next_0[105:53];
    end

    // Accumulate G1
    reg  [11:0] ring_1;
    reg  [52:0] sum_1;
    reg  [52:0] carry_1;
    wire        clk_sum_1;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_1 <= 12'd1;
        end else begin
            ring_1 <= {ring_1[10:0], ring_1[11]};
        end
    end

    wire [52:0] term_1_1_high = ({53{ring_1[2]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_1[7]}} & {pair_1[46:0], 6'd0});
    wire [52:0] term_1_1_low = ({53{ring_1[2]}} & {pair_1[50:0], 2'd0});
    wire [52:0] term_1_1_minus = ({53{ring_1[7]}} & {~pair_1[50:0], 2'd0});
    wire [52:0] term_1_ones = ({53{ring_1[7]}} & 53'd4);
    wire [52:0] base_sum_1 = ring_1[2] ? 53'd0 : sum_1;
    wire [52:0] base_carry_1 = ring_1[2] ? 53'd0 : carry_1;
    wire [105:0] next_1 = compress({53'd0, 53'd0, 53'd0, term_1_ones, term_1_1_minus, term_1_1_low, term_1_1_high, base_carry_1, base_sum_1});

    ciu_clock_gate gate_sum_1 (
        .clk        (clk),
        .enable     (phase[2] | phase[7]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_1)
    );

    always @(posedge clk_sum_1) begin
        sum_1 <= next_1[52:0];
        carry_1 <= next_1[105:53];
    end

    // Accumulate G2
    reg  [11:0] ring_2;
    reg  [52:0] sum_2;
    reg  [52:0] carry_2;
    wire        clk_sum_2;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_2 <= 12'd1;
        end else begin
            ring_2 <= {ring_2[10:0], ring_2[11]};
        end
    end

    wire [52:0] term_2_0_high = ({53{ring_2[5]}} & {pair_0[50:0], 2'd0});
    wire [52:0] term_2_1_high = ({53{ring_2[1]}} & {pair_1[49:0], 3'd0}) |
        ({53{ring_2[2]}} & {pair_1[47:0], 5'd0}) |
        ({53{ring_2[7]}} & {pair_1[46:0], 6'd0});
    wire [52:0] term_2_1_low = ({53{ring_2[2]}} & {pair_1[49:0], 3'd0});
    wire [52:0] term_2_1_minus = ({53{ring_2[7]}} & {~pair_1[50:0], 2'd0});
    wire [52:0] term_2_ones = ({53{ring_2[7]}} & 53'd4);
    wire [52:0] base_sum_2 = ring_2[1] ? 53'd0 : sum_2;
    wire [52:0] base_carry_2 = ring_2[1] ? 53'd0 : carry_2;
    wire [105:0] next_2 = compress({53'd0, 53'd0, term_2_ones, term_2_1_minus, term_2_1_low, term_2_1_high, term_2_0_high, base_carry_2, base_sum_2});

    ciu_clock_gate gate_sum_2 (
        .clk        (clk),
        .enable     (phase[1] | phase[2] | phase[5] | phase[7]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_2)
    );

    always @(posedge clk_sum_2) begin
        sum_2 <= next_2[52:0];
        carry_2 <= next_2[105:53];
    end

    // Accumulate G3
    reg  [11:0] ring_3;
    reg  [52:0] sum_3;
    reg  [52:0] carry_3;
    wire        clk_sum_3;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_3 <= 12'd1;
        end else begin
            ring_3 <= {ring_3[10:0], ring_3[11]};
        end
    end

    wire [52:0] term_3_0_high = ({53{ring_3[2]}} & {pair_0[49:0], 3'd0}) |
        ({53{ring_3[5]}} & {pair_0[48:0], 4'd0});
    wire [52:0] term_3_0_minus = ({53{ring_3[2]}} & {~pair_0[51:0], 1'd0}) |
        ({53{ring_3[5]}} & {~pair_0[50:0], 2'd0});
    wire [52:0] term_3_1_high = ({53{ring_3[1]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_3[2]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_3[7]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_3[8]}} & {pair_1[49:0], 3'd0});
    wire [52:0] term_3_1_low = ({53{ring_3[1]}} & {pair_1[49:0], 3'd0});
    wire [52:0] term_3_1_minus = ({53{ring_3[2]}} & {~pair_1[50:0], 2'd0}) |
        ({53{ring_3[7]}} & {~pair_1[50:0], 2'd0}) |
        ({53{ring_3[8]}} & {~pair_1[51:0], 1'd0});
    wire [52:0] term_3_ones = ({53{ring_3[2]}} & 53'd6) |
        ({53{ring_3[5]}} & 53'd4) |
        ({53{ring_3[7]}} & 53'd4) |
        ({53{ring_3[8]}} & 53'd2);
    wire [52:0] base_sum_3 = ring_3[1] ? 53'd0 : sum_3;
    wire [52:0] base_carry_3 = ring_3[1] ? 53'd0 : carry_3;
    wire [105:0] next_3 = compress({53'd0, term_3_ones, term_3_1_minus, term_3_1_low, term_3_1_high, term_3_0_minus, term_3_0_high, base_carry_3, base_sum_3});

    ciu_clock_gate gate_sum_3 (
        .clk        (clk),
        .enable     (phase[1] | phase[2] | phase[5] | phase[7] | phase[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_3)
    );

    always @(posedge clk_sum_3) begin
        sum_3 <= next_3[52:0];
        carry_3 <= next_3[105:53];
    end

    // Accumulate G4
    reg  [11:0] ring_4;
    reg  [52:0] sum_4;
    reg  [52:0] carry_4;
    wire        clk_sum_4;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_4 <= 12'd1;
        end else begin
            ring_4 <= {ring_4[10:0], ring_4[11]};
        end
    end

    wire [52:0] term_4_0_high = ({53{ring_4[2]}} & {pair_0[48:0], 4'd0}) |
        ({53{ring_4[5]}} & {pair_0[48:0], 4'd0});
    wire [52:0] term_4_0_low = ({53{ring_4[2]}} & {pair_0[49:0], 3'd0}) |
        ({53{ring_4[5]}} & {pair_0[49:0], 3'd0});
    wire [52:0] term_4_1_high = ({53{ring_4[11]}} & {pair_1[50:0], 2'd0}) |
        ({53{ring_4[1]}} & {pair_1[47:0], 5'd0}) |
        ({53{ring_4[2]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_4[5]}} & {pair_1[49:0], 3'd0}) |
        ({53{ring_4[7]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_4[8]}} & {pair_1[48:0], 4'd0});
    wire [52:0] term_4_1_low = ({53{ring_4[1]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_4[2]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_4[8]}} & {pair_1[49:0], 3'd0});
    wire [52:0] term_4_1_minus = ({53{ring_4[7]}} & {~pair_1[50:0], 2'd0});
    wire [52:0] term_4_ones = ({53{ring_4[7]}} & 53'd4);
    wire [52:0] base_sum_4 = ring_4[11] ? 53'd0 : sum_4;
    wire [52:0] base_carry_4 = ring_4[11] ? 53'd0 : carry_4;
    wire [105:0] next_4 = compress({53'd0, term_4_ones, term_4_1_minus, term_4_1_low, term_4_1_high, term_4_0_low, term_4_0_high, base_carry_4, base_sum_4});

    ciu_clock_gate gate_sum_4 (
        .clk        (clk),
        .enable     (phase[11] | phase[1] | phase[2] | phase[5] | phase[7] | phase[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_4)
    );

    always @(posedge clk_sum_4) begin
        sum_4 <= next_4[52:0];
        carry_4 <= next_4[105:53];
    end

    // Accumulate G5
    reg  [11:0] ring_5;
    reg  [52:0] sum_5;
    reg  [52:0] carry_5;
    wire        clk_sum_5;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_5 <= 12'd1;
        end else begin
            ring_5 <= {ring_5[10:0], ring_5[11]};
        end
    end

    wire [52:0] term_5_0_high = ({53{ring_5[0]}} & {pair_0[48:0], 4'd0}) |
        ({53{ring_5[2]}} & {pair_0[46:0], 6'd0}) |
        ({53{ring_5[5]}} & {pair_0[47:0], 5'd0});
    wire [52:0] term_5_0_low = ({53{ring_5[0]}} & {pair_0[50:0], 2'd0}) |
        ({53{ring_5[5]}} & {pair_0[49:0], 3'd0});
    wire [52:0] term_5_0_minus = ({53{ring_5[2]}} & {~pair_0[50:0], 2'd0});
    wire [52:0] term_5_1_high = ({53{ring_5[11]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_5[1]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_5[2]}} & {pair_1[45:0], 7'd0}) |
        ({53{ring_5[5]}} & {pair_1[47:0], 5'd0}) |
        ({53{ring_5[7]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_5[8]}} & {pair_1[46:0], 6'd0});
    wire [52:0] term_5_1_low = ({53{ring_5[11]}} & {pair_1[50:0], 2'd0}) |
        ({53{ring_5[1]}} & {pair_1[48:0], 4'd0}) |
        ({53{ring_5[2]}} & {pair_1[50:0], 2'd0}) |
        ({53{ring_5[5]}} & {pair_1[49:0], 3'd0});
    wire [52:0] term_5_1_minus = ({53{ring_5[2]}} & {~pair_1[47:0], 5'd0}) |
        ({53{ring_5[7]}} & {~pair_1[50:0], 2'd0}) |
        ({53{ring_5[8]}} & {~pair_1[50:0], 2'd0});
    wire [52:0] term_5_ones = ({53{ring_5[2]}} & 53'd36) |
        ({53{ring_5[7]}} & 53'd4) |
        ({53{ring_5[8]}} & 53'd4);
    wire [52:0] base_sum_5 = ring_5[11] ? 53'd0 : sum_5;
    wire [52:0] base_carry_5 = ring_5[11] ? 53'd0 : carry_5;
    wire [105:0] next_5 = compress({term_5_ones, term_5_1_minus, term_5_1_low, term_5_1_high, term_5_0_minus, term_5_0_low, term_5_0_high, base_carry_5, base_sum_5});

    ciu_clock_gate gate_sum_5 (
        .clk        (clk),
        .enable     (phase[11] | phase[0] | phase[1] | phase[2] | phase[5] | phase[7] | phase[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_5)
    );

    always @(posedge clk_sum_5) begin
        sum_5 <= next_5[52:0];
        carry_5 <= next_5[105:53];
    end

    // Accumulate G6
    reg  [11:0] ring_6;
    reg  [52:0] sum_6;
    reg  [52:0] carry_6;
    wire        clk_sum_6;

    always @(posedge clk) begin
        if (!reset_n) begin
            ring_6 <= 12'd1;
        end else begin
            ring_6 <= {ring_6[10:0], ring_6[11]};
        end
    end

    wire [52:0] term_6_0_high = ({53{ring_6[0]}} & {pair_0[45:0], 7'd0}) |
        ({53{ring_6[1]}} & {pair_0[46:0], 6'd0}) |
        ({53{ring_6[2]}} & {pair_0[45:0], 7'd0}) |
        ({53{ring_6[5]}} & {pair_0[46:0], 6'd0});
    wire [52:0] term_6_0_minus = ({53{ring_6[0]}} & {~pair_0[49:0], 3'd0}) |
        ({53{ring_6[1]}} & {~pair_0[50:0], 2'd0}) |
        ({53{ring_6[2]}} & {~pair_0[49:0], 3'd0}) |
        ({53{ring_6[5]}} & {~pair_0[50:0], 2'd0});
    wire [52:0] term_6_1_high = ({53{ring_6[11]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_6[1]}} & {pair_1[45:0], 7'd0}) |
        ({53{ring_6[2]}} & {pair_1[45:0], 7'd0}) |
        ({53{ring_6[5]}} & {pair_1[45:0], 7'd0}) |
        ({53{ring_6[7]}} & {pair_1[46:0], 6'd0}) |
        ({53{ring_6[8]}} & {pair_1[45:0], 7'd0});
    wire [52:0] term_6_1_minus = ({53{ring_6[11]}} & {~pair_1[50:0], 2'd0}) |
        ({53{ring_6[1]}} & {~pair_1[49:0], 3'd0}) |
        ({53{ring_6[2]}} & {~pair_1[49:0], 3'd0}) |
        ({53{ring_6[5]}} & {~pair_1[49:0], 3'd0}) |
        ({53{ring_6[7]}} & {~pair_1[50:0], 2'd0}) |
        ({53{ring_6[8]}} & {~pair_1[49:0], 3'd0});
    wire [52:0] term_6_ones = ({53{ring_6[11]}} & 53'd4) |
        ({53{ring_6[0]}} & 53'd8) |
        ({53{ring_6[1]}} & 53'd12) |
        ({53{ring_6[2]}} & 53'd16) |
        ({53{ring_6[5]}} & 53'd12) |
        ({53{ring_6[7]}} & 53'd4) |
        ({53{ring_6[8]}} & 53'd8);
    wire [52:0] base_sum_6 = ring_6[11] ? 53'd0 : sum_6;
    wire [52:0] base_carry_6 = ring_6[11] ? 53'd0 : carry_6;
    wire [105:0] next_6 = compress({53'd0, 53'd0, term_6_ones, term_6_1_minus, term_6_1_high, term_6_0_minus, term_6_0_high, base_carry_6, base_sum_6});

    ciu_clock_gate gate_sum_6 (
        .clk        (clk),
        .enable     (phase[11] | phase[0] | phase[1] | phase[2] | phase[5] | phase[7] | phase[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_sum_6)
    );

    always @(posedge clk_sum_6) begin
        sum_6 <= next_6[52:0];
        carry_6 <= next_6[105:53];
    end
    assign sums = {carry_6, sum_6, carry_5, sum_5, carry_4, sum_4, carry_3, sum_3,
                   carry_2, sum_2, carry_1, sum_1, carry_0, sum_0};

    // Sum the magnitudes M of the restricted coefficients, one power of x,
    // y and r a cycle: X2 in phase 8, X3 in 9, X0 in 10 and X1 in 11. Each
    // magnitude enters as its ones' complement, and the sign bits ride in
    // the free carry bits.
    reg  [29:0] magnitude;
    wire        clk_magnitude;

    wire [80:0] chosen = ({81{phase[8]}} & local_2) | ({81{phase[9]}} & local_3) |
                         ({81{phase[10]}} & local_0) | ({81{phase[11]}} & local_1);
    wire [29:0] term_x = {4'd0, chosen[25:0] ^ {26{chosen[26]}}};
    wire [29:0] term_y = {4'd0, chosen[52:27] ^ {26{chosen[53]}}};
    wire [29:0] term_r = {4'd0, chosen[79:54] ^ {26{chosen[80]}}};
    wire [29:0] base_magnitude = phase[8] ? 30'd0 : magnitude;
    wire [29:0] terms_sum = term_x ^ term_y ^ term_r;
    wire [29:0] terms_carry = {(term_x[28:0] & term_y[28:0]) | (term_r[28:0] & (term_x[28:0] | term_y[28:0])), chosen[26]};
    wire [29:0] partial_sum = terms_sum ^ terms_carry ^ base_magnitude;
    wire [29:0] partial_carry = {(terms_sum[28:0] & terms_carry[28:0]) | (base_magnitude[28:0] & (terms_sum[28:0] | terms_carry[28:0])), chosen[53]};

    // Multiply by K with shifts and adds in phases 1 to 6, its top bit
    // first. The sum starts at 3 2^6, which the five doublings that follow
    // make 3 2^11, so that e is the sum with its 11 low bits dropped.
    reg  [34:0] scaled;
    wire        clk_scaled;

    wire        factor_bit = |(phase[6:1] & {error_factor[0], error_factor[1], error_factor[2],
                                             error_factor[3], error_factor[4], error_factor[5]});
    wire [34:0] base_scaled = phase[1] ? 35'd192 : {scaled[33:0], 1'b0};
    wire [34:0] addend = {5'd0, {30{factor_bit}} & magnitude};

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

    // Share one adder between the two sums, with the last sign bit of M as
    // its carry in
    wire        summing = |phase[11:8];
    wire [34:0] total_left = summing ? {5'd0, partial_sum} : base_scaled;
    wire [34:0] total_right = summing ? {5'd0, partial_carry} : addend;
    wire [52:0] total_wide = prefix_add({17'd0, total_left, 1'b1}, {17'd0, total_right, summing & chosen[80]});
    wire [34:0] total = total_wide[35:1];

    ciu_clock_gate gate_magnitude (
        .clk        (clk),
        .enable     (summing),
        .test_enable(test_enable),
        .gated_clk  (clk_magnitude)
    );

    always @(posedge clk_magnitude) begin
        magnitude <= total[29:0];
    end

    ciu_clock_gate gate_scaled (
        .clk        (clk),
        .enable     (|phase[6:1]),
        .test_enable(test_enable),
        .gated_clk  (clk_scaled)
    );

    always @(posedge clk_scaled) begin
        scaled <= total;
    end

    assign bound = scaled[33:11];

endmodule
