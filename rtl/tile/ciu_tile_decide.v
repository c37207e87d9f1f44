// Decide stage

module ciu_tile_decide (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire [11:0] phase,
    input  wire        found,
    input  wire        flat,
    input  wire [24:0] fourth_lower,
    input  wire [24:0] fifth_width,
    input  wire [4:0]  fifth_tolerance,
    input  wire [5:0]  fifth_slot,
    input  wire [19:0] fifth_power0,
    input  wire [19:0] fifth_power1,
    input  wire [19:0] fifth_power2,
    input  wire        fifth_valid,
    input  wire [53:0] product_3,
    input  wire [53:0] product_4,
    input  wire [53:0] product_5,
    input  wire        holding_taken,
    output reg  [24:0] clipped_lower,
    output reg  [26:0] horner_2,
    output reg  [26:0] horner_1,
    output reg         holding_valid,
    output reg  [82:0] holding_item
);

    reg        found_kept;
    reg        flat_kept;
    reg [24:0] clipped_upper;
    reg [24:0] middle;
    reg [1:0]  kind;
    wire       clk_found;
    wire       clk_clip;
    wire       clk_kind;
    wire       clk_horner_2;
    wire       clk_horner_1;
    wire       clk_holding;

    // Keep the hull outcome past its single valid cycle
    ciu_clock_gate gate_found (
        .clk        (clk),
        .enable     (phase[9]),
        .test_enable(test_enable),
        .gated_clk  (clk_found)
    );

    always @(posedge clk_found) begin
        found_kept <= found;
        flat_kept <= flat;
    end

    // Map the clip back to the interval
    wire inexact_upper = |product_4[15:0];

    ciu_clock_gate gate_clip (
        .clk        (clk),
        .enable     (phase[11]),
        .test_enable(test_enable),
        .gated_clk  (clk_clip)
    );

    always @(posedge clk_clip) begin
        clipped_lower <= fourth_lower + product_3[40:16];
        clipped_upper <= fourth_lower + product_4[40:16] + {24'd0, inexact_upper};
    end

    // Apply the rules in order: drop, hit where D is flat or the clip is
    // narrow, split, continue
    wire [24:0] clipped_width = clipped_upper - clipped_lower;
    wire [25:0] middle_sum = {1'b0, clipped_lower} + {1'b0, clipped_upper};
    wire [25:0] tolerance = 26'd1 << fifth_tolerance;
    wire        narrow = {1'b0, clipped_width} <= tolerance;
    wire        wide = {clipped_width, 1'b0} > {1'b0, fifth_width};

    ciu_clock_gate gate_kind (
        .clk        (clk),
        .enable     (phase[0]),
        .test_enable(test_enable),
        .gated_clk  (clk_kind)
    );

    always @(posedge clk_kind) begin
        middle <= middle_sum[25:1];
        if (!found_kept) begin
            kind <= 2'd0;
        end else if (flat_kept | narrow) begin
            kind <= 2'd3;
        end else if (wide) begin
            kind <= 2'd2;
        end else begin
            kind <= 2'd1;
        end
    end

    // Evaluate z at the lower end by Horner's rule, modulo 2^27
    wire round_2 = product_5[16] & (product_5[17] | (|product_5[15:0]));
    wire round_1 = product_5[23] & (product_5[24] | (|product_5[22:0]));
    wire round_0 = product_5[20] & (product_5[21] | (|product_5[19:0]));

    ciu_clock_gate gate_horner_2 (
        .clk        (clk),
        .enable     (phase[2]),
        .test_enable(test_enable),
        .gated_clk  (clk_horner_2)
    );

    always @(posedge clk_horner_2) begin
        horner_2 <= {fifth_power2, 7'd0} + product_5[43:17] + {26'd0, round_2};
    end

    ciu_clock_gate gate_horner_1 (
        .clk        (clk),
        .enable     (phase[5]),
        .test_enable(test_enable),
        .gated_clk  (clk_horner_1)
    );

    always @(posedge clk_horner_1) begin
        horner_1 <= {fifth_power1, 7'd0} + product_5[50:24] + {26'd0, round_1};
    end

    wire [26:0] depth = {fifth_power0[16:0], 10'd0} + product_5[47:21] + {26'd0, round_0};

    // Hold the result until the result register is free
    reg [74:0] payload;

    always @(*) begin
        case (kind)
            2'd1: payload = {25'd0, clipped_upper, clipped_lower};
            2'd2: payload = {clipped_upper, middle, clipped_lower};
            2'd3: payload = {23'd0, depth, clipped_lower};
            default: payload = 75'd0;
        endcase
    end

    wire holding_load = phase[11] & fifth_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            holding_valid <= 1'b0;
        end else begin
            holding_valid <= holding_load | (holding_valid & ~holding_taken);
        end
    end

    ciu_clock_gate gate_holding (
        .clk        (clk),
        .enable     (holding_load),
        .test_enable(test_enable),
        .gated_clk  (clk_holding)
    );

    always @(posedge clk_holding) begin
        holding_item <= {fifth_slot, kind, payload};
    end

endmodule
