// Two restoring division steps

module ciu_tile_divider_stage #(
    parameter QUOTIENT_IN = 3,
    parameter TAG = 11
) (
    input  wire                     clk,
    input  wire                     test_enable,
    input  wire                     in_valid,
    input  wire [37:0]              in_remainder,
    input  wire [37:0]              in_divisor,
    input  wire [QUOTIENT_IN-1:0]   in_quotient,
    input  wire [TAG-1:0]           in_tag,
    output reg                      out_valid,
    output reg  [37:0]              out_remainder,
    output reg  [37:0]              out_divisor,
    output reg  [QUOTIENT_IN+1:0]   out_quotient,
    output reg  [TAG-1:0]           out_tag
);

    wire clk_data;

    // Take two quotient bits at once from three trials in parallel, with
    // 4r - 3d formed as 4r - 4d + d, so that no subtraction waits for another
    wire [40:0] scaled = {1'b0, in_remainder, 2'b00};
    wire [40:0] trial_1 = scaled - {3'd0, in_divisor};
    wire [40:0] trial_2 = scaled - {2'd0, in_divisor, 1'b0};
    wire [40:0] trial_3 = scaled - {1'b0, in_divisor, 2'b00} + {3'd0, in_divisor};
    wire        bit_1 = ~trial_2[40];
    wire        bit_2 = bit_1 ? ~trial_3[40] : ~trial_1[40];
    wire [40:0] next_2 = ~trial_3[40] ? trial_3 :
                         ~trial_2[40] ? trial_2 :
                         ~trial_1[40] ? trial_1 : scaled;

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
        out_tag <= in_tag;
    end

endmodule
