`timescale 1ns/1fs
`default_nettype none

module tb_time_reset;

    // a rate window of 2^15 cycles (262 us) keeps lock inside a short run, the
    // device's is 2^26
    parameter integer RATE_WINDOW_LOG2 = 15;

    localparam [23:0] TIME_CTRL     = 24'h000100;
    localparam [23:0] TIME_STATUS   = 24'h000104;
    localparam [23:0] TIME_LOAD_SH  = 24'h000108;
    localparam [23:0] TIME_LOAD_SL  = 24'h00010C;
    localparam [23:0] TIME_LOAD_NS  = 24'h000110;

    // TIME_STATUS fields
    localparam [31:0] STATUS_REFERENCE = 32'h10;
    localparam [31:0] STATUS_TIME_SET  = 32'h40;

    integer seed;
    real    osc_ppm;
    integer reset_cycles;
    integer windows_after;
    integer errors;

    initial begin
        if (!$value$plusargs("SEED=%d", seed))
            seed = 1;
        if (!$value$plusargs("PPM=%f", osc_ppm))
            osc_ppm = 50.0;
        // RESET_CTRL pulse of 16 cycles, the stretcher's 8 and the 3-edge release
        if (!$value$plusargs("RESET_CYCLES=%d", reset_cycles))
            reset_cycles = 27;
        if (!$value$plusargs("WINDOWS=%d", windows_after))
            windows_after = 4;
        errors = 0;
    end

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    // clocks from the oscillator, a fast oscillator has a short period
    reg  clk_tx = 1'b0;
    reg  clk    = 1'b0;
    real tx_half;
    real proc_half;
    integer random_state;

    initial begin
        #0.001;
        random_state = seed * 7919 + 104729;
        #(($random(random_state) & 32'hFFFF) / 65536.0 * 8.0);
        tx_half   = 4.0 * (1.0 - osc_ppm * 1.0e-6);
        proc_half = 8.0 * (1.0 - osc_ppm * 1.0e-6);
        fork
            forever #(tx_half) clk_tx = ~clk_tx;
            begin
                #(3.3);
                forever #(proc_half) clk = ~clk;
            end
        join
    end

    reg rst_time = 1'b1;
    reg rst      = 1'b1;

    // device
    reg          ref_10m  = 1'b0;
    reg          pps      = 1'b0;

    // the device's input paths and the departure output path, which the cell
    // models lack (timing budgets, as in the time unit's own testbench)
    localparam real REF_INPUT_PATH = 2.80;
    localparam real PPS_INPUT_PATH = 2.81;
    localparam real DEPARTURE_PATH = 2.328;
    wire         ref_in;
    wire         pps_in;

    assign #(REF_INPUT_PATH) ref_in = ref_10m;
    assign #(PPS_INPUT_PATH) pps_in = pps;
    reg          rb_req   = 1'b0;
    reg          rb_we    = 1'b0;
    reg  [23:0]  rb_addr  = 24'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;
    wire [287:0] tod_sec;
    wire [179:0] tod_ns;
    wire [5:0]   tod_synced;
    wire [5:0]   tod_holdover;
    wire [71:0]  frame_no;
    wire [5:0]   frame_toggle;
    wire [5:0]   arr_valid;
    wire [71:0]  arr_frame;
    wire [47:0]  arr_sec;
    wire [179:0] arr_ns;
    wire [11:0]  arr_flags;
    wire [5:0]   arr_pop;
    wire         irq_ref_lost;
    wire         irq_locked;

    time_unit #(
        .ARRIVAL_LATENCY_NS (40),
        .RATE_WINDOW_LOG2   (RATE_WINDOW_LOG2)
    ) dut (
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
        .frame_no     (frame_no),
        .frame_toggle (frame_toggle),
        .arr_flush    (6'd0),
        .arr_valid    (arr_valid),
        .arr_frame    (arr_frame),
        .arr_sec      (arr_sec),
        .arr_ns       (arr_ns),
        .arr_flags    (arr_flags),
        .arr_pop      (arr_pop),
        .irq_ref_lost (irq_ref_lost),
        .irq_locked   (irq_locked)
    );

    // register bus
    task wait_ack;
        output [31:0] data_out;
        integer wait_cycles;
        begin
            wait_cycles = 1;
            while (!rb_ack && wait_cycles < 9) begin
                @(posedge clk);
                #0.1;
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_ack)
                fail("no register acknowledge within 8 cycles");
            data_out = rb_rdata;
        end
    endtask

    task reg_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data_in;
        output [31:0] data_out;
        begin
            @(posedge clk);
            #0.1;
            rb_req   = 1'b1;
            rb_we    = write;
            rb_addr  = address;
            rb_wdata = data_in;
            @(posedge clk);
            #0.1;
            rb_req = 1'b0;
            wait_ack(data_out);
        end
    endtask

    reg [31:0] scratch;

    task reg_write;
        input [23:0] address;
        input [31:0] data;
        begin
            reg_access(1'b1, address, data, scratch);
        end
    endtask

    task reg_read;
        input  [23:0] address;
        output [31:0] data;
        begin
            reg_access(1'b0, address, 32'd0, data);
        end
    endtask

    // true time: base_sec and base_ns at simulation time base_time
    reg  [47:0] base_sec;
    real        base_ns;
    real        base_time;

    function real true_error;
        input [47:0] sec;
        input [29:0] ns;
        input real   at;
        real total;
        real whole;
        begin
            total = base_ns + (at - base_time);
            whole = 0.0;
            while (total >= 1.0e9) begin
                total = total - 1.0e9;
                whole = whole + 1.0;
            end
            true_error = ($itor($signed(sec - base_sec)) - whole) * 1.0e9 + $itor(ns) - total;
        end
    endfunction

    // error of an 8-bit seconds and nanoseconds stamp against a pin time
    function real stamp_error;
        input [7:0]  sec;
        input [29:0] ns;
        input real   at;
        real total;
        integer whole;
        integer sec_diff;
        begin
            total = base_ns + (at - base_time);
            whole = 0;
            while (total >= 1.0e9) begin
                total = total - 1.0e9;
                whole = whole + 1;
            end
            sec_diff = sec - ((base_sec[7:0] + whole) & 255);
            if (sec_diff > 127)
                sec_diff = sec_diff - 256;
            if (sec_diff < -128)
                sec_diff = sec_diff + 256;
            stamp_error = $itor(sec_diff) * 1.0e9 + $itor(ns) - total;
        end
    endfunction

    // 10 MHz on the true 100 ns grid
    initial begin
        wait (base_time > 0.0);
        #(base_time - 2000.0 - $realtime);
        forever begin
            ref_10m = 1'b1;
            #50.0;
            ref_10m = 1'b0;
            #50.0;
        end
    end

    integer locked_irqs = 0;
    integer lost_irqs = 0;

    always @(posedge clk) begin
        if (irq_locked)
            locked_irqs = locked_irqs + 1;
        if (irq_ref_lost)
            lost_irqs = lost_irqs + 1;
    end

    // Time bus of every port at each rising clk_tx edge while checking is on. A
    // sample passes within 8 ns of the true time or with the holdover flag set.
    reg     bus_check = 1'b0;
    integer bus_samples = 0;
    integer bus_flagged = 0;
    integer bus_failed = 0;
    real    bus_max_error = 0.0;
    real    bus_first_fail = -1.0;
    real    bus_edge;
    real    bus_error;
    integer bus_port;

    always @(posedge clk_tx) begin
        bus_edge = $realtime;
        #0.1;
        if (bus_check) begin
            for (bus_port = 0; bus_port < 6; bus_port = bus_port + 1) begin
                bus_error = true_error(tod_sec[48*bus_port +: 48], tod_ns[30*bus_port +: 30],
                                       bus_edge + DEPARTURE_PATH);
                bus_samples = bus_samples + 1;
                if (tod_synced[bus_port] !== 1'b1) begin
                    bus_failed = bus_failed + 1;
                    if (bus_failed <= 3)
                        fail("time bus without time set");
                end else if (tod_holdover[bus_port] === 1'b1) begin
                    bus_flagged = bus_flagged + 1;
                end else begin
                    if (bus_error > bus_max_error || -bus_error > bus_max_error)
                        bus_max_error = bus_error < 0.0 ? -bus_error : bus_error;
                    if (bus_error >= 8.0 || bus_error <= -8.0) begin
                        bus_failed = bus_failed + 1;
                        if (bus_first_fail < 0.0)
                            bus_first_fail = bus_edge;
                        if (bus_failed <= 3) begin
                            $display("  port %0d bus %0d.%09d, %0.3f ns from the true time, holdover clear",
                                     bus_port, tod_sec[48*bus_port +: 48], tod_ns[30*bus_port +: 30], bus_error);
                            fail("time bus more than 8 ns off without the holdover flag");
                        end
                    end
                end
            end
        end
    end

    // Receive links: the first byte after the SFD is at the pins at an rx_clk edge
    // and the frame number advances five edges (40 ns) later. The chip side pops
    // each entry 1 us after its pin time and checks it.
    reg     links_run = 1'b0;
    reg     stamp_check = 1'b0;
    integer stamps_checked = 0;
    integer stamps_flagged = 0;
    integer stamps_failed = 0;
    integer stamps_missing = 0;
    real    stamp_max_error = 0.0;

    genvar gp;
    generate
        for (gp = 0; gp < 6; gp = gp + 1) begin : link
            reg       rxc = 1'b0;
            real      rx_half;
            integer   local_seed;
            integer   gap;
            integer   generated = 0;
            integer   consumed = 0;
            reg [11:0] count = 12'd0;
            reg [11:0] gray = 12'd0;
            reg       pop = 1'b0;
            real      pin_time [0:15];
            real      error;
            reg [11:0] head;
            reg [11:0] distance;

            assign frame_no[12*gp +: 12] = gray;
            assign frame_toggle[gp] = ^gray;
            assign arr_pop[gp] = pop;

            initial begin
                #0.01;
                local_seed = seed * 7907 + gp * 104723;
                rx_half = 4.0 * (1.0 + ($itor($random(local_seed) % 1000)) / 10.0 * 1.0e-6);
                #($itor($random(local_seed) & 32'hFFFF) / 65536.0 * 8.0 + 0.5);
                forever #(rx_half) rxc = ~rxc;
            end

            initial begin
                forever begin
                    wait (links_run && generated - consumed < 8);
                    gap = 84 + ($random(local_seed) & 511);
                    repeat (gap) @(posedge rxc);
                    pin_time[generated % 16] = $realtime;
                    generated = generated + 1;
                    repeat (5) @(posedge rxc);
                    count = count + 12'd1;
                    gray <= count ^ (count >> 1);
                end
            end

            always @(posedge clk_tx) begin
                #0.2;
                pop = 1'b0;
                if (consumed < generated && $realtime > pin_time[consumed % 16] + 1000.0) begin
                    head = arr_frame[12*gp +: 12];
                    distance = ((consumed + 1) & 12'hFFF) - head;
                    if (arr_valid[gp] === 1'b1 && distance >= 12'd1 && distance <= 12'd2047) begin
                        // an older entry, dropped
                        pop = 1'b1;
                    end else if (arr_valid[gp] !== 1'b1 || distance != 4'd0) begin
                        stamps_missing = stamps_missing + 1;
                        if (stamp_check)
                            fail("arrival stamp missing");
                        consumed = consumed + 1;
                    end else begin
                        error = stamp_error(arr_sec[8*gp +: 8], arr_ns[30*gp +: 30],
                                            pin_time[consumed % 16]);
                        if (stamp_check) begin
                            stamps_checked = stamps_checked + 1;
                            if (arr_flags[2*gp+1] !== 1'b1) begin
                                stamps_failed = stamps_failed + 1;
                                fail("arrival stamp without time set");
                            end else if (arr_flags[2*gp] === 1'b1) begin
                                stamps_flagged = stamps_flagged + 1;
                            end else begin
                                if (error > stamp_max_error || -error > stamp_max_error)
                                    stamp_max_error = error < 0.0 ? -error : error;
                                if (error >= 8.0 || error <= -8.0) begin
                                    stamps_failed = stamps_failed + 1;
                                    if (stamps_failed <= 3) begin
                                        $display("  link %0d frame %0d stamp %0.3f ns from the pin time, holdover clear",
                                                 gp, consumed, error);
                                        fail("arrival stamp more than 8 ns off without the holdover flag");
                                    end
                                end
                            end
                        end
                        pop = 1'b1;
                        consumed = consumed + 1;
                    end
                end
            end
        end
    endgenerate

    // test
    reg [31:0] first_status;
    reg [31:0] value;
    reg [31:0] ctrl_after;
    real       release_time;
    integer    i;

    initial begin
        base_sec  = 48'h0000_0000_5000;
        base_ns   = 0.0;
        base_time = 0.0;
        #1;
        $display("clk_proc reset while locked, seed %0d, oscillator %0.1f ppm, reset %0d cycles",
                 seed, osc_ppm, reset_cycles);

        // resets, then a load at the 1PPS edge and the discipline
        #100.0;
        rst = 1'b0;
        #20.0;
        @(posedge clk_tx);
        #0.5;
        rst_time = 1'b0;
        repeat (4) @(posedge clk);
        base_time = 6000.0;
        reg_write(TIME_LOAD_SH, {16'd0, base_sec[47:32]});
        reg_write(TIME_LOAD_SL, base_sec[31:0]);
        reg_write(TIME_LOAD_NS, 32'd0);
        reg_write(TIME_CTRL, 32'h1);
        #(base_time - $realtime);
        pps = 1'b1;
        #1000.0;
        pps = 1'b0;
        reg_write(TIME_CTRL, 32'h4);
        links_run = 1'b1;

        // lock, then a settled loop
        i = 0;
        while (locked_irqs == 0 && i < 2000) begin
            #(1000.0);
            i = i + 1;
        end
        if (locked_irqs != 1)
            fail("no lock");
        #(50000.0);
        reg_read(TIME_STATUS, value);
        bus_check   = 1'b1;
        stamp_check = 1'b1;
        #(20000.0);
        $display("  locked at %0.1f us, TIME_STATUS %h, before the reset bus within %0.3f ns, %0d stamps within %0.3f ns",
                 $realtime / 1000.0, value, bus_max_error, stamps_checked, stamp_max_error);
        if (value[1:0] !== 2'd2 || bus_failed != 0 || stamps_failed != 0 || bus_flagged != 0 ||
            stamps_flagged != 0 || stamps_checked == 0)
            fail("not locked within 8 ns before the reset");

        // clk_proc reset, asserted at once and released after a clk_proc edge, with a
        // TIME_STATUS read that the bus takes at the first edge after the release
        bus_max_error   = 0.0;
        stamp_max_error = 0.0;
        bus_flagged     = 0;
        stamps_flagged  = 0;
        stamps_checked  = 0;
        @(posedge clk);
        #1.1;
        rst = 1'b1;
        repeat (reset_cycles) @(posedge clk);
        #1.1;
        rst          = 1'b0;
        release_time = $realtime;
        rb_req       = 1'b1;
        rb_we        = 1'b0;
        rb_addr      = TIME_STATUS;
        @(posedge clk);
        #0.1;
        rb_req = 1'b0;
        wait_ack(first_status);
        reg_read(TIME_CTRL, ctrl_after);

        // the time unit was not reset, so the time is still set and the reference
        // present, and the state is locked or, with discipline cleared, free-run
        $display("  first access after the reset: TIME_STATUS %h, then TIME_CTRL %h", first_status, ctrl_after);
        if (^first_status === 1'bx || (first_status & STATUS_TIME_SET) == 0 ||
            (first_status & STATUS_REFERENCE) == 0 || (first_status[1:0] != 2'd0 && first_status[1:0] != 2'd2) ||
            (first_status & 32'hFFFF_FF8C) != 0)
            fail("TIME_STATUS in the first cycle after the reset");
        #(1000.0);
        reg_read(TIME_STATUS, value);
        $display("  TIME_STATUS 1 us after the reset %h, holdover flags %b", value, tod_holdover);
        if (^value === 1'bx || (value & STATUS_TIME_SET) == 0 || (value & STATUS_REFERENCE) == 0 ||
            (value[1:0] != 2'd0 && value[1:0] != 2'd2) || (value & 32'hFFFF_FF8C) != 0)
            fail("TIME_STATUS after the reset");
        if (value[1:0] === 2'd2 && ctrl_after[2] !== 1'b1)
            fail("locked with the discipline disabled");

        // every stamp for the next rate windows
        #(release_time + windows_after * 8.0 * (2.0 ** RATE_WINDOW_LOG2) - $realtime);
        bus_check   = 1'b0;
        stamp_check = 1'b0;
        reg_read(TIME_STATUS, value);
        $display("  %0d windows after the reset: TIME_STATUS %h, bus samples %0d, %0d flagged, %0d failed, first failure %0.1f us after the release, largest unflagged error %0.3f ns",
                 windows_after, value, bus_samples, bus_flagged, bus_failed,
                 bus_first_fail < 0.0 ? 0.0 : (bus_first_fail - release_time) / 1000.0, bus_max_error);
        $display("  arrival stamps %0d, %0d flagged, %0d failed, largest unflagged error %0.3f ns",
                 stamps_checked, stamps_flagged, stamps_failed, stamp_max_error);
        if (stamps_checked < 100)
            fail("too few arrival stamps after the reset");
        if (lost_irqs != 0)
            fail("reference lost interrupt");

        if (errors == 0) begin
            $display("PASS clk_proc reset while locked");
            $finish;
        end else begin
            $display("FAIL clk_proc reset while locked: %0d errors", errors);
            $fatal(1, "test failed");
        end
    end

endmodule

`default_nettype wire
