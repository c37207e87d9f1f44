// Hit return

module ciu_hit_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_n_port,
    input  wire         rst_n_pin,
    input  wire         scan_en,

    // columns
    input  wire [3:0]   record_valid,
    input  wire [287:0] record_data,
    output reg  [3:0]   record_release,
    output reg          slot_freed,

    // hit-out port
    output reg          hit_out_valid,
    input  wire         hit_out_ready,
    output reg  [71:0]  hit_out_data,

    // status
    output wire         hit_sent,
    output wire         close_sent
);

    reg  [3:0]  held_q;
    wire [287:0] held_data;
    wire [71:0]  chosen_data;
    reg  [1:0]  last_q;
    reg  [1:0]  column_q;
    wire        transfer;
    wire        port_free;
    wire        accept;
    wire        output_load;
    wire        skid_load;
    reg         skid_valid;
    reg  [71:0] skid_data;
    reg  [1:0]  skid_column;
    wire        skid_clk;
    wire [3:0]  after_last;
    wire [3:0]  upper_held;
    wire [3:0]  candidates;
    wire [1:0]  chosen;
    wire [3:0]  taken;
    wire        output_clk;

    // hold one record a column until the port is free
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : hold
            wire        held_clk;
            reg  [71:0] data_q;

            ciu_clock_gate held_gate (
                .clk        (clk),
                .enable     (record_valid[column]),
                .test_enable(scan_en),
                .gated_clk  (held_clk)
            );

            always @(posedge held_clk) begin
                data_q <= record_data[72*column +: 72];
            end

            assign held_data[72*column +: 72] = data_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            held_q <= 4'd0;
        end else begin
            held_q <= record_valid | (held_q & ~taken);
        end
    end

    // round robin over the columns
    assign after_last = ~((4'd2 << last_q) - 4'd1);
    assign upper_held = held_q & after_last;
    assign candidates = (|upper_held) ? upper_held : held_q;
    assign chosen = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd3;

    // A held record leaves for the output register when the port is free at
    // this edge, else for the skid register, and the held records wait while
    // the skid register is full. The choice among the held records therefore
    // does not depend on hit_out_ready, which reaches only the output and skid
    // registers' enables and valid bits.
    assign transfer = hit_out_valid && hit_out_ready;
    assign port_free = !hit_out_valid || hit_out_ready;
    assign accept = (|held_q) && !skid_valid;
    assign output_load = port_free && (skid_valid || (|held_q));
    assign skid_load = accept && !port_free;
    assign taken = {4{accept}} & (4'd1 << chosen);
    assign chosen_data = held_data[72*chosen +: 72];

    always @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 2'd3;
        end else if (accept) begin
            last_q <= chosen;
        end
    end

    // skid register
    ciu_clock_gate skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= chosen_data;
        skid_column <= chosen;
    end

    // output register, from the skid register first
    ciu_clock_gate output_gate (
        .clk        (clk),
        .enable     (output_load),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always @(posedge output_clk) begin
        hit_out_data <= skid_valid ? skid_data : chosen_data;
        column_q <= skid_valid ? skid_column : chosen;
    end

    // valid falls at the first edge that samples the core reset
    always @(posedge clk) begin
        if (!rst_n) begin
            hit_out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            hit_out_valid <= rst_n_port && rst_n_pin && (output_load || (hit_out_valid && !hit_out_ready));
            skid_valid <= rst_n_port && rst_n_pin && (skid_load || (skid_valid && !port_free));
        end
    end

    // release the job one cycle after its record leaves
    always @(posedge clk) begin
        if (!rst_n) begin
            record_release <= 4'd0;
            slot_freed <= 1'b0;
        end else begin
            record_release <= {4{transfer}} & (4'd1 << column_q);
            slot_freed <= transfer && hit_out_data[10];
        end
    end

    assign hit_sent = transfer && !hit_out_data[10];
    assign close_sent = transfer && hit_out_data[10];

endmodule
