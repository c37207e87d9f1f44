// Step fields in flight

module ciu_tile_record (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         frame_end,
    input  wire         start,
    input  wire [312:0] head_item,
    output reg  [24:0]  first_lower,
    output reg  [24:0]  first_width,
    output reg  [24:0]  fourth_lower,
    output reg  [24:0]  fourth_width,
    output reg  [24:0]  fifth_width,
    output reg  [4:0]   fifth_tolerance,
    output reg  [5:0]   fifth_slot,
    output reg  [19:0]  fifth_power0,
    output reg  [19:0]  fifth_power1,
    output reg  [19:0]  fifth_power2,
    output reg  [19:0]  fifth_power3,
    output reg          fifth_valid
);

    // Frame k holds a step from cycle 12k to 12k + 11 after its start
    reg [3:0]  frame_valid;
    reg [4:0]  first_tolerance;
    reg [5:0]  first_slot;
    reg [63:0] first_z;
    reg [24:0] second_lower;
    reg [24:0] second_width;
    reg [4:0]  second_tolerance;
    reg [5:0]  second_slot;
    reg [63:0] second_z;
    reg [24:0] third_lower;
    reg [24:0] third_width;
    reg [4:0]  third_tolerance;
    reg [5:0]  third_slot;
    reg [63:0] third_z;
    reg [4:0]  fourth_tolerance;
    reg [5:0]  fourth_slot;
    reg [63:0] fourth_z;

    wire clk_first;
    wire clk_second;
    wire clk_third;
    wire clk_fourth;
    wire clk_fifth;

    // Unpack the buffer entry
    wire [24:0] item_lower = head_item[276:252];
    wire [24:0] item_upper = head_item[301:277];
    wire [63:0] item_z = {head_item[236:221], head_item[173:158], head_item[110:95], head_item[47:32]};

    // Shift the valid bits once a frame
    always @(posedge clk) begin
        if (!reset_n) begin
            frame_valid <= 4'd0;
            fifth_valid <= 1'b0;
        end else if (frame_end) begin
            frame_valid <= {frame_valid[2:0], start};
            fifth_valid <= frame_valid[3];
        end
    end

    // Load the first frame from the buffer
    ciu_clock_gate gate_first (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_enable),
        .gated_clk  (clk_first)
    );

    always @(posedge clk_first) begin
        first_lower <= item_lower;
        first_width <= item_upper - item_lower;
        first_tolerance <= head_item[306:302];
        first_slot <= head_item[312:307];
        first_z <= item_z;
    end

    // Pass the fields on at each frame end
    ciu_clock_gate gate_second (
        .clk        (clk),
        .enable     (frame_end & frame_valid[0]),
        .test_enable(test_enable),
        .gated_clk  (clk_second)
    );

    always @(posedge clk_second) begin
        second_lower <= first_lower;
        second_width <= first_width;
        second_tolerance <= first_tolerance;
        second_slot <= first_slot;
        second_z <= first_z;
    end

    ciu_clock_gate gate_third (
        .clk        (clk),
        .enable     (frame_end & frame_valid[1]),
        .test_enable(test_enable),
        .gated_clk  (clk_third)
    );

    always @(posedge clk_third) begin
        third_lower <= second_lower;
        third_width <= second_width;
        third_tolerance <= second_tolerance;
        third_slot <= second_slot;
        third_z <= second_z;
    end

    ciu_clock_gate gate_fourth (
        .clk        (clk),
        .enable     (frame_end & frame_valid[2]),
        .test_enable(test_enable),
        .gated_clk  (clk_fourth)
    );

    always @(posedge clk_fourth) begin
        fourth_lower <= third_lower;
        fourth_width <= third_width;
        fourth_tolerance <= third_tolerance;
        fourth_slot <= third_slot;
        fourth_z <= third_z;
    end

    // Form the power basis of z for the depth
    wire [19:0] z0 = {{4{fourth_z[15]}}, fourth_z[15:0]};
    wire [19:0] z1 = {{4{fourth_z[31]}}, fourth_z[31:16]};
    wire [19:0] z2 = {{4{fourth_z[47]}}, fourth_z[47:32]};
    wire [19:0] z3 = {{4{fourth_z[63]}}, fourth_z[63:48]};

    ciu_clock_gate gate_fifth (
        .clk        (clk),
        .enable     (frame_end & frame_valid[3]),
        .test_enable(test_enable),
        .gated_clk  (clk_fifth)
    );

    always @(posedge clk_fifth) begin
        fifth_width <= fourth_width;
        fifth_tolerance <= fourth_tolerance;
        fifth_slot <= fourth_slot;
        fifth_power0 <= z0;
        fifth_power1 <= (z1 - z0) + (z1 - z0) + (z1 - z0);
        fifth_power2 <= (z0 - z1 - z1 + z2) + (z0 - z1 - z1 + z2) + (z0 - z1 - z1 + z2);
        fifth_power3 <= z3 - z0 + (z1 - z2) + (z1 - z2) + (z1 - z2);
    end

endmodule
