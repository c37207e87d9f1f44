// Reset stage

module ciu_reset_stage (
    input  wire clk,
    input  wire rst_n_in,
    output reg  rst_n_out
);

    always @(posedge clk) begin
        rst_n_out <= rst_n_in;
    end

endmodule
