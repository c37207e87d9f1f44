// Status bits and counters

module ciu_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        aclk_phase,

    // events
    input  wire        job_accept,
    input  wire        hit_sent,
    input  wire        close_sent,
    input  wire [3:0]  step_events,
    input  wire [3:0]  overflow_events,
    input  wire [3:0]  limit_events,
    input  wire        busy,

    // write-one-to-clear strobes from the register slave
    input  wire        clear_overflow,
    input  wire        clear_limit,

    // read by the register slave
    output reg         status_busy,
    output reg         status_overflow,
    output reg         status_limit,
    output wire [31:0] jobs_count,
    output wire [31:0] hits_count,
    output wire [31:0] closed_count,
    output wire [31:0] steps_count
);

    reg  [3:0]  step_events_q;
    wire [2:0]  steps_added;
    reg         job_event_q;
    reg         hit_event_q;
    reg         close_event_q;
    reg  [31:0] jobs_total_q;
    reg  [31:0] hits_total_q;
    reg  [31:0] closed_total_q;
    reg  [31:0] steps_total_q;

    // a clear strobe lasts one aclk cycle, so act only in its first clk cycle
    wire clear_overflow_now = clear_overflow && aclk_phase;
    wire clear_limit_now = clear_limit && aclk_phase;

    // sticky bits, an event wins over a clear
    always @(posedge clk) begin
        if (!rst_n) begin
            status_busy <= 1'b0;
            status_overflow <= 1'b0;
            status_limit <= 1'b0;
        end else begin
            status_busy <= busy;
            status_overflow <= (|overflow_events) || (status_overflow && !clear_overflow_now);
            status_limit <= (|limit_events) || (status_limit && !clear_limit_now);
        end
    end

    // counters
    assign steps_added = {2'd0, step_events_q[0]} + {2'd0, step_events_q[1]} + {2'd0, step_events_q[2]} + {2'd0, step_events_q[3]};

    // The port handshakes arrive late in the cycle, so each is registered
    // before it is added. The output adds the registered event back, so a
    // read still sees every event up to the last edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            step_events_q <= 4'd0;
            steps_total_q <= 32'd0;
            job_event_q <= 1'b0;
            hit_event_q <= 1'b0;
            close_event_q <= 1'b0;
            jobs_total_q <= 32'd0;
            hits_total_q <= 32'd0;
            closed_total_q <= 32'd0;
        end else begin
            step_events_q <= step_events;
            steps_total_q <= steps_count;
            job_event_q <= job_accept;
            hit_event_q <= hit_sent;
            close_event_q <= close_sent;
            jobs_total_q <= jobs_count;
            hits_total_q <= hits_count;
            closed_total_q <= closed_count;
        end
    end

    assign jobs_count = jobs_total_q + {31'd0, job_event_q};
    assign hits_count = hits_total_q + {31'd0, hit_event_q};
    assign closed_count = closed_total_q + {31'd0, close_event_q};
    assign steps_count = steps_total_q + {29'd0, steps_added};

endmodule
