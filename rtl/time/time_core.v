`default_nettype none

module time_core #(
    parameter integer UART_BIT_CYCLES  = 1085,
    parameter integer RATE_WINDOW_LOG2 = 26,
    parameter integer SETTLE_LOG2      = 21
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_counter,
    input  wire         rst_discipline,

    input  wire         ref_10m,
    input  wire         pps,
    input  wire         tod_rxd,

    input  wire [122:0] config_word,
    input  wire         config_strobe,
    output wire [98:0]  status_word,

    output wire [47:0]  sec,
    output wire [29:0]  ns,
    output wire [31:0]  frac,
    output wire [35:0]  incr,
    output reg          synced,
    output reg          settled,
    output wire         holdover,

    output wire         lost_toggle,
    output wire         locked_toggle
);

    // The counter takes a 1PPS load four edges after the first rising-edge flop
    // can sample the pin edge. For an edge in the later half of the cycle before
    // that flop's edge, the load carries 2.25 cycles (18 ns) for the synchronizer,
    // 2 cycles for the registered decision and load values, and the input buffer
    // and route to pps_sync[0] (0.97 ns and 1.84 ns, timing budgets), rounded to
    // whole nanoseconds because the load clears the fraction. An edge that the
    // falling-edge flop saw half a cycle earlier carries PPS_EARLY_NS more.
    localparam [29:0] PPS_INPUT_NS = 30'd3;
    localparam [29:0] PPS_DELAY_NS = 30'd34 + PPS_INPUT_NS;
    localparam [29:0] PPS_EARLY_NS = 30'd4;
    localparam [29:0] PPS_EARLY_DELAY_NS = PPS_DELAY_NS + PPS_EARLY_NS;
    localparam [29:0] BILLION      = 30'd1000000000;

    // a time on the second at the pin reads 10 ns of synchronizer and the input
    // path later in the pps_rise cycle, 4 ns more for an early edge, and both
    // windows below are centred there
    localparam [6:0]  PPS_EDGE_NS     = 7'd10 + PPS_INPUT_NS[6:0];
    localparam [6:0]  LABEL_WINDOW_NS = 7'd64;
    localparam [6:0]  NEAR_WINDOW_NS  = 7'd36;

    // configuration from clk_proc
    reg         discipline_en;
    reg         uart_en;
    reg  [31:0] incr_adj;
    reg  [3:0]  loop_p;
    reg  [3:0]  loop_i;

    reg  [47:0] cfg_load_sec;
    reg  [29:0] cfg_load_ns;
    reg         cmd_snap;
    reg         cmd_now;
    reg         cmd_pps;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cfg_load_sec <= 48'd0;
            cfg_load_ns  <= 30'd0;
            cmd_snap     <= 1'b0;
            cmd_now      <= 1'b0;
            cmd_pps      <= 1'b0;
        end else begin
            cfg_load_sec <= config_word[80:33];
            cfg_load_ns  <= config_word[32:3];
            cmd_snap     <= config_strobe && config_word[2];
            cmd_now      <= config_strobe && config_word[1];
            cmd_pps      <= config_strobe && config_word[0];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            discipline_en <= 1'b0;
            uart_en       <= 1'b0;
            incr_adj      <= 32'd0;
            loop_p        <= 4'd0;
            loop_i        <= 4'd0;
        end else if (config_strobe) begin
            discipline_en <= config_word[122];
            uart_en       <= config_word[121];
            incr_adj      <= config_word[120:89];
            loop_p        <= config_word[88:85];
            loop_i        <= config_word[84:81];
        end
    end

    wire [6:0]  phase_late;
    wire [7:0]  frac_late;
    wire [1:0]  state;
    wire        steering;
    wire        ref_present;
    wire [15:0] phase_error;

    // 1PPS edge
    reg [2:0]  pps_sync;
    wire       pps_rise = pps_sync[1] && !pps_sync[2];
    reg        pps_fire;
    reg        pps_early;
    reg        pps_aligned;
    reg [27:0] pps_age;
    reg        pps_seen;

    wire        label_valid;
    wire [47:0] label_sec;
    wire [47:0] label_sec_prev;

    // A second synchronizer samples the pin on the falling edge, as in the arrival
    // fronts. The rising pair alone decides that an edge came, and pps_fall tells
    // in the pps_rise cycle whether the pin was already high half a cycle before
    // the edge on which pps_sync[0] first saw it. An unsettled value can only move
    // the time by 4 ns. The falling-edge flops have no reset, because a reset
    // released on the rising edge would reach them in half a cycle.
    reg pps_fall_sync_1;
    reg pps_fall_sync_2;
    reg pps_fall;

    always @(negedge clk) begin
        pps_fall_sync_1 <= pps;
        pps_fall_sync_2 <= pps_fall_sync_1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            pps_fall <= 1'b0;
        else
            pps_fall <= pps_fall_sync_2;
    end

    // The edge's offset, late or early, moves each window's bound. Each bound is compared
    // as a constant, one comparison for a late and one for an early edge, and pps_fall
    // chooses between the results, so that no adder sits on the counter's path.
    localparam [6:0] LABEL_LATE      = LABEL_WINDOW_NS + PPS_EDGE_NS;
    localparam [6:0] LABEL_EARLY     = LABEL_WINDOW_NS + PPS_EDGE_NS + PPS_EARLY_NS[6:0];
    localparam [6:0] NEAR_START_LATE = NEAR_WINDOW_NS + PPS_EDGE_NS;
    localparam [6:0] NEAR_START_EARLY = NEAR_WINDOW_NS + PPS_EDGE_NS + PPS_EARLY_NS[6:0];
    localparam [6:0] NEAR_END_LATE   = 7'd64 - NEAR_WINDOW_NS + PPS_EDGE_NS;
    localparam [6:0] NEAR_END_EARLY  = 7'd64 - NEAR_WINDOW_NS + PPS_EDGE_NS + PPS_EARLY_NS[6:0];

    // A labelled edge whose pin time is within 64 ns of the label keeps the
    // running time, so that a disciplined counter is not stepped every second.
    // The window is the 128 ns either side of the second boundary, split at the
    // edge's offset (0 to 76 and from 999,999,949 for a late edge, both 4 ns later
    // for an early one).
    wire ns_start   = (ns[29:6] == 24'd0);
    wire ns_end     = (ns[29:6] == 24'd15624999);
    wire label_low  = pps_fall ? (ns[6:0] < LABEL_EARLY) : (ns[6:0] < LABEL_LATE);
    wire near_start = (sec == label_sec) && (ns[29:7] == 23'd0) && label_low;
    wire near_end   = (sec == label_sec_prev) && (ns[29:7] == 23'd7812499) && !label_low;

    // The step window is 36 ns either side of the edge (0 to 49 and from
    // 999,999,977 for a late edge, both 4 ns later for an early one), inside the
    // loop's 50 ns capture. The seconds are copied and rounded at 2^29 ns rather
    // than half a second, and incremented only on the way to the load, to keep the
    // counter's own paths free.
    reg        pps_near;
    reg [47:0] pps_sec;
    reg        pps_up;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pps_sync    <= 3'b000;
            pps_fire    <= 1'b0;
            pps_early   <= 1'b0;
            pps_aligned <= 1'b0;
            pps_near    <= 1'b0;
            pps_sec     <= 48'd0;
            pps_up      <= 1'b0;
            pps_age     <= 28'hFFFFFFF;
            pps_seen    <= 1'b0;
        end else begin
            pps_sync    <= {pps_sync[1:0], pps};
            pps_fire    <= pps_rise;
            pps_early   <= pps_fall;
            pps_aligned <= near_start || near_end;
            pps_near    <= (ns_start && (pps_fall ? ({1'b0, ns[5:0]} <= NEAR_START_EARLY)
                                                  : ({1'b0, ns[5:0]} <= NEAR_START_LATE))) ||
                           (ns_end && (pps_fall ? ({1'b0, ns[5:0]} >= NEAR_END_EARLY)
                                                : ({1'b0, ns[5:0]} >= NEAR_END_LATE)));
            if (pps_rise) begin
                pps_sec <= sec;
                pps_up  <= ns[29];
            end
            if (pps_rise)
                pps_age <= 28'd0;
            else if (pps_age != 28'hFFFFFFF)
                pps_age <= pps_age + 28'd1;
            pps_seen <= (pps_age != 28'hFFFFFFF);
        end
    end

    // Load preparation: delay compensation, carry into the seconds, then the
    // phase against the 100 ns grid by restoring division, one bit a cycle. A 1PPS
    // load is prepared for a late and for an early edge, the early values 4 ns on.
    reg  [4:0]  prep_step;
    reg         prep_busy;
    reg         prep_for_pps;
    reg  [47:0] prep_sec;
    reg  [30:0] prep_ns;
    reg  [29:0] prep_rest;
    reg  [29:0] prep_divisor;
    reg  [47:0] prep_early_sec;
    reg  [30:0] prep_early_ns;
    reg  [6:0]  prep_early_rest;
    reg         armed;
    reg         load_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            prep_step    <= 5'd0;
            prep_busy    <= 1'b0;
            prep_for_pps <= 1'b0;
            prep_sec     <= 48'd0;
            prep_ns      <= 31'd0;
            prep_rest    <= 30'd0;
            prep_divisor    <= 30'd0;
            prep_early_sec  <= 48'd0;
            prep_early_ns   <= 31'd0;
            prep_early_rest <= 7'd0;
            armed           <= 1'b0;
            load_now        <= 1'b0;
        end else begin
            load_now <= 1'b0;
            if (cmd_now || cmd_pps) begin
                prep_busy    <= 1'b1;
                prep_step    <= 5'd0;
                prep_for_pps <= cmd_pps && !cmd_now;
                prep_sec     <= cfg_load_sec;
                prep_ns      <= {1'b0, cfg_load_ns} + ((cmd_pps && !cmd_now) ? {1'b0, PPS_DELAY_NS} : 31'd0);
                armed        <= 1'b0;
                prep_early_ns <= {1'b0, cfg_load_ns} +
                                 ((cmd_pps && !cmd_now) ? {1'b0, PPS_EARLY_DELAY_NS} : 31'd0);
            end else if (prep_busy) begin
                prep_step <= prep_step + 5'd1;
                if (prep_step == 5'd0) begin
                    if (prep_ns >= {1'b0, BILLION}) begin
                        prep_ns   <= prep_ns - {1'b0, BILLION};
                        prep_sec  <= prep_sec + 48'd1;
                        prep_rest <= prep_ns[29:0] - BILLION;
                    end else begin
                        prep_rest <= prep_ns[29:0];
                    end
                    if (prep_early_ns >= {1'b0, BILLION}) begin
                        prep_early_ns  <= prep_early_ns - {1'b0, BILLION};
                        prep_early_sec <= prep_sec + 48'd1;
                    end else begin
                        prep_early_sec <= prep_sec;
                    end
                    prep_divisor <= 30'd100 << 23;
                end else if (prep_step != 5'd25) begin
                    if (prep_rest >= prep_divisor)
                        prep_rest <= prep_rest - prep_divisor;
                    prep_divisor <= prep_divisor >> 1;
                end else begin
                    prep_busy <= 1'b0;
                    if (!prep_for_pps)
                        prep_early_rest <= prep_rest[6:0];
                    else if (prep_rest[6:0] >= 7'd100 - PPS_EARLY_NS[6:0])
                        prep_early_rest <= prep_rest[6:0] - (7'd100 - PPS_EARLY_NS[6:0]);
                    else
                        prep_early_rest <= prep_rest[6:0] + PPS_EARLY_NS[6:0];
                    if (prep_for_pps)
                        armed <= 1'b1;
                    else
                        load_now <= 1'b1;
                end
            end else if (pps_fire && armed) begin
                armed <= 1'b0;
            end
        end
    end

    time_tod_uart #(
        .BIT_CYCLES (UART_BIT_CYCLES)
    ) u_uart (
        .clk            (clk),
        .rst            (rst),
        .rxd            (tod_rxd),
        .restart        (pps_fire),
        .label_valid    (label_valid),
        .label_sec      (label_sec),
        .label_sec_prev (label_sec_prev)
    );

    // Load selection, an armed load wins over the label. While the loop
    // steers, any other edge that finds the set time off the second steps it
    // there, and in free-run such an edge only marks the time for realignment.
    wire labelled = pps_fire && !armed && uart_en && label_valid;
    wire jam      = labelled && !(synced && pps_aligned);
    wire pps_kept = pps_fire && !armed && !jam && synced && !load_now;
    wire pps_step = pps_kept && steering && !pps_near;

    reg         load;
    reg         pps_confirm;
    reg         pps_off;
    wire [47:0] load_sec;
    wire [29:0] load_ns;
    wire [6:0]  load_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            load        <= 1'b0;
            synced      <= 1'b0;
            pps_confirm <= 1'b0;
            pps_off     <= 1'b0;
        end else begin
            load        <= load_now || (pps_fire && armed) || jam || pps_step;
            pps_confirm <= !load_now && ((pps_fire && armed) || jam || (pps_kept && steering));
            pps_off     <= pps_kept && !steering && !pps_near;
            if (load || labelled)
                synced <= 1'b1;
        end
    end

    // Settling after a step. Every load steps the time, and a time unit reset
    // starts the count too, so a delay that spans a step is never measured.
    reg [SETTLE_LOG2-1:0] settle_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            settle_count <= {SETTLE_LOG2{1'b0}};
            settled      <= 1'b0;
        end else begin
            if (load)
                settle_count <= {SETTLE_LOG2{1'b0}};
            else if (settle_count != {SETTLE_LOG2{1'b1}})
                settle_count <= settle_count + 1'b1;
            settled <= synced && !load && settle_count == {SETTLE_LOG2{1'b1}};
        end
    end

    // The load values are registered in three parts, each with its own copy of the
    // 1PPS decision, because one decision driving all 85 registers took 6.5 ns of
    // route on its fan-out (run U). Each part is an instance of its own, so that
    // synthesis keeps the copies.
    wire [47:0] step_sec = pps_sec + {47'd0, pps_up};

    time_load_part #(.WIDTH(24)) u_load_sec_high (
        .clk (clk), .rst (rst),
        .pps_fire (pps_fire), .pps_early (pps_early), .armed (armed), .uart_en (uart_en),
        .label_valid (label_valid),
        .synced (synced), .pps_aligned (pps_aligned), .steering (steering), .pps_near (pps_near),
        .load_now (load_now),
        .label_value (label_sec[47:24]), .step_value (step_sec[47:24]), .prep_value (prep_sec[47:24]),
        .label_early_value (label_sec[47:24]), .step_early_value (step_sec[47:24]),
        .prep_early_value (prep_early_sec[47:24]),
        .value (load_sec[47:24])
    );

    time_load_part #(.WIDTH(24)) u_load_sec_low (
        .clk (clk), .rst (rst),
        .pps_fire (pps_fire), .pps_early (pps_early), .armed (armed), .uart_en (uart_en),
        .label_valid (label_valid),
        .synced (synced), .pps_aligned (pps_aligned), .steering (steering), .pps_near (pps_near),
        .load_now (load_now),
        .label_value (label_sec[23:0]), .step_value (step_sec[23:0]), .prep_value (prep_sec[23:0]),
        .label_early_value (label_sec[23:0]), .step_early_value (step_sec[23:0]),
        .prep_early_value (prep_early_sec[23:0]),
        .value (load_sec[23:0])
    );

    time_load_part #(.WIDTH(37)) u_load_ns (
        .clk (clk), .rst (rst),
        .pps_fire (pps_fire), .pps_early (pps_early), .armed (armed), .uart_en (uart_en),
        .label_valid (label_valid),
        .synced (synced), .pps_aligned (pps_aligned), .steering (steering), .pps_near (pps_near),
        .load_now (load_now),
        .label_value ({PPS_DELAY_NS, PPS_DELAY_NS[6:0]}), .step_value ({PPS_DELAY_NS, PPS_DELAY_NS[6:0]}),
        .prep_value ({prep_ns[29:0], prep_rest[6:0]}),
        .label_early_value ({PPS_EARLY_DELAY_NS, PPS_EARLY_DELAY_NS[6:0]}),
        .step_early_value ({PPS_EARLY_DELAY_NS, PPS_EARLY_DELAY_NS[6:0]}),
        .prep_early_value ({prep_early_ns[29:0], prep_early_rest}),
        .value ({load_ns, load_phase})
    );

    time_counter u_counter (
        .clk        (clk),
        .rst        (rst_counter),
        .incr       (incr),
        .load       (load),
        .load_sec   (load_sec),
        .load_ns    (load_ns),
        .load_phase (load_phase),
        .sec        (sec),
        .ns         (ns),
        .frac       (frac),
        .phase_late (phase_late),
        .frac_late  (frac_late)
    );

    time_discipline #(
        .RATE_WINDOW_LOG2 (RATE_WINDOW_LOG2)
    ) u_discipline (
        .clk           (clk),
        .rst           (rst_discipline),
        .ref_10m       (ref_10m),
        .enable        (discipline_en),
        .incr_adj      (incr_adj),
        .loop_p        (loop_p),
        .loop_i        (loop_i),
        .phase_late    (phase_late),
        .frac_late     (frac_late),
        .time_load     (load),
        .pps_confirm   (pps_confirm),
        .pps_off       (pps_off),
        .incr          (incr),
        .state         (state),
        .steering      (steering),
        .ref_present   (ref_present),
        .holdover      (holdover),
        .phase_error   (phase_error),
        .lost_toggle   (lost_toggle),
        .locked_toggle (locked_toggle)
    );

    // snapshot
    reg [47:0] snap_sec;
    reg [29:0] snap_ns;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_sec <= 48'd0;
            snap_ns  <= 30'd0;
        end else if (cmd_snap) begin
            snap_sec <= sec;
            snap_ns  <= ns;
        end
    end

    assign status_word = {state, ref_present, pps_seen, synced, phase_error, snap_sec, snap_ns};

endmodule

// One part of the load values with its own copy of the load selection: the label on
// a jam, the 1PPS seconds on a step, the prepared value otherwise, each in its
// early form when the falling-edge flop saw the 1PPS edge.
module time_load_part #(
    parameter integer WIDTH = 24
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             pps_fire,
    input  wire             pps_early,
    input  wire             armed,
    input  wire             uart_en,
    input  wire             label_valid,
    input  wire             synced,
    input  wire             pps_aligned,
    input  wire             steering,
    input  wire             pps_near,
    input  wire             load_now,
    input  wire [WIDTH-1:0] label_value,
    input  wire [WIDTH-1:0] step_value,
    input  wire [WIDTH-1:0] prep_value,
    input  wire [WIDTH-1:0] label_early_value,
    input  wire [WIDTH-1:0] step_early_value,
    input  wire [WIDTH-1:0] prep_early_value,
    output reg  [WIDTH-1:0] value
);

    wire labelled = pps_fire && !armed && uart_en && label_valid;
    wire jam      = labelled && !(synced && pps_aligned);
    wire pps_kept = pps_fire && !armed && !jam && synced && !load_now;
    wire pps_step = pps_kept && steering && !pps_near;

    always @(posedge clk or posedge rst)
        if (rst)
            value <= {WIDTH{1'b0}};
        else if (jam && !load_now)
            value <= pps_early ? label_early_value : label_value;
        else if (pps_step)
            value <= pps_early ? step_early_value : step_value;
        else
            value <= pps_early ? prep_early_value : prep_value;

endmodule

`default_nettype wire
