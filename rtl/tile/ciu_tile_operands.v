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
    output wire [161:0] operand_a,
    output wire [161:0] operand_b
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
            assign operand_a[27*c+26:27*c] = ({27{phase[0]}} & p1) | ({27{phase[1]}} & p2) |
                                             ({27{phase[2]}} & x1) | ({27{phase[3]}} & p2) |
                                             ({27{phase[4]}} & p3) | ({27{phase[5]}} & q2) |
                                             ({27{phase[6]}} & p3) | ({27{phase[8]}} & q1) |
                                             ({27{phase[9]}} & x2) | ({27{phase[10]}} & x3) |
                                             ({27{phase[11]}} & x1);
            assign operand_b[27*c+26:27*c] = ({27{phase[0]}} & a) | ({27{phase[1]}} & a) |
                                             ({27{phase[2]}} & x1) | ({27{phase[3]}} & a2) |
                                             ({27{phase[4]}} & a2) | ({27{phase[5]}} & w2) |
                                             ({27{phase[6]}} & a3) | ({27{phase[8]}} & w) |
                                             ({27{phase[9]}} & x3) | ({27{phase[10]}} & x3) |
                                             ({27{phase[11]}} & x2);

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

            assign operand_a[27*c+107:27*c+81] = ({27{phase[0]}} & single_0_a) | ({27{phase[1]}} & p3) |
                                                 ({27{phase[2]}} & x1) | ({27{phase[3]}} & single_3_a) |
                                                 ({27{phase[4]}} & x0) | ({27{phase[5]}} & x0) |
                                                 ({27{phase[6]}} & p3) | ({27{phase[8]}} & x2) |
                                                 ({27{phase[9]}} & single_9_a) | ({27{phase[10]}} & x0) |
                                                 ({27{phase[11]}} & x0);
            assign operand_b[27*c+107:27*c+81] = ({27{phase[0]}} & single_0_b) | ({27{phase[1]}} & a) |
                                                 ({27{phase[2]}} & x3) | ({27{phase[3]}} & single_3_b) |
                                                 ({27{phase[4]}} & x0) | ({27{phase[5]}} & x3) |
                                                 ({27{phase[6]}} & w3) | ({27{phase[8]}} & x2) |
                                                 ({27{phase[9]}} & single_9_b) | ({27{phase[10]}} & x2) |
                                                 ({27{phase[11]}} & x1);
        end
    endgenerate

endmodule
