`default_nettype none

module time_dist #(
    parameter integer PORTS = 6
) (
    input  wire                clk,
    input  wire                rst,
    input  wire [PORTS-1:0]    port_rst,

    input  wire [47:0]         sec,
    input  wire [29:0]         ns,
    input  wire [31:0]         frac,
    input  wire [35:0]         incr,
    input  wire                synced,
    input  wire                settled,
    input  wire                holdover,

    output wire [48*PORTS-1:0] tod_sec,
    output wire [30*PORTS-1:0] tod_ns,
    output wire [PORTS-1:0]    tod_synced,
    output wire [PORTS-1:0]    tod_settled,
    output wire [PORTS-1:0]    tod_holdover,

    output wire [48*PORTS-1:0] chip_sec,
    output wire [30*PORTS-1:0] chip_ns,
    output wire [PORTS-1:0]    chip_synced,
    output wire [PORTS-1:0]    chip_holdover
);

    // Four register stages from the counter to a port, so the first stage adds
    // four increments and the bus shows the time of its own edge. It also adds
    // the output path of a departure, the ODDRX1F clock to output and the
    // LVCMOS18 buffer (2.18 to 2.48 ns, timing budgets), plus half a nanosecond
    // because the bus drops the fraction, so every bus leads its edge by 3 ns.
    localparam [5:0]  DEPARTURE_OUTPUT_NS = 6'd3;
    localparam [20:0] UPPER_BILLION = 21'd1953125;

    wire [37:0] ahead = {incr, 2'b00};

    // fraction
    reg  [47:0] sec_1;
    reg  [47:0] sec_next_1;
    reg  [29:0] ns_1;
    reg  [5:0]  ahead_ns_1;
    reg         carry_1;
    reg  [2:0]  flags_1;
    // only the carry of the fraction sum is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] frac_sum = {1'b0, frac} + {1'b0, ahead[31:0]};
    wire [30:0] ns_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sec_1      <= 48'd0;
            sec_next_1 <= 48'd0;
            ns_1       <= 30'd0;
            ahead_ns_1 <= 6'd0;
            carry_1    <= 1'b0;
            flags_1    <= 3'b000;
        end else begin
            sec_1      <= sec;
            sec_next_1 <= sec + 48'd1;
            ns_1       <= ns;
            ahead_ns_1 <= ahead[37:32] + DEPARTURE_OUTPUT_NS;
            carry_1    <= frac_sum[32];
            flags_1    <= {settled, synced, holdover};
        end
    end

    // nanoseconds
    reg  [47:0] sec_2;
    reg  [47:0] sec_next_2;
    reg  [29:0] ns_2;
    reg  [2:0]  flags_2;
    reg         wrap_2;
    assign ns_sum = {ns_1, 1'b1} + {24'd0, ahead_ns_1, carry_1};

    // The sum is below 10^9 + 512, so it has passed the second exactly when its
    // upper bits equal 10^9 / 512. The wrap is registered with the sum, from the
    // carry out of its low nine bits and two compares on ns_1, because the compare
    // on ns_2 ahead of the 78 multiplexers of the next stage set a worst path.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] low_sum = {1'b0, ns_1[8:0], 1'b1} + {3'd0, ahead_ns_1, carry_1};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        at_last = (ns_1[29:9] == UPPER_BILLION - 21'd1);
    wire        at_wrap = (ns_1[29:9] == UPPER_BILLION);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sec_2      <= 48'd0;
            sec_next_2 <= 48'd0;
            ns_2       <= 30'd0;
            flags_2    <= 3'b000;
            wrap_2     <= 1'b0;
        end else begin
            sec_2      <= sec_1;
            sec_next_2 <= sec_next_1;
            ns_2       <= ns_sum[30:1];
            flags_2    <= flags_1;
            wrap_2     <= low_sum[10] ? at_last : at_wrap;
        end
    end

    // wrap into the seconds
    reg  [47:0] sec_3;
    reg  [29:0] ns_3;
    reg  [2:0]  flags_3;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sec_3   <= 48'd0;
            ns_3    <= 30'd0;
            flags_3 <= 3'b000;
        end else begin
            sec_3   <= wrap_2 ? sec_next_2 : sec_2;
            ns_3    <= wrap_2 ? {21'd0, ns_2[8:0]} : ns_2;
            flags_3 <= flags_2;
        end
    end

    // Each port's final register is an instance of its own, one for its PHY
    // transmit MAC and one for its chip transmit MAC, so that synthesis cannot
    // merge the copies and placement can put each beside its MAC. With one copy
    // for both sides the PHY side's hop delay sum took the bus across the device.
    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_port
            time_dist_port u_port (
                .clk          (clk),
                .rst          (port_rst[port]),
                .sec          (sec_3),
                .ns           (ns_3),
                .synced       (flags_3[1]),
                .settled      (flags_3[2]),
                .holdover     (flags_3[0]),
                .tod_sec      (tod_sec[48*port +: 48]),
                .tod_ns       (tod_ns[30*port +: 30]),
                .tod_synced   (tod_synced[port]),
                .tod_settled  (tod_settled[port]),
                .tod_holdover (tod_holdover[port])
            );
        end

        for (port = 0; port < PORTS; port = port + 1) begin : g_chip
            /* verilator lint_off PINCONNECTEMPTY */
            time_dist_port u_port (
                .clk          (clk),
                .rst          (port_rst[port]),
                .sec          (sec_3),
                .ns           (ns_3),
                .synced       (flags_3[1]),
                .settled      (flags_3[2]),
                .holdover     (flags_3[0]),
                .tod_sec      (chip_sec[48*port +: 48]),
                .tod_ns       (chip_ns[30*port +: 30]),
                .tod_synced   (chip_synced[port]),
                .tod_settled  (),
                .tod_holdover (chip_holdover[port])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

endmodule

module time_dist_port (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] sec,
    input  wire [29:0] ns,
    input  wire        synced,
    input  wire        settled,
    input  wire        holdover,
    output reg  [47:0] tod_sec,
    output reg  [29:0] tod_ns,
    output reg         tod_synced,
    output reg         tod_settled,
    output reg         tod_holdover
);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tod_sec      <= 48'd0;
            tod_ns       <= 30'd0;
            tod_synced   <= 1'b0;
            tod_settled  <= 1'b0;
            tod_holdover <= 1'b0;
        end else begin
            tod_sec      <= sec;
            tod_ns       <= ns;
            tod_synced   <= synced;
            tod_settled  <= settled;
            tod_holdover <= holdover;
        end
    end

endmodule

`default_nettype wire
