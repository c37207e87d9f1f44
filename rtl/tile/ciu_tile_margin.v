// Hull candidate margin

module ciu_tile_margin (
    input  wire [2:0]  span,
    input  wire [4:0]  shift,
    output wire [16:0] margin
);

    // ceil(65536 d / 6) - 1 for d = 0 to 7, so that the rounded-up quotient
    // is a shift and an increment: ceil(g / 2^n) = floor((g - 1) / 2^n) + 1
    localparam [135:0] REDUCED = {17'd0, 17'd65535, 17'd54613, 17'd43690,
                                  17'd32767, 17'd21845, 17'd10922, 17'd0};

    wire [16:0] reduced = REDUCED[17*span +: 17];

    // Shift by up to 16 places and round up, each carry an AND of the bits
    // below it
    wire [16:0] shifted = reduced >> shift;
    wire [16:0] carry;

    genvar b;
    generate
        for (b = 0; b < 17; b = b + 1) begin : bits
            if (b == 0) begin : first
                assign carry[b] = 1'b1;
            end else begin : above
                assign carry[b] = &shifted[b-1:0];
            end
        end
    endgenerate

    assign margin = shifted ^ carry;

endmodule
