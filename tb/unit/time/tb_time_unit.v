`timescale 1ns/1fs
`default_nettype none

module tb_time_unit;

    // a rate window of 2^15 cycles (262 us) keeps lock inside a short run, the
    // device's is 2^26
    parameter integer UART_BIT_CYCLES  = 1085;
    parameter integer RATE_WINDOW_LOG2 = 15;

    localparam [23:0] TIME_CTRL     = 24'h000100;
    localparam [23:0] TIME_STATUS   = 24'h000104;
    localparam [23:0] TIME_LOAD_SH  = 24'h000108;
    localparam [23:0] TIME_LOAD_SL  = 24'h00010C;
    localparam [23:0] TIME_LOAD_NS  = 24'h000110;
    localparam [23:0] TIME_INCR_ADJ = 24'h000114;
    localparam [23:0] TIME_SNAP_SH  = 24'h000118;
    localparam [23:0] TIME_SNAP_SL  = 24'h00011C;
    localparam [23:0] TIME_SNAP_NS  = 24'h000120;
    localparam [23:0] TIME_PHASE    = 24'h000124;
    localparam [23:0] TIME_LOOP     = 24'h000128;

    // test selection
    reg [8*16-1:0] test_name;
    integer        seed;
    real           osc_ppm;
    integer        hold_us;
    integer        settle_us;
    integer        errors;
    integer        random_state;

    initial begin
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "load";
        if (!$value$plusargs("SEED=%d", seed))
            seed = 1;
        if (!$value$plusargs("PPM=%f", osc_ppm))
            osc_ppm = 0.0;
        if (!$value$plusargs("HOLD_US=%d", hold_us))
            hold_us = 300;
        if (!$value$plusargs("SETTLE_US=%d", settle_us))
            settle_us = 1500;
        errors = 0;
    end

    // clocks from the oscillator, a fast oscillator has a short period
    reg  clk_tx = 1'b0;
    reg  clk    = 1'b0;
    real tx_half;
    real proc_half;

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

    // The device's input and output paths, which the cell models lack: the
    // LVCMOS33 buffer (0.97 ns) and the routes to ref_sync[0] and pps_sync[0]
    // (1.83 and 1.84 ns), and for a departure the ODDRX1F clock to output and the
    // LVCMOS18 buffer (0.741 and 1.587 ns), figures of the timing budgets.
    localparam real REF_INPUT_PATH = 2.80;
    localparam real PPS_INPUT_PATH = 2.81;
    localparam real DEPARTURE_PATH = 2.328;

    // the frame number route to the arrival fronts, taken at the 1 ns that the
    // arrival stamp takes off for it (FRAME_ROUTE_NS)
    localparam real FRAME_ROUTE = 1.0;

    // device
    reg          ref_10m = 1'b0;
    reg          pps     = 1'b0;
    wire         ref_in;
    wire         pps_in;
    reg          tod_rxd = 1'b1;
    reg          rb_req  = 1'b0;
    reg          rb_we   = 1'b0;
    reg  [23:0]  rb_addr = 24'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;
    wire [287:0] tod_sec;
    wire [179:0] tod_ns;
    wire [5:0]   tod_synced;
    wire [5:0]   tod_holdover;
    wire [71:0]  frame_no;
    wire [5:0]   frame_toggle;
    reg  [5:0]   arr_flush = 6'd0;
    wire [5:0]   arr_valid;
    wire [71:0]  arr_frame;
    wire [47:0]  arr_sec;
    wire [179:0] arr_ns;
    wire [11:0]  arr_flags;
    wire [5:0]   arr_pop;
    wire         irq_ref_lost;
    wire         irq_locked;

    assign #(REF_INPUT_PATH) ref_in = ref_10m;
    assign #(PPS_INPUT_PATH) pps_in = pps;

    time_unit #(
        .ARRIVAL_LATENCY_NS (40),
        .UART_BIT_CYCLES    (UART_BIT_CYCLES),
        .RATE_WINDOW_LOG2   (RATE_WINDOW_LOG2)
    ) dut (
        .clk_tx       (clk_tx),
        .rst_time     (rst_time),
        .clk          (clk),
        .rst          (rst),
        .ref_10m      (ref_in),
        .pps          (pps_in),
        .tod_rxd      (tod_rxd),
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
        .arr_flush    (arr_flush),
        .arr_valid    (arr_valid),
        .arr_frame    (arr_frame),
        .arr_sec      (arr_sec),
        .arr_ns       (arr_ns),
        .arr_flags    (arr_flags),
        .arr_pop      (arr_pop),
        .irq_ref_lost (irq_ref_lost),
        .irq_locked   (irq_locked)
    );

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    // register bus
    task reg_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data_in;
        output [31:0] data_out;
        integer       wait_cycles;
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

    task reg_expect;
        input [23:0] address;
        input [31:0] mask;
        input [31:0] expected;
        reg   [31:0] data;
        begin
            reg_read(address, data);
            if ((data & mask) !== expected) begin
                $display("  register %h read %h, expected %h under mask %h", address, data, expected, mask);
                fail("register value");
            end
        end
    endtask

    // every time bus leads its edge by the departure output path
    real bus_lead;

    initial bus_lead = dut.u_dist.DEPARTURE_OUTPUT_NS;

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
        real sec_diff;
        begin
            total = base_ns + (at - base_time);
            whole = 0.0;
            while (total >= 1.0e9) begin
                total = total - 1.0e9;
                whole = whole + 1.0;
            end
            while (total < 0.0) begin
                total = total + 1.0e9;
                whole = whole - 1.0;
            end
            sec_diff   = $itor($signed(sec - base_sec)) - whole;
            true_error = sec_diff * 1.0e9 + $itor(ns) - total;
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

    // reference on the true 100 ns grid, with a phase step for the holdover test
    // and single pulses left out for the rate test
    reg     ref_enable = 1'b1;
    real    ref_next;
    real    ref_step = 0.0;
    real    ref_first = -1.0;
    integer ref_skip = 0;
    real    ref_skip_from = -1.0e18;
    real    ref_phase = 0.0;

    initial begin
        wait (base_time > 0.0);
        ref_next = base_time - 100.0 * 20.0;
        while (ref_next < $realtime + 1.0)
            ref_next = ref_next + 100.0;
        forever begin
            #(ref_next + ref_step - $realtime);
            if (ref_skip > 0) begin
                ref_skip = ref_skip - 1;
            end else if (ref_enable && ($realtime < ref_skip_from || $realtime >= ref_skip_from + 100.0)) begin
                ref_10m   = 1'b1;
                ref_phase = ref_step;
                if (ref_first < 0.0)
                    ref_first = $realtime;
            end
            #50.0;
            ref_10m  = 1'b0;
            ref_next = ref_next + 100.0;
        end
    end

    // Rate windows. Each estimate is checked against the true length of its
    // window, taken from the clk_tx edges that start and end it. Sampling on the
    // falling edge keeps the bench off the register updates.
    real    tx_edge;
    real    window_start;
    real    window_ns;
    real    window_error;
    real    rate_error_max = 0.0;
    real    tx_period_true = 8.0;
    integer estimates = 0;
    real    first_estimate = -1.0;
    real    last_estimate = -1.0;
    real    lock_time = -1.0;
    integer locks = 0;
    reg [1:0] state_seen = 2'd0;
    real    hold_entry_error = 0.0;
    reg     hold_entry_locked = 1'b0;

    always @(posedge clk_tx)
        tx_edge = $realtime;

    always @(negedge clk_tx) begin
        if (dut.u_core.u_discipline.u_rate.start)
            window_start = tx_edge;
        if (dut.u_core.u_discipline.u_rate.finish) begin
            if (dut.u_core.u_discipline.u_rate.running) begin
                window_ns      = tx_edge - window_start;
                tx_period_true = window_ns / (2.0 ** RATE_WINDOW_LOG2);
                window_error   = $itor(dut.u_core.u_discipline.u_rate.measure) - window_ns;
                if (dut.u_core.u_discipline.u_rate.measure[1:0] !== 2'b00)
                    fail("window length not a multiple of 4 ns");
                estimates      = estimates + 1;
                last_estimate  = tx_edge;
                if (first_estimate < 0.0)
                    first_estimate = tx_edge;
                if (window_error > rate_error_max || -window_error > rate_error_max)
                    rate_error_max = window_error < 0.0 ? -window_error : window_error;
                if (window_error >= tx_period_true + 0.011 || -window_error >= tx_period_true + 0.011) begin
                    $display("  window of %0.3f ns measured %0d ns", window_ns,
                             dut.u_core.u_discipline.u_rate.measure);
                    fail("rate window off by a cycle or more");
                end
            end
            window_start = tx_edge;
        end

        // lock only with a current rate
        if (dut.u_core.u_discipline.state == 2'd2 && state_seen != 2'd2) begin
            lock_time = tx_edge;
            locks     = locks + 1;
            if (dut.u_core.u_discipline.rate_current !== 1'b1)
                fail("locked without a current rate");
        end
        // a loss while locked starts holdover within the bound's phase term
        if (dut.u_core.u_discipline.state == 2'd3 && state_seen == 2'd2) begin
            hold_entry_error = true_error(tod_sec[47:0], tod_ns[29:0], tx_edge) - bus_lead + ref_phase;
            hold_entry_locked = 1'b1;
            if (hold_entry_error > 30.6 || hold_entry_error < -30.6) begin
                $display("  holdover entered from lock %0.3f ns off the reference", hold_entry_error);
                fail("loss while locked beyond the holdover phase term");
            end
        end
        state_seen = dut.u_core.u_discipline.state;
    end

    // Locked with the flag clear, the bus stays near the reference. Two samples
    // 1 us apart must both be off, because an unlock takes a few cycles.
    integer lock_cycle = 0;
    integer lock_off = 0;
    real    lock_error;

    always @(negedge clk_tx) begin
        lock_cycle = lock_cycle + 1;
        if (lock_cycle >= 125) begin
            lock_cycle = 0;
            lock_error = true_error(tod_sec[47:0], tod_ns[29:0], tx_edge) - bus_lead + ref_phase;
            if (dut.u_core.u_discipline.state == 2'd2 && tod_holdover === 6'd0 && tod_synced === 6'h3F &&
                (lock_error > 30.0 || lock_error < -30.0)) begin
                lock_off = lock_off + 1;
                if (lock_off == 2) begin
                    $display("  locked with the bus %0.3f ns off the reference", lock_error);
                    fail("locked with the time off the reference");
                end
            end else begin
                lock_off = 0;
            end
        end
    end

    // the counter's phase register holds its nanoseconds of the cycle before,
    // modulo 100, from the first edge after reset on
    reg [29:0] ns_before = 30'd0;

    always @(negedge clk_tx) begin
        if (!dut.u_core.u_counter.rst && dut.u_core.u_counter.phase_late != ns_before % 30'd100)
            fail("counter phase out of step with its nanoseconds");
        ns_before = dut.u_core.u_counter.ns;
    end

    // rate of the increment against the true clk_tx period, in ppm
    function real incr_ppm;
        input [35:0] value;
        real ns;
        begin
            ns       = value;
            incr_ppm = (ns / 4294967296.0 / tx_period_true - 1.0) * 1.0e6;
        end
    endfunction


    task pps_at;
        input real at;
        begin
            if (at < $realtime)
                $fatal(1, "1PPS edge in the past");
            #(at - $realtime);
            pps = 1'b1;
            #1000.0;
            pps = 1'b0;
        end
    endtask

    task pps_pulse;
        pps_at(base_time);
    endtask

    // Bus check: every port shows the true time of each rising edge. In
    // holdover the slack is what the specification's bound allows on top of the
    // locked error, for this bench's rate window.
    real    bus_slack = 0.0;
    real    bus_max_error;
    real    bus_min_error;
    integer bus_cycles;

    task check_bus;
        input integer cycles;
        input         synced;
        input         holdover;
        real    edge_time;
        real    error;
        integer cycle;
        integer port;
        begin
            bus_max_error = -1.0e18;
            bus_min_error = 1.0e18;
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(posedge clk_tx);
                edge_time = $realtime;
                #0.1;
                for (port = 0; port < 6; port = port + 1) begin
                    if (tod_sec[48*port +: 48] !== tod_sec[47:0] || tod_ns[30*port +: 30] !== tod_ns[29:0])
                        fail("buses differ");
                    if (tod_synced[port] !== synced || tod_holdover[port] !== holdover)
                        fail("bus flags");
                end
                error = true_error(tod_sec[47:0], tod_ns[29:0], edge_time) - bus_lead;
                if (tod_ns[29:0] >= 30'd1000000000)
                    fail("nanoseconds out of range");
                if (error > bus_max_error)
                    bus_max_error = error;
                if (error < bus_min_error)
                    bus_min_error = error;
                if (error >= 8.0 + bus_slack || error <= -8.0 - bus_slack) begin
                    if (errors < 5)
                        $display("  bus %0d.%09d error %0.3f ns", tod_sec[47:0], tod_ns[29:0], error);
                    fail("bus time more than one cycle from the true time");
                end
            end
        end
    endtask

    // one bus sample against the true time
    real sampled_error;
    real sampled_edge;

    task sample_bus;
        begin
            @(posedge clk_tx);
            sampled_edge = $realtime;
            #0.1;
            sampled_error = true_error(tod_sec[47:0], tod_ns[29:0], sampled_edge) - bus_lead;
        end
    endtask

    // time-of-day UART
    real uart_bit;

    task uart_byte;
        input [7:0] value;
        integer i;
        begin
            tod_rxd = 1'b0;
            #(uart_bit);
            for (i = 0; i < 8; i = i + 1) begin
                tod_rxd = value[i];
                #(uart_bit);
            end
            tod_rxd = 1'b1;
            #(uart_bit);
        end
    endtask

    task uart_message;
        input [47:0] seconds;
        input        corrupt;
        reg   [7:0]  sum;
        integer i;
        begin
            uart_byte(8'h7E);
            sum = 8'd0;
            for (i = 5; i >= 0; i = i - 1) begin
                uart_byte(seconds[8*i +: 8]);
                sum = sum + seconds[8*i +: 8];
            end
            uart_byte(corrupt ? ~sum : sum);
        end
    endtask

    // interrupt counts
    integer lost_irqs = 0;
    integer locked_irqs = 0;

    always @(posedge clk) begin
        if (irq_ref_lost)
            lost_irqs = lost_irqs + 1;
        if (irq_locked)
            locked_irqs = locked_irqs + 1;
    end

    // receive links: the first byte after the SFD is at the pins at an rx_clk
    // edge and the frame number advances five edges (40 ns) later
    reg     links_run = 1'b0;
    reg     consume_run = 1'b0;
    integer frames_per_link = 40;
    integer lost_percent = 25;
    integer stamps_checked = 0;
    integer stamps_missing = 0;
    integer stamps_holdover = 0;
    real    arrival_max_error = -1.0e18;
    real    arrival_min_error = 1.0e18;

    genvar gp;
    generate
        for (gp = 0; gp < 6; gp = gp + 1) begin : link
            reg     rxc = 1'b0;
            real    rx_half;
            real    link_ppm;
            integer frame_count = 0;
            reg [11:0] gray = 12'd0;
            real    pin_time [0:1023];
            reg     lost [0:1023];
            integer generated = 0;
            integer consumed = 0;
            reg     pop = 1'b0;
            integer local_seed;
            integer gap;

            assign #(FRAME_ROUTE) frame_no[12*gp +: 12] = gray;
            assign #(FRAME_ROUTE) frame_toggle[gp] = ^gray;
            assign arr_pop[gp] = pop;

            // queue RAM collisions and unknown heads
            always @(posedge clk_tx) begin
                if (dut.u_arrival.g_port[gp].u_queue.push && dut.u_arrival.g_port[gp].u_queue.fetch
                    && dut.u_arrival.g_port[gp].u_queue.fetch_ptr[7:0]
                       == dut.u_arrival.g_port[gp].u_queue.write_ptr[7:0])
                    fail("arrival queue reads the word it writes");
                if (arr_valid[gp] === 1'b1 && ^{arr_frame[12*gp +: 12], arr_sec[8*gp +: 8],
                                                 arr_ns[30*gp +: 30], arr_flags[2*gp +: 2]} === 1'bx)
                    fail("arrival queue head unknown");
            end

            initial begin
                #0.01;
                local_seed = seed * 7907 + gp * 104723;
                link_ppm = ($itor($random(local_seed) % 1000)) / 10.0;
                rx_half  = 4.0 * (1.0 + link_ppm * 1.0e-6);
                #($itor($random(local_seed) & 32'hFFFF) / 65536.0 * 8.0 + 0.5);
                forever #(rx_half) rxc = ~rxc;
            end

            initial begin
                forever begin
                    wait (links_run && generated < frames_per_link);
                    gap = 84 + ($random(local_seed) & 255);
                    repeat (gap) @(posedge rxc);
                    pin_time[generated] = $realtime;
                    lost[generated]     = (($random(local_seed) & 32'h7FFFFFFF) % 100) < lost_percent;
                    generated           = generated + 1;
                    repeat (5) @(posedge rxc);
                    frame_count = frame_count + 1;
                    gray <= frame_count[11:0] ^ (frame_count[11:0] >> 1);
                end
            end

            // chip-side consumer: pops older entries, takes the matching one
            reg [11:0] want_bin;
            reg [11:0] head_bin;
            reg [11:0] distance;
            reg       done;
            real      error;

            initial begin
                wait (consume_run);
                forever begin
                    @(posedge clk_tx);
                    #0.2;
                    pop = 1'b0;
                    if (consume_run && consumed < generated && $realtime > pin_time[consumed] + 1500.0) begin
                        if (lost[consumed]) begin
                            consumed = consumed + 1;
                        end else begin
                            want_bin = (consumed + 1) & 4095;
                            done = 1'b0;
                            while (!done) begin
                                head_bin = arr_frame[12*gp +: 12];
                                distance = want_bin - head_bin;
                                if (arr_valid[gp] && distance >= 12'd1 && distance <= 12'd2047) begin
                                    pop = 1'b1;
                                    @(posedge clk_tx);
                                    #0.2;
                                    pop = 1'b0;
                                end else if (arr_valid[gp] && distance == 12'd0) begin
                                    error = stamp_error(arr_sec[8*gp +: 8], arr_ns[30*gp +: 30],
                                                        pin_time[consumed]);
                                    stamps_checked = stamps_checked + 1;
                                    if (arr_flags[2*gp])
                                        stamps_holdover = stamps_holdover + 1;
                                    flag_stamp(pin_time[consumed], arr_flags[2*gp]);
                                    if (error > arrival_max_error)
                                        arrival_max_error = error;
                                    if (error < arrival_min_error)
                                        arrival_min_error = error;
                                    if (error >= 8.0 + bus_slack || error <= -8.0 - bus_slack) begin
                                        $display("  link %0d frame %0d stamp error %0.3f ns", gp, consumed, error);
                                        fail("arrival stamp more than one cycle from the pin time");
                                    end
                                    pop = 1'b1;
                                    @(posedge clk_tx);
                                    #0.2;
                                    pop = 1'b0;
                                    done = 1'b1;
                                end else begin
                                    stamps_missing = stamps_missing + 1;
                                    done = 1'b1;
                                end
                            end
                            consumed = consumed + 1;
                        end
                    end
                end
            end
        end
    endgenerate

    // Stamps without discipline. From flag_from on, every bus cycle and every arrival
    // stamp whose pin time is at least flag_from must carry the holdover flag, until the
    // unit locks again. A departure stamp is the bus of its cycle.
    real    flag_from = -1.0;
    real    flag_until = -1.0;
    integer flag_bus_cycles = 0;
    integer flag_bus_clear = 0;
    integer flag_stamps = 0;
    integer flag_stamps_clear = 0;

    always @(negedge clk_tx)
        if (flag_from >= 0.0 && tx_edge >= flag_from && flag_until < 0.0) begin
            if (dut.u_core.u_discipline.state == 2'd2) begin
                flag_until = tx_edge;
            end else begin
                flag_bus_cycles = flag_bus_cycles + 1;
                if (tod_holdover !== 6'h3F) begin
                    flag_bus_clear = flag_bus_clear + 1;
                    if (flag_bus_clear == 1)
                        $display("  bus holdover flags %b at %0.1f ns without discipline", tod_holdover, tx_edge);
                end
            end
        end

    task flag_stamp;
        input real pin;
        input      flag;
        begin
            if (flag_from >= 0.0 && pin >= flag_from && (flag_until < 0.0 || pin < flag_until - 200.0)) begin
                flag_stamps = flag_stamps + 1;
                if (!flag)
                    flag_stamps_clear = flag_stamps_clear + 1;
            end
        end
    endtask

    // every output known after reset, in four-state simulation
    task check_known;
        begin
            if (^{tod_sec, tod_ns, tod_synced, tod_holdover, arr_valid, arr_frame, arr_sec,
                  arr_ns, arr_flags, rb_ack, rb_rdata, irq_ref_lost, irq_locked} === 1'bx)
                fail("unknown output after reset");
        end
    endtask

    // common start: resets, then a load of the given time at the 1PPS edge
    task start;
        input [47:0] sec;
        input [29:0] ns;
        input        load_at_pps;
        begin
            base_sec  = sec;
            base_ns   = ns;
            base_time = 3200.0;
            #100.0;
            rst = 1'b0;
            #20.0;
            @(posedge clk_tx);
            #0.5;
            rst_time = 1'b0;
            repeat (4) @(posedge clk);
            check_known;
            if (load_at_pps) begin
                reg_write(TIME_LOAD_SH, {16'd0, sec[47:32]});
                reg_write(TIME_LOAD_SL, sec[31:0]);
                reg_write(TIME_LOAD_NS, {2'b00, ns});
                reg_write(TIME_CTRL, 32'h1);
            end
        end
    endtask

    // a 1PPS load 8 us ahead on the reference grid, the true time carried over
    task pps_load_ahead;
        input [31:0] ctrl;
        real at;
        begin
            at = base_time + $ceil(($realtime + 8000.0 - base_time) / 100.0) * 100.0;
            base_ns = base_ns + (at - base_time);
            while (base_ns >= 1.0e9) begin
                base_ns  = base_ns - 1.0e9;
                base_sec = base_sec + 1;
            end
            base_time = at;
            reg_write(TIME_LOAD_SH, {16'd0, base_sec[47:32]});
            reg_write(TIME_LOAD_SL, base_sec[31:0]);
            reg_write(TIME_LOAD_NS, $rtoi(base_ns));
            reg_write(TIME_CTRL, ctrl | 32'h1);
            pps_pulse;
        end
    endtask

    // tests
    real    osc_half;
    real    second_edge;
    real    drift_start;
    real    drift_end;
    real    loss_time;
    real    kick_ppm;
    real    hold_ppm;
    real    bound_ppm;
    real    return_time;
    real    break_time;
    integer estimates_before;
    reg [35:0] expected_incr;
    real    expected_drift;
    real    rate_ppm;
    reg [31:0] value;
    reg [31:0] value2;
    integer i;
    integer loads;
    real    write_time;
    real    flag_delay;
    real    offset_ns;
    real    label_time;
    reg [47:0] label_sec;
    real    pps_shift;
    real    at;
    real    departure_error;

    always @(posedge clk_tx)
        if (dut.u_core.load)
            loads = loads + 1;

    // the discipline stays enabled on the clk_tx side while watched
    reg config_watch = 1'b0;

    always @(negedge clk_tx)
        if (config_watch && (dut.u_core.discipline_en !== 1'b1 || dut.u_core.incr_adj !== 32'h100))
            fail("discipline settings changed on the clk_tx side");

    initial begin
        base_time = 0.0;
        loads     = 0;
        uart_bit  = 8.0 * UART_BIT_CYCLES;
        #1;
        $display("test %0s seed %0d oscillator %0.1f ppm", test_name, seed, osc_ppm);
        if (test_name != "load" && test_name != "arrival" && test_name != "lock" &&
            test_name != "holdover" && test_name != "rate" && test_name != "uart" &&
            test_name != "reset" && test_name != "relock" && test_name != "proc_reset" &&
            test_name != "disable" && test_name != "disable_directed" &&
            test_name != "label_window" && test_name != "io_delay")
            fail("unknown test");

        if (test_name == "load") begin
            // load at 1PPS close to the end of a second, carry into the seconds
            start(48'h0001_2345_6789, 30'd999_998_000, 1'b1);
            reg_expect(TIME_STATUS, 32'h40, 32'h0);
            if (tod_synced !== 6'd0)
                fail("synced before the load");
            pps_pulse;
            repeat (6) @(posedge clk_tx);
            check_bus(600, 1'b1, 1'b0);
            $display("  after the 1PPS load: bus error %0.3f to %0.3f ns", bus_min_error, bus_max_error);
            if (tod_sec[47:0] !== 48'h0001_2345_678A)
                fail("second carry");
            reg_expect(TIME_STATUS, 32'h63, 32'h60);

            // increment offset: 2^28 is 1/16 ns a cycle
            sample_bus;
            drift_start = sampled_error;
            reg_write(TIME_INCR_ADJ, 32'h1000_0000);
            repeat (1000) @(posedge clk_tx);
            reg_write(TIME_INCR_ADJ, 32'h0);
            repeat (20) @(posedge clk_tx);
            sample_bus;
            drift_end = sampled_error;
            $display("  offset 2^28 gained %0.3f ns", drift_end - drift_start);
            if (drift_end - drift_start < 61.0 || drift_end - drift_start > 68.0)
                fail("increment offset");
            reg_expect(TIME_INCR_ADJ, 32'hFFFFFFFF, 32'h0);

            // snapshot
            sample_bus;
            drift_start = $realtime;
            reg_write(TIME_CTRL, 32'h10);
            repeat (20) @(posedge clk);
            reg_read(TIME_SNAP_NS, value);
            reg_read(TIME_SNAP_SL, value2);
            sampled_error = true_error({16'h0001, value2}, value[29:0], drift_start);
            $display("  snapshot %0d.%09d, %0.1f ns after the write (counter 62 ns ahead)",
                     value2, value, sampled_error);
            if (sampled_error < 62.0 || sampled_error > 62.0 + 200.0)
                fail("snapshot time");
            reg_expect(TIME_SNAP_SH, 32'hFFFFFFFF, 32'h0001);

            // load now, close to a second boundary again
            reg_write(TIME_LOAD_SH, 32'h0000_0000);
            reg_write(TIME_LOAD_SL, 32'h0000_00FF);
            reg_write(TIME_LOAD_NS, 32'd999_999_600);
            drift_start = $realtime;
            reg_write(TIME_CTRL, 32'h2);
            repeat (60) @(posedge clk_tx);
            #0.1;
            base_sec  = 48'h0000_0000_00FF;
            base_ns   = 999_999_600.0;
            base_time = drift_start;
            sampled_error = true_error(tod_sec[47:0], tod_ns[29:0], $realtime) - bus_lead;
            $display("  load now took effect %0.1f ns after the write", -sampled_error);
            if (sampled_error > 0.0 || sampled_error < -400.0)
                fail("load now");
            repeat (80) @(posedge clk_tx);
            #0.1;
            if (tod_sec[47:0] !== 48'h100 || tod_synced !== 6'h3F)
                fail("seconds after load now");
            reg_expect(TIME_CTRL, 32'hFFFFFFFF, 32'h0);
            reg_expect(TIME_LOOP, 32'hFFFFFFFF, 32'h0);
            reg_write(TIME_LOOP, 32'hFFFF_FFFF);
            reg_expect(TIME_LOOP, 32'hFFFFFFFF, 32'h0000_0F0F);
            reg_expect(24'h0001FC, 32'hFFFFFFFF, 32'h0);
        end

        if (test_name == "arrival") begin
            start(48'h0000_0000_00FE, 30'd999_990_000, 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            check_bus(50, 1'b1, 1'b0);
            $display("  bus error %0.3f to %0.3f ns", bus_min_error, bus_max_error);
            links_run   = 1'b1;
            consume_run = 1'b1;
            #(45000.0);
            $display("  %0d stamps checked, %0d missing, error %0.3f to %0.3f ns",
                     stamps_checked, stamps_missing, arrival_min_error, arrival_max_error);
            $display("  against the bus %0.3f to %0.3f ns",
                     arrival_min_error - bus_min_error, arrival_max_error - bus_max_error);
            if (arrival_min_error < bus_min_error - 2.01 || arrival_max_error >= bus_max_error + 2.01)
                fail("arrival stamp more than half a cycle from the bus time");
            if (stamps_checked < 100)
                fail("too few stamps");
            if (stamps_missing != 0)
                fail("stamps missing");

            // Overflow: 257 frames on link 0 with nobody popping keep the first 256. The
            // drain pops in every cycle, so a stall of the head refill ends it early.
            consume_run = 1'b0;
            repeat (20) @(posedge clk_tx);
            while (arr_valid[0]) begin
                force arr_pop[0] = 1'b1;
                @(posedge clk_tx);
                #0.2;
                release arr_pop[0];
            end
            frames_per_link = link[0].generated + 257;
            wait (link[0].generated == frames_per_link);
            #(3000.0);
            value = 0;
            while (arr_valid[0]) begin
                force arr_pop[0] = 1'b1;
                @(posedge clk_tx);
                #0.2;
                release arr_pop[0];
                value = value + 1;
            end
            $display("  overflow kept %0d of 257 entries", value);
            if (value != 256)
                fail("queue overflow");

            // flush
            frames_per_link = link[0].generated + 3;
            #(3 * 3000.0);
            if (arr_valid[0] !== 1'b1)
                fail("no entries before the flush");
            arr_flush[0] = 1'b1;
            #(40.0);
            if (arr_valid[0] !== 1'b0)
                fail("flush");
            frames_per_link = link[0].generated + 1;
            #(3000.0);
            if (arr_valid[0] !== 1'b0)
                fail("push during flush");
            arr_flush[0] = 1'b0;
            frames_per_link = link[0].generated + 1;
            #(3000.0);
            if (arr_valid[0] !== 1'b1)
                fail("no push after the flush");
        end

        if (test_name == "lock" || test_name == "holdover" || test_name == "proc_reset") begin
            start(48'h0000_0000_1000, 30'd0, 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            reg_write(TIME_CTRL, 32'h4);
            #(20000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h11);
            i = 0;
            while (locked_irqs == 0 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            $display("  locked after %0d us, %0.1f us after the first reference edge, window %0.1f us",
                     i + 20, (lock_time - ref_first) / 1000.0, window_ns / 1000.0);
            if (locked_irqs != 1)
                fail("no lock");
            if (lock_time - ref_first < window_ns)
                fail("locked less than one rate window after the reference started");

            // the status copy in clk_proc follows the interrupt within 0.25 us
            #(1000.0);
            reg_expect(TIME_STATUS, 32'h73, 32'h72);
            #(settle_us * 1000.0);
            check_bus(2000, 1'b1, 1'b0);
            $display("  locked bus error %0.3f to %0.3f ns", bus_min_error, bus_max_error);
            reg_read(TIME_PHASE, value);
            rate_ppm  = incr_ppm(dut.u_core.u_discipline.u_rate.rate);
            bound_ppm = (tx_period_true + 0.011) / (2.0 ** RATE_WINDOW_LOG2) / tx_period_true * 1.0e6;
            $display("  phase %0.2f ns, rate %0.3f ppm from the true period (bound %0.3f), %0d windows, worst %0.3f ns",
                     $itor($signed(value)) / 256.0, rate_ppm, bound_ppm, estimates, rate_error_max);
            if (rate_ppm > bound_ppm || rate_ppm < -bound_ppm)
                fail("rate outside its bound");
        end

        if (test_name == "lock") begin
            // a reference step of 12.5 ns gives an interval of 14 cycles or more
            // and discards the window
            if (dut.u_core.u_discipline.u_rate.current !== 1'b1)
                fail("rate not current before the step");
            @(posedge ref_10m);
            ref_step = 12.5;
            @(posedge ref_in);
            @(posedge ref_in);
            repeat (4) @(posedge clk_tx);
            #0.1;
            $display("  after a 12.5 ns reference step: rate current %b", dut.u_core.u_discipline.u_rate.current);
            if (dut.u_core.u_discipline.u_rate.current !== 1'b0 || dut.u_core.u_discipline.u_rate.valid !== 1'b1)
                fail("window kept across a 12.5 ns reference step");
        end

        if (test_name == "proc_reset") begin
            // A clk_proc reset while locked, asserted while a write that sets the
            // discipline and takes a snapshot is still crossing. The lock, the flags
            // and the time must not notice, and the snapshot is still taken.
            reg_write(TIME_INCR_ADJ, 32'h0000_0100);
            reg_write(TIME_LOOP, 32'h0000_0000);
            repeat (20) @(posedge clk);
            frames_per_link = 1000;
            links_run   = 1'b1;
            consume_run = 1'b1;
            #(2000.0);
            config_watch = 1'b1;
            @(posedge clk);
            #0.1;
            value2 = 0;
            fork
                reg_write(TIME_CTRL, 32'h14);
                begin
                    @(posedge clk);
                    sample_bus;
                    drift_start = sampled_edge;
                end
            join
            @(posedge clk);
            #1.1;
            if (dut.u_config_xfer.req !== 1'b1 || dut.u_config_xfer.ack !== 1'b0)
                fail("reset not during the configuration transfer");
            rst = 1'b1;
            repeat (3) @(posedge clk);
            #1.1;
            rst = 1'b0;
            reg_read(TIME_CTRL, value);
            $display("  access in the first cycle after the clk_proc reset read %h", value);
            if (value !== 32'h4)
                fail("discipline enable after the clk_proc reset");
            reg_expect(TIME_INCR_ADJ, 32'hFFFFFFFF, 32'h100);
            reg_expect(TIME_LOAD_SH, 32'hFFFFFFFF, 32'h0);
            reg_expect(TIME_LOAD_SL, 32'hFFFFFFFF, 32'h1000);
            reg_expect(TIME_STATUS, 32'h73, 32'h72);
            reg_read(TIME_SNAP_NS, value);
            reg_read(TIME_SNAP_SL, value2);
            sampled_error = true_error({16'h0000, value2}, value[29:0], drift_start);
            $display("  snapshot %0.1f ns after the write", sampled_error);
            if (sampled_error < 0.0 || sampled_error > 400.0)
                fail("snapshot lost or late through the clk_proc reset");

            // a whole rate window after the reset, every bus cycle and every
            // arrival stamp within a cycle and with the flags of a locked unit
            stamps_checked   = 0;
            stamps_holdover  = 0;
            estimates_before = estimates;
            check_bus((1 << RATE_WINDOW_LOG2) + 2000, 1'b1, 1'b0);
            config_watch = 1'b0;
            $display("  after the clk_proc reset: bus error %0.3f to %0.3f ns, %0d stamps, %0d flagged, error %0.3f to %0.3f ns",
                     bus_min_error, bus_max_error, stamps_checked, stamps_holdover,
                     arrival_min_error, arrival_max_error);
            if (dut.u_core.u_discipline.state !== 2'd2 || locks != 1 || lost_irqs != 0 || locked_irqs != 1)
                fail("lock not kept through the clk_proc reset");
            if (estimates == estimates_before || dut.u_core.u_discipline.u_rate.current !== 1'b1)
                fail("no rate window after the clk_proc reset");
            if (stamps_checked < 100 || stamps_holdover != 0)
                fail("arrival stamps after the clk_proc reset");
        end

        if (test_name == "holdover") begin
            // step the reference by 20 ns so that the loss comes during a large
            // proportional correction
            ref_step = 20.0;
            #(350.0);
            wait (dut.u_core.u_discipline.step == 3'd6);
            kick_ppm = $itor(dut.u_core.u_discipline.proportional) / 4294967296.0 / 8.0 * 1.0e6;
            ref_enable = 1'b0;
            wait (dut.u_core.u_discipline.state == 2'd3);
            loss_time = $realtime;
            sample_bus;
            drift_start = sampled_error;
            hold_ppm = incr_ppm(dut.u_core.u_discipline.incr);
            $display("  reference lost: proportional term %0.1f ppm, holdover increment %0.3f ppm from the true period",
                     kick_ppm, hold_ppm);
            if (kick_ppm < 20.0 && kick_ppm > -20.0)
                fail("loss did not meet a large proportional correction");
            if (dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate)
                fail("holdover increment is not the rate");
            repeat (64) @(posedge clk);
            if (lost_irqs != 1)
                fail("reference lost interrupt");
            reg_expect(TIME_STATUS, 32'h13, 32'h03);

            // every stamp in holdover is flagged
            stamps_holdover = 0;
            stamps_checked  = 0;
            frames_per_link = 6;
            links_run   = 1'b1;
            consume_run = 1'b1;
            bus_slack   = 1.6 + bound_ppm * 1.0e-6 * hold_us * 1000.0;
            check_bus(hold_us * 125 - 200, 1'b1, 1'b1);
            bus_slack   = 0.0;
            sample_bus;
            drift_end = sampled_error;
            expected_drift = hold_ppm * 1.0e-6 * ($realtime - loss_time);
            rate_ppm = (drift_end - drift_start) / ($realtime - loss_time) * 1.0e6;
            $display("  holdover %0.0f us: drift %0.3f ns (%0.3f ppm), %0.3f ns expected from the increment, bound %0.3f ppm, bus %0.3f to %0.3f ns",
                     ($realtime - loss_time) / 1000.0, drift_end - drift_start, rate_ppm,
                     expected_drift, bound_ppm, bus_min_error, bus_max_error);
            if (drift_end - drift_start - expected_drift > 1.5 || drift_end - drift_start - expected_drift < -1.5)
                fail("holdover drift differs from the increment");
            if (hold_ppm > bound_ppm || hold_ppm < -bound_ppm)
                fail("holdover increment outside the rate bound");
            if (stamps_checked != stamps_holdover || stamps_checked == 0)
                fail("arrival stamp without the holdover flag");

            // return of the reference: acquiring, flag kept until lock
            ref_step = 0.0;
            ref_enable = 1'b1;
            return_time = $realtime;
            #(5000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h11);
            if (tod_holdover !== 6'h3F)
                fail("holdover flag cleared before lock");
            pps_load_ahead(32'h4);
            i = 0;
            while (locked_irqs < 2 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            $display("  locked again after %0d us", i + 5);
            if (lock_time - return_time < window_ns)
                fail("locked again less than one rate window after the reference returned");
            repeat (10) @(posedge clk_tx);
            #0.1;
            if (tod_holdover !== 6'h00 || locked_irqs != 2)
                fail("holdover flag after lock");
        end

        if (test_name == "relock") begin
            // the 1PPS edge after the return comes at 900 us, on a second
            second_edge = 900000.0;
            start(48'h0000_0000_3000, 30'd1_000_000_000 - $rtoi(second_edge - 3200.0), 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            reg_write(TIME_CTRL, 32'h4);
            #(300000.0 - $realtime);
            if (locks != 1)
                fail("no lock");

            // a 40 ns reference step lost with its own edge ends the lock first,
            // the step taking effect from the edge after the next
            @(posedge ref_10m);
            ref_step = 40.0;
            @(posedge ref_10m);
            ref_enable = 1'b0;
            wait (dut.u_core.u_discipline.state == 2'd3);
            @(negedge clk_tx);
            #0.1;
            $display("  loss after a 40 ns step: holdover entered from %0s",
                     hold_entry_locked ? "lock" : "acquiring");

            // the oscillator runs 250 ppm fast for 280 us of holdover, 70 ns
            osc_half = tx_half;
            tx_half = tx_half * (1.0 - 250.0e-6);
            #(10000.0);

            // discipline cleared and set again in holdover
            reg_write(TIME_CTRL, 32'h0);
            #(1000.0);
            reg_write(TIME_CTRL, 32'h4);
            #(2000.0);
            $display("  discipline toggled in holdover: state %0d, flag %b, increment %s the rate",
                     dut.u_core.u_discipline.state, tod_holdover[0],
                     dut.u_core.u_discipline.incr === dut.u_core.u_discipline.u_rate.rate ? "is" : "is not");
            if (tod_holdover !== 6'h3F || dut.u_core.u_discipline.state !== 2'd3 ||
                dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate)
                fail("holdover left through the discipline enable");

            // clk_proc reset in holdover, the discipline stays enabled after it
            @(posedge clk);
            #1.1;
            rst = 1'b1;
            repeat (3) @(posedge clk);
            #1.1;
            rst = 1'b0;
            #(2000.0);
            reg_expect(TIME_CTRL, 32'hFFFFFFFF, 32'h4);
            reg_expect(TIME_STATUS, 32'h03, 32'h03);
            if (tod_holdover !== 6'h3F || dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate ||
                dut.u_core.discipline_en !== 1'b1)
                fail("holdover or discipline left through a clk_proc reset");
            reg_write(TIME_CTRL, 32'h0);

            // the reference returns to its grid 70 ns behind the counter, with
            // the discipline still disabled
            #(580000.0 - $realtime);
            tx_half = osc_half;
            #(600000.0 - $realtime);
            ref_step = 0.0;
            ref_enable = 1'b1;
            sample_bus;
            $display("  reference back, bus %0.3f ns from the true time", sampled_error);
            if (sampled_error < 55.0 || sampled_error > 85.0)
                fail("holdover error not between 55 and 85 ns at the return");
            #(5000.0);
            if (tod_holdover !== 6'h3F || dut.u_core.u_discipline.state !== 2'd0 ||
                dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate)
                fail("free-run after holdover without the flag and the rate");
            reg_write(TIME_CTRL, 32'h4);

            // the loop takes the nearer edge, 100 ns off, and lock waits for the
            // 1PPS edge, which steps the time
            #(second_edge - 20000.0 - $realtime);
            sample_bus;
            $display("  before the 1PPS edge: state %0d, flag %b, rate current %b, bus %0.3f ns",
                     dut.u_core.u_discipline.state, tod_holdover[0],
                     dut.u_core.u_discipline.u_rate.current, sampled_error);
            if (dut.u_core.u_discipline.u_rate.current !== 1'b1)
                fail("no current rate before the 1PPS edge");
            if (tod_holdover !== 6'h3F)
                fail("holdover flag cleared before the 1PPS edge");
            loads = 0;
            pps_at(second_edge);
            i = 0;
            while (locks < 2 && i < 300) begin
                #(1000.0);
                i = i + 1;
            end
            $display("  locked %0d us after the 1PPS edge, %0d load", i, loads);
            if (locks != 2 || loads != 1)
                fail("1PPS edge did not step the time and lock");
            repeat (10) @(posedge clk_tx);
            check_bus(500, 1'b1, 1'b0);
            $display("  locked again: bus error %0.3f to %0.3f ns", bus_min_error, bus_max_error);
        end

        if (test_name == "disable") begin
            // locked, with arrival stamps on every link throughout
            start(48'h0000_0000_4000, 30'd0, 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            reg_write(TIME_CTRL, 32'h4);
            frames_per_link = 1000;
            lost_percent = 0;
            links_run   = 1'b1;
            consume_run = 1'b1;
            i = 0;
            while (locks == 0 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            if (locks != 1)
                fail("no lock");
            #(settle_us * 1000.0);
            check_bus(500, 1'b1, 1'b0);

            // discipline cleared while locked, and set again with a 1PPS load
            reg_write(TIME_CTRL, 32'h0);
            flag_from = $realtime + 1000.0;
            #(60000.0);
            reg_expect(TIME_STATUS, 32'h03, 32'h00);
            $display("  cleared while locked: %0d of %0d bus cycles and %0d of %0d arrival stamps without the holdover flag",
                     flag_bus_clear, flag_bus_cycles, flag_stamps_clear, flag_stamps);
            if (flag_bus_clear != 0 || flag_stamps_clear != 0 || flag_stamps < 50)
                fail("stamps without discipline and without the holdover flag, cleared while locked");
            flag_bus_cycles = 0;
            flag_bus_clear = 0;
            flag_stamps = 0;
            flag_stamps_clear = 0;
            pps_load_ahead(32'h4);
            i = 0;
            while (locks < 2 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            #(3000.0);
            $display("  enabled again: locked %0d us after the 1PPS load, %0d of %0d bus cycles and %0d of %0d arrival stamps before it without the flag",
                     i, flag_bus_clear, flag_bus_cycles, flag_stamps_clear, flag_stamps);
            if (locks != 2)
                fail("no lock after the discipline was enabled again");
            if (flag_bus_clear != 0 || flag_stamps_clear != 0)
                fail("holdover flag clear before the lock after the discipline was enabled again");
            check_bus(500, 1'b1, 1'b0);

            // a 40 ns reference step ends the lock, and the discipline is cleared while
            // acquiring with the flag clear
            flag_from = -1.0;
            flag_until = -1.0;
            flag_bus_cycles = 0;
            flag_bus_clear = 0;
            flag_stamps = 0;
            flag_stamps_clear = 0;
            @(posedge ref_10m);
            ref_step = 40.0;
            #(3000.0);
            reg_expect(TIME_STATUS, 32'h03, 32'h01);
            if (tod_holdover !== 6'd0)
                fail("holdover flag set while acquiring after a lock");
            reg_write(TIME_CTRL, 32'h0);
            flag_from = $realtime + 1000.0;
            #(60000.0);
            reg_expect(TIME_STATUS, 32'h03, 32'h00);
            $display("  cleared while acquiring: %0d of %0d bus cycles and %0d of %0d arrival stamps without the holdover flag",
                     flag_bus_clear, flag_bus_cycles, flag_stamps_clear, flag_stamps);
            if (flag_bus_clear != 0 || flag_stamps_clear != 0 || flag_stamps < 50)
                fail("stamps without discipline and without the holdover flag, cleared while acquiring");

            // the reference back on its grid and the discipline set again
            flag_bus_cycles = 0;
            flag_bus_clear = 0;
            flag_stamps = 0;
            flag_stamps_clear = 0;
            ref_step = 0.0;
            pps_load_ahead(32'h4);
            i = 0;
            while (locks < 3 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            #(3000.0);
            $display("  enabled again: locked %0d us after the 1PPS load, %0d of %0d bus cycles and %0d of %0d arrival stamps before it without the flag",
                     i, flag_bus_clear, flag_bus_cycles, flag_stamps_clear, flag_stamps);
            if (locks != 3)
                fail("no lock after the discipline was enabled again");
            if (flag_bus_clear != 0 || flag_stamps_clear != 0)
                fail("holdover flag clear before the lock after the discipline was enabled again");
            check_bus(500, 1'b1, 1'b0);
            if (lost_irqs != 0)
                fail("reference lost interrupt without a loss");
        end

        if (test_name == "disable_directed") begin
            // free-run from reset carries no flag
            start(48'h0000_0000_4000, 30'd0, 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            check_bus(200, 1'b1, 1'b0);

            // discipline cleared while acquiring, before any rate
            reg_write(TIME_CTRL, 32'h4);
            #(20000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h11);
            write_time = $realtime;
            reg_write(TIME_CTRL, 32'h0);
            i = 0;
            while (tod_holdover !== 6'h3F && i < 1000) begin
                @(posedge clk_tx);
                #0.1;
                i = i + 1;
            end
            flag_delay = $realtime - write_time;
            repeat (3) @(posedge clk_tx);
            #0.1;
            expected_incr = dut.u_core.u_discipline.incr_base +
                            {{2{dut.u_core.u_discipline.integral[33]}}, dut.u_core.u_discipline.integral};
            $display("  disabled while acquiring: flag on the bus %0.1f ns after the write, state %0d, increment %0.3f ppm from the true period",
                     flag_delay, dut.u_core.u_discipline.state, incr_ppm(dut.u_core.u_discipline.incr));
            if (tod_holdover !== 6'h3F || flag_delay > 300.0)
                fail("no holdover flag within 0.3 us of the disable while acquiring");
            if (dut.u_core.u_discipline.state !== 2'd0 || dut.u_core.u_discipline.incr !== expected_incr)
                fail("free-run after the disable without the integral term");
            #(1000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h10);

            // every arrival stamp flagged in that free-run
            stamps_holdover = 0;
            stamps_checked  = 0;
            frames_per_link = 6;
            links_run   = 1'b1;
            consume_run = 1'b1;
            bus_slack   = 4.0;
            check_bus(2500, 1'b1, 1'b1);
            bus_slack   = 0.0;
            $display("  %0d arrival stamps after the disable, %0d flagged", stamps_checked, stamps_holdover);
            if (stamps_checked != stamps_holdover || stamps_checked == 0)
                fail("arrival stamp without the holdover flag after the disable");

            // enabled again: the flag holds until a lock, which waits for a 1PPS edge
            reg_write(TIME_CTRL, 32'h4);
            #(5000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h11);
            if (tod_holdover !== 6'h3F)
                fail("holdover flag cleared by the enable");
            pps_load_ahead(32'h4);
            i = 0;
            while (locked_irqs == 0 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            repeat (10) @(posedge clk_tx);
            #0.1;
            $display("  locked %0d us after the 1PPS load", i);
            if (locked_irqs != 1 || tod_holdover !== 6'h00)
                fail("no lock with the flag cleared after the enable");
            check_bus(500, 1'b1, 1'b0);

            // discipline cleared while locked
            write_time = $realtime;
            reg_write(TIME_CTRL, 32'h0);
            i = 0;
            while (tod_holdover !== 6'h3F && i < 1000) begin
                @(posedge clk_tx);
                #0.1;
                i = i + 1;
            end
            flag_delay = $realtime - write_time;
            repeat (3) @(posedge clk_tx);
            #0.1;
            $display("  disabled while locked: flag on the bus %0.1f ns after the write, state %0d, increment %s the rate",
                     flag_delay, dut.u_core.u_discipline.state,
                     dut.u_core.u_discipline.incr === dut.u_core.u_discipline.u_rate.rate ? "is" : "is not");
            if (tod_holdover !== 6'h3F || flag_delay > 300.0)
                fail("no holdover flag within 0.3 us of the disable while locked");
            if (dut.u_core.u_discipline.state !== 2'd0 ||
                dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate)
                fail("free-run after the disable from lock not on the rate");
            #(1000.0);
            reg_expect(TIME_STATUS, 32'h13, 32'h10);
            stamps_holdover = 0;
            stamps_checked  = 0;
            frames_per_link = frames_per_link + 6;
            check_bus(2500, 1'b1, 1'b1);
            $display("  %0d arrival stamps after the disable, %0d flagged", stamps_checked, stamps_holdover);
            if (stamps_checked != stamps_holdover || stamps_checked == 0)
                fail("arrival stamp without the holdover flag after the disable");
            if (lost_irqs != 0)
                fail("reference lost interrupt from the disable");

            // and the next lock clears it
            reg_write(TIME_CTRL, 32'h4);
            pps_load_ahead(32'h4);
            i = 0;
            while (locked_irqs < 2 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            repeat (10) @(posedge clk_tx);
            #0.1;
            if (locked_irqs != 2 || tod_holdover !== 6'h00)
                fail("no lock with the flag cleared after the second enable");
            check_bus(500, 1'b1, 1'b0);
        end

        if (test_name == "rate") begin
            // a pulse left out while acquiring restarts the window, and lock
            // waits for a whole window after it
            start(48'h0000_0000_2000, 30'd0, 1'b1);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            reg_write(TIME_CTRL, 32'h4);
            #(30000.0);
            if (dut.u_core.u_discipline.u_rate.active !== 1'b1 || estimates != 0)
                fail("no window running before the first estimate");
            ref_skip = 1;
            wait (ref_skip == 0);
            break_time = $realtime;
            i = 0;
            while (locks == 0 && i < 2000) begin
                #(1000.0);
                i = i + 1;
            end
            $display("  locked %0.1f us after the left-out pulse, window %0.1f us",
                     (lock_time - break_time) / 1000.0, window_ns / 1000.0);
            if (locks != 1)
                fail("no lock");
            if (first_estimate - break_time < window_ns || lock_time - break_time < window_ns)
                fail("estimate or lock less than one window after the left-out pulse");

            // a pulse left out while locked keeps the lock and the rate, drops
            // the current flag and discards the window it falls in
            #(20000.0);
            estimates_before = estimates;
            expected_incr = dut.u_core.u_discipline.u_rate.rate;
            ref_skip = 1;
            wait (ref_skip == 0);
            break_time = $realtime;
            #(60.0);
            if (dut.u_core.u_discipline.incr !== dut.u_core.u_discipline.u_rate.rate)
                fail("increment not the rate while an edge is overdue");
            #(window_ns / 2.0);
            if (dut.u_core.u_discipline.u_rate.current !== 1'b0 ||
                dut.u_core.u_discipline.u_rate.valid !== 1'b1 ||
                dut.u_core.u_discipline.u_rate.rate !== expected_incr ||
                dut.u_core.u_discipline.state !== 2'd2)
                fail("rate state after a pulse left out while locked");
            wait (estimates > estimates_before);
            #(100.0);
            $display("  next estimate %0.1f us after the pulse left out while locked",
                     (last_estimate - break_time) / 1000.0);
            if (last_estimate - break_time < window_ns)
                fail("estimate from a window with a pulse left out");
            if (dut.u_core.u_discipline.u_rate.current !== 1'b1)
                fail("rate not current after a clean window");

            // a window that ends while an edge is overdue is discarded too
            ref_skip_from = window_start + window_ns - 125.0;
            estimates_before = estimates;
            #(window_start + window_ns + 200.0 - $realtime);
            if (estimates != estimates_before || dut.u_core.u_discipline.u_rate.current !== 1'b0)
                fail("estimate from a window that ended while an edge was overdue");
            wait (estimates > estimates_before);
            #(100.0);
            rate_ppm  = incr_ppm(dut.u_core.u_discipline.u_rate.rate);
            bound_ppm = (tx_period_true + 0.011) / (2.0 ** RATE_WINDOW_LOG2) / tx_period_true * 1.0e6;
            $display("  %0d windows, worst %0.3f ns, last rate %0.3f ppm from the true period (bound %0.3f)",
                     estimates, rate_error_max, rate_ppm, bound_ppm);
            if (rate_ppm > bound_ppm || rate_ppm < -bound_ppm)
                fail("rate outside its bound");

            // a loss before any rate has been measured holds the integral term
            @(posedge clk_tx);
            #1.3;
            rst_time = 1'b1;
            repeat (3) @(posedge clk_tx);
            #1.3;
            rst_time = 1'b0;
            repeat (4) @(posedge clk);
            reg_expect(TIME_CTRL, 32'hFFFFFFFF, 32'h0);
            reg_write(TIME_CTRL, 32'h4);
            #(50000.0);
            if (dut.u_core.u_discipline.state !== 2'd1 || dut.u_core.u_discipline.u_rate.valid !== 1'b0)
                fail("not acquiring without a rate after the time unit reset");
            ref_enable = 1'b0;
            wait (dut.u_core.u_discipline.state == 2'd3);
            repeat (3) @(posedge clk_tx);
            #0.1;
            expected_incr = dut.u_core.u_discipline.incr_base +
                            {{2{dut.u_core.u_discipline.integral[33]}}, dut.u_core.u_discipline.integral};
            $display("  holdover without a rate: increment %0.3f ppm from the true period",
                     incr_ppm(dut.u_core.u_discipline.incr));
            if (dut.u_core.u_discipline.incr !== expected_incr)
                fail("holdover without a rate does not hold the integral term");
        end

        if (test_name == "uart") begin
            start(48'h0000_5EC0_0000, 30'd0, 1'b0);
            reg_write(TIME_CTRL, 32'h8);

            // a labelled edge sets the time
            base_time = $rtoi(($realtime + 80.0 * uart_bit + 3000.0) / 100.0) * 100.0;
            fork
                uart_message(48'h0000_5EC0_0000, 1'b0);
                pps_pulse;
            join
            repeat (10) @(posedge clk_tx);
            check_bus(200, 1'b1, 1'b0);
            $display("  labelled 1PPS: bus error %0.3f to %0.3f ns", bus_min_error, bus_max_error);
            if (loads != 1)
                fail("labelled 1PPS did not set the time");

            // bad check byte: the next edge is not labelled
            drift_start = base_time;
            base_time = $rtoi(($realtime + 80.0 * uart_bit + 3000.0) / 100.0) * 100.0;
            fork
                uart_message(48'h0000_5EC0_0007, 1'b1);
                pps_pulse;
            join
            base_time = drift_start;
            repeat (10) @(posedge clk_tx);
            if (loads != 1)
                fail("1PPS labelled by a bad message");
            check_bus(50, 1'b1, 1'b0);

            // a good label away from the second boundary steps the time
            base_sec  = 48'h0000_5EC0_0009;
            base_time = $rtoi(($realtime + 80.0 * uart_bit + 3000.0) / 100.0) * 100.0;
            fork
                uart_message(48'h0000_5EC0_0009, 1'b0);
                pps_pulse;
            join
            repeat (10) @(posedge clk_tx);
            if (loads != 2)
                fail("labelled 1PPS after a second did not step the time");
            check_bus(50, 1'b1, 1'b0);

            // a label that the running time meets within 64 ns keeps it: the
            // counter is put close to the end of a second and the edge comes on
            // its boundary
            reg_write(TIME_LOAD_SL, 32'h5EC0_0009);
            reg_write(TIME_LOAD_NS, 1000000000 - $rtoi(80.0 * uart_bit) - 5000);
            reg_write(TIME_CTRL, 32'hA);
            repeat (100) @(posedge clk_tx);
            sample_bus;
            base_sec  = tod_sec[47:0];
            base_ns   = tod_ns[29:0];
            base_time = sampled_edge + (1.0e9 - base_ns);
            base_sec  = base_sec + 1;
            base_ns   = 0.0;
            loads     = 0;
            fork
                uart_message(48'h0000_5EC0_000A, 1'b0);
                pps_pulse;
            join
            repeat (10) @(posedge clk_tx);
            if (loads != 0)
                fail("aligned label stepped the time");
            check_bus(50, 1'b1, 1'b0);
            reg_expect(TIME_STATUS, 32'h60, 32'h60);
        end

        // A labelled edge keeps a time within 64 ns of the label at the pin and sets
        // one further away, at pin times spread over the sampling phases.
        if (test_name == "label_window") begin
            start(48'h0000_5EC0_0000, 30'd0, 1'b0);
            reg_write(TIME_CTRL, 32'h8);
            for (i = 0; i < 18; i = i + 1) begin
                offset_ns = (i < 9) ? 57.0 + 0.5 * i : -67.0 - 0.375 * (i - 9);
                reg_write(TIME_LOAD_SL, 32'h5EC0_0000 + 2 * i);
                reg_write(TIME_LOAD_NS, 1000000000 - $rtoi(80.0 * uart_bit) - 5000);
                reg_write(TIME_CTRL, 32'hA);
                repeat (100) @(posedge clk_tx);
                #0.1;
                label_sec  = dut.u_core.sec + 1;
                label_time = $realtime - 0.1 + (1.0e9 - dut.u_core.ns);
                loads      = 0;
                fork
                    uart_message(label_sec, 1'b0);
                    pps_at(label_time + offset_ns);
                join
                repeat (10) @(posedge clk_tx);
                #0.1;
                base_sec  = label_sec;
                base_ns   = 0.0;
                base_time = label_time + offset_ns;
                sampled_error = true_error(dut.u_core.sec, dut.u_core.ns, $realtime - 0.1);
                $display("  time %0.3f ns from the label at the pin: %0d loads, then %0.3f ns off",
                         offset_ns, loads, sampled_error);
                if (offset_ns > 0.0 && (loads != 0 || sampled_error < offset_ns - 0.01 ||
                                        sampled_error > offset_ns + 0.01))
                    fail("time within 64 ns of the label not kept");
                if (offset_ns < 0.0 && (loads != 1 || sampled_error < -2.25 || sampled_error > 2.25))
                    fail("time more than 64 ns from the label not set to it");
            end
        end

        // Departure time against the pin after a 1PPS load, at 1PPS pin times spread
        // over the sampling phases, with the device's input and output paths.
        if (test_name == "io_delay") begin
            start(48'h0000_0000_0100, 30'd0, 1'b0);
            for (i = 0; i < 24; i = i + 1) begin
                pps_shift = 0.34 * i;
                at = base_time + $ceil(($realtime + 8000.0 - base_time) / 100.0) * 100.0 + pps_shift;
                base_ns = base_ns + (at - base_time);
                while (base_ns >= 1.0e9) begin
                    base_ns  = base_ns - 1.0e9;
                    base_sec = base_sec + 1;
                end
                base_time = at;
                reg_write(TIME_LOAD_SH, {16'd0, base_sec[47:32]});
                reg_write(TIME_LOAD_SL, base_sec[31:0]);
                reg_write(TIME_LOAD_NS, $rtoi(base_ns));
                base_ns = $rtoi(base_ns);
                reg_write(TIME_CTRL, 32'h1);
                pps_pulse;
                repeat (10) @(posedge clk_tx);
                #0.1;
                sampled_error = true_error(dut.u_core.sec, dut.u_core.ns, $realtime - 0.1);
                departure_error = true_error(tod_sec[47:0], tod_ns[29:0], $realtime - 0.1 + DEPARTURE_PATH);
                $display("  1PPS %0.2f ns into the grid: counter %0.3f ns, departure %0.3f ns off the pin",
                         pps_shift, sampled_error, departure_error);
                if (sampled_error < -2.25 || sampled_error > 2.25)
                    fail("counter after a 1PPS load more than 2.25 ns from the pin time");
                if (departure_error < -8.0 || departure_error > 8.0)
                    fail("departure time more than 8 ns from the pin time");
            end
        end

        if (test_name == "reset") begin
            start(48'h0000_0000_0042, 30'd0, 1'b1);
            reg_write(TIME_CTRL, 32'h9);
            reg_write(TIME_INCR_ADJ, 32'h0000_1234);
            pps_pulse;
            repeat (10) @(posedge clk_tx);
            check_bus(100, 1'b1, 1'b0);

            // arrival entries waiting on link 0 at the reset
            frames_per_link = 2;
            links_run = 1'b1;
            #(6000.0);
            if (arr_valid[0] !== 1'b1)
                fail("no arrival entries before the reset");

            // time unit reset alone, in mid-traffic
            @(posedge clk_tx);
            #1.3;
            rst_time = 1'b1;
            #0.5;
            if (tod_synced !== 6'd0 || tod_holdover !== 6'd0 || arr_valid !== 6'd0)
                fail("time unit reset: flags or queues");
            reg_read(TIME_STATUS, value);
            if (value !== 32'd0)
                fail("read during the time unit reset");
            reg_write(TIME_LOAD_SL, 32'hDEAD);
            repeat (3) @(posedge clk_tx);
            #0.5;
            rst_time = 1'b0;
            reg_read(TIME_CTRL, value);
            $display("  access in the first cycle after the time unit reset read %h", value);
            if (value !== 32'd0)
                fail("first access after the time unit reset");
            repeat (10) @(posedge clk);
            check_known;
            reg_expect(TIME_LOAD_SL, 32'hFFFFFFFF, 32'h0);
            reg_expect(TIME_CTRL, 32'hFFFFFFFF, 32'h0);
            reg_expect(TIME_INCR_ADJ, 32'hFFFFFFFF, 32'h0);
            reg_expect(TIME_STATUS, 32'h40, 32'h0);
            if (dut.u_core.uart_en !== 1'b0 || dut.u_core.incr_adj !== 32'h0)
                fail("configuration kept through the time unit reset");
            if (tod_synced !== 6'd0 || tod_sec[47:0] !== 48'd0)
                fail("bus after the time unit reset");
            frames_per_link = 4;
            #(6000.0);
            if (arr_valid[0] !== 1'b1 || arr_flags[1:0] !== 2'b00)
                fail("arrival after the time unit reset");

            // clk_proc reset alone: the time keeps running with its settings
            reg_write(TIME_LOAD_SL, 32'h42);
            reg_write(TIME_LOAD_NS, 32'd500);
            reg_write(TIME_INCR_ADJ, 32'h0000_1234);
            reg_write(TIME_CTRL, 32'hA);
            repeat (100) @(posedge clk_tx);
            base_sec  = 48'h42;
            sample_bus;
            drift_start = sampled_error;
            @(posedge clk);
            #1.1;
            rst = 1'b1;
            repeat (3) @(posedge clk);
            #1.1;
            rst = 1'b0;
            reg_read(TIME_LOAD_NS, value);
            $display("  access in the first cycle after the clk_proc reset read %h", value);
            if (value !== 32'd500)
                fail("register after the clk_proc reset");
            repeat (10) @(posedge clk);
            reg_expect(TIME_STATUS, 32'h43, 32'h40);
            reg_expect(TIME_CTRL, 32'hFFFFFFFF, 32'h8);
            reg_expect(TIME_LOAD_SL, 32'hFFFFFFFF, 32'h42);
            reg_expect(TIME_INCR_ADJ, 32'hFFFFFFFF, 32'h1234);
            sample_bus;
            if (sampled_error - drift_start > 8.0 || sampled_error - drift_start < -8.0 ||
                tod_synced !== 6'h3F)
                fail("time disturbed by the clk_proc reset");
            if (dut.u_core.uart_en !== 1'b1 || dut.u_core.incr_adj !== 32'h1234)
                fail("settings lost through the clk_proc reset");
            if (lost_irqs != 0 || locked_irqs != 0)
                fail("interrupt from a reset");
        end

        if (errors == 0) begin
            $display("PASS %0s", test_name);
            $finish;
        end else begin
            $display("FAIL %0s: %0d errors", test_name, errors);
            $fatal(1, "test failed");
        end
    end

endmodule

`default_nettype wire
