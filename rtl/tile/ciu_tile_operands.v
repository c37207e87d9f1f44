// Multiplier operand schedule

module ciu_tile_operands (
    input  wire [11:0] phase,
    input  wire [59:0] power_1,
    input  wire [59:0] power_2,
    input  wire [59:0] power_3,
    input  wire [80:0] shifted_1,
    input  wire [80:0] shifted_2,
    input  wire [80:0] local_0,
    input  wire [80:0] local_1,
    input  wire [80:0] local_2,
    input  wire [80:0] local_3,
    input  wire [24:0] first_lower,
    input  wire [24:0] first_width,
    input  wire [24:0] lower_squared,
    input  wire [24:0] lower_cubed,
    input  wire [24:0] width_squared,
    input  wire [24:0] width_cubed,
    input  wire [24:0] fourth_width,
    input  wire [16:0] lower_clip,
    input  wire [16:0] upper_clip,
    input  wire [19:0] fifth_power3,
    input  wire [24:0] clipped_lower,
    input  wire [26:0] horner_2,
    input  wire [26:0] horner_1,
    output wire [1457:0] sources_a,
    output wire [53:0]   next_select_a,
    output wire [1457:0] sources_b,
    output wire [53:0]   next_select_b
);

    // Widen the shared operands
    wire [26:0] a = {2'd0, first_lower};
    wire [26:0] w = {2'd0, first_width};
    wire [26:0] a2 = {2'd0, lower_squared};
    wire [26:0] a3 = {2'd0, lower_cubed};
    wire [26:0] w2 = {2'd0, width_squared};
    wire [26:0] w3 = {2'd0, width_cubed};
    wire [26:0] w_late = {2'd0, fourth_width};
    wire [26:0] lo = {10'd0, lower_clip};
    wire [26:0] hi = {10'd0, upper_clip};
    wire [26:0] pz3 = {{7{fifth_power3[19]}}, fifth_power3};
    wire [26:0] t = {2'd0, clipped_lower};

    // Decode the source selects of the next cycle. Each multiplier
    // registers its own copy (ciu_tile_multiplier), so that a select
    // flip-flop drives the operand mux of one lane and not of three: with
    // one register for three lanes, the select paths into the partial sums
    // were the tile's worst setup paths (run tile-10).
    wire [7:0] coordinate_a_select = {phase[9], phase[8], phase[7], phase[4], phase[3] | phase[5],
                                      phase[1] | phase[10], phase[0] | phase[2], phase[11]};
    wire [7:0] coordinate_b_select = {phase[10], phase[8] | phase[9], phase[7], phase[5], phase[4],
                                      phase[2] | phase[3], phase[1], phase[11] | phase[0]};
    wire [6:0] single_a_select = {phase[8], phase[7], phase[3] | phase[4] | phase[9] | phase[10],
                                  phase[2], phase[1], phase[0] | phase[5], phase[11]};
    wire [8:0] single_b_select = {phase[10], phase[8], phase[7] | phase[9], phase[5], phase[3],
                                  phase[2], phase[1] | phase[4], phase[0], phase[11]};

    // Lanes 0 to 2 serve x, y and r. Lanes 3 to 5 serve them again for
    // pair products, and carry the parameter powers and decide products
    // in the phases where a coordinate triple does not fit.
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : coordinate
            wire [26:0] p1 = {{7{power_1[20*c+19]}}, power_1[20*c+19:20*c]};
            wire [26:0] p2 = {{7{power_2[20*c+19]}}, power_2[20*c+19:20*c]};
            wire [26:0] p3 = {{7{power_3[20*c+19]}}, power_3[20*c+19:20*c]};
            wire [26:0] q1 = shifted_1[27*c+26:27*c];
            wire [26:0] q2 = shifted_2[27*c+26:27*c];
            wire [26:0] x0 = local_0[27*c+26:27*c];
            wire [26:0] x1 = local_1[27*c+26:27*c];
            wire [26:0] x2 = local_2[27*c+26:27*c];
            wire [26:0] x3 = local_3[27*c+26:27*c];
            wire [26:0] single_0_a;
            wire [26:0] single_0_b;
            wire [26:0] single_3_a;
            wire [26:0] single_3_b;
            wire [26:0] single_9_a;
            wire [26:0] single_9_b;

            // Steps of subdivision and pair products
            assign sources_a[243*c+242:243*c] = {27'd0, x3, x2, q1, q2, p3, x1, p2, p1};
            assign next_select_a[9*c+8:9*c] = {1'b0, coordinate_a_select};
            assign sources_b[243*c+242:243*c] = {27'd0, x2, x3, w, a3, w2, a2, x1, a};
            assign next_select_b[9*c+8:9*c] = {1'b0, coordinate_b_select};

            // Pick the single products of this lane
            if (c == 0) begin : lower_lane
                assign single_0_a = a;
                assign single_0_b = a;
                assign single_3_a = a2;
                assign single_3_b = a;
                assign single_9_a = w_late;
                assign single_9_b = lo;
            end else if (c == 1) begin : width_lane
                assign single_0_a = w;
                assign single_0_b = w;
                assign single_3_a = w2;
                assign single_3_b = w;
                assign single_9_a = w_late;
                assign single_9_b = hi;
            end else begin : depth_lane
                assign single_0_a = pz3;
                assign single_0_b = t;
                assign single_3_a = horner_2;
                assign single_3_b = t;
                assign single_9_a = horner_1;
                assign single_9_b = t;
            end

            assign sources_a[243*c+971:243*c+729] = {27'd0, 27'd0, single_9_a, x2, x0, single_3_a, x1, p3, single_0_a};
            assign next_select_a[9*c+35:9*c+27] = {2'b00, single_a_select};
            assign sources_b[243*c+971:243*c+729] = {x1, single_9_b, x2, w3, x0, single_3_b, x3, a, single_0_b};
            assign next_select_b[9*c+35:9*c+27] = single_b_select;
        end
    endgenerate

endmodule
