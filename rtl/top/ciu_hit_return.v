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
    input  wire [23:0]  record_slot,
    input  wire [7:0]   record_state,
    output reg  [3:0]   record_taken,
    output reg  [3:0]   record_release,
    output reg  [5:0]   release_slot,
    output reg  [1:0]   release_state,
    output reg          slot_freed,

    // hit-out port
    output reg          hit_out_valid,
    input  wire         hit_out_ready,
    output reg  [71:0]  hit_out_data,

    // status
    output wire         hit_sent,
    output wire         close_sent
);

    wire [3:0]   held;
    wire [319:0] held_data;
    wire [79:0]  chosen_data;
    reg  [1:0]   last_q;
    reg  [1:0]   column_q;
    reg  [5:0]   output_slot_q;
    reg  [1:0]   output_state_q;
    wire         transfer;
    wire         port_free;
    wire         accept;
    wire         output_load;
    wire         skid_load;
    reg          skid_valid;
    reg  [79:0]  skid_data;
    reg  [1:0]   skid_column;
    wire         skid_clk;
    wire [3:0]   after_last;
    wire [3:0]   upper_held;
    wire [3:0]   candidates;
    wire [1:0]   chosen;
    wire [3:0]   taken;
    wire [79:0]  output_next;
    wire         output_clk;
    wire         release_clk;

    // Hold up to two records a column, in the order read, each with its
    // slot and the slot's next state. The column reads a record only into
    // a free entry.
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : hold
            wire        first_clk;
            wire        second_clk;
            wire [79:0] incoming;
            reg  [79:0] first_q;
            reg  [79:0] second_q;
            reg  [1:0]  full_q;
            reg         write_q;
            reg         read_q;
            wire [1:0]  write_entry;
            wire [1:0]  read_entry;

            assign incoming = {record_state[2*column +: 2], record_slot[6*column +: 6], record_data[72*column +: 72]};
            assign write_entry = {2{record_valid[column]}} & (write_q ? 2'b10 : 2'b01);
            assign read_entry = {2{taken[column]}} & (read_q ? 2'b10 : 2'b01);

            ciu_clock_gate first_gate (
                .clk        (clk),
                .enable     (write_entry[0]),
                .test_enable(scan_en),
                .gated_clk  (first_clk)
            );

            ciu_clock_gate second_gate (
                .clk        (clk),
                .enable     (write_entry[1]),
                .test_enable(scan_en),
                .gated_clk  (second_clk)
            );

            always @(posedge first_clk) begin
                first_q <= incoming;
            end

            always @(posedge second_clk) begin
                second_q <= incoming;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    full_q <= 2'd0;
                    write_q <= 1'b0;
                    read_q <= 1'b0;
                end else begin
                    full_q <= (full_q & ~read_entry) | write_entry;
                    write_q <= write_q ^ record_valid[column];
                    read_q <= read_q ^ taken[column];
                end
            end

            assign held[column] = |full_q;
            assign held_data[80*column +: 80] = read_q ? second_q : first_q;
        end
    endgenerate

    // round robin over the columns
    assign after_last = ~((4'd2 << last_q) - 4'd1);
    assign upper_held = held & after_last;
    assign candidates = (|upper_held) ? upper_held : held;
    assign chosen = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd3;

    // A held record leaves for the output register when the port is free at
    // this edge, else for the skid register, and the held records wait while
    // the skid register is full. The choice among the held records therefore
    // does not depend on hit_out_ready, which reaches only the output and skid
    // registers' enables and valid bits.
    assign transfer = hit_out_valid && hit_out_ready;
    assign port_free = !hit_out_valid || hit_out_ready;
    assign accept = (|held) && !skid_valid;
    assign output_load = port_free && (skid_valid || (|held));
    assign skid_load = accept && !port_free;
    assign taken = {4{accept}} & (4'd1 << chosen);
    assign chosen_data = held_data[80*chosen +: 80];

    always @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 2'd3;
        end else if (accept) begin
            last_q <= chosen;
        end
    end

    // hand the column its entry back
    always @(posedge clk) begin
        if (!rst_n) begin
            record_taken <= 4'd0;
        end else begin
            record_taken <= taken;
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

    assign output_next = skid_valid ? skid_data : chosen_data;

    always @(posedge output_clk) begin
        hit_out_data <= output_next[71:0];
        output_slot_q <= output_next[77:72];
        output_state_q <= output_next[79:78];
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

    // Release the record's slot one cycle after the record leaves, and not
    // before, so that the job is neither dispatched nor its slot reused
    // while its record waits at the port.
    ciu_clock_gate release_gate (
        .clk        (clk),
        .enable     (hit_out_valid),
        .test_enable(scan_en),
        .gated_clk  (release_clk)
    );

    always @(posedge release_clk) begin
        release_slot <= output_slot_q;
        release_state <= output_state_q;
    end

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
