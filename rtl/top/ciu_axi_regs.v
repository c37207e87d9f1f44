// AXI4-Lite register slave

module ciu_axi_regs (
    input  wire        aclk,
    input  wire        s_axi_aresetn,

    // AXI4-Lite
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    // settings
    output reg         enable,
    output reg  [4:0]  tolerance,
    output reg  [9:0]  step_limit,
    output reg         clear_overflow,
    output reg         clear_limit,

    // status and counters on clk
    input  wire        status_busy,
    input  wire        status_overflow,
    input  wire        status_limit,
    input  wire [31:0] jobs_count,
    input  wire [31:0] hits_count,
    input  wire [31:0] closed_count,
    input  wire [31:0] steps_count
);

    localparam [2:0] CTRL       = 3'd0;
    localparam [2:0] HIT_TOL    = 3'd1;
    localparam [2:0] STEP_LIMIT = 3'd2;
    localparam [2:0] STATUS     = 3'd3;
    localparam [2:0] JOBS       = 3'd4;
    localparam [2:0] HITS       = 3'd5;
    localparam [2:0] CLOSED     = 3'd6;
    localparam [2:0] STEPS      = 3'd7;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // write handshake
    wire       write_take = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
    wire       write_known = (s_axi_awaddr[7:5] == 3'd0) && (s_axi_awaddr[1:0] == 2'd0);
    wire       write_ok = write_take && write_known;
    wire [2:0] write_register = s_axi_awaddr[4:2];

    always @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
            s_axi_wready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
            if (write_take) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= write_known ? OKAY : SLVERR;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // settings registers
    wire [9:0] limit_written = {s_axi_wstrb[1] ? s_axi_wdata[9:8] : step_limit[9:8], s_axi_wstrb[0] ? s_axi_wdata[7:0] : step_limit[7:0]};

    always @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            enable <= 1'b1;
            tolerance <= 5'd10;
            step_limit <= 10'd256;
        end else if (write_ok) begin
            if (write_register == CTRL && s_axi_wstrb[0]) begin
                enable <= s_axi_wdata[0];
            end
            if (write_register == HIT_TOL && s_axi_wstrb[0]) begin
                tolerance <= (s_axi_wdata[4:0] > 5'd24) ? 5'd24 : s_axi_wdata[4:0];
            end
            if (write_register == STEP_LIMIT) begin
                step_limit <= (limit_written == 10'd0) ? 10'd1 : limit_written;
            end
        end
    end

    // clear strobes for the sticky bits, one aclk cycle long
    always @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            clear_overflow <= 1'b0;
            clear_limit <= 1'b0;
        end else begin
            clear_overflow <= write_ok && (write_register == STATUS) && s_axi_wstrb[1] && s_axi_wdata[8];
            clear_limit <= write_ok && (write_register == STATUS) && s_axi_wstrb[1] && s_axi_wdata[9];
        end
    end

    // read handshake
    wire       read_take = s_axi_arready && s_axi_arvalid;
    wire       read_known = (s_axi_araddr[7:5] == 3'd0) && (s_axi_araddr[1:0] == 2'd0);
    reg [31:0] read_value;

    always @* begin
        case (s_axi_araddr[4:2])
            CTRL:       read_value = {31'd0, enable};
            HIT_TOL:    read_value = {27'd0, tolerance};
            STEP_LIMIT: read_value = {22'd0, step_limit};
            STATUS:     read_value = {22'd0, status_limit, status_overflow, 7'd0, status_busy};
            JOBS:       read_value = jobs_count;
            HITS:       read_value = hits_count;
            CLOSED:     read_value = closed_count;
            STEPS:      read_value = steps_count;
        endcase
    end

    always @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_arready <= s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
            if (read_take) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= read_known ? OKAY : SLVERR;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    always @(posedge aclk) begin
        if (!s_axi_aresetn) begin
            s_axi_rdata <= 32'd0;
        end else if (read_take) begin
            s_axi_rdata <= read_known ? read_value : 32'd0;
        end
    end

endmodule
