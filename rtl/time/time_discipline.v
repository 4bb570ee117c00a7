`default_nettype none

module time_discipline #(
    parameter integer RATE_WINDOW_LOG2 = 26
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        ref_10m,
    input  wire        enable,
    input  wire [31:0] incr_adj,
    input  wire [3:0]  loop_p,
    input  wire [3:0]  loop_i,
    input  wire [6:0]  phase_late,
    input  wire [7:0]  frac_late,
    input  wire        time_load,
    input  wire        pps_confirm,
    input  wire        pps_off,

    output reg  [35:0] incr,
    output reg  [1:0]  state,
    output wire        steering,
    output wire        ref_present,
    output reg         holdover,
    output reg  [15:0] phase_error,
    output reg         lost_toggle,
    output reg         locked_toggle
);

    localparam [1:0] FREE_RUN  = 2'd0;
    localparam [1:0] ACQUIRING = 2'd1;
    localparam [1:0] LOCKED    = 2'd2;
    localparam [1:0] HOLDOVER  = 2'd3;

    // The edge is seen 1.5 cycles late on average (one flop stage plus half a
    // cycle of sampling uncertainty) and the phase input is one cycle old, so
    // 4 ns are taken off, and the input buffer and route to ref_sync[0] (0.97 ns
    // and 1.83 ns, timing budgets) besides, in 2^-8 ns.
    localparam integer       REF_INPUT_PS = 2800;
    localparam integer       SYNC_DELAY_VALUE = 1024 + (REF_INPUT_PS * 256 + 500) / 1000;
    localparam signed [15:0] SYNC_DELAY  = SYNC_DELAY_VALUE[15:0];
    localparam signed [15:0] HALF_PERIOD = 16'sd12800;
    localparam signed [15:0] FULL_PERIOD = 16'sd25600;
    localparam signed [15:0] LOCK_BOUND   = 16'sd2560;
    localparam signed [15:0] UNLOCK_BOUND = 16'sd6400;
    // lock takes 1,024 edges within the bound and a current rate, a good
    // reference 16 evenly spaced edges and a loss 128 cycles without an edge;
    // each count ends on a power of two so that one bit marks it
    localparam [7:0]   LOST_CYCLES  = 8'd128;

    localparam signed [33:0] P_LIMIT = 34'sh010000000;
    localparam signed [37:0] P_LIMIT_WIDE = 38'sh0010000000;
    localparam signed [33:0] I_LIMIT = 34'sh004000000;

    // reference edge
    reg [2:0] ref_sync;
    wire      ref_rise = ref_sync[1] && !ref_sync[2];

    always @(posedge clk or posedge rst) begin
        if (rst)
            ref_sync <= 3'b000;
        else
            ref_sync <= {ref_sync[1:0], ref_10m};
    end

    // Edge spacing and loss. A good interval is 12 or 13 cycles, the only
    // counts of 100 ns within 100 ppm, so that a reference step of more than
    // 12 ns never reaches the rate window.
    reg [7:0] since_edge;
    reg [4:0] good_count;
    wire      interval_good = (since_edge == 8'd11) || (since_edge == 8'd12);
    wire      lost = since_edge[7];
    wire      ref_ok = good_count[4];

    assign ref_present = (since_edge < LOST_CYCLES) && (good_count != 5'd0);

    // since_edge <= 13, registered from the value being loaded, because the
    // compare on the counter itself was the longest clk_tx path into the rate
    reg near_edge;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            since_edge <= LOST_CYCLES;
            near_edge  <= 1'b0;
            good_count <= 5'd0;
        end else if (ref_rise) begin
            since_edge <= 8'd0;
            near_edge  <= 1'b1;
            if (!interval_good)
                good_count <= 5'd0;
            else if (!ref_ok)
                good_count <= good_count + 5'd1;
        end else if (since_edge != LOST_CYCLES) begin
            since_edge <= since_edge + 8'd1;
            near_edge  <= (since_edge < 8'd13);
        end else begin
            good_count <= 5'd0;
        end
    end

    // phase error, counter ahead of the reference is positive
    reg                sample_raw;
    reg                sample;
    reg signed [15:0]  phase_sampled;
    reg                edge_late;
    reg                edge_ready;
    reg signed [15:0]  edge_error;

    wire signed [15:0] phase_raw  = $signed({1'b0, phase_late, frac_late}) - SYNC_DELAY;
    wire signed [15:0] phase_wrap = (phase_sampled >= HALF_PERIOD) ? phase_sampled - FULL_PERIOD :
                                    phase_sampled;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase_sampled <= 16'sd0;
            phase_error   <= 16'd0;
            sample_raw    <= 1'b0;
            sample        <= 1'b0;
            edge_late     <= 1'b0;
            edge_ready    <= 1'b0;
            edge_error    <= 16'sd0;
        end else begin
            sample_raw <= ref_rise && interval_good;
            sample     <= sample_raw;
            edge_late  <= ref_rise;
            edge_ready <= edge_late;
            if (ref_rise)
                phase_sampled <= phase_raw;
            if (sample_raw)
                phase_error <= phase_wrap;
            if (edge_late)
                edge_error <= phase_wrap;
        end
    end

    // loop gains are 2^-(14 + p) and 2^-(24 + i), in nanoseconds a cycle per
    // nanosecond of phase error; the shifter starts from the error times 2^22
    wire [4:0] shift_p = 5'd12 + {loop_p[3], loop_p};
    wire [4:0] shift_i = 5'd22 + {loop_i[3], loop_i};

    reg  [2:0]  step;
    reg  [4:0]  shift_amount;
    wire signed [37:0] shift_in  = {{22{phase_error[15]}}, phase_error} <<< 22;
    wire signed [37:0] shift_out = shift_in >>> shift_amount;
    reg  signed [37:0] shift_value;
    wire signed [33:0] shift_sat = (shift_value >  P_LIMIT_WIDE) ?  P_LIMIT :
                                   (shift_value < -P_LIMIT_WIDE) ? -P_LIMIT : shift_value[33:0];
    reg  signed [33:0] step_sat;

    reg  signed [33:0] proportional;
    reg  signed [33:0] integral;
    reg  signed [33:0] integral_next;
    reg  signed [33:0] correction;
    wire signed [33:0] integral_sat  = (integral_next >  I_LIMIT) ?  I_LIMIT :
                                       (integral_next < -I_LIMIT) ? -I_LIMIT : integral_next;

    // rate over a long window, the increment for holdover
    wire [35:0] rate;
    wire        rate_valid;
    wire        rate_current;

    time_rate #(
        .WINDOW_LOG2 (RATE_WINDOW_LOG2)
    ) u_rate (
        .clk        (clk),
        .rst        (rst),
        .ref_rise   (ref_rise),
        .since_edge (since_edge[3:0]),
        .near_edge  (near_edge),
        .edges_good (good_count != 5'd0),
        .rate       (rate),
        .valid      (rate_valid),
        .current    (rate_current)
    );

    // Lock is judged on the loop's edges, unlock on every edge, so that an
    // edge that the interval check keeps from the loop still ends the lock.
    reg [10:0] lock_count;
    wire signed [15:0] error_abs = phase_error[15] ? -$signed(phase_error) : $signed(phase_error);
    wire signed [15:0] edge_abs  = edge_error[15] ? -edge_error : edge_error;
    reg                judge;
    reg                judge_edge;
    reg                error_small;
    reg                error_large;

    wire looping = (state == ACQUIRING) || (state == LOCKED);
    assign steering = looping;

    // After a holdover or a spell of free-run the phase is known only modulo
    // 100 ns, so lock also waits until a 1PPS edge has placed or confirmed
    // the time while the loop steers.
    reg realign;

    always @(posedge clk or posedge rst) begin
        if (rst)
            realign <= 1'b0;
        else if (looping && (lost || !enable))
            realign <= 1'b1;
        else if (looping && pps_confirm)
            realign <= 1'b0;
        else if (pps_off)
            realign <= 1'b1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step          <= 3'd0;
            shift_amount  <= 5'd0;
            shift_value   <= 38'sd0;
            step_sat      <= 34'sd0;
            integral_next <= 34'sd0;
            proportional  <= 34'sd0;
            integral      <= 34'sd0;
            correction    <= 34'sd0;
            lock_count    <= 11'd0;
            judge         <= 1'b0;
            judge_edge    <= 1'b0;
            error_small   <= 1'b0;
            error_large   <= 1'b0;
            state         <= FREE_RUN;
            holdover      <= 1'b0;
            lost_toggle   <= 1'b0;
            locked_toggle <= 1'b0;
        end else if (!enable && state != HOLDOVER) begin
            // Leaving the loop by the host sets the holdover flag as a loss
            // does, because the time is no longer disciplined. The flag and
            // the integral term then stay until the unit locks again.
            step         <= 3'd0;
            proportional <= 34'sd0;
            lock_count   <= 11'd0;
            judge        <= 1'b0;
            judge_edge   <= 1'b0;
            state        <= FREE_RUN;
            if (looping)
                holdover <= 1'b1;
            if (!holdover && !looping) begin
                integral   <= 34'sd0;
                correction <= 34'sd0;
            end else begin
                correction <= integral;
            end
        end else begin
            // loop update, one step a cycle after each good edge
            case (step)
                3'd0: begin
                    if (sample && looping) begin
                        step         <= 3'd1;
                        shift_amount <= shift_p;
                    end
                end
                3'd1: begin
                    shift_value  <= shift_out;
                    shift_amount <= shift_i;
                    step         <= 3'd2;
                end
                3'd2: begin
                    step_sat    <= shift_sat;
                    shift_value <= shift_out;
                    step        <= 3'd3;
                end
                3'd3: begin
                    proportional <= -step_sat;
                    step_sat     <= shift_sat;
                    step         <= 3'd4;
                end
                3'd4: begin
                    integral_next <= integral - step_sat;
                    step          <= 3'd5;
                end
                3'd5: begin
                    integral <= integral_sat;
                    step     <= 3'd6;
                end
                default: begin
                    correction <= proportional + integral;
                    step       <= 3'd0;
                end
            endcase

            // lock count, restarted by a load because the phase moves
            judge       <= sample && looping;
            judge_edge  <= edge_ready && looping;
            error_small <= (error_abs <= LOCK_BOUND);
            error_large <= (edge_abs > UNLOCK_BOUND);
            if (time_load || (judge && !error_small))
                lock_count <= 11'd0;
            else if (judge && !lock_count[10])
                lock_count <= lock_count + 11'd1;

            case (state)
                FREE_RUN: begin
                    if (ref_ok)
                        state <= ACQUIRING;
                    else if (holdover)
                        state <= HOLDOVER;
                end
                ACQUIRING, LOCKED: begin
                    if (lost) begin
                        state         <= HOLDOVER;
                        holdover      <= 1'b1;
                        lost_toggle   <= ~lost_toggle;
                        step          <= 3'd0;
                        proportional  <= 34'sd0;
                        correction    <= integral;
                        lock_count    <= 11'd0;
                    end else if (state == ACQUIRING && lock_count[10] && rate_current && !realign) begin
                        state         <= LOCKED;
                        holdover      <= 1'b0;
                        locked_toggle <= ~locked_toggle;
                    end else if (state == LOCKED && judge_edge && error_large) begin
                        state      <= ACQUIRING;
                        lock_count <= 11'd0;
                    end
                end
                default: begin
                    // the reference back with discipline disabled leaves the
                    // flag set in free-run
                    if (ref_ok) begin
                        state      <= enable ? ACQUIRING : FREE_RUN;
                        lock_count <= 11'd0;
                    end
                end
            endcase
        end
    end

    // Increment, 8 ns plus the host offset and the loop correction. The rate
    // takes over as soon as an edge is overdue, 14 cycles after the last one,
    // and not only once the loss is declared at 128, so that the loop's last
    // correction does not run on through the detection time. Without a rate,
    // holdover keeps the integral term alone, because a proportional term held
    // for good becomes a frequency error (8 ns of phase at the default gain is
    // about 60 ppm).
    wire        overdue   = !near_edge;
    wire        hold_rate = rate_valid && (state == HOLDOVER || (looping && overdue) ||
                                           (state == FREE_RUN && holdover));
    reg  [35:0] incr_base;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] incr_sum = {1'b0, incr_base} + {{3{correction[33]}}, correction};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            incr_base <= 36'h800000000;
            incr      <= 36'h800000000;
        end else begin
            incr_base <= 36'h800000000 + {{4{incr_adj[31]}}, incr_adj};
            incr      <= hold_rate ? rate : incr_sum[35:0];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && near_edge !== (since_edge <= 8'd13)) begin
            $display("time_discipline: near_edge %b with since_edge %0d", near_edge, since_edge);
            $stop;
        end
`endif

endmodule

`default_nettype wire
