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

    // Add the sum and carry words of G, round it to 36 bits, ties to even,
    // and classify the coefficients from G. A sum above 2^16 rounds to a positive coefficient, and one below
    // -2^16 to a negative one.
    ciu_clock_gate gate_coefficient (
        .clk        (clk),
        .enable     (phase[9]),
        .test_enable(test_enable),
        .gated_clk  (clk_coefficient)
    );

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : coefficient
            wire [52:0] sum = sums[106*k+52:106*k] + sums[106*k+105:106*k+53];
            wire        round = sum[16] & (sum[17] | (|sum[15:0]));
            reg  [35:0] rounded;

            always @(posedge clk_coefficient) begin
                rounded <= sum[52:17] + {35'd0, round};
            end

            assign value[k] = rounded;

            assign positive[k] = ~sum[52] & ((|sum[51:17]) | (sum[16] & (|sum[15:0])));
            assign negative[k] = sum[52] & ~(&sum[51:16]);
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
    wire [39:0] value_i = {{4{candidate_positive_value[35]}}, candidate_positive_value};
    wire [39:0] value_j = {{4{candidate_negative_value[35]}}, candidate_negative_value};
    wire [39:0] span = value_i - value_j;
    wire [39:0] crossing = {37'd0, index_j} * value_i - {37'd0, index_i} * value_j;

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
        denominator <= {span[35:0], 2'b00} + {span[36:0], 1'b0};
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

    // Zero coefficients give k/6 rounded outward
    wire [16:0] zero_floor = zero[0] ? 17'd0 : zero[1] ? 17'd10922 : zero[2] ? 17'd21845 :
                             zero[3] ? 17'd32768 : zero[4] ? 17'd43690 : zero[5] ? 17'd54613 : 17'd65536;
    wire [16:0] zero_ceil = zero[6] ? 17'd65536 : zero[5] ? 17'd54614 : zero[4] ? 17'd43691 :
                            zero[3] ? 17'd32768 : zero[2] ? 17'd21846 : zero[1] ? 17'd10923 : 17'd0;
    wire        any_zero = |zero;

    // Keep the least floor and greatest ceiling of the step, starting in its first result cycle
    wire [16:0] lower_base = phase[9] ? (any_zero ? zero_floor : 17'h1FFFF) : lower_clip;
    wire [16:0] upper_base = phase[9] ? (any_zero ? zero_ceil : 17'd0) : upper_clip;
    wire        found_base = phase[9] ? any_zero : found;

    always @(posedge clk) begin
        lower_clip <= (result_valid && result_floor < lower_base) ? result_floor : lower_base;
        upper_clip <= (result_valid && result_ceil > upper_base) ? result_ceil : upper_base;
        found <= found_base | result_valid;
    end

endmodule
