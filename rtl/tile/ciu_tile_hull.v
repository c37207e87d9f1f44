// Hull clip stage

module ciu_tile_hull (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire [251:0] coefficients,
    input  wire [6:0]   positive,
    input  wire [6:0]   negative,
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
    reg  [6:0]  zero;
    reg         candidate_valid;
    reg  [2:0]  candidate_first;
    reg  [2:0]  candidate_second;
    reg  [35:0] candidate_first_value;
    reg  [35:0] candidate_second_value;
    reg         division_valid;
    reg  [37:0] numerator;
    reg  [37:0] denominator;
    wire        clk_candidate;
    wire        clk_division;

    wire [35:0] value [0:6];

    assign value[0] = coefficients[35:0];
    assign value[1] = coefficients[71:36];
    assign value[2] = coefficients[107:72];
    assign value[3] = coefficients[143:108];
    assign value[4] = coefficients[179:144];
    assign value[5] = coefficients[215:180];
    assign value[6] = coefficients[251:216];

    // List the pairs of opposite sign
    wire [20:0] opposite;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 6; a = a + 1) begin : first
            for (b = a + 1; b < 7; b = b + 1) begin : second
                assign opposite[a * 6 - a * (a - 1) / 2 + b - a - 1] =
                    (positive[a] & negative[b]) | (negative[a] & positive[b]);
            end
        end
    endgenerate

    // Issue one pair a cycle, lowest number first
    wire [20:0] lowest = pending & (~pending + 21'd1);
    wire [5:0]  first_select = {|(lowest & FIRST_IS_5), |(lowest & FIRST_IS_4), |(lowest & FIRST_IS_3),
                                |(lowest & FIRST_IS_2), |(lowest & FIRST_IS_1), |(lowest & FIRST_IS_0)};
    wire [5:0]  second_select = {|(lowest & SECOND_IS_6), |(lowest & SECOND_IS_5), |(lowest & SECOND_IS_4),
                                 |(lowest & SECOND_IS_3), |(lowest & SECOND_IS_2), |(lowest & SECOND_IS_1)};

    wire [2:0] first_index = {first_select[4] | first_select[5],
                              first_select[2] | first_select[3],
                              first_select[1] | first_select[3] | first_select[5]};
    wire [2:0] second_index = {second_select[3] | second_select[4] | second_select[5],
                               second_select[1] | second_select[2] | second_select[5],
                               second_select[0] | second_select[2] | second_select[4]};

    wire [35:0] first_value = ({36{first_select[0]}} & value[0]) | ({36{first_select[1]}} & value[1]) |
                              ({36{first_select[2]}} & value[2]) | ({36{first_select[3]}} & value[3]) |
                              ({36{first_select[4]}} & value[4]) | ({36{first_select[5]}} & value[5]);
    wire [35:0] second_value = ({36{second_select[0]}} & value[1]) | ({36{second_select[1]}} & value[2]) |
                               ({36{second_select[2]}} & value[3]) | ({36{second_select[3]}} & value[4]) |
                               ({36{second_select[4]}} & value[5]) | ({36{second_select[5]}} & value[6]);

    // Reload the pairs and zeros of the next step in the frame's last issue cycle
    always @(posedge clk) begin
        if (phase[9]) begin
            pending <= opposite;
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
        candidate_first <= first_index;
        candidate_second <= second_index;
        candidate_first_value <= first_value;
        candidate_second_value <= second_value;
    end

    // Form j c_i - i c_j and 6 (c_i - c_j) with c_i > 0 > c_j
    wire        first_positive = ~candidate_first_value[35];
    wire [2:0]  index_i = first_positive ? candidate_first : candidate_second;
    wire [2:0]  index_j = first_positive ? candidate_second : candidate_first;
    wire [39:0] value_i = first_positive ? {{4{candidate_first_value[35]}}, candidate_first_value}
                                         : {{4{candidate_second_value[35]}}, candidate_second_value};
    wire [39:0] value_j = first_positive ? {{4{candidate_second_value[35]}}, candidate_second_value}
                                         : {{4{candidate_first_value[35]}}, candidate_first_value};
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
