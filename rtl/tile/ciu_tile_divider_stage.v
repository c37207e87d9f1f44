// Two restoring division steps

module ciu_tile_divider_stage #(
    parameter QUOTIENT_IN = 2
) (
    input  wire                     clk,
    input  wire                     test_enable,
    input  wire                     in_valid,
    input  wire [37:0]              in_remainder,
    input  wire [37:0]              in_divisor,
    input  wire [QUOTIENT_IN-1:0]   in_quotient,
    output reg                      out_valid,
    output reg  [37:0]              out_remainder,
    output reg  [37:0]              out_divisor,
    output reg  [QUOTIENT_IN+1:0]   out_quotient
);

    wire clk_data;

    // Subtract the divisor where the doubled remainder reaches it
    wire [38:0] trial_1 = {in_remainder, 1'b0};
    wire        bit_1 = trial_1 >= {1'b0, in_divisor};
    wire [38:0] next_1 = bit_1 ? trial_1 - {1'b0, in_divisor} : trial_1;
    wire [38:0] trial_2 = {next_1[37:0], 1'b0};
    wire        bit_2 = trial_2 >= {1'b0, in_divisor};
    wire [38:0] next_2 = bit_2 ? trial_2 - {1'b0, in_divisor} : trial_2;

    always @(posedge clk) begin
        out_valid <= in_valid;
    end

    ciu_clock_gate gate_data (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(test_enable),
        .gated_clk  (clk_data)
    );

    always @(posedge clk_data) begin
        out_remainder <= next_2[37:0];
        out_divisor <= in_divisor;
        out_quotient <= {in_quotient, bit_1, bit_2};
    end

endmodule
