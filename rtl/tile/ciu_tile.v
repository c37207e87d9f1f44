// Clip tile

module ciu_tile #(
    parameter MULTIPLIERS = 6
) (
    input  wire         clk,
    input  wire         rst_n_in,
    output wire         rst_n_out,
    input  wire         scan_en_in,
    output wire         scan_en_out,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire [311:0] work_in,
    output wire [311:0] work_out,
    input  wire [87:0]  result_in,
    output wire [87:0]  result_out
);

    reg         reset_q;
    reg  [11:0] phase;
    reg         work_valid;
    reg  [310:0] work_q;
    reg         result_valid;
    reg  [3:0]  result_credit;
    reg  [82:0] result_q;

    wire reset_n = reset_q;

    // Register the reset and pass the scan enable
    always @(posedge clk) begin
        reset_q <= rst_n_in;
    end

    assign rst_n_out = reset_q;
    assign scan_en_out = scan_en_in;
    assign scan_out = 4'b0000;

    // Count the 12-cycle frame, one-hot
    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= 12'd1;
        end else begin
            phase <= {phase[10:0], phase[11]};
        end
    end

    // Register the work chain and take items whose hop count is zero
    always @(posedge clk) begin
        if (!reset_n) begin
            work_valid <= 1'b0;
        end else begin
            work_valid <= work_in[311];
        end
    end

    always @(posedge clk) begin
        work_q <= work_in[310:0];
    end

    wire [1:0] hop = work_q[310:309];
    wire       take = work_valid & (hop == 2'd0);

    assign work_out = {work_valid & (hop != 2'd0), hop - 2'd1, work_q[308:0]};

    // Buffer two items
    wire         start;
    wire [312:0] head_item;

    ciu_tile_buffer buffer (
        .clk        (clk),
        .reset_n    (reset_n),
        .test_enable(scan_en_in),
        .take       (take),
        .item       ({work_q[308:248], work_q[239:0]}),
        .frame_end  (phase[11]),
        .start      (start),
        .head_item  (head_item)
    );

    // Carry the step fields through the frames
    wire [24:0] first_lower;
    wire [24:0] first_width;
    wire [24:0] fourth_lower;
    wire [24:0] fourth_width;
    wire [24:0] fifth_width;
    wire [4:0]  fifth_tolerance;
    wire [5:0]  fifth_slot;
    wire [19:0] fifth_power0;
    wire [19:0] fifth_power1;
    wire [19:0] fifth_power2;
    wire [19:0] fifth_power3;
    wire        fifth_valid;

    ciu_tile_record record (
        .clk            (clk),
        .reset_n        (reset_n),
        .test_enable    (scan_en_in),
        .frame_end      (phase[11]),
        .start          (start),
        .head_item      (head_item),
        .first_lower    (first_lower),
        .first_width    (first_width),
        .fourth_lower   (fourth_lower),
        .fourth_width   (fourth_width),
        .fifth_width    (fifth_width),
        .fifth_tolerance(fifth_tolerance),
        .fifth_slot     (fifth_slot),
        .fifth_power0   (fifth_power0),
        .fifth_power1   (fifth_power1),
        .fifth_power2   (fifth_power2),
        .fifth_power3   (fifth_power3),
        .fifth_valid    (fifth_valid)
    );

    // Share six multipliers on the fixed schedule
    wire [1457:0] sources_a;
    wire [53:0]   next_select_a;
    wire [1457:0] sources_b;
    wire [53:0]   next_select_b;
    wire [53:0]   product [0:5];

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : multiplier
            ciu_tile_multiplier unit (
                .clk      (clk),
                .sources_a(sources_a[243*m+242:243*m]),
                .next_select_a(next_select_a[9*m+8:9*m]),
                .sources_b(sources_b[243*m+242:243*m]),
                .next_select_b(next_select_b[9*m+8:9*m]),
                .product  (product[m])
            );
        end
    endgenerate

    // Restrict x, y and r to the interval
    wire [24:0] lower_squared;
    wire [24:0] lower_cubed;
    wire [24:0] width_squared;
    wire [24:0] width_cubed;
    wire [59:0] power_1;
    wire [59:0] power_2;
    wire [59:0] power_3;
    wire [80:0] shifted_1;
    wire [80:0] shifted_2;
    wire [80:0] local_0;
    wire [80:0] local_1;
    wire [80:0] local_2;
    wire [80:0] local_3;
    wire [5:0]  error_factor;

    ciu_tile_subdivision subdivision (
        .clk          (clk),
        .test_enable  (scan_en_in),
        .phase        (phase),
        .start        (start),
        .head_item    (head_item),
        .product_0    (product[0]),
        .product_1    (product[1]),
        .product_2    (product[2]),
        .product_3    (product[3]),
        .product_4    (product[4]),
        .product_5    (product[5]),
        .lower_squared(lower_squared),
        .lower_cubed  (lower_cubed),
        .width_squared(width_squared),
        .width_cubed  (width_cubed),
        .power_1      (power_1),
        .power_2      (power_2),
        .power_3      (power_3),
        .shifted_1    (shifted_1),
        .shifted_2    (shifted_2),
        .local_0      (local_0),
        .local_1      (local_1),
        .local_2      (local_2),
        .local_3      (local_3),
        .error_factor (error_factor)
    );

    // Form the Bernstein coefficients of the distance and their error bound
    wire [741:0] sums;
    wire [22:0]  bound;

    ciu_tile_distance distance (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (scan_en_in),
        .phase       (phase),
        .product_0   (product[0]),
        .product_1   (product[1]),
        .product_2   (product[2]),
        .product_3   (product[3]),
        .product_4   (product[4]),
        .product_5   (product[5]),
        .local_0     (local_0),
        .local_1     (local_1),
        .local_2     (local_2),
        .local_3     (local_3),
        .error_factor(error_factor),
        .sums        (sums),
        .bound       (bound)
    );

    // Clip the interval to the hull
    wire [16:0] lower_clip;
    wire [16:0] upper_clip;
    wire        found;
    wire        flat;

    ciu_tile_hull hull (
        .clk         (clk),
        .test_enable (scan_en_in),
        .phase       (phase),
        .sums        (sums),
        .bound       (bound),
        .lower_clip  (lower_clip),
        .upper_clip  (upper_clip),
        .found       (found),
        .flat        (flat)
    );

    // Decide and hold the result
    wire [24:0] clipped_lower;
    wire [26:0] horner_2;
    wire [26:0] horner_1;
    wire        holding_valid;
    wire [82:0] holding_item;

    ciu_tile_decide decide (
        .clk            (clk),
        .reset_n        (reset_n),
        .test_enable    (scan_en_in),
        .phase          (phase),
        .found          (found),
        .flat           (flat),
        .fourth_lower   (fourth_lower),
        .fifth_width    (fifth_width),
        .fifth_tolerance(fifth_tolerance),
        .fifth_slot     (fifth_slot),
        .fifth_power0   (fifth_power0),
        .fifth_power1   (fifth_power1),
        .fifth_power2   (fifth_power2),
        .fifth_valid    (fifth_valid),
        .product_3      (product[3]),
        .product_4      (product[4]),
        .product_5      (product[5]),
        .holding_taken  (~result_in[83]),
        .clipped_lower  (clipped_lower),
        .horner_2       (horner_2),
        .horner_1       (horner_1),
        .holding_valid  (holding_valid),
        .holding_item   (holding_item)
    );

    ciu_tile_operands operands (
        .phase        (phase),
        .power_1      (power_1),
        .power_2      (power_2),
        .power_3      (power_3),
        .shifted_1    (shifted_1),
        .shifted_2    (shifted_2),
        .local_0      (local_0),
        .local_1      (local_1),
        .local_2      (local_2),
        .local_3      (local_3),
        .first_lower  (first_lower),
        .first_width  (first_width),
        .lower_squared(lower_squared),
        .lower_cubed  (lower_cubed),
        .width_squared(width_squared),
        .width_cubed  (width_cubed),
        .fourth_width (fourth_width),
        .lower_clip   (lower_clip),
        .upper_clip   (upper_clip),
        .fifth_power3 (fifth_power3),
        .clipped_lower(clipped_lower),
        .horner_2     (horner_2),
        .horner_1     (horner_1),
        .sources_a    (sources_a),
        .next_select_a(next_select_a),
        .sources_b    (sources_b),
        .next_select_b(next_select_b)
    );

    // Pass results from the north first, then the own result, with the credits
    always @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_credit <= 4'd0;
        end else begin
            result_valid <= result_in[83] | holding_valid;
            result_credit <= {result_in[86:84], start};
        end
    end

    always @(posedge clk) begin
        result_q <= result_in[83] ? result_in[82:0] : holding_item;
    end

    assign result_out = {result_credit, result_valid, result_q};

endmodule
