`default_nettype none

module time_arrival #(
    parameter integer PORTS              = 6,
    parameter integer ARRIVAL_LATENCY_NS = 35
) (
    input  wire                clk,
    input  wire                rst,
    input  wire [PORTS-1:0]    queue_rst,
    input  wire [PORTS-1:0]    front_rst,

    input  wire [29:0]         ns,
    input  wire [7:0]          sec,
    input  wire                synced,
    input  wire                holdover,

    input  wire [12*PORTS-1:0] frame_no,
    input  wire [PORTS-1:0]    frame_toggle,
    input  wire [PORTS-1:0]    flush,

    output wire [PORTS-1:0]    arr_valid,
    output wire [12*PORTS-1:0] arr_frame,
    output wire [8*PORTS-1:0]  arr_sec,
    output wire [30*PORTS-1:0] arr_ns,
    output wire [2*PORTS-1:0]  arr_flags,
    input  wire [PORTS-1:0]    arr_pop
);

    // The queue takes the change at the second flop of its rising-edge
    // synchronizer, 8 to 16 ns after it. A change that the falling-edge flop took
    // half a cycle before the rising one is 12 to 16 ns old there, any other 8 to
    // 12 ns, so each kind subtracts the middle of its own range. The frame number's
    // route to the first flops is bounded but not known, so 1 ns of it is taken off
    // to centre the stamp error over the routes the bound allows.
    localparam integer LATE_DELAY_NS  = 10;
    localparam integer FRAME_ROUTE_NS = 1;
    localparam [30:0]  LATE           = ARRIVAL_LATENCY_NS[30:0] + LATE_DELAY_NS[30:0] +
                                        FRAME_ROUTE_NS[30:0];
    localparam [29:0]  BILLION       = 30'd1000000000;

    // late and early stamp times, two cycles behind the counter like the queued events
    reg  [30:0] late_1;
    reg  [7:0]  sec_1;
    reg  [1:0]  flags_1;
    reg  [29:0] stamp_ns;
    reg  [7:0]  stamp_sec;
    reg  [29:0] early_ns;
    reg  [7:0]  early_sec;
    reg  [1:0]  stamp_flags;

    // The early stamp is formed from the late difference, with both wrap sums
    // side by side, so that the load on the counter's ns and the adder depth stay
    // as they were. A second subtraction from ns lost clk_tx margin.
    wire [30:0] early_diff = late_1 - 31'd4;
    wire [29:0] early_wrap = late_1[29:0] + (BILLION - 30'd4);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            late_1      <= 31'd0;
            sec_1       <= 8'd0;
            flags_1     <= 2'b00;
            stamp_ns    <= 30'd0;
            stamp_sec   <= 8'd0;
            early_ns    <= 30'd0;
            early_sec   <= 8'd0;
            stamp_flags <= 2'b00;
        end else begin
            late_1      <= {1'b0, ns} - LATE;
            sec_1       <= sec;
            flags_1     <= {synced, holdover};
            stamp_ns    <= late_1[30] ? late_1[29:0] + BILLION : late_1[29:0];
            stamp_sec   <= sec_1 - {7'd0, late_1[30]};
            early_ns    <= early_diff[30] ? early_wrap : early_diff[29:0];
            early_sec   <= sec_1 - {7'd0, early_diff[30]};
            stamp_flags <= flags_1;
        end
    end

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_port
            wire        event_1;
            wire        early_1;
            wire [11:0] frame_1;
            wire        flush_1;

            time_arrival_front u_front (
                .clk         (clk),
                .rst         (front_rst[port]),
                .frame_no    (frame_no[12*port +: 12]),
                .frame_toggle(frame_toggle[port]),
                .flush       (flush[port]),
                .event_1     (event_1),
                .early_1     (early_1),
                .frame_1     (frame_1),
                .flush_1     (flush_1)
            );

            time_arrival_queue u_queue (
                .clk         (clk),
                .rst         (queue_rst[port]),
                .event_1     (event_1),
                .early_1     (early_1),
                .frame_1     (frame_1),
                .flush_1     (flush_1),
                .stamp_sec   (stamp_sec),
                .stamp_ns    (stamp_ns),
                .early_sec   (early_sec),
                .early_ns    (early_ns),
                .stamp_flags (stamp_flags),
                .head_valid  (arr_valid[port]),
                .head_frame  (arr_frame[12*port +: 12]),
                .head_sec    (arr_sec[8*port +: 8]),
                .head_ns     (arr_ns[30*port +: 30]),
                .head_flags  (arr_flags[2*port +: 2]),
                .pop         (arr_pop[port])
            );
        end
    endgenerate

endmodule

`default_nettype wire
