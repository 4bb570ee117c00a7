`default_nettype none

module time_bus_check (
    input wire        clk,
    input wire        rst,
    input wire [35:0] incr,
    input wire        load,
    input wire [47:0] load_sec,
    input wire [29:0] load_ns,
    input wire [6:0]  load_phase,
    input wire [2:0]  flags
);

    localparam [29:0] BILLION = 30'd1000000000;

    wire [47:0]  sec;
    wire [29:0]  ns;
    wire [31:0]  frac;
    wire [6:0]   phase_late;
    wire [7:0]   frac_late;
    wire [287:0] tod_sec;
    wire [179:0] tod_ns;
    wire [287:0] chip_sec;
    wire [179:0] chip_ns;
    wire [5:0]   tod_synced;
    wire [5:0]   tod_settled;
    wire [5:0]   tod_holdover;
    wire [5:0]   chip_synced;
    wire [5:0]   chip_holdover;

    time_counter u_counter (
        .clk        (clk),
        .rst        (rst),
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

    time_dist #(
        .PORTS (6)
    ) u_dist (
        .clk           (clk),
        .rst           (rst),
        .port_rst      ({6{rst}}),
        .sec           (sec),
        .ns            (ns),
        .frac          (frac),
        .incr          (incr),
        .synced        (flags[1]),
        .settled       (flags[2]),
        .holdover      (flags[0]),
        .tod_sec       (tod_sec),
        .tod_ns        (tod_ns),
        .tod_synced    (tod_synced),
        .tod_settled   (tod_settled),
        .tod_holdover  (tod_holdover),
        .chip_sec      (chip_sec),
        .chip_ns       (chip_ns),
        .chip_synced   (chip_synced),
        .chip_holdover (chip_holdover)
    );

    // every trace starts in reset
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        if (first)
            assume (rst);

    // The core only loads a time inside the second, with its phase modulo 100.
    // The phase step has four bits, so the increment must stay below 15 ns.
    always @* begin
        assume (incr[35:32] != 4'd15);
        assume (load_ns < BILLION);
        if (load)
            assume (load_phase == load_ns % 100);
    end

    // reference counter, the time as one 62-bit sum wrapped at the second
    reg  [47:0] model_sec;
    reg  [29:0] model_ns;
    reg  [31:0] model_frac;
    reg  [29:0] model_ns_late;
    reg  [31:0] model_frac_late;
    wire [61:0] model_sum  = {model_ns, model_frac} + {26'd0, incr};
    wire        model_wrap = model_sum[61:32] >= BILLION;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            model_sec       <= 48'd0;
            model_ns        <= 30'd0;
            model_frac      <= 32'd0;
            model_ns_late   <= 30'd0;
            model_frac_late <= 32'd0;
        end else begin
            model_ns_late   <= model_ns;
            model_frac_late <= model_frac;
            if (load) begin
                model_sec  <= load_sec;
                model_ns   <= load_ns;
                model_frac <= 32'd0;
            end else begin
                model_sec  <= model_sec + {47'd0, model_wrap};
                model_ns   <= model_wrap ? model_sum[61:32] - BILLION : model_sum[61:32];
                model_frac <= model_sum[31:0];
            end
        end
    end

    // Reference bus: the counter's time four increments and the departure output
    // path (DEPARTURE_OUTPUT_NS of time_dist, 3 ns) ahead, wrapped at the second,
    // on every port four edges later.
    wire [63:0] ahead_sum  = {model_ns, model_frac} + {26'd0, incr, 2'b00} + {30'd3, 32'd0};
    wire        ahead_wrap = ahead_sum[61:32] >= BILLION;
    reg  [47:0] bus_sec [0:3];
    reg  [29:0] bus_ns [0:3];
    reg  [2:0]  bus_flags [0:3];
    integer     stage;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (stage = 0; stage < 4; stage = stage + 1) begin
                bus_sec[stage]   <= 48'd0;
                bus_ns[stage]    <= 30'd0;
                bus_flags[stage] <= 3'b000;
            end
        end else begin
            bus_sec[0]   <= model_sec + {47'd0, ahead_wrap};
            bus_ns[0]    <= ahead_wrap ? ahead_sum[61:32] - BILLION : ahead_sum[61:32];
            bus_flags[0] <= flags;
            for (stage = 1; stage < 4; stage = stage + 1) begin
                bus_sec[stage]   <= bus_sec[stage - 1];
                bus_ns[stage]    <= bus_ns[stage - 1];
                bus_flags[stage] <= bus_flags[stage - 1];
            end
        end
    end

    // checks
    integer port;

    always @* begin
        if (!rst) begin
            assert (sec == model_sec);
            assert (ns == model_ns);
            assert (frac == model_frac);
            assert (frac_late == model_frac_late[31:24]);
            assert (phase_late == model_ns_late % 100);
            for (port = 0; port < 6; port = port + 1) begin
                assert (tod_sec[48 * port +: 48] == bus_sec[3]);
                assert (tod_ns[30 * port +: 30] == bus_ns[3]);
                assert (chip_sec[48 * port +: 48] == bus_sec[3]);
                assert (chip_ns[30 * port +: 30] == bus_ns[3]);
                assert ({tod_settled[port], tod_synced[port], tod_holdover[port]} == bus_flags[3]);
                assert ({chip_synced[port], chip_holdover[port]} == bus_flags[3][1:0]);
            end

            // counter state that the induction needs
            assert (u_counter.upper_last == (ns[29:9] == 21'd1953124));
        end
    end

endmodule

`default_nettype wire
