`timescale 1ns/1fs
`default_nettype none

module holdover_tb;

    localparam [23:0] TIME_CTRL    = 24'h000100;
    localparam [23:0] TIME_STATUS  = 24'h000104;
    localparam [23:0] TIME_LOAD_SH = 24'h000108;
    localparam [23:0] TIME_LOAD_SL = 24'h00010C;
    localparam [23:0] TIME_LOAD_NS = 24'h000110;

    // stamp and holdover limits
    localparam real LOCKED_LIMIT_NS   = 8.0;
    localparam real HOLDOVER_PHASE_NS = 30.6;
    localparam real HOLDOVER_FREQ_PPB = 15.0;

    // Lock comes no earlier than 2^26 clk_tx cycles after the second reference edge of
    // a run (specification, section Time). The window runs whether the discipline is
    // on or not, so the run starts at the second edge after the reset.
    localparam real LOCK_CYCLES = 67108864.0;
    localparam real LOCK_SPARE_NS = 200.0e6;

    localparam [47:0] LOAD_SEC = 48'h0000_65A0_B1C2;

    integer osc_ppb;
    integer lock_ms;
    integer hold_ms;
    integer sample_us;
    string  plant;
    reg     no_return;
    integer errors;

    initial begin
        if (!$value$plusargs("ppb=%d", osc_ppb)) osc_ppb = 0;
        if (!$value$plusargs("lock_ms=%d", lock_ms)) lock_ms = 1000;
        if (!$value$plusargs("hold_ms=%d", hold_ms)) hold_ms = 1000;
        if (!$value$plusargs("sample_us=%d", sample_us)) sample_us = 1000;
        if (!$value$plusargs("plant=%s", plant)) plant = "none";
        no_return = $test$plusargs("no_return");
        errors = 0;
    end

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR %0.3f us: %0s", $realtime / 1000.0, message);
        end
    endtask

    // oscillator-derived clocks, edges placed on absolute times so that an offset
    // of a fraction of a femtosecond a cycle is kept
    real    tx_half;
    real    proc_half;
    real    osc_scale;
    reg     clk_tx = 1'b0;
    reg     clk = 1'b0;
    real    tx_origin;
    real    proc_origin;
    longint tx_edges;
    longint proc_edges;

    initial begin
        #0.001;
        osc_scale = 1.0 / (1.0 + osc_ppb * 1.0e-9);
        tx_half = 4.0 * osc_scale;
        tx_origin = 1.0;
        tx_edges = 0;
        forever begin
            #(tx_origin + tx_edges * tx_half - $realtime);
            clk_tx = ~clk_tx;
            tx_edges = tx_edges + 1;
        end
    end

    initial begin
        #0.001;
        proc_half = 8.0 * osc_scale;
        proc_origin = 2.3;
        proc_edges = 0;
        forever begin
            #(proc_origin + proc_edges * proc_half - $realtime);
            clk = ~clk;
            proc_edges = proc_edges + 1;
        end
    end

    // a planted oscillator step at the loss, which the bound must catch
    task oscillator_step(input real step_ppb);
        begin
            tx_origin = tx_origin + tx_edges * tx_half;
            proc_origin = proc_origin + proc_edges * proc_half;
            tx_edges = 0;
            proc_edges = 0;
            osc_scale = 1.0 / (1.0 + (osc_ppb + step_ppb) * 1.0e-9);
            tx_half = 4.0 * osc_scale;
            proc_half = 8.0 * osc_scale;
        end
    endtask

    // unit under test
    reg          rst_time = 1'b1;
    reg          rst = 1'b1;
    reg          ref_10m = 1'b0;
    reg          pps = 1'b0;

    // the device's input paths, which the cell models lack (timing budgets, as in
    // the time unit's own testbench), and the bus's lead by the departure path
    localparam real REF_INPUT_PATH = 2.80;
    localparam real PPS_INPUT_PATH = 2.81;
    wire         ref_in;
    wire         pps_in;
    real         bus_lead;

    assign #(REF_INPUT_PATH) ref_in = ref_10m;
    assign #(PPS_INPUT_PATH) pps_in = pps;
    initial bus_lead = dut.u_dist.DEPARTURE_OUTPUT_NS;
    reg          rb_req = 1'b0;
    reg          rb_we = 1'b0;
    reg  [23:0]  rb_addr = 24'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;
    wire [287:0] tod_sec;
    wire [179:0] tod_ns;
    wire [5:0]   tod_synced;
    wire [5:0]   tod_holdover;
    wire [5:0]   arr_valid;
    wire [71:0]  arr_frame;
    wire [47:0]  arr_sec;
    wire [179:0] arr_ns;
    wire [11:0]  arr_flags;
    wire         irq_ref_lost;
    wire         irq_locked;

    time_unit dut (
        .clk_tx       (clk_tx),
        .rst_time     (rst_time),
        .clk          (clk),
        .rst          (rst),
        .ref_10m      (ref_in),
        .pps          (pps_in),
        .tod_rxd      (1'b1),
        .rb_req       (rb_req),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack),
        .rb_rdata     (rb_rdata),
        .tod_sec      (tod_sec),
        .tod_ns       (tod_ns),
        .tod_synced   (tod_synced),
        .tod_holdover (tod_holdover),
        .frame_no     (72'd0),
        .frame_toggle (6'd0),
        .arr_flush    (6'd0),
        .arr_valid    (arr_valid),
        .arr_frame    (arr_frame),
        .arr_sec      (arr_sec),
        .arr_ns       (arr_ns),
        .arr_flags    (arr_flags),
        .arr_pop      (6'd0),
        .irq_ref_lost (irq_ref_lost),
        .irq_locked   (irq_locked)
    );

    // register bus
    task reg_access(input write, input [23:0] address, input [31:0] data, output [31:0] result);
        integer cycles;
        begin
            @(posedge clk);
            #0.5;
            rb_req = 1'b1;
            rb_we = write;
            rb_addr = address;
            rb_wdata = data;
            @(posedge clk);
            #0.5;
            rb_req = 1'b0;
            cycles = 1;
            while (!rb_ack && cycles < 8) begin
                @(posedge clk);
                #0.5;
                cycles = cycles + 1;
            end
            if (!rb_ack) fail("register access not acknowledged");
            result = rb_rdata;
        end
    endtask

    reg [31:0] unused;

    task reg_write(input [23:0] address, input [31:0] data);
        reg_access(1'b1, address, data, unused);
    endtask

    task reg_read(input [23:0] address, output [31:0] data);
        reg_access(1'b0, address, 32'd0, data);
    endtask

    // timing module: 10 MHz and 1PPS on the true grid, both stopped at the loss
    real pps_origin;
    reg  reference_on = 1'b1;
    longint ref_edges;

    initial begin
        pps_origin = 20000.0;
        ref_edges = 1;
        forever begin
            #(ref_edges * 100.0 - $realtime);
            ref_10m = reference_on;
            #50.0;
            ref_10m = 1'b0;
            ref_edges = ref_edges + 1;
        end
    end

    initial begin : pulses
        longint second;
        second = 0;
        forever begin
            #(pps_origin + second * 1.0e9 - $realtime);
            if (reference_on) pps = 1'b1;
            #1000.0;
            pps = 1'b0;
            second = second + 1;
        end
    end

    // time error of port 0's bus against the true time of the same clk_tx edge
    real sampled_error;

    task sample_error;
        real at;
        begin
            @(posedge clk_tx);
            at = $realtime;
            #0.5;
            sampled_error = $itor($signed(tod_sec[47:0] - LOAD_SEC)) * 1.0e9 + $itor(tod_ns[29:0])
                            - (at - pps_origin) - bus_lead;
        end
    endtask

    // lock and loss interrupts
    real lock_time;
    real lock_time_last;
    real loss_irq_time;
    integer lock_irqs;
    integer loss_irqs;

    initial begin
        lock_time = -1.0;
        loss_irq_time = -1.0;
        lock_irqs = 0;
        loss_irqs = 0;
    end

    always @(posedge clk) begin
        if (irq_locked) begin
            lock_irqs = lock_irqs + 1;
            lock_time_last = $realtime;
            if (lock_time < 0.0) lock_time = $realtime;
        end
        if (irq_ref_lost) begin
            loss_irqs = loss_irqs + 1;
            if (loss_irq_time < 0.0) loss_irq_time = $realtime;
        end
    end

    // TXC period over the run, from clk_tx rising edges
    real    period_start;
    real    period_last;
    longint period_edges;

    initial begin
        period_edges = -1;
        forever begin
            @(posedge clk_tx);
            if (period_edges < 0) period_start = $realtime;
            period_last = $realtime;
            period_edges = period_edges + 1;
        end
    end

    // sequence state
    real    enable_time;
    real    loss_time;
    real    run_start;
    real    relock_time;
    real    loss_error;
    real    worst_locked;
    real    worst_excess;
    real    excess;
    real    bound;
    real    measured_ppb;
    real    end_time;
    integer locks_before;
    real    lock_min_ns;
    reg [31:0] status;

    // flags of every port against the expected value at one sample
    task check_flags(input expected, input string phase);
        begin
            if (tod_holdover !== {6{expected}})
                fail($sformatf("holdover flags %b %s", tod_holdover, phase));
        end
    endtask

    task track_locked_error;
        begin
            if ((sampled_error < 0.0 ? -sampled_error : sampled_error) > worst_locked)
                worst_locked = sampled_error < 0.0 ? -sampled_error : sampled_error;
            if (sampled_error >= LOCKED_LIMIT_NS || sampled_error <= -LOCKED_LIMIT_NS)
                fail($sformatf("time error %0.3f ns while locked", sampled_error));
        end
    endtask

    // sequence
    initial begin : sequence_main
        #1000.0;
        rst_time = 1'b0;
        rst = 1'b0;
        #200.0;

        // load at the first 1PPS edge, discipline on
        reg_write(TIME_LOAD_SH, {16'd0, LOAD_SEC[47:32]});
        reg_write(TIME_LOAD_SL, LOAD_SEC[31:0]);
        reg_write(TIME_LOAD_NS, 32'd0);
        reg_write(TIME_CTRL, 32'h5);
        enable_time = $realtime;
        lock_min_ns = LOCK_CYCLES * 8.0 * osc_scale;
        run_start = 1100.0;
        $display("offset %0d ppb, discipline enabled at %0.3f us", osc_ppb, enable_time / 1000.0);

        // lock, then lock_ms more of the reference
        end_time = run_start + lock_min_ns + LOCK_SPARE_NS;
        while (lock_time < 0.0 && $realtime < end_time) begin
            #(sample_us * 1000.0);
            sample_error;
            check_flags(1'b0, "before the loss");
        end
        if (lock_time < 0.0) begin
            fail("lock never declared");
            lock_time = $realtime;
        end else if (lock_time - run_start < lock_min_ns) begin
            fail($sformatf("lock declared %0.6f ms after the second reference edge, before %0.6f ms",
                           (lock_time - run_start) / 1.0e6, lock_min_ns / 1.0e6));
        end
        worst_locked = 0.0;
        end_time = lock_time + lock_ms * 1.0e6;
        while ($realtime + sample_us * 1000.0 < end_time) begin
            #(sample_us * 1000.0);
            sample_error;
            track_locked_error;
            check_flags(1'b0, "while locked");
        end
        #(end_time - $realtime);
        reg_read(TIME_STATUS, status);
        if (status[1:0] != 2'd2) fail($sformatf("TIME_STATUS %08x before the loss, not locked", status));

        // loss of the timing module, timed from the last good edge
        sample_error;
        loss_error = sampled_error;
        @(negedge ref_10m);
        reference_on = 1'b0;
        loss_time = $realtime - 50.0;
        if (plant == "step") oscillator_step(500.0);
        $display("lock %0.6f ms after the second reference edge, worst locked error %0.3f ns, loss at %0.6f s with error %0.3f ns",
                 (lock_time - run_start) / 1.0e6, worst_locked, loss_time / 1.0e9, loss_error);

        // holdover, the error against the bound at every sample
        worst_excess = -1.0e18;
        end_time = loss_time + hold_ms * 1.0e6;
        while ($realtime < end_time) begin
            #(($realtime + sample_us * 1000.0 < end_time ? sample_us * 1000.0 : end_time - $realtime));
            sample_error;
            check_flags(1'b1, "in holdover");
            bound = HOLDOVER_PHASE_NS + HOLDOVER_FREQ_PPB * 1.0e-9 * ($realtime - loss_time);
            excess = (sampled_error < 0.0 ? -sampled_error : sampled_error) - bound;
            if (excess > worst_excess) worst_excess = excess;
        end
        measured_ppb = (sampled_error - loss_error) / (($realtime - loss_time) * 1.0e-9);
        reg_read(TIME_STATUS, status);
        if (status[1:0] != 2'd3) fail($sformatf("TIME_STATUS %08x in holdover", status));
        if (loss_irqs != 1) fail($sformatf("%0d reference loss interrupts", loss_irqs));
        if (worst_excess > 0.0)
            fail($sformatf("holdover time error beyond the bound by %0.3f ns", worst_excess));
        $display("after %0.6f s of holdover: error %0.3f ns, bound %0.3f ns, frequency error %0.3f ppb",
                 ($realtime - loss_time) / 1.0e9, sampled_error, bound, measured_ppb);

        // return: the flag stays until lock, which takes the lock time again
        if (plant == "step") oscillator_step(0.0);
        locks_before = lock_irqs;
        relock_time = -1.0;
        reference_on = !no_return;
        run_start = $ceil($realtime / 100.0) * 100.0 + 100.0;
        end_time = no_return ? $realtime : run_start + lock_min_ns + LOCK_SPARE_NS;
        while (relock_time < 0.0 && $realtime < end_time) begin
            #(sample_us * 1000.0);
            if (lock_irqs != locks_before) relock_time = lock_time_last;
            else check_flags(1'b1, "after the return, before lock");
        end
        if (no_return) begin
            $display("no return of the reference");
        end else if (relock_time < 0.0) begin
            fail("lock did not return");
        end else begin
            if (relock_time - run_start < lock_min_ns)
                fail($sformatf("lock returned %0.6f ms after the second reference edge, before %0.6f ms",
                               (relock_time - run_start) / 1.0e6, lock_min_ns / 1.0e6));
            #(sample_us * 1000.0);
            sample_error;
            check_flags(1'b0, "after lock returned");
            track_locked_error;
            $display("lock returned %0.6f ms after the second reference edge, error %0.3f ns",
                     (relock_time - run_start) / 1.0e6, sampled_error);
        end

        $display("clk_tx period %0.9f ns (%0.4f ppm against 8 ns) over %0d cycles",
                 (period_last - period_start) / period_edges,
                 (8.0 * period_edges / (period_last - period_start) - 1.0) * 1.0e6, period_edges);
        $display("holdover_tb offset %0d ppb plant %0s: %0d errors", osc_ppb, plant, errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule

`default_nettype wire
