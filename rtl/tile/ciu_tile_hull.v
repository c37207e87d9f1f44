// Hull clip stage

module ciu_tile_hull (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire [741:0] sums,
    input  wire [22:0]  bound,
    output reg  [16:0]  lower_clip,
    output reg  [16:0]  upper_clip,
    output reg          found,
    output reg          flat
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

    localparam [135:0] SIXTH_FLOOR = {17'd0, 17'd65536, 17'd54613, 17'd43690,
                                      17'd32768, 17'd21845, 17'd10922, 17'd0};
    localparam [135:0] SIXTH_CEIL = {17'd0, 17'd65536, 17'd54614, 17'd43691,
                                     17'd32768, 17'd21846, 17'd10923, 17'd0};

    reg  [20:0] pending;
    reg  [20:0] first_positive;
    reg  [22:0] error;
    reg         flat_partial;
    reg         candidate_valid;
    reg  [2:0]  candidate_positive;
    reg  [2:0]  candidate_negative;
    reg  [35:0] candidate_positive_value;
    reg  [35:0] candidate_negative_value;
    reg         division_valid;
    reg  [37:0] numerator;
    reg  [37:0] denominator;
    reg  [5:0]  division_scale;
    reg  [2:0]  division_lower;
    reg  [2:0]  division_upper;
    wire        clk_candidate;
    wire        clk_division;
    wire        clk_coefficient;

    wire [35:0] value [0:6];
    wire [6:0]  positive;
    wire [6:0]  negative;
    wire [6:0]  level_now;
    wire [6:0]  signs;

    // Round G to 36 bits, ties to even, from G + 2^16, which one carry-save
    // layer forms from the sum and carry words so that no increment follows
    // the add. rne(G, 17) is floor((G + 2^16) / 2^17) with the last bit
    // cleared on a tie. The pair list splits the coefficients by the sign of
    // G + 2^16 alone: every c_k > e >= 3 falls on one side and every
    // c_k < -e on the other, so the list holds every pair of P and N, and the
    // classes a cycle later keep only those.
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

    // Compare unsigned values by the carry of left + ~right + 1
    function not_below;
        input [39:0] left;
        input [39:0] right;
        reg   [52:0] total;
        begin
            total = prefix_add({12'd0, left, 1'b1}, {12'd0, ~right, 1'b1});
            not_below = total[41];
        end
    endfunction

    localparam [52:0] HALF = 53'h0_0000_0001_0000;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : coefficient
            wire [52:0] sum_word = sums[106*k+52:106*k];
            wire [52:0] carry_word = sums[106*k+105:106*k+53];

            // Fold in the constant
            wire [52:0] up_sum = sum_word ^ carry_word ^ HALF;
            wire [52:0] up_carry = (sum_word & carry_word) | ((sum_word | carry_word) & HALF);

            wire [52:0] up = prefix_add(up_sum, {up_carry[51:0], 1'b0});
            wire        tie = ~(|up[16:0]);
            reg  [35:0] rounded;

            always @(posedge clk_coefficient) begin
                rounded <= {up[52:18], up[17] & ~tie};
            end

            // Take c as level when abs(c) <= e, with abs(c) - 1 taken as the
            // ones' complement of a negative c: the carry of
            // e + ~abs(c) + 1, or of e + ~(abs(c) - 1) for a negative c
            wire        sign = rounded[35];
            wire [52:0] level_total = prefix_add({29'd0, error, 1'b1}, {29'd0, rounded[22:0] ^ {23{~sign}}, ~sign});

            assign level_now[k] = (rounded[35:23] == {13{sign}}) & level_total[24];
            assign signs[k] = sign;

            assign value[k] = rounded;

            assign positive[k] = ~up[52];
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

    // Reload the pairs of the next step in the frame's last issue cycle
    always @(posedge clk) begin
        if (phase[9]) begin
            pending <= opposite;
            first_positive <= first_is_positive;
        end else begin
            pending <= pending & ~lowest;
        end
    end

    always @(posedge clk_coefficient) begin
        error <= bound;
        flat <= flat_partial;
    end

    // Classify the coefficients against e, and take E, the least with
    // 2^E >= e, in the cycle after the rounding. E is kept as the leading
    // zeros of e - 1 in 34 bits, which is 34 - E, and as 32 - E, so that each
    // margin shift takes one subtraction.
    reg  [6:0]  level;
    reg  [5:0]  scale;
    reg  [5:0]  reach;
    reg         found_start;
    wire        clk_class;
    wire [5:0]  error_zeros;

    wire [52:0] error_less = prefix_add({30'd0, error}, {30'd0, {23{1'b1}}});

    ciu_tile_leading #(
        .WIDTH(34)
    ) error_leading (
        .value({11'd0, error_less[22:0]}),
        .zeros(error_zeros),
        .below()
    );

    ciu_clock_gate gate_class (
        .clk        (clk),
        .enable     (phase[10]),
        .test_enable(test_enable),
        .gated_clk  (clk_class)
    );

    always @(posedge clk_class) begin
        level <= level_now;
        scale <= error_zeros;
        reach <= error_zeros - 6'd2;
    end

    // Take the first and last level index, z0 and z1. Only an index below z0
    // can lower lo through a margin, and only one above z1 can raise hi,
    // because f_k > f_z0 for k > z0 and g_k < g_z1 for k < z1. Each such k
    // takes its margin to z0 or z1 alone, which is the nearest level index
    // and gives the extreme bound.
    wire        any_level = |level;
    wire [6:0]  below_first;
    wire [6:0]  above_last;
    wire [6:0]  first_level;
    wire [6:0]  last_level;

    genvar z;
    generate
        for (z = 0; z < 7; z = z + 1) begin : bounds
            assign below_first[z] = any_level & ~(|level[z:0]);
            assign above_last[z] = any_level & ~(|level[6:z]);
            if (z == 0) begin : lowest
                assign first_level[z] = level[z];
                assign last_level[z] = level[z] & ~(|level[6:1]);
            end else if (z == 6) begin : highest
                assign first_level[z] = level[z] & ~(|level[5:0]);
                assign last_level[z] = level[z];
            end else begin : middle
                assign first_level[z] = level[z] & ~(|level[z-1:0]);
                assign last_level[z] = level[z] & ~(|level[6:z+1]);
            end
        end
    endgenerate

    wire [2:0]  first_index = {|first_level[6:4], first_level[2] | first_level[3] | first_level[6],
                               first_level[1] | first_level[3] | first_level[5]};
    wire [2:0]  last_index = {|last_level[6:4], last_level[2] | last_level[3] | last_level[6],
                              last_level[1] | last_level[3] | last_level[5]};
    wire [16:0] first_floor = SIXTH_FLOOR[17*first_index +: 17];
    wire [16:0] last_ceil = SIXTH_CEIL[17*last_index +: 17];

    // Take each coefficient's margin against e in turn, k = 0 to 6, over
    // five stages that start in phases 10, 11, 0 to 4. Stage 1 forms
    // abs(c_k) - e, stage 2 its shift, span and the flat test, stage 3 the
    // margin, stage 4 the bound and stage 5 the least lo and greatest hi.
    reg  [6:0]  select_1;
    reg  [2:0]  first_kept;
    reg  [2:0]  last_kept;
    reg  [33:0] excess;
    reg  [4:0]  excess_shift;
    reg  [2:0]  excess_span;
    reg         excess_lower;
    reg  [16:0] level_margin;
    reg         margin_lower;
    reg  [16:0] level_bound;
    reg  [16:0] lower_start;
    reg  [16:0] upper_start;
    wire        clk_excess;
    wire        clk_excess_shift;
    wire        clk_level_margin;
    wire        clk_level_bound;
    wire        clk_start;

    wire [6:0]  select_2 = {phase[5:0], phase[11]};
    wire [6:0]  select_4 = phase[7:1];
    wire [6:0]  select_5 = phase[8:2];
    wire [2:0]  index_2 = {|select_2[6:4], select_2[2] | select_2[3] | select_2[6], select_2[1] | select_2[3] | select_2[5]};
    wire [2:0]  index_4 = {|select_4[6:4], select_4[2] | select_4[3] | select_4[6], select_4[1] | select_4[3] | select_4[5]};

    // Copy the stage 1 selects a cycle ahead, and the first and last level
    // index once the classes stand, so that the stages start from flip-flops
    always @(posedge clk) begin
        select_1 <= {phase[3:0], phase[11:9]};
    end

    always @(posedge clk_start) begin
        if (phase[11]) begin
            first_kept <= first_index;
            last_kept <= last_index;
        end
    end

    // Stage 1: abs(c_k) - e
    wire [35:0] chosen = ({36{select_1[0]}} & value[0]) | ({36{select_1[1]}} & value[1]) |
                         ({36{select_1[2]}} & value[2]) | ({36{select_1[3]}} & value[3]) |
                         ({36{select_1[4]}} & value[4]) | ({36{select_1[5]}} & value[5]) |
                         ({36{select_1[6]}} & value[6]);
    wire [33:0] chosen_magnitude = chosen[33:0] ^ {34{chosen[35]}};
    wire [33:0] error_inverse = ~{11'd0, error};
    wire [33:0] excess_sum = chosen_magnitude ^ error_inverse ^ {33'd0, chosen[35]};
    wire [33:0] excess_carry = {(chosen_magnitude[32:0] & error_inverse[32:0]) |
                                ({32'd0, chosen[35]} & (chosen_magnitude[32:0] | error_inverse[32:0])), 1'b1};
    wire [52:0] excess_total = prefix_add({19'd0, excess_sum}, {19'd0, excess_carry});

    ciu_clock_gate gate_excess (
        .clk        (clk),
        .enable     (|select_1),
        .test_enable(test_enable),
        .gated_clk  (clk_excess)
    );

    always @(posedge clk_excess) begin
        excess <= excess_total[33:0];
    end

    // Stage 2: the shift n - E, with 2^(n+1) <= abs(c_k) - e < 2^(n+2),
    // held to 0 to 16, the span to z0 or z1, and abs(c_k) <= 2e unless c_k
    // is level
    wire [5:0]  excess_zeros;

    ciu_tile_leading #(
        .WIDTH(34)
    ) excess_leading (
        .value(excess),
        .zeros(excess_zeros),
        .below()
    );

    wire [6:0]  excess_signed = {1'b0, reach} - {1'b0, excess_zeros};
    wire        excess_near = (excess[33:23] == 11'd0) & not_below({17'd0, error}, {17'd0, excess[22:0]});
    wire        flat_term = |(select_2 & level) | excess_near;
    wire        lower_2 = |(select_2 & below_first);

    ciu_clock_gate gate_excess_shift (
        .clk        (clk),
        .enable     (|select_2),
        .test_enable(test_enable),
        .gated_clk  (clk_excess_shift)
    );

    always @(posedge clk_excess_shift) begin
        excess_shift <= excess_signed[6] ? 5'd0 : (excess_signed[5:4] != 2'd0) ? 5'd16 : excess_signed[4:0];
        excess_span <= lower_2 ? first_index - index_2 : index_2 - last_index;
        excess_lower <= lower_2;
        flat_partial <= flat_term & (select_2[0] | flat_partial);
    end

    // Stage 3: the margin
    wire [16:0] margin;

    ciu_tile_margin level_span (
        .span  (excess_span),
        .shift (excess_shift),
        .margin(margin)
    );

    ciu_clock_gate gate_level_margin (
        .clk        (clk),
        .enable     (|phase[6:0]),
        .test_enable(test_enable),
        .gated_clk  (clk_level_margin)
    );

    always @(posedge clk_level_margin) begin
        level_margin <= margin;
        margin_lower <= excess_lower;
    end

    // Stage 4: f_z0 - m held at or above f_k, or g_z1 + m held at or below g_k
    wire [16:0] kept_floor = SIXTH_FLOOR[17*first_kept +: 17];
    wire [16:0] kept_ceil = SIXTH_CEIL[17*last_kept +: 17];
    wire [16:0] own_floor = SIXTH_FLOOR[17*index_4 +: 17];
    wire [16:0] own_ceil = SIXTH_CEIL[17*index_4 +: 17];
    wire [52:0] widened_lower = prefix_add({35'd0, kept_floor, 1'b1}, {35'h7FFFFFFFF, ~level_margin, 1'b1});
    wire [52:0] widened_upper = prefix_add({36'd0, kept_ceil}, {36'd0, level_margin});
    wire        lower_held = widened_lower[18] | ~not_below({23'd0, widened_lower[17:1]}, {23'd0, own_floor});
    wire        upper_held = ~not_below({23'd0, own_ceil}, {22'd0, widened_upper[17:0]});
    wire [16:0] lower_candidate = lower_held ? own_floor : widened_lower[17:1];
    wire [16:0] upper_candidate = upper_held ? own_ceil : widened_upper[16:0];

    ciu_clock_gate gate_level_bound (
        .clk        (clk),
        .enable     (|select_4),
        .test_enable(test_enable),
        .gated_clk  (clk_level_bound)
    );

    always @(posedge clk_level_bound) begin
        level_bound <= margin_lower ? lower_candidate : upper_candidate;
    end

    // Stage 5: start lo at f_z0 and hi at g_z1 in phase 11, then take the
    // least and greatest bound. With no level index, lo starts above any
    // bound and hi at zero, and the pairs alone set them.
    wire        lower_5 = |(select_5 & below_first);
    wire        upper_5 = |(select_5 & above_last);

    ciu_clock_gate gate_start (
        .clk        (clk),
        .enable     (phase[11] | (|select_5)),
        .test_enable(test_enable),
        .gated_clk  (clk_start)
    );

    always @(posedge clk_start) begin
        if (phase[11]) begin
            lower_start <= any_level ? first_floor : 17'h1FFFF;
            upper_start <= any_level ? last_ceil : 17'd0;
        end else begin
            if (lower_5 & ~not_below({23'd0, level_bound}, {23'd0, lower_start})) begin
                lower_start <= level_bound;
            end
            if (upper_5 & ~not_below({23'd0, upper_start}, {23'd0, level_bound})) begin
                upper_start <= level_bound;
            end
        end
    end

    // Take the found flag from the classes and the signs
    wire [6:0]  positive_kept = ~level & ~signs;
    wire [6:0]  negative_kept = ~level & signs;

    always @(posedge clk_start) begin
        if (phase[11]) begin
            found_start <= any_level | ((|positive_kept) & (|negative_kept));
        end
    end

    // Register the pair in issue order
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

    // Divide only pairs of P and N, that is pairs with no level index
    wire        kept = ~(|(level & ((7'd1 << index_i) | (7'd1 << index_j))));
    wire        division_load = candidate_valid & kept;

    always @(posedge clk) begin
        division_valid <= division_load;
    end

    ciu_clock_gate gate_division (
        .clk        (clk),
        .enable     (division_load),
        .test_enable(test_enable),
        .gated_clk  (clk_division)
    );

    always @(posedge clk_division) begin
        numerator <= crossing[37:0];
        denominator <= span_six[37:0];
        division_scale <= scale;
        division_lower <= (index_i < index_j) ? index_i : index_j;
        division_upper <= (index_i < index_j) ? index_j : index_i;
    end

    // Divide one candidate a cycle, and widen it by its margin
    wire        result_valid;
    wire [16:0] result_lower;
    wire [16:0] result_upper;

    ciu_tile_divider divider (
        .clk        (clk),
        .test_enable(test_enable),
        .in_valid   (division_valid),
        .numerator  (numerator),
        .denominator(denominator),
        .scale      (division_scale),
        .lower_index(division_lower),
        .upper_index(division_upper),
        .out_valid  (result_valid),
        .lower_bound(result_lower),
        .upper_bound(result_upper)
    );

    // Keep the least lo and greatest hi of the step, starting in its first result cycle
    wire        below_start = result_lower < lower_start;
    wire        below_clip = result_lower < lower_clip;
    wire        above_start = result_upper > upper_start;
    wire        above_clip = result_upper > upper_clip;
    wire [16:0] lower_base = phase[9] ? lower_start : lower_clip;
    wire [16:0] upper_base = phase[9] ? upper_start : upper_clip;
    wire        lower_take = result_valid & (phase[9] ? below_start : below_clip);
    wire        upper_take = result_valid & (phase[9] ? above_start : above_clip);

    always @(posedge clk) begin
        lower_clip <= lower_take ? result_lower : lower_base;
        upper_clip <= upper_take ? result_upper : upper_base;
        found <= phase[9] ? found_start : found;
    end

endmodule
