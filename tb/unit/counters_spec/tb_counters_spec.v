`timescale 1ns / 1fs
`default_nettype none

module tb_counters_spec;

    // clocks and limits
    localparam real PROC = 16.0;
    localparam real TX = 8.0;
    localparam integer RX_BOUND = 102;
    localparam integer TX_BOUND = 71;
    localparam integer EGRESS_BOUND = 177;
    localparam integer BASE_EGRESS_BOUND = 152;
    localparam integer SID_BOUND = 8;
    localparam integer REQUEST_GAP = 80;
    localparam integer ACK_LIMIT = 11;
    localparam integer SID_ENTRIES = 4096;
    localparam integer SWEEP_SLACK = 32;

    // counter numbering of the reference
    localparam integer LINK_ID = 0;
    localparam integer EGRESS_ID = 144;
    localparam integer STAMP_ID = 312;
    localparam integer PORT_COUNTERS = 336;
    localparam integer SID_ID = 336;
    localparam integer COUNTERS = SID_ID + 2 * SID_ENTRIES;

    localparam integer RING = 32768;

    localparam integer MODE_OFF = 0;
    localparam integer MODE_FAST = 1;
    localparam integer MODE_RANDOM = 2;
    localparam integer MODE_WRAP = 3;

    reg clk = 1'b0;
    always #(PROC / 2.0) clk = !clk;

    reg rst = 1'b1;

    reg  [5:0]   eg_evt = 6'd0;
    reg  [29:0]  eg_evt_code = 30'd0;
    reg  [23:0]  eg_evt_flags = 24'd0;
    reg  [5:0]   eg_evt_hit = 6'd0;
    reg  [71:0]  eg_evt_entry = 72'd0;
    reg  [83:0]  eg_evt_bytes = 84'd0;
    reg  [11:0]  fb_drop = 12'd0;
    reg  [11:0]  rx_stat_toggle = 12'd0;
    reg  [383:0] rx_stat_word = 384'd0;
    reg  [11:0]  tx_stat_toggle = 12'd0;
    reg  [383:0] tx_stat_word = 384'd0;
    reg  [191:0] delay_word = 192'd0;
    reg          clear = 1'b0;
    reg          rb_req = 1'b0;
    reg          rb_commit = 1'b0;
    reg          rb_we = 1'b0;
    reg  [23:0]  rb_addr = 24'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;

    counters dut (
        .clk            (clk),
        .rst            (rst),
        .eg_evt         (eg_evt),
        .eg_evt_code    (eg_evt_code),
        .eg_evt_flags   (eg_evt_flags),
        .eg_evt_hit     (eg_evt_hit),
        .eg_evt_entry   (eg_evt_entry),
        .eg_evt_bytes   (eg_evt_bytes),
        .fb_drop        (fb_drop),
        .rx_stat_toggle (rx_stat_toggle),
        .rx_stat_word   (rx_stat_word),
        .tx_stat_toggle (tx_stat_toggle),
        .tx_stat_word   (tx_stat_word),
        .delay_word     (delay_word),
        .clear          (clear),
        .rb_req         (rb_req),
        .rb_commit      (rb_commit),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack),
        .rb_rdata       (rb_rdata)
    );

    // run options
    integer seed;
    integer sync_allowance;
    reg strict;
    reg wrap;
    reg short_run;
    reg plant_drop;
    reg plant_extra;
    reg plant_sid;
    integer errors = 0;
    integer reads_checked = 0;
    integer exact_checked = 0;
    integer base_bound_misses = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        short_run = $test$plusargs("short");
        wrap = $test$plusargs("wrap");
        strict = $test$plusargs("strict");
        sync_allowance = strict ? 0 : 3;
        plant_drop = $test$plusargs("plant_drop");
        plant_extra = $test$plusargs("plant_extra");
        plant_sid = $test$plusargs("plant_sid");
    end

    function integer random_below(input integer limit);
        random_below = $unsigned($random(seed)) % limit;
    endfunction

    // reference counts
    longint total_lo [0:COUNTERS-1];
    longint total_hi [0:COUNTERS-1];
    longint base_lo [0:COUNTERS-1];
    longint base_hi [0:COUNTERS-1];
    longint old_lo [0:PORT_COUNTERS-1];
    longint old_hi [0:PORT_COUNTERS-1];
    longint sid_prior_hi [0:2*SID_ENTRIES-1];
    longint scan_lo [0:COUNTERS-1];
    longint scan_hi [0:COUNTERS-1];

    integer ring_id [0:RING-1];
    longint ring_lo [0:RING-1];
    longint ring_hi [0:RING-1];
    real    ring_time [0:RING-1];
    integer ring_count = 0;

    real clear_time = -1.0e9;
    reg  sweep_running = 1'b0;
    integer sweep_free = 0;

    real reset_plan = 1.0e18;
    real reset_start = 1.0e18;
    real reset_end = -1.0e9;
    reg  in_reset = 1'b1;
    reg  sync_quiet = 1'b0;
    reg  async_hold_low = 1'b0;
    reg  async_hold_all = 1'b0;

    integer k;
    initial begin
        for (k = 0; k < COUNTERS; k = k + 1) begin
            total_lo[k] = 0;
            total_hi[k] = 0;
            base_lo[k] = 0;
            base_hi[k] = 0;
        end
        for (k = 0; k < 2 * SID_ENTRIES; k = k + 1)
            sid_prior_hi[k] = 0;
    end

    function integer bound_of(input integer id);
        if (id >= SID_ID)
            bound_of = SID_BOUND;
        else if (id >= EGRESS_ID && id < STAMP_ID)
            bound_of = EGRESS_BOUND;
        else if (id >= STAMP_ID)
            bound_of = (id - STAMP_ID) % 4 == 3 ? EGRESS_BOUND : TX_BOUND;
        else
            bound_of = id % 12 < 8 ? RX_BOUND : TX_BOUND;
    endfunction

    function integer width_of(input integer id);
        if (id < SID_ID)
            width_of = 48;
        else if ((id - SID_ID) % 2 == 0)
            width_of = 32;
        else
            width_of = 40;
    endfunction

    // An event is optional (may or may not be counted) when its frame can be in
    // flight across a clk_proc reset, and is not counted while the reset is held.
    localparam integer EXCLUDED = 0;
    localparam integer OPTIONAL = 1;
    localparam integer DEFINITE = 2;

    function integer event_class(input real when, input reg report);
        if (report && when > reset_end - sync_allowance * PROC && when <= reset_end)
            event_class = OPTIONAL;
        else if (when >= reset_start && when <= reset_end)
            event_class = EXCLUDED;
        else if (when >= reset_plan)
            event_class = EXCLUDED;
        else if (when >= reset_plan - EGRESS_BOUND * PROC)
            event_class = OPTIONAL;
        else if (report && when > reset_end && when <= reset_end + 1000.0)
            event_class = OPTIONAL;
        else
            event_class = DEFINITE;
    endfunction

    task automatic push(input integer id, input longint amount, input real when, input reg report);
        integer class_of;
        integer slot;
        begin
            class_of = event_class(when, report);
            if (amount != 0 && class_of != EXCLUDED) begin
                slot = ring_count % RING;
                ring_id[slot] = id;
                ring_time[slot] = when;
                ring_hi[slot] = amount;
                ring_lo[slot] = (class_of == DEFINITE) ? amount : 0;
                total_hi[id] = total_hi[id] + amount;
                total_lo[id] = total_lo[id] + ring_lo[slot];
                ring_count = ring_count + 1;
            end
        end
    endtask

    // Sums of the ring entries later than a time, per counter, for one counter or
    // for all. The ring is in push order, which is within one cycle of time order.
    task automatic ring_after(input integer id, input real lo_after, input real hi_from,
                              output longint lo_sum, output longint hi_sum);
        integer n;
        integer slot;
        real oldest;
        begin
            lo_sum = 0;
            hi_sum = 0;
            oldest = (lo_after < hi_from) ? lo_after : hi_from;
            n = ring_count - 1;
            while (n >= 0 && n >= ring_count - RING && ring_time[n % RING] > oldest - 2.0 * PROC) begin
                slot = n % RING;
                if (ring_id[slot] == id) begin
                    if (ring_time[slot] > lo_after)
                        lo_sum = lo_sum + ring_lo[slot];
                    if (ring_time[slot] >= hi_from)
                        hi_sum = hi_sum + ring_hi[slot];
                end
                n = n - 1;
            end
            if (n >= 0 && n < ring_count - RING) begin
                $display("FAIL %0t: reference ring too short for counter %0d", $time, id);
                $fatal(1);
            end
        end
    endtask

    task automatic ring_after_all(input real lo_after, input real hi_after);
        integer n;
        integer slot;
        begin
            for (n = 0; n < COUNTERS; n = n + 1) begin
                scan_lo[n] = 0;
                scan_hi[n] = 0;
            end
            n = ring_count - 1;
            while (n >= 0 && n >= ring_count - RING &&
                   ring_time[n % RING] > ((lo_after < hi_after) ? lo_after : hi_after) - 2.0 * PROC) begin
                slot = n % RING;
                if (ring_time[slot] > lo_after)
                    scan_lo[ring_id[slot]] = scan_lo[ring_id[slot]] + ring_lo[slot];
                if (ring_time[slot] > hi_after)
                    scan_hi[ring_id[slot]] = scan_hi[ring_id[slot]] + ring_hi[slot];
                n = n - 1;
            end
        end
    endtask

    // Range of a read whose request was sampled at the edge at request_time: every
    // event at least the bound before it, and none at or after it.
    task automatic expected_range(input integer id, input real request_time,
                                  output longint low, output longint high,
                                  output reg old_allowed, output longint old_low,
                                  output longint old_high);
        longint lo_sum;
        longint hi_sum;
        real bound_time;
        begin
            bound_time = request_time - bound_of(id) * PROC;
            ring_after(id, bound_time, request_time, lo_sum, hi_sum);
            low = total_lo[id] - lo_sum - base_lo[id];
            high = total_hi[id] - hi_sum - base_hi[id];
            if (low < 0)
                low = 0;
            old_allowed = 1'b0;
            old_low = 0;
            old_high = 0;
            if (id < SID_ID && request_time < clear_time + bound_of(id) * PROC) begin
                old_allowed = 1'b1;
                old_low = old_lo[id];
                old_high = old_hi[id];
            end
            if (id >= SID_ID && sweep_running) begin
                low = 0;
                high = total_hi[id] - hi_sum - sid_prior_hi[id - SID_ID];
            end
        end
    endtask

    function reg in_range(input longint value, input longint low, input longint high,
                          input integer width);
        longint span;
        longint offset;
        longint mask;
        begin
            mask = (width == 64) ? -1 : ((64'd1 << width) - 1);
            span = high - low;
            offset = (value - low) & mask;
            in_range = (span >= 0) && (offset <= span);
        end
    endfunction

    // egress sources
    integer next_event [0:5];
    integer last_hit [0:5];
    integer cycle = 0;
    integer sync_mode = MODE_OFF;
    integer async_mode = MODE_OFF;
    integer sid_pool [0:15];
    integer hits_since_clear = 0;
    integer reads_since_clear = 0;
    integer cycles_since_clear = 0;
    integer wrap_entry = 4093;
    reg plant_armed = 1'b0;
    reg plant_drop_done = 1'b0;
    reg plant_extra_done = 1'b0;
    reg plant_sid_done = 1'b0;
    integer p;
    integer q;

    initial begin
        for (p = 0; p < 6; p = p + 1) begin
            next_event[p] = 0;
            last_hit[p] = -100;
        end
        sid_pool[0] = 0;
        sid_pool[1] = 1;
        sid_pool[2] = 2;
        sid_pool[3] = 4095;
        sid_pool[4] = 7;
        sid_pool[5] = 100;
        sid_pool[6] = 2048;
        sid_pool[7] = 2047;
        sid_pool[8] = 31;
        sid_pool[9] = 32;
        sid_pool[10] = 1000;
        sid_pool[11] = 3000;
        sid_pool[12] = 511;
        sid_pool[13] = 512;
        sid_pool[14] = 4094;
        sid_pool[15] = 17;
    end

    function integer pick_code(input integer dummy);
        integer draw;
        begin
            draw = random_below(23);
            pick_code = (draw < 20) ? draw : draw + 4;
        end
    endfunction

    integer shared_entry;
    always @(posedge clk) begin
        integer code;
        integer flags;
        integer bytes;
        integer entry;
        integer gap;
        reg hit;
        reg [11:0] refused;
        real reach;

        cycle <= cycle + 1;
        reach = $realtime + PROC;
        eg_evt <= 6'd0;
        eg_evt_hit <= 6'd0;
        fb_drop <= 12'd0;
        shared_entry = sid_pool[random_below(16)];

        if (!rst && !sync_quiet && sync_mode != MODE_OFF) begin
            for (p = 0; p < 6; p = p + 1) begin
                if (cycle >= next_event[p]) begin
                    code = pick_code(0);
                    flags = random_below(8);
                    if (code == 0 && random_below(2) == 1)
                        flags = flags | 8;
                    hit = (cycle - last_hit[p] >= 26);
                    if (sync_mode == MODE_RANDOM && random_below(3) == 0)
                        hit = 1'b0;
                    entry = (random_below(2) == 0) ? shared_entry : sid_pool[random_below(16)];
                    if (sync_mode == MODE_RANDOM && random_below(4) == 0)
                        entry = random_below(SID_ENTRIES);
                    if (sync_mode == MODE_WRAP)
                        entry = wrap_entry;
                    bytes = (sync_mode == MODE_WRAP || random_below(8) == 0) ? 16383 : 60 + random_below(16324);

                    eg_evt[p] <= 1'b1;
                    eg_evt_code[5*p +: 5] <= code;
                    eg_evt_flags[3*p +: 3] <= flags[2:0];
                    eg_evt_flags[18 + p] <= flags[3];
                    eg_evt_hit[p] <= hit;
                    eg_evt_entry[12*p +: 12] <= entry;
                    eg_evt_bytes[14*p +: 14] <= bytes;

                    push(EGRESS_ID + 28 * p + code, 1, reach, 1'b0);
                    if (flags[0]) push(EGRESS_ID + 28 * p + 21, 1, reach, 1'b0);
                    if (flags[1]) push(EGRESS_ID + 28 * p + 22, 1, reach, 1'b0);
                    if (flags[2]) push(EGRESS_ID + 28 * p + 23, 1, reach, 1'b0);
                    if (flags[3]) push(EGRESS_ID + 28 * p + 27, 1, reach, 1'b0);
                    if (hit) begin
                        last_hit[p] = cycle;
                        hits_since_clear = hits_since_clear + 1;
                        push(SID_ID + 2 * entry, 1, reach, 1'b0);
                        push(SID_ID + 2 * entry + 1, bytes, reach, 1'b0);
                        if (plant_sid && plant_armed && !plant_sid_done) begin
                            eg_evt_bytes[14*p +: 14] <= bytes - 1;
                            plant_sid_done = 1'b1;
                        end
                    end

                    // fastest spacing is 3 cycles, and 26 between hits where it fits
                    gap = 3;
                    if (sync_mode == MODE_RANDOM)
                        gap = 3 + ((random_below(4) == 0) ? random_below(40) : random_below(3));
                    if (sync_mode != MODE_RANDOM && last_hit[p] + 26 - cycle >= 3 &&
                        last_hit[p] + 26 - cycle <= 5)
                        gap = last_hit[p] + 26 - cycle;
                    next_event[p] = cycle + gap;
                end
            end

            refused = 12'd0;
            for (q = 0; q < 12; q = q + 1) begin
                if (sync_mode != MODE_RANDOM || random_below(3) == 0) begin
                    refused[q] = 1'b1;
                    fb_drop[q] <= 1'b1;
                    if (q < 6)
                        push(EGRESS_ID + 28 * q + 20, 1, reach, 1'b0);
                    else
                        push(STAMP_ID + 4 * (q - 6) + 3, 1, reach, 1'b0);
                end
            end
            if (plant_extra && plant_armed && !plant_extra_done && sync_mode == MODE_RANDOM && !refused[8]) begin
                fb_drop[8] <= 1'b1;
                plant_extra_done = 1'b1;
            end
        end
    end

    // per-SID sweep after a clear
    always @(posedge clk) begin
        if (sweep_running) begin
            cycles_since_clear = cycles_since_clear + 1;
            if (cycles_since_clear - hits_since_clear - reads_since_clear >= SID_ENTRIES + SWEEP_SLACK)
                sweep_done;
        end
    end

    task automatic sweep_done;
        integer n;
        begin
            ring_after_all($realtime, $realtime);
            for (n = SID_ID; n < COUNTERS; n = n + 1)
                base_lo[n] = total_lo[n] - scan_lo[n];
            sweep_running = 1'b0;
        end
    endtask

    // receive reports
    genvar link;
    generate
        for (link = 0; link < 12; link = link + 1) begin : receive
            initial begin : source
                real period;
                integer bytes;
                integer flags;
                integer spacing;
                reg [31:0] word;
                reg drop;
                integer report;
                real now;

                period = (link % 3 == 0) ? TX / 1.0002 : (link % 3 == 1) ? TX * 1.0002 : TX;
                report = 0;
                #(3.0 + 1.37 * link);
                forever begin
                    if (async_mode == MODE_OFF || async_hold_all || (async_hold_low && link < 6)) begin
                        #(period);
                    end else begin
                        flags = random_below(64);
                        if (async_mode == MODE_WRAP)
                            flags = 0;
                        if (flags[5])
                            flags = 6'b100000;
                        bytes = (async_mode == MODE_WRAP || random_below(8) == 0) ? 16383 : random_below(16384);
                        if (flags[5])
                            bytes = 0;
                        word = {12'd0, flags[5:0], bytes[13:0]};
                        now = $realtime;
                        drop = plant_drop && plant_armed && !plant_drop_done && link == 4;
                        if (drop)
                            plant_drop_done = 1'b1;
                        else
                            rx_stat_toggle[link] = !rx_stat_toggle[link];
                        push(LINK_ID + 12 * link + 0, !flags[5], now, 1'b1);
                        push(LINK_ID + 12 * link + 1, bytes, now, 1'b1);
                        push(LINK_ID + 12 * link + 2, flags[0], now, 1'b1);
                        push(LINK_ID + 12 * link + 3, flags[1], now, 1'b1);
                        push(LINK_ID + 12 * link + 4, flags[2], now, 1'b1);
                        push(LINK_ID + 12 * link + 5, flags[3], now, 1'b1);
                        push(LINK_ID + 12 * link + 6, flags[4], now, 1'b1);
                        push(LINK_ID + 12 * link + 7, flags[5], now, 1'b1);
                        report = report + 1;

                        // the word follows the toggle by one cycle
                        #(period);
                        rx_stat_word[32*link +: 32] = word;
                        spacing = 9;
                        if (async_mode == MODE_RANDOM)
                            spacing = 9 + ((random_below(4) == 0) ? random_below(60) : random_below(4));
                        #(period * (spacing - 1));
                    end
                end
            end
        end
    endgenerate

    // transmit reports on the clk_tx grid, 4 ns off the clk_proc edges
    generate
        for (link = 0; link < 12; link = link + 1) begin : transmit
            initial begin : source
                integer bytes;
                integer flags;
                integer spacing;
                real now;

                #(4.0 + TX * (link % 5));
                forever begin
                    if (async_mode == MODE_OFF || async_hold_all || (async_hold_low && link < 6)) begin
                        #(TX);
                    end else begin
                        flags = random_below(16);
                        if (link < 6)
                            flags = flags & 3;
                        if (flags[3])
                            flags = flags & 4'b1011;
                        bytes = (async_mode == MODE_WRAP || random_below(8) == 0) ? 16383 : random_below(16384);
                        if (async_mode == MODE_WRAP)
                            flags = 0;

                        // the word is written one cycle ahead of the toggle
                        tx_stat_word[32*link +: 32] = {14'd0, flags[3:0], bytes[13:0]};
                        if (link < 6)
                            delay_sample(link);
                        #(TX);
                        now = $realtime;
                        tx_stat_toggle[link] = !tx_stat_toggle[link];
                        push(LINK_ID + 12 * link + 8, 1, now, 1'b1);
                        push(LINK_ID + 12 * link + 9, bytes, now, 1'b1);
                        push(LINK_ID + 12 * link + 10, flags[0], now, 1'b1);
                        push(LINK_ID + 12 * link + 11, flags[1], now, 1'b1);
                        if (link >= 6) begin
                            push(STAMP_ID + 4 * (link - 6) + 0, !flags[3], now, 1'b1);
                            push(STAMP_ID + 4 * (link - 6) + 1, flags[3], now, 1'b1);
                            push(STAMP_ID + 4 * (link - 6) + 2, flags[2], now, 1'b1);
                        end
                        spacing = 20;
                        if (async_mode == MODE_RANDOM)
                            spacing = 20 + ((random_below(4) == 0) ? random_below(100) : random_below(4));
                        #(TX * (spacing - 1));
                    end
                end
            end
        end
    endgenerate

    // hop delay blocks, counted from the last clear whose sweep has ended
    reg delay_counting = 1'b0;
    integer delay_min [0:47];
    integer delay_max [0:47];
    integer delay_count [0:191];

    task automatic delay_reset;
        integer n;
        begin
            for (n = 0; n < 48; n = n + 1) begin
                delay_min[n] = 0;
                delay_max[n] = 0;
            end
            for (n = 0; n < 192; n = n + 1)
                delay_count[n] = 0;
        end
    endtask

    task automatic delay_sample(input integer port);
        integer delay;
        integer class_of;
        integer queue;
        integer block;
        reg counted;
        begin
            delay = (random_below(4) == 0) ? random_below(1 << 23) : random_below(5000);
            class_of = (random_below(2) == 0) ? 0 : random_below(4);
            queue = random_below(8);
            counted = (random_below(8) != 0);
            delay_word[32*port +: 32] = {3'd0, counted, queue[2:0], class_of[1:0], delay[22:0]};
            block = 8 * port + queue;
            if (delay_counting && counted) begin
                delay_count[4 * block + class_of] = delay_count[4 * block + class_of] + 1;
                if (class_of == 0) begin
                    if (delay_count[4 * block] == 1 || delay < delay_min[block])
                        delay_min[block] = delay;
                    if (delay_count[4 * block] == 1 || delay > delay_max[block])
                        delay_max[block] = delay;
                end
            end
        end
    endtask

    // host reads
    real last_request = -1.0e9;
    reg [31:0] read_data;
    real read_time;

    task automatic host_access(input [23:0] address, input reg write, input [31:0] data,
                               input reg commit);
        integer waited;
        begin
            while ($realtime + PROC < last_request + REQUEST_GAP * PROC || rst)
                @(posedge clk);
            rb_req <= 1'b1;
            rb_we <= write;
            rb_addr <= address;
            rb_wdata <= data;
            read_time = $realtime + PROC;
            last_request = read_time;
            @(posedge clk);
            rb_req <= 1'b0;
            if (sweep_running)
                reads_since_clear = reads_since_clear + 1;
            waited = 0;
            while (!rb_ack) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > ACK_LIMIT) begin
                    $display("FAIL %0t: no acknowledge within %0d cycles of the request at %06h",
                             $time, ACK_LIMIT, address);
                    $fatal(1);
                end
            end
            read_data = rb_rdata;
            if (^read_data === 1'bx) begin
                $display("FAIL %0t: unknown read data %h at %06h", $time, read_data, address);
                errors = errors + 1;
            end
            if (commit && !write) begin
                repeat (1 + random_below(20)) @(posedge clk);
                rb_commit <= 1'b1;
                @(posedge clk);
                rb_commit <= 1'b0;
            end
        end
    endtask

    function [23:0] address_of(input integer id);
        integer n;
        begin
            if (id < EGRESS_ID)
                address_of = 24'h010000 + 24'h100 * (id / 12) + 8 * (id % 12);
            else if (id < STAMP_ID) begin
                n = id - EGRESS_ID;
                address_of = 24'h011000 + 24'h100 * (n / 28) + 8 * (n % 28);
            end else begin
                n = id - STAMP_ID;
                address_of = 24'h012000 + 24'h100 * (n / 4) + 8 * (n % 4);
            end
        end
    endfunction

    task automatic report_miss(input [8*64-1:0] what, input integer id, input longint value,
                               input longint low, input longint high, input reg old_allowed,
                               input longint old_low, input longint old_high);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                if (old_allowed)
                    $display("FAIL %0t: %0s, counter %0d: read %0d, expected %0d to %0d or before the clear %0d to %0d (request %0.3f ns)",
                             $time, what, id, value, low, high, old_low, old_high, read_time);
                else
                    $display("FAIL %0t: %0s, counter %0d: read %0d, expected %0d to %0d (request %0.3f ns)",
                             $time, what, id, value, low, high, read_time);
            end
        end
    endtask

    // A port or link counter: the low word, which latches the high part, then the
    // high word from the latch.
    task automatic read_counter(input integer id, input reg require_exact);
        longint low;
        longint high;
        longint old_low;
        longint old_high;
        reg old_allowed;
        longint value;
        real request;
        longint lo_152;
        longint dummy;
        begin
            host_access(address_of(id), 1'b0, 32'd0, 1'b1);
            request = read_time;
            value = read_data;
            expected_range(id, request, low, high, old_allowed, old_low, old_high);
            if (bound_of(id) == EGRESS_BOUND && !old_allowed) begin
                ring_after(id, request - BASE_EGRESS_BOUND * PROC, request, lo_152, dummy);
                lo_152 = total_lo[id] - lo_152 - base_lo[id];
            end else
                lo_152 = 0;
            host_access(address_of(id) + 4, 1'b0, 32'd0, 1'b1);
            value = value | (longint'(read_data) << 32);
            if (read_data[31:16] != 16'd0) begin
                $display("FAIL %0t: high word %h of counter %0d has bits above 47", $time, read_data, id);
                errors = errors + 1;
            end
            reads_checked = reads_checked + 1;
            if (!(in_range(value, low, high, 48) ||
                  (old_allowed && in_range(value, old_low, old_high, 48))))
                report_miss("counter read outside its bounds", id, value, low, high, old_allowed,
                            old_low, old_high);
            else if (lo_152 > value && !old_allowed)
                base_bound_misses = base_bound_misses + 1;
            if (require_exact) begin
                exact_checked = exact_checked + 1;
                if (low != high || value != (low & 48'hFFFF_FFFF_FFFF))
                    report_miss("counter not exact after the traffic", id, value, low, high, 1'b0, 0, 0);
            end
        end
    endtask

    // A per-SID entry: the frame count, which latches the bytes, then both byte words.
    task automatic read_entry(input integer entry, input reg require_exact);
        longint frames_low;
        longint frames_high;
        longint bytes_low;
        longint bytes_high;
        longint unused_low;
        longint unused_high;
        reg unused;
        longint frames;
        longint bytes;
        begin
            host_access(24'h400000 + 16 * entry, 1'b0, 32'd0, 1'b1);
            frames = read_data;
            expected_range(SID_ID + 2 * entry, read_time, frames_low, frames_high, unused, unused_low, unused_high);
            expected_range(SID_ID + 2 * entry + 1, read_time, bytes_low, bytes_high, unused, unused_low, unused_high);
            host_access(24'h400004 + 16 * entry, 1'b0, 32'd0, 1'b1);
            bytes = read_data;
            host_access(24'h400008 + 16 * entry, 1'b0, 32'd0, 1'b1);
            bytes = bytes | (longint'(read_data) << 32);
            if (read_data[31:8] != 24'd0) begin
                $display("FAIL %0t: byte word %h of entry %0d has bits above 39", $time, read_data, entry);
                errors = errors + 1;
            end
            reads_checked = reads_checked + 1;
            if (!in_range(frames, frames_low, frames_high, 32))
                report_miss("per-SID frames outside their bounds", entry, frames, frames_low, frames_high, 1'b0, 0, 0);
            if (!in_range(bytes, bytes_low, bytes_high, 40))
                report_miss("per-SID bytes outside their bounds", entry, bytes, bytes_low, bytes_high, 1'b0, 0, 0);
            if (require_exact) begin
                exact_checked = exact_checked + 1;
                if (frames_low != frames_high || bytes_low != bytes_high ||
                    frames != (frames_low & 32'hFFFF_FFFF) || bytes != (bytes_low & 40'hFF_FFFF_FFFF))
                    report_miss("per-SID entry not exact after the traffic", entry, frames, frames_low,
                                frames_high, 1'b0, 0, 0);
            end
        end
    endtask

    function integer random_counter(input integer dummy);
        random_counter = random_below(PORT_COUNTERS);
    endfunction

    task automatic random_reads(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                if (random_below(4) == 0)
                    read_entry((random_below(3) == 0) ? random_below(SID_ENTRIES) : sid_pool[random_below(16)], 1'b0);
                else
                    read_counter(random_counter(0), 1'b0);
            end
        end
    endtask

    task automatic wait_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    // Clear at the next edge. Port and link counters keep the events of the clear's
    // cycle and later, and may read the value before the clear for a round.
    task automatic clear_counters;
        real clear_edge;
        integer n;
        begin
            @(posedge clk);
            clear <= 1'b1;
            @(posedge clk);
            clear <= 1'b0;
            clear_edge = $realtime;
            ring_after_all(clear_edge - TX_BOUND * PROC, clear_edge - 0.001);
            for (n = 0; n < PORT_COUNTERS; n = n + 1) begin
                old_lo[n] = total_lo[n] - scan_lo[n] - base_lo[n];
                old_hi[n] = total_hi[n] - scan_hi[n] - base_hi[n];
            end
            ring_after_all(clear_edge - RX_BOUND * PROC, clear_edge - 0.001);
            for (n = 0; n < PORT_COUNTERS; n = n + 1)
                if (bound_of(n) == RX_BOUND)
                    old_lo[n] = total_lo[n] - scan_lo[n] - base_lo[n];
            ring_after_all(clear_edge - EGRESS_BOUND * PROC, clear_edge - 0.001);
            for (n = 0; n < PORT_COUNTERS; n = n + 1) begin
                if (bound_of(n) == EGRESS_BOUND)
                    old_lo[n] = total_lo[n] - scan_lo[n] - base_lo[n];
                if (old_lo[n] < 0)
                    old_lo[n] = 0;
            end
            if (!sweep_running)
                for (n = 0; n < 2 * SID_ENTRIES; n = n + 1)
                    sid_prior_hi[n] = base_hi[SID_ID + n];

            // per-SID hits from the clear's cycle on may be cleared or kept
            ring_after_all(clear_edge - 0.001, clear_edge - PROC);
            for (n = 0; n < COUNTERS; n = n + 1) begin
                base_lo[n] = total_lo[n] - scan_lo[n];
                base_hi[n] = total_hi[n] - scan_hi[n];
            end

            // a report whose toggle changed up to the synchronizer's 3 cycles before
            // the clear's cycle may be counted, unless the run is strict
            ring_after_all(clear_edge - 0.001, clear_edge - (1 + sync_allowance) * PROC);
            for (n = LINK_ID; n < EGRESS_ID; n = n + 1)
                base_hi[n] = total_hi[n] - scan_hi[n];
            for (n = STAMP_ID; n < PORT_COUNTERS; n = n + 1)
                if ((n - STAMP_ID) % 4 != 3)
                    base_hi[n] = total_hi[n] - scan_hi[n];
            ring_after_all(clear_edge - 0.001, clear_edge - 0.001);
            for (n = SID_ID; n < COUNTERS; n = n + 1)
                base_hi[n] = total_hi[n] - scan_hi[n];
            clear_time = clear_edge;
            $display("clear at %0.3f ns", clear_edge);
            sweep_running = 1'b1;
            hits_since_clear = 0;
            reads_since_clear = 0;
            cycles_since_clear = 0;
        end
    endtask

    // clk_proc reset, announced ahead so that the events before it are optional
    task automatic proc_reset(input integer length, input integer first_access);
        integer n;
        longint value;
        longint low;
        longint high;
        longint old_low;
        longint old_high;
        reg old_allowed;
        integer id;
        begin
            reset_plan = $realtime + (EGRESS_BOUND + 40) * PROC + 1.3;
            async_hold_low = 1'b1;
            wait_cycles(EGRESS_BOUND + 40);
            #1.3;
            rst = 1'b1;
            in_reset = 1'b1;
            reset_start = $realtime;
            async_hold_low = 1'b0;
            $display("clk_proc reset from %0.3f ns", reset_start);
            reset_end = 1.0e18;
            sync_quiet = 1'b1;
            wait_cycles(length);
            async_hold_all = 1'b1;
            rst <= 1'b0;
            reset_end = $realtime;
            sync_quiet = 1'b0;
            in_reset = 1'b0;
            reset_plan = 1.0e18;
            case (first_access)
                0: begin
                    // the latch reads zero after a clk_proc reset
                    rb_req <= 1'b1;
                    rb_addr <= 24'h010004 + 24'h100 * random_below(12);
                    rb_we <= 1'b0;
                    read_time = $realtime + PROC;
                    last_request = read_time;
                    @(posedge clk);
                    rb_req <= 1'b0;
                    n = 0;
                    while (!rb_ack && n <= ACK_LIMIT) begin
                        @(posedge clk);
                        n = n + 1;
                    end
                    if (!rb_ack || rb_rdata !== 32'd0) begin
                        $display("FAIL %0t: high word latch after a clk_proc reset read %h (ack %b)",
                                 $time, rb_rdata, rb_ack);
                        errors = errors + 1;
                    end
                    reads_checked = reads_checked + 1;
                end
                1: begin
                    id = random_counter(0);
                    rb_req <= 1'b1;
                    rb_addr <= address_of(id);
                    rb_we <= 1'b0;
                    read_time = $realtime + PROC;
                    last_request = read_time;
                    @(posedge clk);
                    rb_req <= 1'b0;
                    n = 0;
                    while (!rb_ack && n <= ACK_LIMIT) begin
                        @(posedge clk);
                        n = n + 1;
                    end
                    value = rb_rdata;
                    expected_range(id, read_time, low, high, old_allowed, old_low, old_high);
                    reads_checked = reads_checked + 1;
                    if (!rb_ack || !in_range(value, low, high, 32))
                        report_miss("first read after a clk_proc reset", id, value, low, high, 1'b0, 0, 0);
                    @(posedge clk);
                    rb_commit <= 1'b1;
                    @(posedge clk);
                    rb_commit <= 1'b0;
                end
                default: begin
                    id = sid_pool[random_below(16)];
                    rb_req <= 1'b1;
                    rb_addr <= 24'h400000 + 16 * id;
                    rb_we <= 1'b0;
                    read_time = $realtime + PROC;
                    last_request = read_time;
                    @(posedge clk);
                    rb_req <= 1'b0;
                    n = 0;
                    while (!rb_ack && n <= ACK_LIMIT) begin
                        @(posedge clk);
                        n = n + 1;
                    end
                    value = rb_rdata;
                    expected_range(SID_ID + 2 * id, read_time, low, high, old_allowed, old_low, old_high);
                    reads_checked = reads_checked + 1;
                    if (!rb_ack || !in_range(value, low, high, 32))
                        report_miss("first per-SID read after a clk_proc reset", id, value, low, high, 1'b0, 0, 0);
                end
            endcase
            wait_cycles(70);
            async_hold_all = 1'b0;
        end
    endtask

    // latch rules and unlisted words
    task automatic latch_checks;
        integer first;
        integer second;
        reg [31:0] high_first;
        reg [31:0] value;
        integer entry;
        begin
            first = LINK_ID + 12 * random_below(12) + 1;
            second = LINK_ID + 12 * random_below(12) + 9;
            host_access(address_of(first), 1'b0, 32'd0, 1'b1);
            host_access(address_of(first) + 4, 1'b0, 32'd0, 1'b1);
            high_first = read_data;

            // a fetched low word that is never committed latches nothing
            host_access(address_of(second), 1'b0, 32'd0, 1'b0);
            host_access(address_of(LINK_ID + 12 * random_below(12) + 4) + 4, 1'b0, 32'd0, 1'b1);
            if (read_data !== high_first) begin
                $display("FAIL %0t: high word %h after an uncommitted low word, expected %h",
                         $time, read_data, high_first);
                errors = errors + 1;
            end

            // reading a high word changes nothing
            host_access(address_of(EGRESS_ID + 3) + 4, 1'b0, 32'd0, 1'b1);
            value = read_data;
            if (value !== high_first) begin
                $display("FAIL %0t: high word %h of another counter, expected the latch %h",
                         $time, value, high_first);
                errors = errors + 1;
            end

            // writes to counters are ignored, offset 12 of an entry and unlisted words read zero
            host_access(address_of(first), 1'b1, 32'hFFFF_FFFF, 1'b0);
            entry = sid_pool[random_below(16)];
            host_access(24'h40000C + 16 * entry, 1'b0, 32'd0, 1'b1);
            if (read_data !== 32'd0) begin
                $display("FAIL %0t: offset 12 of entry %0d read %h", $time, entry, read_data);
                errors = errors + 1;
            end
            host_access(24'h010060 + 24'h100 * random_below(12), 1'b0, 32'd0, 1'b1);
            if (read_data !== 32'd0) begin
                $display("FAIL %0t: unlisted link word read %h", $time, read_data);
                errors = errors + 1;
            end
            read_counter(first, 1'b0);
        end
    endtask

    task automatic wait_delay_idle;
        integer polls;
        begin
            polls = 0;
            host_access(24'h013804, 1'b0, 32'd0, 1'b1);
            while (read_data[0]) begin
                polls = polls + 1;
                if (polls > 10) begin
                    $display("FAIL %0t: DELAY_STATUS still set after %0d polls", $time, polls);
                    $fatal(1);
                end
                host_access(24'h013804, 1'b0, 32'd0, 1'b1);
            end
        end
    endtask

    task automatic read_delay_blocks;
        integer block;
        integer word;
        reg [31:0] expected;
        begin
            host_access(24'h013800, 1'b1, 32'h100, 1'b0);
            wait_delay_idle;
            for (block = 0; block < 48; block = block + 1) begin
                for (word = 0; word < 7; word = word + 1) begin
                    case (word)
                        0: expected = delay_min[block];
                        1: expected = delay_max[block];
                        6: expected = 1;
                        default: expected = delay_count[4 * block + word - 2];
                    endcase
                    host_access(24'h013000 + 24'h100 * (block / 8) + 24'h20 * (block % 8) + 4 * word,
                                1'b0, 32'd0, 1'b1);
                    exact_checked = exact_checked + 1;
                    if (read_data !== expected) begin
                        errors = errors + 1;
                        $display("FAIL %0t: hop delay block %0d word %0d read %0d, expected %0d",
                                 $time, block, word, read_data, expected);
                    end
                end
            end
        end
    endtask

    task automatic read_all_exact;
        integer n;
        begin
            while (sweep_running)
                @(posedge clk);
            for (n = 0; n < PORT_COUNTERS; n = n + 1)
                read_counter(n, 1'b1);
            for (n = 0; n < 16; n = n + 1)
                read_entry(sid_pool[n], 1'b1);
            read_entry(wrap_entry, 1'b1);
        end
    endtask

    // carry into the high words: byte counts of links and of one entry past 2^32
    task automatic wrap_run;
        longint link_bytes;
        longint entry_bytes;
        reg [31:0] low_word;
        integer rounds;
        begin
            sync_mode = MODE_WRAP;
            async_mode = MODE_WRAP;
            rounds = 0;
            link_bytes = 0;
            entry_bytes = 0;
            while (link_bytes < 64'h1_0000_0000 + 64'd50_000_000 || entry_bytes < 64'h1_0000_0000 + 64'd50_000_000) begin
                wait_cycles(20000);
                rounds = rounds + 1;
                link_bytes = total_lo[LINK_ID + 12 * 0 + 1] - base_lo[LINK_ID + 12 * 0 + 1];
                entry_bytes = total_lo[SID_ID + 2 * wrap_entry + 1] - base_lo[SID_ID + 2 * wrap_entry + 1];
                if (rounds % 10 == 0) begin
                    read_counter(LINK_ID + 12 * random_below(12) + 1, 1'b0);
                    read_entry(wrap_entry, 1'b0);
                end
            end
            read_counter(LINK_ID + 1, 1'b0);
            read_counter(LINK_ID + 12 * 11 + 9, 1'b0);
            read_entry(wrap_entry, 1'b0);
            sync_mode = MODE_OFF;
            async_mode = MODE_OFF;
            $display("wrap run: link 0 bytes %0d, entry %0d bytes %0d", link_bytes, wrap_entry, entry_bytes);
        end
    endtask

    // random mixes in bursts, read at random offsets after each
    task automatic random_bursts(input integer count);
        integer n;
        begin
            $display("random bursts");
            for (n = 0; n < count; n = n + 1) begin
                sync_mode = MODE_RANDOM;
                async_mode = MODE_RANDOM;
                random_reads(2 + random_below(6));
                sync_mode = (random_below(3) == 0) ? MODE_FAST : MODE_OFF;
                async_mode = MODE_OFF;
                wait_cycles(random_below(300));
                random_reads(3);
                sync_mode = MODE_OFF;
            end
        end
    endtask

    integer burst;
    initial begin
        wait_cycles(5);
        @(posedge clk);
        rst <= 1'b0;
        in_reset = 1'b0;
        reset_end = $realtime;
        wait_cycles(100);

        // everything at its fastest spacing at once
        $display("fastest spacing");
        sync_mode = MODE_FAST;
        async_mode = MODE_FAST;
        random_reads(short_run ? 30 : 120);
        latch_checks;

        if (!short_run) begin
            // clk_proc resets in mid-traffic, each with an access in the first cycle after it
            $display("clk_proc resets");
            proc_reset(4, 0);
            random_reads(6);
            proc_reset(9, 1);
            random_reads(6);
            proc_reset(2, 2);
            random_reads(6);

            // a clear under the same load, read soon after and later
            clear_counters;
            random_reads(2);
            for (burst = 0; burst < 4; burst = burst + 1)
                read_counter(EGRESS_ID + 28 * random_below(6) + random_below(28), 1'b0);
            random_reads(30);

            // every link's frame counts once the round after the clear has settled
            sync_mode = MODE_OFF;
            async_mode = MODE_OFF;
            wait_cycles(300);
            for (burst = 0; burst < 12; burst = burst + 1) begin
                read_counter(LINK_ID + 12 * burst, 1'b0);
                read_counter(LINK_ID + 12 * burst + 8, 1'b0);
            end
            random_bursts(6);
        end

        // a clear with no traffic near it, so that every count after it is exact
        sync_mode = MODE_OFF;
        async_mode = MODE_OFF;
        wait_cycles(300);
        clear_counters;
        while (sweep_running)
            @(posedge clk);
        wait_delay_idle;
        delay_reset;
        delay_counting = 1'b1;
        plant_armed = 1'b1;
        sync_mode = MODE_FAST;
        async_mode = MODE_FAST;
        random_reads(short_run ? 10 : 30);
        random_bursts(short_run ? 6 : 10);

        if (wrap) begin
            $display("carry into the high words");
            wrap_run;
        end

        // quiet, then every counter exact
        $display("exact counts after the traffic");
        sync_mode = MODE_OFF;
        async_mode = MODE_OFF;
        wait_cycles(400);
        read_all_exact;
        read_delay_blocks;

        $display("%0d reads checked, %0d exact, %0d egress reads below the 152-cycle bound",
                 reads_checked, exact_checked, base_bound_misses);
        if (plant_drop && !plant_drop_done || plant_extra && !plant_extra_done || plant_sid && !plant_sid_done) begin
            $display("FAIL tb_counters_spec: the planted fault was never placed");
            $fatal(1);
        end
        if (errors != 0) begin
            $display("FAIL tb_counters_spec: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS tb_counters_spec");
        $finish;
    end

endmodule

`default_nettype wire
