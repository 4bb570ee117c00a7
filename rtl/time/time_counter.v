`default_nettype none

module time_counter (
    input  wire        clk,
    input  wire        rst,

    input  wire [35:0] incr,
    input  wire        load,
    input  wire [47:0] load_sec,
    input  wire [29:0] load_ns,
    input  wire [6:0]  load_phase,

    output reg  [47:0] sec,
    output reg  [29:0] ns,
    output reg  [31:0] frac,
    output reg  [6:0]  phase_late,
    output reg  [7:0]  frac_late
);

    // 10^9 is a multiple of 512, so the wrap is decided by the carry out of the
    // low nine bits while the upper bits sit at their last value before 10^9,
    // which a register remembers to keep the compare off the carry path
    localparam [20:0] UPPER_LAST = 21'd1953124;

    // The enables of the upper bits and of the seconds are carried out of the top
    // of their own copies of the 41-bit low sum, with the load and upper_last
    // folded in as two more bit positions. A load bit against a 1 passes the carry
    // or generates one, and upper_last against a 0 passes it only when set. With
    // the carry decoded in LUTs behind the sum, the routes between them set the
    // worst clk_tx path of the unit.
    reg         upper_last;
    wire [42:0] low_sum = {1'b0, load, ns[8:0], frac} + {2'b01, 5'd0, incr};
    wire [43:0] sec_sum = {1'b0, load, upper_last, ns[8:0], frac} + {3'b010, 5'd0, incr};
    wire        upper_enable = low_sum[42];
    wire        sec_enable   = sec_sum[43];

    // The fraction carry is recovered from bit 32 of the sum for the phase step.
    wire        frac_carry = low_sum[32] ^ ns[0] ^ incr[32];

    // upper bits and seconds
    wire [20:0] upper_inc = ns[29:9] + 21'd1;
    wire [47:0] sec_inc   = sec + 48'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frac    <= 32'd0;
            ns[8:0] <= 9'd0;
        end else if (load) begin
            frac    <= 32'd0;
            ns[8:0] <= load_ns[8:0];
        end else begin
            frac    <= low_sum[31:0];
            ns[8:0] <= low_sum[40:32];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ns[29:9]   <= 21'd0;
            upper_last <= 1'b0;
        end else if (upper_enable) begin
            if (load) begin
                ns[29:9]   <= load_ns[29:9];
                upper_last <= (load_ns[29:9] == UPPER_LAST);
            end else begin
                ns[29:9]   <= upper_last ? 21'd0 : upper_inc;
                upper_last <= !upper_last && (ns[29:9] == UPPER_LAST - 21'd1);
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            sec <= 48'd0;
        else if (sec_enable)
            sec <= load ? load_sec : sec_inc;
    end

    // The nanoseconds modulo 100 run one cycle behind the counter, so that
    // the step (7 to 9 ns) comes from a register and not from the fraction
    // carry. Wraps of the second keep the phase, as 10^9 is a multiple of 100.
    reg  [3:0]  step;
    reg         load_late;
    reg  [6:0]  load_phase_late;
    wire [7:0]  phase_up   = {1'b0, phase_late} + {4'd0, step};
    wire [7:0]  phase_down = phase_up - 8'd100;

    // step resets to zero, as after a load, so that the phase trails the
    // counter by one cycle from the first edge on
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step            <= 4'd0;
            load_late       <= 1'b0;
            load_phase_late <= 7'd0;
            phase_late      <= 7'd0;
            frac_late       <= 8'd0;
        end else begin
            step            <= load ? 4'd0 : incr[35:32] + {3'd0, frac_carry};
            load_late       <= load;
            load_phase_late <= load_phase;
            frac_late       <= frac[31:24];
            if (load_late)
                phase_late <= load_phase_late;
            else
                phase_late <= phase_down[7] ? phase_up[6:0] : phase_down[6:0];
        end
    end

endmodule

`default_nettype wire
