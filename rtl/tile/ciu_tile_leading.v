// Leading zero count

module ciu_tile_leading #(
    parameter WIDTH = 38
) (
    input  wire [WIDTH-1:0] value,
    output wire [5:0]       zeros,
    output wire             below
);

    // Halve a 64-bit window six times, the value at its top. Each window
    // keeps one bit below it, so that the last holds the leading one and the
    // bit that follows it.
    wire [32:0] window_32 = ({33{zeros[5]}} & {value[WIDTH-33:0], {(65 - WIDTH){1'b0}}}) |
                            ({33{~zeros[5]}} & value[WIDTH-1:WIDTH-33]);
    wire [16:0] window_16 = ({17{zeros[4]}} & window_32[16:0]) | ({17{~zeros[4]}} & window_32[32:16]);
    wire [8:0]  window_8 = ({9{zeros[3]}} & window_16[8:0]) | ({9{~zeros[3]}} & window_16[16:8]);
    wire [4:0]  window_4 = ({5{zeros[2]}} & window_8[4:0]) | ({5{~zeros[2]}} & window_8[8:4]);
    wire [2:0]  window_2 = ({3{zeros[1]}} & window_4[2:0]) | ({3{~zeros[1]}} & window_4[4:2]);

    assign zeros[5] = ~(|value[WIDTH-1:WIDTH-32]);
    assign zeros[4] = ~(|window_32[32:17]);
    assign zeros[3] = ~(|window_16[16:9]);
    assign zeros[2] = ~(|window_8[8:5]);
    assign zeros[1] = ~(|window_4[4:3]);
    assign zeros[0] = ~window_2[2];
    assign below = (zeros[0] & window_2[0]) | (~zeros[0] & window_2[1]);

endmodule
