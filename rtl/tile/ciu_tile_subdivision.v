// Subdivision stage

module ciu_tile_subdivision (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [11:0]  phase,
    input  wire         start,
    input  wire [312:0] head_item,
    input  wire [53:0]  product_0,
    input  wire [53:0]  product_1,
    input  wire [53:0]  product_2,
    input  wire [53:0]  product_3,
    input  wire [53:0]  product_4,
    input  wire [53:0]  product_5,
    output reg  [24:0]  lower_squared,
    output reg  [24:0]  lower_cubed,
    output reg  [24:0]  width_squared,
    output reg  [24:0]  width_cubed,
    output wire [59:0]  power_1,
    output wire [59:0]  power_2,
    output wire [59:0]  power_3,
    output wire [80:0]  shifted_1,
    output wire [80:0]  shifted_2,
    output wire [80:0]  local_0,
    output wire [80:0]  local_1,
    output wire [80:0]  local_2,
    output wire [80:0]  local_3,
    output reg  [5:0]   error_factor
);

    wire clk_powers_2;
    wire clk_powers_3;

    // Square and cube the interval end and width
    ciu_clock_gate gate_powers_2 (
        .clk        (clk),
        .enable     (phase[2]),
        .test_enable(test_enable),
        .gated_clk  (clk_powers_2)
    );

    ciu_clock_gate gate_powers_3 (
        .clk        (clk),
        .enable     (phase[5]),
        .test_enable(test_enable),
        .gated_clk  (clk_powers_3)
    );

    wire round_3 = product_3[23] & (product_3[24] | (|product_3[22:0]));
    wire round_4 = product_4[23] & (product_4[24] | (|product_4[22:0]));

    always @(posedge clk_powers_2) begin
        lower_squared <= product_3[48:24] + {24'd0, round_3};
        width_squared <= product_4[48:24] + {24'd0, round_4};
    end

    always @(posedge clk_powers_3) begin
        lower_cubed <= product_3[48:24] + {24'd0, round_3};
        width_cubed <= product_4[48:24] + {24'd0, round_4};
    end

    // One lane for each of x, y and r
    wire [53:0] lane_product [0:2];
    wire [53:0] single_product [0:2];

    assign lane_product[0] = product_0;
    assign lane_product[1] = product_1;
    assign lane_product[2] = product_2;
    assign single_product[0] = product_3;
    assign single_product[1] = product_4;
    assign single_product[2] = product_5;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : coordinate
            wire [19:0] value_0;
            wire [19:0] value_1;
            wire [19:0] value_2;
            wire [19:0] value_3;

            reg  [19:0] power_0_q;
            reg  [19:0] power_1_q;
            reg  [19:0] power_2_q;
            reg  [19:0] power_3_q;
            reg  [40:0] taylor_0;
            reg  [43:0] taylor_1;
            reg  [43:0] taylor_2;
            reg  [26:0] shifted_1_q;
            reg  [26:0] local_0_q;
            reg  [26:0] local_1_q;
            reg  [26:0] local_2_q;
            reg  [26:0] local_3_q;

            wire clk_power;
            wire clk_taylor_0;
            wire clk_taylor_1;
            wire clk_taylor_2;
            wire clk_late;
            wire clk_local_3;
            wire clk_local_0;
            wire clk_local_1;

            // Take the normalized control values, r unsigned
            if (c == 2) begin : radius
                assign value_0 = {5'd0, head_item[62:48]};
                assign value_1 = {5'd0, head_item[125:111]};
                assign value_2 = {5'd0, head_item[188:174]};
                assign value_3 = {5'd0, head_item[251:237]};
            end else begin : position
                assign value_0 = {{4{head_item[16*c+15]}}, head_item[16*c+15:16*c]};
                assign value_1 = {{4{head_item[16*c+78]}}, head_item[16*c+78:16*c+63]};
                assign value_2 = {{4{head_item[16*c+141]}}, head_item[16*c+141:16*c+126]};
                assign value_3 = {{4{head_item[16*c+204]}}, head_item[16*c+204:16*c+189]};
            end

            // Form the power basis at the start, each as one sum of shifted values
            wire [19:0] value_0_twice = {value_0[18:0], 1'b0};
            wire [19:0] value_1_twice = {value_1[18:0], 1'b0};
            wire [19:0] value_1_four = {value_1[17:0], 2'b00};
            wire [19:0] value_2_twice = {value_2[18:0], 1'b0};

            ciu_clock_gate gate_power (
                .clk        (clk),
                .enable     (start),
                .test_enable(test_enable),
                .gated_clk  (clk_power)
            );

            always @(posedge clk_power) begin
                power_0_q <= value_0;
                power_1_q <= value_1 + value_1_twice - value_0 - value_0_twice;
                power_2_q <= value_0 + value_0_twice + value_2 + value_2_twice - value_1_four - value_1_twice;
                power_3_q <= value_3 - value_0 + value_1 + value_1_twice - value_2 - value_2_twice;
            end

            // Shift the Taylor sums in from the products
            wire [53:0] product = lane_product[c];
            wire [43:0] product_doubled = {product[42:0], 1'b0};
            wire [43:0] product_tripled = product[43:0] + {product[42:0], 1'b0};
            wire [43:0] single_tripled = single_product[c][43:0] + {single_product[c][42:0], 1'b0};

            ciu_clock_gate gate_taylor_0 (
                .clk        (clk),
                .enable     (phase[2] | phase[5] | phase[8]),
                .test_enable(test_enable),
                .gated_clk  (clk_taylor_0)
            );

            always @(posedge clk_taylor_0) begin
                if (phase[2]) begin
                    taylor_0 <= {power_0_q[16:0], 24'd0} + product[40:0];
                end else begin
                    taylor_0 <= taylor_0 + product[40:0];
                end
            end

            ciu_clock_gate gate_taylor_1 (
                .clk        (clk),
                .enable     (phase[3] | phase[6]),
                .test_enable(test_enable),
                .gated_clk  (clk_taylor_1)
            );

            always @(posedge clk_taylor_1) begin
                if (phase[3]) begin
                    taylor_1 <= {power_1_q, 24'd0} + product_doubled;
                end else begin
                    taylor_1 <= taylor_1 + product_tripled;
                end
            end

            ciu_clock_gate gate_taylor_2 (
                .clk        (clk),
                .enable     (phase[3] | phase[4]),
                .test_enable(test_enable),
                .gated_clk  (clk_taylor_2)
            );

            wire round_taylor_2 = taylor_2[16] & (taylor_2[17] | (|taylor_2[15:0]));

            // Reuse the sum register for q2 once it is rounded
            always @(posedge clk_taylor_2) begin
                if (phase[3]) begin
                    taylor_2 <= {power_2_q, 24'd0} + single_tripled;
                end else begin
                    taylor_2 <= {17'd0, taylor_2[43:17] + {26'd0, round_taylor_2}};
                end
            end

            // Round q1 and X2 together
            wire round_taylor_1 = taylor_1[16] & (taylor_1[17] | (|taylor_1[15:0]));
            wire round_shifted_24 = product[23] & (product[24] | (|product[22:0]));

            ciu_clock_gate gate_late (
                .clk        (clk),
                .enable     (phase[7]),
                .test_enable(test_enable),
                .gated_clk  (clk_late)
            );

            always @(posedge clk_late) begin
                shifted_1_q <= taylor_1[43:17] + {26'd0, round_taylor_1};
                local_2_q <= product[50:24] + {26'd0, round_shifted_24};
            end

            // Round X3, X0 and X1
            wire [53:0] cube_product = single_product[c];
            wire round_cube = cube_product[16] & (cube_product[17] | (|cube_product[15:0]));
            wire round_taylor_0 = taylor_0[16] & (taylor_0[17] | (|taylor_0[15:0]));

            ciu_clock_gate gate_local_3 (
                .clk        (clk),
                .enable     (phase[8]),
                .test_enable(test_enable),
                .gated_clk  (clk_local_3)
            );

            ciu_clock_gate gate_local_0 (
                .clk        (clk),
                .enable     (phase[9]),
                .test_enable(test_enable),
                .gated_clk  (clk_local_0)
            );

            ciu_clock_gate gate_local_1 (
                .clk        (clk),
                .enable     (phase[10]),
                .test_enable(test_enable),
                .gated_clk  (clk_local_1)
            );

            always @(posedge clk_local_3) begin
                local_3_q <= cube_product[43:17] + {26'd0, round_cube};
            end

            always @(posedge clk_local_0) begin
                local_0_q <= {{3{taylor_0[40]}}, taylor_0[40:17]} + {26'd0, round_taylor_0};
            end

            always @(posedge clk_local_1) begin
                local_1_q <= product[50:24] + {26'd0, round_shifted_24};
            end

            assign power_1[20*c+19:20*c] = power_1_q;
            assign power_2[20*c+19:20*c] = power_2_q;
            assign power_3[20*c+19:20*c] = power_3_q;
            assign shifted_1[27*c+26:27*c] = shifted_1_q;
            assign shifted_2[27*c+26:27*c] = taylor_2[26:0];
            assign local_0[27*c+26:27*c] = local_0_q;
            assign local_1[27*c+26:27*c] = local_1_q;
            assign local_2[27*c+26:27*c] = local_2_q;
            assign local_3[27*c+26:27*c] = local_3_q;
        end
    endgenerate

    // Add with a prefix carry tree
    function [52:0] prefix_add;
        input [52:0] left;
        input [52:0] right;
        reg   [52:0] carry_generate;
        reg   [52:0] carry_propagate;
        integer      level;
        integer      position;
        begin
            carry_generate = left & right;
            carry_propagate = left ^ right;
            for (level = 0; level < 6; level = level + 1) begin
                for (position = 0; position < 53; position = position + 1) begin
                    if ((position >> level) % 2 == 1) begin
                        carry_generate[position] = carry_generate[position] |
                            (carry_propagate[position] & carry_generate[((position >> level) << level) - 1]);
                        carry_propagate[position] = carry_propagate[position] &
                            carry_propagate[((position >> level) << level) - 1];
                    end
                end
            end
            prefix_add = left ^ right ^ {carry_generate[51:0], 1'b0};
        end
    endfunction

    // Take the largest magnitude of p2 over x, y and r in phases 6 to 8, and
    // of p3 in phases 9 to 11, one value a cycle
    reg  [18:0] largest;
    reg  [18:0] largest_2;
    wire        clk_largest;
    wire        clk_largest_2;
    wire        clk_factor;

    wire [19:0] chosen = ({20{phase[6]}} & power_2[19:0]) | ({20{phase[7]}} & power_2[39:20]) |
                         ({20{phase[8]}} & power_2[59:40]) | ({20{phase[9]}} & power_3[19:0]) |
                         ({20{phase[10]}} & power_3[39:20]) | ({20{phase[11]}} & power_3[59:40]);
    wire        first = phase[6] | phase[9];

    // Compare and store abs(p) as its ones' complement plus the sign, each
    // through a prefix carry tree, since the mapped adders rippled
    wire [18:0] flipped = chosen[18:0] ^ {19{chosen[19]}};
    wire [52:0] magnitude_wide = prefix_add({33'd0, flipped, 1'b1}, {33'd0, 19'd0, chosen[19]});
    wire [52:0] larger_wide = prefix_add({33'd0, flipped, 1'b1}, {33'd0, ~largest, chosen[19]});
    wire [18:0] magnitude = magnitude_wide[19:1];
    wire        larger = larger_wide[20];

    ciu_clock_gate gate_largest (
        .clk        (clk),
        .enable     (|phase[11:6]),
        .test_enable(test_enable),
        .gated_clk  (clk_largest)
    );

    always @(posedge clk_largest) begin
        if (first | larger) begin
            largest <= magnitude;
        end
    end

    ciu_clock_gate gate_largest_2 (
        .clk        (clk),
        .enable     (phase[9]),
        .test_enable(test_enable),
        .gated_clk  (clk_largest_2)
    );

    always @(posedge clk_largest_2) begin
        largest_2 <= largest;
    end

    // Form K = 6 + ceil((P2 + 5 P3) / 2^16) in the next frame's phase 0
    wire [20:0] weighted = {2'd0, largest_2} + {largest, 2'b00} + {2'd0, largest};
    wire [4:0]  weighted_ceil = weighted[20:16] + {4'd0, |weighted[15:0]};

    ciu_clock_gate gate_factor (
        .clk        (clk),
        .enable     (phase[0]),
        .test_enable(test_enable),
        .gated_clk  (clk_factor)
    );

    always @(posedge clk_factor) begin
        error_factor <= {1'b0, weighted_ceil} + 6'd6;
    end

endmodule
