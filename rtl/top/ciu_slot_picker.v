// Round-robin slot picker

module ciu_slot_picker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] request,
    input  wire        advance,
    output wire        any_request,
    output wire [63:0] grant,
    output reg  [5:0]  grant_index
);

    (* fsm_encoding = "none" *)
    reg  [5:0]  last_q;
    reg  [63:0] lower;
    wire [63:0] after_last;
    wire [63:0] upper_request;
    wire [63:0] candidates;
    integer     index;

    // requests above the last grant come first
    assign after_last = ~((64'd2 << last_q) - 64'd1);
    assign upper_request = request & after_last;
    assign candidates = (|upper_request) ? upper_request : request;
    assign any_request = |request;

    // keep the lowest candidate
    always @* begin
        lower = candidates << 1;
        lower = lower | (lower << 1);
        lower = lower | (lower << 2);
        lower = lower | (lower << 4);
        lower = lower | (lower << 8);
        lower = lower | (lower << 16);
        lower = lower | (lower << 32);
    end

    assign grant = candidates & ~lower;

    // encode the grant
    always @* begin
        grant_index = 6'd0;
        for (index = 0; index < 64; index = index + 1) begin
            if (grant[index]) begin
                grant_index = grant_index | index[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 6'd63;
        end else if (advance) begin
            last_q <= grant_index;
        end
    end

endmodule
