// Hull candidate divider

module ciu_tile_divider (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [37:0] numerator,
    input  wire [37:0] denominator,
    output reg         out_valid,
    output reg  [16:0] quotient_floor,
    output reg  [16:0] quotient_ceil
);

    // The quotient is floor(65536 numerator / denominator) in 17 steps. The
    // numerator never exceeds the denominator, so the first step is a compare.
    reg         first_valid;
    reg  [37:0] first_remainder;
    reg  [37:0] first_divisor;
    reg  [1:0]  first_quotient;
    wire        clk_first;

    wire        whole = numerator == denominator;
    wire [38:0] trial = whole ? 39'd0 : {numerator, 1'b0};
    wire        first_bit = trial >= {1'b0, denominator};
    wire [38:0] first_next = first_bit ? trial - {1'b0, denominator} : trial;

    always @(posedge clk) begin
        first_valid <= in_valid;
    end

    ciu_clock_gate gate_first (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(test_enable),
        .gated_clk  (clk_first)
    );

    always @(posedge clk_first) begin
        first_remainder <= first_next[37:0];
        first_divisor <= denominator;
        first_quotient <= {whole, first_bit};
    end

    // Chain seven double steps
    wire        stage_valid [1:8];
    wire [37:0] stage_remainder [1:8];
    wire [37:0] stage_divisor [1:8];
    wire [16:0] stage_quotient [1:8];

    assign stage_valid[1] = first_valid;
    assign stage_remainder[1] = first_remainder;
    assign stage_divisor[1] = first_divisor;
    assign stage_quotient[1] = {15'd0, first_quotient};

    genvar s;
    generate
        for (s = 2; s <= 8; s = s + 1) begin : stage
            ciu_tile_divider_stage #(
                .QUOTIENT_IN(2 * s - 2)
            ) steps (
                .clk          (clk),
                .test_enable  (test_enable),
                .in_valid     (stage_valid[s-1]),
                .in_remainder (stage_remainder[s-1]),
                .in_divisor   (stage_divisor[s-1]),
                .in_quotient  (stage_quotient[s-1][2*s-3:0]),
                .out_valid    (stage_valid[s]),
                .out_remainder(stage_remainder[s]),
                .out_divisor  (stage_divisor[s]),
                .out_quotient (stage_quotient[s][2*s-1:0])
            );

            assign stage_quotient[s][16:2*s] = {(17 - 2 * s){1'b0}};
        end
    endgenerate

    // Take the last step and round up on a remainder
    wire        clk_last;
    wire [38:0] last_trial = {stage_remainder[8], 1'b0};
    wire [38:0] last_divisor = {1'b0, stage_divisor[8]};
    wire        last_bit = last_trial >= last_divisor;
    wire        inexact = last_bit ? last_trial != last_divisor : last_trial != 39'd0;
    wire [16:0] last_floor = {stage_quotient[8][15:0], last_bit};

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
        quotient_floor <= last_floor;
        quotient_ceil <= last_floor + {16'd0, inexact};
    end

endmodule
