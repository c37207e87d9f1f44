// Record SRAM macro model

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] words [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            words[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= words[addr_in];
        end
    end

endmodule
