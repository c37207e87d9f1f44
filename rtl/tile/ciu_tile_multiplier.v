// Shared multiplier

module ciu_tile_multiplier (
    input  wire         clk,
    input  wire [242:0] sources_a,
    input  wire [8:0]   next_select_a,
    input  wire [242:0] sources_b,
    input  wire [8:0]   next_select_b,
    output reg  [53:0]  product
);

    reg [53:0] partial_sum;
    reg [53:0] partial_carry;

    function [53:0] carry_save_sum;
        input [53:0] first;
        input [53:0] second;
        input [53:0] third;
        begin
            carry_save_sum = first ^ second ^ third;
        end
    endfunction

    function [53:0] carry_save_carry;
        input [53:0] first;
        input [53:0] second;
        input [53:0] third;
        begin
            carry_save_carry = {(first[52:0] & second[52:0]) | (first[52:0] & third[52:0]) | (second[52:0] & third[52:0]), 1'b0};
        end
    endfunction

    // Register the source selects of this lane one cycle ahead, so that
    // the operand mux sees a flip-flop in place of the decoded frame phase.
    // The selects are not reset, because no step is in flight in the first
    // frame.
    reg [8:0] select_a;
    reg [8:0] select_b;

    always @(posedge clk) begin
        select_a <= next_select_a;
        select_b <= next_select_b;
    end

    // Select the operands. The mux sits here and not with the schedule, so
    // that synthesis sees each path from the source registers to the
    // partial sums whole.
    wire [26:0] chosen_a [0:9];
    wire [26:0] chosen_b [0:9];

    assign chosen_a[0] = 27'd0;
    assign chosen_b[0] = 27'd0;

    genvar s;
    generate
        for (s = 0; s < 9; s = s + 1) begin : source
            assign chosen_a[s+1] = chosen_a[s] | ({27{select_a[s]}} & sources_a[27*s+26:27*s]);
            assign chosen_b[s+1] = chosen_b[s] | ({27{select_b[s]}} & sources_b[27*s+26:27*s]);
        end
    endgenerate

    wire [26:0] operand_a = chosen_a[9];
    wire [26:0] operand_b = chosen_b[9];

    // Recode operand b in radix 4, with b[-1] = 0 and b[27] = b[26]
    wire [28:0] b_extended = {operand_b[26], operand_b, 1'b0};
    wire [27:0] a_once = {operand_a[26], operand_a};
    wire [27:0] a_twice = {operand_a, 1'b0};
    wire [53:0] row [0:14];
    wire [13:0] negate;

    genvar j;
    generate
        for (j = 0; j < 14; j = j + 1) begin : digit
            wire high = b_extended[2*j+2];
            wire middle = b_extended[2*j+1];
            wire low = b_extended[2*j];
            wire once = middle ^ low;
            wire twice = (high & ~middle & ~low) | (~high & middle & low);
            wire [27:0] chosen = ({28{once}} & a_once) | ({28{twice}} & a_twice);
            wire [27:0] term = chosen ^ {28{high}};

            assign negate[j] = high;

            // Sign-extend by the inverted sign and a constant one above each row.
            // The negate bit of row j - 1 sits in the two free bits below row j.
            if (j == 0) begin : first_row
                assign row[0] = {24'd0, ~term[27], term[27], term[27], term[26:0]};
            end else if (j < 13) begin : middle_row
                assign row[j] = {{(25 - 2 * j){1'b0}}, 1'b1, ~term[27], term[26:0], 1'b0, negate[j-1], {(2 * j - 2){1'b0}}};
            end else begin : last_row
                assign row[13] = {~term[27], term[26:0], 1'b0, negate[12], 24'd0};
            end
        end
    endgenerate

    assign row[14] = {27'd0, negate[13], 26'd0};

    // Reduce the 15 rows to two in six carry-save levels
    wire [53:0] level_1 [0:9];
    wire [53:0] level_2 [0:6];
    wire [53:0] level_3 [0:4];
    wire [53:0] level_4 [0:3];
    wire [53:0] level_5 [0:2];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : compress_1
            assign level_1[2*g] = carry_save_sum(row[3*g], row[3*g+1], row[3*g+2]);
            assign level_1[2*g+1] = carry_save_carry(row[3*g], row[3*g+1], row[3*g+2]);
        end

        for (g = 0; g < 3; g = g + 1) begin : compress_2
            assign level_2[2*g] = carry_save_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
            assign level_2[2*g+1] = carry_save_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
        end

        for (g = 0; g < 2; g = g + 1) begin : compress_3
            assign level_3[2*g] = carry_save_sum(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
            assign level_3[2*g+1] = carry_save_carry(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
        end
    endgenerate

    assign level_2[6] = level_1[9];
    assign level_3[4] = level_2[6];
    assign level_4[0] = carry_save_sum(level_3[0], level_3[1], level_3[2]);
    assign level_4[1] = carry_save_carry(level_3[0], level_3[1], level_3[2]);
    assign level_4[2] = level_3[3];
    assign level_4[3] = level_3[4];
    assign level_5[0] = carry_save_sum(level_4[0], level_4[1], level_4[2]);
    assign level_5[1] = carry_save_carry(level_4[0], level_4[1], level_4[2]);
    assign level_5[2] = level_4[3];

    // Register the product in carry-save form
    always @(posedge clk) begin
        partial_sum <= carry_save_sum(level_5[0], level_5[1], level_5[2]);
        partial_carry <= carry_save_carry(level_5[0], level_5[1], level_5[2]);
    end

    // Add the two rows
    always @(posedge clk) begin
        product <= partial_sum + partial_carry;
    end

endmodule
