// Record SRAM wrapper

module ciu_sram_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    fakeram7_64x256 memory (
        .clk    (clk),
        .ce_in  (ce_in),
        .we_in  (we_in),
        .addr_in(addr_in),
        .wd_in  (wd_in),
        .rd_out (rd_out)
    );

endmodule
