`timescale 1ns/1ps
`default_nettype none

module tb_counters;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #8 clk = ~clk;

    reg  [5:0]   eg_evt = 6'd0;
    reg  [29:0]  eg_evt_code = 30'd0;
    reg  [17:0]  eg_evt_flags = 18'd0;
    reg  [5:0]   eg_evt_hit = 6'd0;
    reg  [71:0]  eg_evt_entry = 72'd0;
    reg  [83:0]  eg_evt_bytes = 84'd0;
    reg  [11:0]  fb_drop = 12'd0;
    reg  [5:0]   gen_evt = 6'd0;
    reg  [29:0]  gen_code = 30'd0;
    reg  [17:0]  gen_flags = 18'd0;
    reg  [5:0]   gen_cut = 6'd0;
    reg  [5:0]   gen_hit = 6'd0;
    reg  [71:0]  gen_entry = 72'd0;
    reg  [83:0]  gen_bytes = 84'd0;
    reg  [11:0]  gen_drop = 12'd0;
    wire [5:0]   evt_in = eg_evt | gen_evt;
    wire [5:0]   hit_in = eg_evt_hit | gen_hit;
    wire [11:0]  drop_in = fb_drop | gen_drop;
    wire [29:0]  code_in;
    wire [17:0]  flags_in;
    wire [5:0]   cut_in;
    wire [71:0]  entry_in;
    wire [83:0]  bytes_in;

    genvar port;
    generate
        for (port = 0; port < 6; port = port + 1) begin : g_mux
            assign code_in[5 * port +: 5]    = eg_evt[port] ? eg_evt_code[5 * port +: 5] : gen_code[5 * port +: 5];
            assign flags_in[3 * port +: 3]   = eg_evt[port] ? eg_evt_flags[3 * port +: 3] : gen_flags[3 * port +: 3];
            assign cut_in[port]              = !eg_evt[port] && gen_cut[port];
            assign entry_in[12 * port +: 12] = eg_evt[port] ? eg_evt_entry[12 * port +: 12] : gen_entry[12 * port +: 12];
            assign bytes_in[14 * port +: 14] = eg_evt[port] ? eg_evt_bytes[14 * port +: 14] : gen_bytes[14 * port +: 14];
        end
    endgenerate
    reg  [11:0]  rx_stat_toggle = 12'd0;
    reg  [383:0] rx_stat_word = 384'd0;
    reg  [11:0]  tx_stat_toggle = 12'd0;
    reg  [383:0] tx_stat_word = 384'd0;
    reg          clear = 1'b0;
    reg          rb_req = 1'b0;
    reg          rb_commit = 1'b0;
    reg          rb_we = 1'b0;
    reg  [23:0]  rb_addr = 24'd0;
    reg  [31:0]  rb_wdata = 32'd0;
    wire         rb_ack;
    wire [31:0]  rb_rdata;

    counters dut (
        .clk (clk), .rst (rst),
        .eg_evt (evt_in), .eg_evt_code (code_in), .eg_evt_flags ({cut_in, flags_in}),
        .eg_evt_hit (hit_in), .eg_evt_entry (entry_in), .eg_evt_bytes (bytes_in),
        .fb_drop (drop_in),
        .rx_stat_toggle (rx_stat_toggle), .rx_stat_word (rx_stat_word),
        .tx_stat_toggle (tx_stat_toggle), .tx_stat_word (tx_stat_word),
        .delay_word (192'd0),
        .clear (clear),
        .rb_req (rb_req), .rb_commit (rb_commit), .rb_we (rb_we), .rb_addr (rb_addr),
        .rb_wdata (rb_wdata), .rb_ack (rb_ack), .rb_rdata (rb_rdata)
    );

    // visibility bounds of the specification, in clk_proc edges
    localparam integer RX_BOUND     = 102;
    localparam integer TX_BOUND     = 71;
    localparam integer EGRESS_BOUND = 178;

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [1023:0] text;
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    // expected counts
    reg [47:0] link_count [0:143];
    reg [47:0] egress_count [0:167];
    reg [31:0] sid_frames [0:4095];
    reg [39:0] sid_bytes [0:4095];
    reg [47:0] stamp_count [0:23];
    integer i, j, q;

    task model_clear;
        begin
            for (i = 0; i < 144; i = i + 1) link_count[i] = 0;
            for (i = 0; i < 168; i = i + 1) egress_count[i] = 0;
            for (i = 0; i < 4096; i = i + 1) begin sid_frames[i] = 0; sid_bytes[i] = 0; end
        end
    endtask

    // host bus; a read is committed after its acknowledge as the spi slave does,
    // unless it stands for a look-ahead fetch
    task host_fetch;
        input         write;
        input  [23:0] address;
        input         commit;
        output [31:0] result;
        integer wait_cycles;
        begin
            @(posedge clk);
            rb_req <= 1'b1; rb_we <= write; rb_addr <= address; rb_wdata <= 32'hFFFFFFFF;
            @(posedge clk);
            rb_req <= 1'b0;
            wait_cycles = 1;
            while (!rb_ack && wait_cycles < 20) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_ack || wait_cycles > 8) fail("host ack later than 8 cycles");
            result = rb_rdata;
            if (!write && commit) begin
                @(posedge clk) rb_commit <= 1'b1;
                @(posedge clk) rb_commit <= 1'b0;
            end
        end
    endtask

    task host_access;
        input         write;
        input  [23:0] address;
        output [31:0] result;
        begin
            host_fetch(write, address, 1'b1, result);
            if (^result === 1'bx)
                fail("unknown counter word, from a ram read that met a write");
        end
    endtask

    reg [31:0] low_word, high_word, third_word;

    task read48;
        input  [23:0] address;
        output [47:0] value;
        begin
            host_access(1'b0, address, low_word);
            host_access(1'b0, address + 4, high_word);
            value = {high_word[15:0], low_word};
        end
    endtask

    task read_sid;
        input  [11:0] entry;
        output [31:0] frames;
        output [39:0] bytes;
        begin
            host_access(1'b0, 24'h400000 + 16 * entry, frames);
            host_access(1'b0, 24'h400004 + 16 * entry, low_word);
            host_access(1'b0, 24'h400008 + 16 * entry, high_word);
            bytes = {high_word[7:0], low_word};
        end
    endtask

    // mac status sources, each in its own clock
    reg traffic = 1'b0;
    reg stress = 1'b0;
    reg link_stress = 1'b0;
    reg [31:0] rx_events = 0, tx_events = 0;

    genvar link;
    generate
        for (link = 0; link < 12; link = link + 1) begin : g_link
            reg rx_clk = 1'b0;
            reg tx_clk = 1'b0;
            real rx_half = 4.0 - 0.00007 * link;
            real tx_half = 4.0 - 0.0003 * link;
            always #(rx_half) rx_clk = ~rx_clk;
            always #(tx_half) tx_clk = ~tx_clk;

            reg [19:0] rx_value;
            reg [17:0] tx_value;
            integer gap;
            integer n;

            // worst rate: a report every 9 receive cycles, its word a cycle after
            // the toggle, as the receive MAC sends them
            always begin
                @(posedge rx_clk);
                if (stress || link_stress) begin
                    rx_value = $random;
                    rx_value[13:0] = {$random} % 16384;
                    rx_stat_toggle[link] = ~rx_stat_toggle[link];
                    if (rx_value[19])
                        link_count[12 * link + 7] = link_count[12 * link + 7] + 1;
                    else begin
                        link_count[12 * link + 0] = link_count[12 * link + 0] + 1;
                        link_count[12 * link + 1] = link_count[12 * link + 1] + rx_value[13:0];
                        for (n = 0; n < 5; n = n + 1)
                            link_count[12 * link + 2 + n] = link_count[12 * link + 2 + n] + rx_value[14 + n];
                    end
                    rx_events = rx_events + 1;
                    @(posedge rx_clk);
                    rx_stat_word[32 * link +: 32] = {12'd0, rx_value};
                    repeat (7) @(posedge rx_clk);
                end else if (traffic) begin
                    rx_value = $random;
                    rx_value[13:0] = {$random} % 2027;
                    if ($random & 1) rx_value[19:14] = 6'd0;
                    rx_stat_word[32 * link +: 32] = {12'd0, rx_value};
                    @(posedge rx_clk);
                    rx_stat_toggle[link] = ~rx_stat_toggle[link];
                    if (rx_value[19])
                        link_count[12 * link + 7] = link_count[12 * link + 7] + 1;
                    else begin
                        link_count[12 * link + 0] = link_count[12 * link + 0] + 1;
                        link_count[12 * link + 1] = link_count[12 * link + 1] + rx_value[13:0];
                        for (n = 0; n < 5; n = n + 1)
                            link_count[12 * link + 2 + n] = link_count[12 * link + 2 + n] + rx_value[14 + n];
                    end
                    rx_events = rx_events + 1;
                    gap = 84 + {$random} % 200;
                    repeat (gap) @(posedge rx_clk);
                end
            end

            // worst rate: a report every 20 transmit cycles (start, 7 preamble or
            // tag bytes, an empty frame and an 11-byte gap)
            always begin
                @(posedge tx_clk);
                if (stress || link_stress) begin
                    tx_value = $random;
                    tx_value[13:0] = {$random} % 16384;
                    tx_stat_word[32 * link +: 32] = {14'd0, tx_value};
                    @(posedge tx_clk);
                    tx_stat_toggle[link] = ~tx_stat_toggle[link];
                    link_count[12 * link + 8] = link_count[12 * link + 8] + 1;
                    link_count[12 * link + 9] = link_count[12 * link + 9] + tx_value[13:0];
                    link_count[12 * link + 10] = link_count[12 * link + 10] + tx_value[14];
                    link_count[12 * link + 11] = link_count[12 * link + 11] + tx_value[15];
                    if (link >= 6) begin
                        stamp_count[4 * (link - 6) + (tx_value[17] ? 1 : 0)] =
                            stamp_count[4 * (link - 6) + (tx_value[17] ? 1 : 0)] + 1;
                        stamp_count[4 * (link - 6) + 2] = stamp_count[4 * (link - 6) + 2] + tx_value[16];
                    end
                    tx_events = tx_events + 1;
                    repeat (18) @(posedge tx_clk);
                end else if (traffic) begin
                    tx_value = $random;
                    tx_value[13:0] = {$random} % 2027;
                    tx_stat_word[32 * link +: 32] = {14'd0, tx_value};
                    @(posedge tx_clk);
                    tx_stat_toggle[link] = ~tx_stat_toggle[link];
                    link_count[12 * link + 8] = link_count[12 * link + 8] + 1;
                    link_count[12 * link + 9] = link_count[12 * link + 9] + tx_value[13:0];
                    link_count[12 * link + 10] = link_count[12 * link + 10] + tx_value[14];
                    link_count[12 * link + 11] = link_count[12 * link + 11] + tx_value[15];
                    if (link >= 6) begin
                        stamp_count[4 * (link - 6) + (tx_value[17] ? 1 : 0)] =
                            stamp_count[4 * (link - 6) + (tx_value[17] ? 1 : 0)] + 1;
                        stamp_count[4 * (link - 6) + 2] = stamp_count[4 * (link - 6) + 2] + tx_value[16];
                    end
                    tx_events = tx_events + 1;
                    gap = 84 + {$random} % 200;
                    repeat (gap) @(posedge tx_clk);
                end
            end
        end
    endgenerate

    // egress events in clk_proc, at most one per port per 42 cycles, all ports
    // together in bursts
    reg [11:0] hot_entry = 12'd7;
    reg        burst = 1'b0;
    reg        overload = 1'b0;
    integer    port_wait [0:5];
    integer    p, f;
    reg [4:0]  code;
    reg [2:0]  flags;
    reg        cut;
    reg [11:0] entry;
    reg [13:0] bytes;

    integer stress_cycle = 0;

    always @(posedge clk) begin
        gen_evt <= 6'd0;
        gen_hit <= 6'd0;
        gen_drop <= 12'd0;
        if (stress) begin
            // an outcome every third cycle, both buffer drops every cycle and a hit,
            // on every port in the same cycles
            // (hits 27 cycles apart, as events fall every third cycle)
            stress_cycle = stress_cycle + 1;
            for (p = 0; p < 6; p = p + 1) begin
                gen_drop[p] <= 1'b1;
                gen_drop[6 + p] <= 1'b1;
                egress_count[28 * p + 20] = egress_count[28 * p + 20] + 1;
                stamp_count[4 * p + 3] = stamp_count[4 * p + 3] + 1;
                if (overload || stress_cycle % 3 == 0) begin
                    code = {$random} % 23;
                    if (code > 5'd19) code = code + 5'd4;
                    flags = overload ? 3'b111 : $random;
                    cut = overload || ($random & 1);
                    entry = ($random & 1) ? hot_entry : {$random} % 4096;
                    bytes = {$random} % 16384;
                    gen_evt[p] <= 1'b1;
                    gen_code[5 * p +: 5] <= code;
                    gen_flags[3 * p +: 3] <= flags;
                    gen_cut[p] <= cut;
                    gen_entry[12 * p +: 12] <= entry;
                    gen_bytes[14 * p +: 14] <= bytes;
                    egress_count[28 * p + code] = egress_count[28 * p + code] + 1;
                    for (f = 0; f < 3; f = f + 1)
                        egress_count[28 * p + 21 + f] = egress_count[28 * p + 21 + f] + flags[f];
                    egress_count[28 * p + 27] = egress_count[28 * p + 27] + cut;
                    if (stress_cycle % 27 == 0) begin
                        gen_hit[p] <= 1'b1;
                        sid_frames[entry] = sid_frames[entry] + 1;
                        sid_bytes[entry] = sid_bytes[entry] + bytes;
                    end
                end
            end
        end else if (traffic)
            for (p = 0; p < 6; p = p + 1) begin
                if (port_wait[p] > 0)
                    port_wait[p] = port_wait[p] - 1;
                else if (burst || ($random & 7) == 0) begin
                    code = {$random} % 23;
                    if (code > 5'd19) code = code + 5'd4;
                    flags = $random;
                    cut = $random;
                    entry = ($random & 1) ? hot_entry : {$random} % 4096;
                    bytes = {$random} % 16384;
                    gen_evt[p] <= 1'b1;
                    gen_code[5 * p +: 5] <= code;
                    gen_flags[3 * p +: 3] <= flags;
                    gen_cut[p] <= cut;
                    gen_entry[12 * p +: 12] <= entry;
                    gen_bytes[14 * p +: 14] <= bytes;
                    egress_count[28 * p + code] = egress_count[28 * p + code] + 1;
                    for (f = 0; f < 3; f = f + 1)
                        egress_count[28 * p + 21 + f] = egress_count[28 * p + 21 + f] + flags[f];
                    egress_count[28 * p + 27] = egress_count[28 * p + 27] + cut;
                    if ($random & 1) begin
                        gen_hit[p] <= 1'b1;
                        sid_frames[entry] = sid_frames[entry] + 1;
                        sid_bytes[entry] = sid_bytes[entry] + bytes;
                    end
                    if (burst || ($random & 3) == 0) begin
                        gen_drop[p] <= 1'b1;
                        gen_drop[6 + p] <= 1'b1;
                        egress_count[28 * p + 20] = egress_count[28 * p + 20] + 1;
                        stamp_count[4 * p + 3] = stamp_count[4 * p + 3] + 1;
                    end
                    port_wait[p] = overload ? 2 : 41;
                end
            end
    end

    // a lost event fails the run
    always @(posedge clk)
        if (dut.event_lost) begin
            fail("counter event lost");
            @(negedge dut.event_lost);
        end

    // compare every counter with the model
    reg [47:0] value;
    reg [31:0] frames_value;
    reg [39:0] bytes_value;
    integer mismatches;

    task check_all;
        begin
            mismatches = 0;
            for (i = 0; i < 12; i = i + 1)
                for (j = 0; j < 12; j = j + 1) begin
                    read48(24'h010000 + 24'h100 * i + 8 * j, value);
                    if (value !== link_count[12 * i + j]) begin
                        mismatches = mismatches + 1;
                        $display("link %0d index %0d read %0d expected %0d", i, j, value, link_count[12 * i + j]);
                    end
                end
            for (i = 0; i < 6; i = i + 1)
                for (j = 0; j < 28; j = j + 1) begin
                    read48(24'h011000 + 24'h100 * i + 8 * j, value);
                    if (value !== egress_count[28 * i + j]) begin
                        mismatches = mismatches + 1;
                        $display("port %0d code %0d read %0d expected %0d", i, j, value, egress_count[28 * i + j]);
                    end
                end
            for (i = 0; i < 6; i = i + 1)
                for (j = 0; j < 4; j = j + 1) begin
                    read48(24'h012000 + 24'h100 * i + 8 * j, value);
                    if (value !== stamp_count[4 * i + j]) begin
                        mismatches = mismatches + 1;
                        $display("port %0d stamp %0d read %0d expected %0d", i, j, value, stamp_count[4 * i + j]);
                    end
                end
            for (i = 0; i < 4096; i = i + ((i < 16) ? 1 : 37)) begin
                read_sid(i, frames_value, bytes_value);
                if (frames_value !== sid_frames[i] || bytes_value !== sid_bytes[i]) begin
                    mismatches = mismatches + 1;
                    $display("entry %0d read %0d %0d expected %0d %0d", i, frames_value, bytes_value,
                             sid_frames[i], sid_bytes[i]);
                end
            end
            read_sid(hot_entry, frames_value, bytes_value);
            if (frames_value !== sid_frames[hot_entry] || bytes_value !== sid_bytes[hot_entry])
                mismatches = mismatches + 1;
            if (mismatches) fail("counter values");
        end
    endtask

    // A host read and the flush that carries an update of one counter in nearby
    // cycles. The event follows one flush of the counter, so the next flush of it,
    // 174 cycles later, carries the event.
    reg [47:0] value_before, value_after, seen;
    integer offset, saw_old, saw_new;

    task wait_flush;
        input [7:0] address;
        begin
            @(posedge clk);
            while (!(dut.u_egress_ram.op_valid && !dut.u_egress_ram.op_read && dut.u_egress_ram.op_addr == address))
                @(posedge clk);
        end
    endtask

    task read_meets_update;
        begin
            saw_old = 0;
            saw_new = 0;
            for (offset = 0; offset < 12; offset = offset + 1) begin
                read48(24'h011000 + 24'h100 * 2 + 8 * 9, value_before);
                wait_flush({3'd2, 5'd9});
                fork
                    begin
                        eg_evt_code[10 +: 5] <= 5'd9;
                        eg_evt_flags[6 +: 3] <= 3'd0;
                        eg_evt[2] <= 1'b1;
                        eg_evt_hit[2] <= 1'b1;
                        eg_evt_entry[24 +: 12] <= 12'd100;
                        eg_evt_bytes[28 +: 14] <= 14'd64;
                        @(posedge clk);
                        eg_evt[2] <= 1'b0;
                        eg_evt_hit[2] <= 1'b0;
                    end
                    begin
                        repeat (167 + offset) @(posedge clk);
                        host_access(1'b0, 24'h011000 + 24'h100 * 2 + 8 * 9, low_word);
                        host_access(1'b0, 24'h011004 + 24'h100 * 2 + 8 * 9, high_word);
                    end
                join
                seen = {high_word[15:0], low_word};
                egress_count[28 * 2 + 9] = egress_count[28 * 2 + 9] + 1;
                sid_frames[100] = sid_frames[100] + 1;
                sid_bytes[100] = sid_bytes[100] + 64;
                repeat (EGRESS_BOUND) @(posedge clk);
                read48(24'h011000 + 24'h100 * 2 + 8 * 9, value_after);
                if (value_after !== value_before + 1) fail("update lost next to a host read");
                if (seen === value_before) saw_old = saw_old + 1;
                else if (seen === value_after) saw_new = saw_new + 1;
                else fail("host read next to an update is neither value");
                read_sid(12'd100, frames_value, bytes_value);
                if (bytes_value !== 64 * frames_value) fail("per-sid entry torn");
            end
            $display("read meets update: %0d reads before, %0d after the update", saw_old, saw_new);
            if (saw_old == 0 || saw_new == 0) fail("offset sweep did not cross the update");
        end
    endtask

    // bypass: six hits on one entry in one cycle, then again every cycle
    task bypass_burst;
        begin
            read_sid(hot_entry, frames_value, bytes_value);
            @(posedge clk);
            for (q = 0; q < 6; q = q + 1) begin
                eg_evt_code[5 * q +: 5] <= 5'd1;
                eg_evt_flags[3 * q +: 3] <= 3'b111;
                eg_evt_entry[12 * q +: 12] <= hot_entry;
                eg_evt_bytes[14 * q +: 14] <= 14'd100 + q;
            end
            eg_evt <= 6'h3F;
            eg_evt_hit <= 6'h3F;
            @(posedge clk);
            eg_evt <= 6'd0;
            eg_evt_hit <= 6'd0;
            repeat (60) @(posedge clk);
            for (q = 0; q < 6; q = q + 1) begin
                sid_frames[hot_entry] = sid_frames[hot_entry] + 1;
                sid_bytes[hot_entry] = sid_bytes[hot_entry] + 100 + q;
                egress_count[28 * q + 1] = egress_count[28 * q + 1] + 1;
                for (j = 0; j < 3; j = j + 1)
                    egress_count[28 * q + 21 + j] = egress_count[28 * q + 21 + j] + 1;
            end
            read_sid(hot_entry, frames_value, bytes_value);
            if (frames_value !== sid_frames[hot_entry] || bytes_value !== sid_bytes[hot_entry])
                fail("back-to-back updates of one entry");
            else
                $display("bypass: six back-to-back updates of entry %0d counted", hot_entry);
        end
    endtask

    // a fetch that is never committed leaves the latches alone
    task look_ahead;
        begin
            dut.u_egress_ram.mem[8'h4A] = 48'h1111_0000_0005;
            dut.u_egress_ram.mem[8'h4B] = 48'h2222_0000_0006;
            dut.u_sid_ram.mem[12'd3000] = {32'd7, 40'h33_0000_0100};
            dut.u_sid_ram.mem[12'd3001] = {32'd8, 40'h44_0000_0200};
            host_access(1'b0, 24'h011250, low_word);
            host_fetch(1'b0, 24'h011258, 1'b0, third_word);
            host_access(1'b0, 24'h011254, high_word);
            if (low_word !== 32'd5 || third_word !== 32'd6 || high_word !== 32'h1111)
                fail("high word after an uncommitted fetch of the next counter");
            host_access(1'b0, 24'h400000 + 16 * 3000, low_word);
            host_fetch(1'b0, 24'h400000 + 16 * 3001, 1'b0, third_word);
            host_access(1'b0, 24'h400004 + 16 * 3000, high_word);
            if (low_word !== 32'd7 || third_word !== 32'd8 || high_word !== 32'h100)
                fail("per-sid bytes after an uncommitted fetch of the next entry");
            host_fetch(1'b0, 24'h011258, 1'b0, third_word);
            host_access(1'b0, 24'h011244, low_word);
            host_fetch(1'b0, 24'h400000 + 16 * 3001, 1'b0, third_word);
            host_access(1'b0, 24'h40000C + 16 * 3000, third_word);
            host_access(1'b0, 24'h400008 + 16 * 3000, high_word);
            if (low_word !== 32'h1111 || high_word !== 32'h33)
                fail("latches after an uncommitted fetch and a read of another word");
            dut.u_egress_ram.mem[8'h4A] = 48'd0;
            dut.u_egress_ram.mem[8'h4B] = 48'd0;
            dut.u_sid_ram.mem[12'd3000] = 72'd0;
            dut.u_sid_ram.mem[12'd3001] = 72'd0;
            $display("look-ahead: uncommitted fetches latch nothing");
        end
    endtask

    // A count must include every event that reached the counters a bound before
    // the edge that takes the read's request, and none after that edge. The model
    // counts of three counters are kept for every cycle to check it.

    reg [31:0] rx_history [0:1023];
    reg [31:0] tx_history [0:1023];
    reg [31:0] egress_history [0:1023];

    always @(posedge clk) begin
        rx_history[cycle % 1024] <= link_count[12 * 11 + 0];
        tx_history[cycle % 1024] <= link_count[12 * 11 + 8];
        egress_history[cycle % 1024] <= egress_count[28 * 5 + 14];
    end

    integer taken, bound_checks, bound_misses;
    reg plant_overload = 1'b0;
    reg [31:0] oldest, newest;

    task bounded_read;
        input [23:0] address;
        input integer kind;
        begin
            fork
                host_access(1'b0, address, low_word);
                begin
                    @(posedge clk);
                    @(posedge clk);
                    taken = cycle;
                end
            join
            // cycle counts the edges before it, so taken is the edge that took the request
            case (kind)
                0: begin oldest = rx_history[(taken - RX_BOUND) % 1024]; newest = rx_history[taken % 1024]; end
                1: begin oldest = tx_history[(taken - TX_BOUND) % 1024]; newest = tx_history[taken % 1024]; end
                default: begin
                    oldest = egress_history[(taken - EGRESS_BOUND) % 1024];
                    newest = egress_history[taken % 1024];
                end
            endcase
            bound_checks = bound_checks + 1;
            if (low_word < oldest || low_word > newest) begin
                bound_misses = bound_misses + 1;
                $display("bounded read %0d at cycle %0d: %0d, expected %0d to %0d", kind, taken, low_word,
                         oldest, newest);
            end
        end
    endtask

    // every source at its worst rate at once, with a host read every 80 cycles
    task stress_run;
        input integer reads;
        begin
            bound_checks = 0;
            bound_misses = 0;
            stress = 1'b1;
            for (q = 0; q < reads; q = q + 1) begin
                repeat (70) @(posedge clk);
                bounded_read(q % 3 == 0 ? 24'h010B00 : q % 3 == 1 ? 24'h010B40 : 24'h011570, q % 3);
                if (plant_overload && q == 20) overload = 1'b1;
            end
            stress = 1'b0;
            overload = 1'b0;
            repeat (400) @(posedge clk);
            $display("stress: %0d receive and %0d transmit status words, %0d bounded reads, %0d outside",
                     rx_events, tx_events, bound_checks, bound_misses);
            if (bound_misses) fail("read outside the visibility bound");
            check_all;
            if (mismatches == 0) $display("stress: every counter matches");
        end
    endtask

    // Two clears 80 cycles apart with every source at its fastest spacing. An
    // egress event counts after a clear if its pulse leaves the generator at most
    // one edge before the edge that samples the clear, so the model is zeroed
    // between those two edges. Link and per-SID counts are not checked here.
    integer clears;
    reg [47:0] expected;

    task clear_under_load;
        begin
            stress = 1'b1;
            repeat (200) @(posedge clk);
            for (clears = 0; clears < 2; clears = clears + 1) begin
                @(negedge clk);
                for (i = 0; i < 168; i = i + 1) egress_count[i] = 0;
                for (i = 0; i < 6; i = i + 1) stamp_count[4 * i + 3] = 0;
                @(negedge clk) clear = 1'b1;
                @(negedge clk) clear = 1'b0;
                repeat (80) @(posedge clk);
            end
            repeat (300) @(posedge clk);
            stress = 1'b0;
            repeat (400) @(posedge clk);
            mismatches = 0;
            for (i = 0; i < 6; i = i + 1)
                for (j = 0; j < 29; j = j + 1) begin
                    read48(j < 28 ? 24'h011000 + 24'h100 * i + 8 * j : 24'h012018 + 24'h100 * i, value);
                    expected = j < 28 ? egress_count[28 * i + j] : stamp_count[4 * i + 3];
                    if (value !== expected) begin
                        mismatches = mismatches + 1;
                        $display("port %0d code %0d read %0d expected %0d", i, j, value, expected);
                    end
                end
            if (mismatches) fail("egress counts after a clear under load");
            else $display("clear under load: every egress counter matches");
        end
    endtask


    // A clk_proc reset in the cycle that presents the flush of one link counter.
    // Every link reports at its fastest spacing, paused from 4 cycles before the
    // reset to 4 cycles after it, so every report sent must be counted.
    task reset_mid_round;
        input        transmit;
        input  [6:0] previous;
        input  [6:0] address;
        begin
            link_stress = 1'b1;
            repeat (300) @(posedge clk);
            @(negedge clk);
            while (!(transmit ? dut.u_tx_ram.op_valid && !dut.u_tx_ram.op_read && dut.u_tx_ram.op_addr == previous
                              : dut.u_rx_ram.op_valid && !dut.u_rx_ram.op_read && dut.u_rx_ram.op_addr == previous))
                @(negedge clk);
            link_stress = 1'b0;
            while (!(transmit ? dut.u_tx_ram.op_valid && !dut.u_tx_ram.op_read && dut.u_tx_ram.op_addr == address
                              : dut.u_rx_ram.op_valid && !dut.u_rx_ram.op_read && dut.u_rx_ram.op_addr == address))
                @(negedge clk);
            rst = 1'b1;
            repeat (16) @(posedge clk);
            rst <= 1'b0;
            repeat (4) @(posedge clk);
            link_stress = 1'b1;
            repeat (300) @(posedge clk);
            link_stress = 1'b0;
            repeat (400) @(posedge clk);
            check_all;
            if (!mismatches)
                $display("reset_mid_round: %0s flush of address %0d met by a reset, every counter matches",
                         transmit ? "transmit" : "receive", address);
        end
    endtask

    // A clk_proc reset 1 to 4 edges after the flush that carries five events of one
    // counter, on a receive, a transmit and an egress code counter.
    integer distance, sent;

    task reset_after_flush;
        input [1:0] source;
        begin
            for (distance = 1; distance <= 4; distance = distance + 1) begin
                read48(source == 2'd0 ? 24'h010000 : source == 2'd1 ? 24'h010040 : 24'h011018, value_before);
                for (sent = 0; sent < 5; sent = sent + 1) begin
                    repeat (12) @(posedge clk);
                    case (source)
                        2'd0: begin
                            rx_stat_word[19:0] = 20'd64 + sent;
                            #4 rx_stat_toggle[0] = ~rx_stat_toggle[0];
                            link_count[0] = link_count[0] + 1;
                            link_count[1] = link_count[1] + 64 + sent;
                        end
                        2'd1: begin
                            tx_stat_word[17:0] = 18'd64 + sent;
                            #4 tx_stat_toggle[0] = ~tx_stat_toggle[0];
                            link_count[8] = link_count[8] + 1;
                            link_count[9] = link_count[9] + 64 + sent;
                        end
                        default: begin
                            eg_evt_code[4:0] <= 5'd3;
                            eg_evt_flags[2:0] <= 3'd0;
                            eg_evt[0] <= 1'b1;
                            @(posedge clk) eg_evt[0] <= 1'b0;
                            egress_count[3] = egress_count[3] + 1;
                        end
                    endcase
                end
                repeat (8) @(posedge clk);
                @(negedge clk);
                while (!(source == 2'd0 ? dut.u_rx_ram.r_valid && !dut.u_rx_ram.r_read && dut.u_rx_ram.r_addr == 7'd0 &&
                                          dut.u_rx_ram.r_inc != 0 :
                         source == 2'd1 ? dut.u_tx_ram.r_valid && !dut.u_tx_ram.r_read && dut.u_tx_ram.r_addr == 7'd0 &&
                                          dut.u_tx_ram.r_inc != 0 :
                                          dut.u_egress_ram.r_valid && !dut.u_egress_ram.r_read &&
                                          dut.u_egress_ram.r_addr == 8'd3 && dut.u_egress_ram.r_inc != 0))
                    @(negedge clk);
                if (distance > 1) begin
                    repeat (distance - 1) @(posedge clk);
                    #1;
                end
                rst = 1'b1;
                repeat (16) @(posedge clk);
                rst <= 1'b0;
                repeat (400) @(posedge clk);
                read48(source == 2'd0 ? 24'h010000 : source == 2'd1 ? 24'h010040 : 24'h011018, value_after);
                if (value_after !== value_before + 5) begin
                    $display("reset_after_flush: %0s, reset %0d edges after the flush, grew by %0d",
                             source == 2'd0 ? "receive" : source == 2'd1 ? "transmit" : "egress code",
                             distance, value_after - value_before);
                    fail("counter values");
                end
            end
            $display("reset_after_flush: %0s counter checked with resets 1 to 4 edges after its flush",
                     source == 2'd0 ? "receive" : source == 2'd1 ? "transmit" : "egress code");
        end
    endtask

    integer round;

    initial begin
        plant_overload = $test$plusargs("plant_overload");
        // +plant_no_defer drops an outcome that meets the flush of its port's codes
        if ($test$plusargs("plant_no_defer"))
            force dut.egress_pending = 6'd0;
        // +plant_no_cut never counts an ALLOC_CUT waiting for the code ram
        if ($test$plusargs("plant_no_cut"))
            force dut.egress_cut_pending = 6'd0;
        // +plant_no_epoch keeps the code entries of before a clear
        if ($test$plusargs("plant_no_epoch"))
            force dut.egress_epoch = 2'd0;
        // +plant_no_late drops a report taken in the cycle that flushes its counter
        if ($test$plusargs("plant_no_late")) begin
            force dut.rx_late = 12'd0;
            force dut.tx_late = 12'd0;
        end
        // +plant_no_bypass lets an update take the ram's own read where the write of
        // the same counter meets it
        if ($test$plusargs("plant_no_bypass")) begin
            force dut.u_sid_ram.old = dut.u_sid_ram.ram_word;
            force dut.u_egress_ram.old = dut.u_egress_ram.ram_word;
            force dut.u_rx_ram.old = dut.u_rx_ram.ram_word;
            force dut.u_tx_ram.old = dut.u_tx_ram.ram_word;
        end
        model_clear;
        for (i = 0; i < 24; i = i + 1) stamp_count[i] = 0;
        for (i = 0; i < 6; i = i + 1) port_wait[i] = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        check_all;
        $display("counters read zero after power-up");

        bypass_burst;
        read_meets_update;
        look_ahead;

        traffic = 1'b1;
        for (round = 0; round < 20; round = round + 1) begin
            burst = 1'b1;
            repeat (2) @(posedge clk);
            burst = 1'b0;
            repeat (1000) begin
                @(posedge clk);
                if (($random & 63) == 0) host_access(1'b0, 24'h400000 + 16 * hot_entry, low_word);
            end
        end
        traffic = 1'b0;
        repeat (1000) @(posedge clk);
        $display("traffic: %0d receive and %0d transmit status words", rx_events, tx_events);
        check_all;
        $display("traffic: every counter matches");

        stress_run(60);
        clear_under_load;

        // clear sweep with events running
        @(posedge clk) clear <= 1'b1;
        @(posedge clk) clear <= 1'b0;
        repeat (6000) @(posedge clk);
        model_clear;
        for (i = 0; i < 24; i = i + 1) stamp_count[i] = 0;
        check_all;
        $display("clear: every counter reads zero");
        traffic = 1'b1;
        repeat (3000) @(posedge clk);
        traffic = 1'b0;
        repeat (1000) @(posedge clk);
        check_all;
        $display("clear: counting again after the sweep");

        reset_mid_round(1'b0, 7'd63, 7'd95);
        reset_mid_round(1'b1, 7'd60, 7'd92);
        reset_after_flush(2'd0);
        reset_after_flush(2'd1);
        reset_after_flush(2'd2);
        check_all;
        if (!mismatches)
            $display("resets: every counter matches");

        if (errors == 0) begin
            $display("PASS tb_counters");
            $finish_and_return(0);
        end else begin
            $display("FAIL tb_counters: %0d errors", errors);
            $finish_and_return(1);
        end
    end

endmodule

`default_nettype wire
