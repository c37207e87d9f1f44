// Hull candidate divider

module ciu_tile_divider (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [37:0] numerator,
    input  wire [37:0] denominator,
    input  wire [5:0]  scale,
    input  wire [2:0]  lower_index,
    input  wire [2:0]  upper_index,
    output reg         out_valid,
    output reg  [16:0] lower_bound,
    output reg  [16:0] upper_bound
);

    // The quotient is floor(65536 numerator / denominator), taken two bits a
    // stage. For c_i > 0 > c_j the crossing lies strictly inside [0, 1), so
    // the numerator is below the denominator and the quotient below 65536.

    // The margin shifts g_d right by n - E, where 2^n <= c_i - c_j < 2^(n+1).
    // The denominator is 6 (c_i - c_j), so n is three less than the place
    // of its leading one, or two less when the bit below that one is set.
    // The scale is 34 - E.
    wire [5:0]  lead_zeros;
    wire        lead_below;

    ciu_tile_leading #(
        .WIDTH(38)
    ) leading (
        .value(denominator),
        .zeros(lead_zeros),
        .below(lead_below)
    );

    wire [7:0]  shift_signed = {2'd0, scale} + {7'd0, lead_below} - {2'd0, lead_zeros};
    wire [4:0]  shift = shift_signed[7] ? 5'd0 : (shift_signed[6:4] != 3'd0) ? 5'd16 : shift_signed[4:0];

    // Chain eight double steps, and form the margin before the last
    wire        stage_valid [0:8];
    wire [37:0] stage_remainder [0:8];
    wire [37:0] stage_divisor [0:8];
    wire [16:0] stage_quotient [0:8];
    wire [10:0] stage_tag [0:7];

    assign stage_valid[0] = in_valid;
    assign stage_remainder[0] = numerator;
    assign stage_divisor[0] = denominator;
    assign stage_quotient[0] = 17'd0;
    assign stage_tag[0] = {lower_index, upper_index, shift};

    genvar s;
    generate
        for (s = 1; s <= 7; s = s + 1) begin : stage
            ciu_tile_divider_stage #(
                .QUOTIENT_IN(2 * s - 1),
                .TAG        (11)
            ) steps (
                .clk          (clk),
                .test_enable  (test_enable),
                .in_valid     (stage_valid[s-1]),
                .in_remainder (stage_remainder[s-1]),
                .in_divisor   (stage_divisor[s-1]),
                .in_quotient  (stage_quotient[s-1][2*s-2:0]),
                .in_tag       (stage_tag[s-1]),
                .out_valid    (stage_valid[s]),
                .out_remainder(stage_remainder[s]),
                .out_divisor  (stage_divisor[s]),
                .out_quotient (stage_quotient[s][2*s:0]),
                .out_tag      (stage_tag[s])
            );

            assign stage_quotient[s][16:2*s+1] = {(16 - 2 * s){1'b0}};
        end
    endgenerate

    wire [2:0]  late_lower = stage_tag[7][10:8];
    wire [2:0]  late_upper = stage_tag[7][7:5];
    wire [16:0] margin;
    wire [22:0] last_tag;

    ciu_tile_margin late_margin (
        .span  (late_upper - late_lower),
        .shift (stage_tag[7][4:0]),
        .margin(margin)
    );

    ciu_tile_divider_stage #(
        .QUOTIENT_IN(15),
        .TAG        (23)
    ) last_steps (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_valid     (stage_valid[7]),
        .in_remainder (stage_remainder[7]),
        .in_divisor   (stage_divisor[7]),
        .in_quotient  (stage_quotient[7][14:0]),
        .in_tag       ({late_lower, late_upper, margin}),
        .out_valid    (stage_valid[8]),
        .out_remainder(stage_remainder[8]),
        .out_divisor  (stage_divisor[8]),
        .out_quotient (stage_quotient[8]),
        .out_tag      (last_tag)
    );

    // Widen the quotient by the margin, rounding up on a remainder, and
    // hold it within the pair's own span f_min(i,j) to g_max(i,j)
    localparam [135:0] SIXTH_FLOOR = {17'd0, 17'd65536, 17'd54613, 17'd43690,
                                      17'd32768, 17'd21845, 17'd10922, 17'd0};
    localparam [135:0] SIXTH_CEIL = {17'd0, 17'd65536, 17'd54614, 17'd43691,
                                     17'd32768, 17'd21846, 17'd10923, 17'd0};

    wire        clk_last;
    wire [16:0] quotient = stage_quotient[8];
    wire        inexact = |stage_remainder[8];
    wire [16:0] pair_floor = SIXTH_FLOOR[17*last_tag[22:20] +: 17];
    wire [16:0] pair_ceil = SIXTH_CEIL[17*last_tag[19:17] +: 17];
    wire [17:0] widened_lower = {1'b0, quotient} - {1'b0, last_tag[16:0]};
    wire [17:0] widened_upper = {1'b0, quotient} + {1'b0, last_tag[16:0]} + {17'd0, inexact};
    wire        lower_held = widened_lower[17] | (widened_lower[16:0] < pair_floor);
    wire        upper_held = widened_upper > {1'b0, pair_ceil};

    always @(posedge clk) begin
        out_valid <= stage_valid[8];
    end

    ciu_clock_gate gate_last (
        .clk        (clk),
        .enable     (stage_valid[8]),
        .test_enable(test_enable),
        .gated_clk  (clk_last)
    );

    always @(posedge clk_last) begin
        lower_bound <= lower_held ? pair_floor : widened_lower[16:0];
        upper_bound <= upper_held ? pair_ceil : widened_upper[16:0];
    end

endmodule
