// Shared multiplier

module ciu_tile_multiplier (
    input  wire        clk,
    input  wire [26:0] operand_a,
    input  wire [26:0] operand_b,
    output reg  [53:0] product
);

    reg [40:0] low_part;
    reg [39:0] high_part;

    wire signed [40:0] low_product = $signed(operand_a) * $signed({1'b0, operand_b[13:0]});
    wire signed [39:0] high_product = $signed(operand_a) * $signed(operand_b[26:14]);

    // Form the two half products
    always @(posedge clk) begin
        low_part <= low_product;
        high_part <= high_product;
    end

    // Add the halves
    always @(posedge clk) begin
        product <= {{13{low_part[40]}}, low_part} + {high_part, 14'd0};
    end

endmodule
