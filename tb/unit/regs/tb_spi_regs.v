`timescale 1ns/1ps
`default_nettype none

module tb_spi_regs;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #8 clk = ~clk;

    reg  spi_sck = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso, spi_miso_oe;

    wire        rb_req, rb_commit, rb_we, rb_ack;
    wire [23:0] rb_addr;
    wire [31:0] rb_wdata, rb_rdata;
    wire        time_req, count_req, table_req, count_commit, table_commit;
    reg         time_ack = 1'b0;
    reg  [31:0] time_rdata = 32'd0;
    wire        count_ack, table_ack;
    wire [31:0] count_rdata, table_rdata;
    wire [5:0]  cfg_egress_en;
    wire        cfg_ingress_en;
    wire [15:0] cfg_node_id, cfg_domain;
    wire [7:0]  cfg_tlv_type;
    wire        cfg_clear_counters;
    wire [1:0]  cfg_ecc_inject;
    wire        soft_rst_proc, soft_rst_tx, soft_rst_time;
    wire [11:0] soft_rst_rx;
    wire        ecc_single, ecc_double;
    wire [2:0]  ecc_words;
    wire [23:0] ecc_addr;
    reg  [11:0] link_up = 12'hA5C;
    reg  [3:0]  irq_other = 4'd0;
    wire        irq;

    spi_slave u_spi (
        .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
        .spi_miso (spi_miso), .spi_miso_oe (spi_miso_oe),
        .clk (clk), .rst (rst),
        .rb_req (rb_req), .rb_commit (rb_commit), .rb_we (rb_we), .rb_addr (rb_addr),
        .rb_wdata (rb_wdata), .rb_ack (rb_ack), .rb_rdata (rb_rdata)
    );

    reg_bus u_regs (
        .clk (clk), .rst (rst),
        .rb_req (rb_req), .rb_commit (rb_commit), .rb_we (rb_we), .rb_addr (rb_addr),
        .rb_wdata (rb_wdata), .rb_ack (rb_ack), .rb_rdata (rb_rdata),
        .time_req (time_req), .time_ack (time_ack), .time_rdata (time_rdata),
        .count_req (count_req), .count_commit (count_commit), .count_ack (count_ack),
        .count_rdata (count_rdata),
        .table_req (table_req), .table_commit (table_commit), .table_ack (table_ack),
        .table_rdata (table_rdata),
        .cfg_egress_en (cfg_egress_en), .cfg_ingress_en (cfg_ingress_en),
        .cfg_node_id (cfg_node_id), .cfg_tlv_type (cfg_tlv_type), .cfg_domain (cfg_domain),
        .cfg_clear_counters (cfg_clear_counters), .cfg_ecc_inject (cfg_ecc_inject),
        .soft_rst_proc (soft_rst_proc), .soft_rst_tx (soft_rst_tx),
        .soft_rst_time (soft_rst_time), .soft_rst_rx (soft_rst_rx),
        .ecc_single (ecc_single), .ecc_double (ecc_double), .ecc_words (ecc_words),
        .ecc_addr (ecc_addr), .link_up (link_up),
        .irq_src ({irq_other, ecc_single, ecc_double}),
        .irq (irq)
    );

    reg  [5:0]   lk_req = 6'd0;
    reg  [767:0] port_sid = 768'd0;
    wire [5:0]   lk_grant;
    wire [127:0] lk_chain;

    `include "sid_hash_ref.vh"

    // each port registers its grant and puts the hashes of its sid on its chain a
    // cycle later, ports 2, 1, 0 on one and 5, 4, 3 on the other
    reg  [5:0]   port_grant = 6'd0;
    wire [383:0] chain_out;

    always @(posedge clk)
        port_grant <= rst ? 6'd0 : lk_grant;

    genvar hash_port;
    generate
        for (hash_port = 0; hash_port < 6; hash_port = hash_port + 1) begin : g_chain
            wire [63:0] port_hashes = port_grant[hash_port] ? sid_hash_reference(port_sid[128 * hash_port +: 128])
                                                            : 64'd0;

            if (hash_port == 2 || hash_port == 5) begin : g_first
                assign chain_out[64 * hash_port +: 64] = port_hashes;
            end else begin : g_next
                assign chain_out[64 * hash_port +: 64] = chain_out[64 * (hash_port + 1) +: 64] | port_hashes;
            end
        end
    endgenerate

    assign lk_chain = {chain_out[64 * 3 +: 64], chain_out[64 * 0 +: 64]};

    // each port registers its compare of the slot's sid with its own, piece by piece
    wire [127:0] lk_slot_sid;
    reg  [47:0]  lk_equal = 48'd0;
    integer      compare_port, compare_piece;

    always @(posedge clk)
        for (compare_port = 0; compare_port < 6; compare_port = compare_port + 1)
            for (compare_piece = 0; compare_piece < 8; compare_piece = compare_piece + 1)
                lk_equal[8 * compare_port + compare_piece] <= lk_slot_sid[16 * compare_piece +: 16]
                    == port_sid[128 * compare_port + 16 * compare_piece +: 16];

    sid_lookup u_lookup (
        .clk (clk), .rst (rst),
        .lk_req (lk_req), .lk_grant (lk_grant), .lk_chain (lk_chain), .lk_equal (lk_equal),
        .lk_slot_sid (lk_slot_sid),
        .lk_rsp (), .lk_hit (), .lk_ecc (),
        .lk_entry (), .lk_profile (),
        .rb_req (table_req), .rb_commit (table_commit), .rb_we (rb_we), .rb_addr (rb_addr),
        .rb_wdata (rb_wdata), .rb_ack (table_ack), .rb_rdata (table_rdata),
        .ecc_inject (cfg_ecc_inject), .ecc_single (ecc_single), .ecc_double (ecc_double),
        .ecc_words (ecc_words), .ecc_addr (ecc_addr)
    );

    reg [5:0]  eg_evt = 6'd0;
    reg [29:0] eg_evt_code = {6{5'd3}};

    counters u_counters (
        .clk (clk), .rst (rst),
        .eg_evt (eg_evt), .eg_evt_code (eg_evt_code), .eg_evt_flags (24'd0),
        .eg_evt_hit (eg_evt), .eg_evt_entry ({6{12'd33}}), .eg_evt_bytes ({6{14'd1000}}),
        .fb_drop (12'd0),
        .rx_stat_toggle (12'd0), .rx_stat_word (384'd0),
        .tx_stat_toggle (12'd0), .tx_stat_word (384'd0), .delay_word (192'd0),
        .clear (cfg_clear_counters),
        .rb_req (count_req), .rb_commit (count_commit), .rb_we (rb_we), .rb_addr (rb_addr),
        .rb_wdata (rb_wdata), .rb_ack (count_ack), .rb_rdata (count_rdata)
    );

    // time unit stand-in; +plant_slow_time answers 24 cycles late
    reg [31:0] time_delay = 32'd0;
    reg        slow_time;
    initial slow_time = $test$plusargs("plant_slow_time");
    always @(posedge clk) begin
        time_delay <= {time_delay[30:0], time_req};
        time_ack <= slow_time ? time_delay[23] : time_req;
        time_rdata <= (slow_time ? time_delay[23] : time_req) ? {8'h7E, 24'h000120} : 32'd0;
    end

    integer errors = 0;
    integer cycle = 0;
    reg     reset_seen = 1'b0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail;
        input [1023:0] text;
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    // read data must be back when the shift register loads it
    integer loads = 0;
    always @(negedge spi_sck)
        if (!spi_cs_n && u_spi.phase == 2'd2 && !u_spi.write_cmd && u_spi.count == 5'd0) begin
            loads = loads + 1;
            if (u_spi.resp_toggle !== u_spi.req_toggle && !rst && !reset_seen)
                fail("read data not back before its first bit");
        end

    // host table writes are at least 160 clk_proc cycles apart
    integer last_table_write = -100000;
    integer min_table_gap = 100000;
    always @(posedge clk)
        if (table_req && rb_we && rb_addr[23:20] != 4'h0) begin
            if (cycle - last_table_write < min_table_gap) min_table_gap = cycle - last_table_write;
            if (cycle - last_table_write <= 160) fail("table writes closer than 160 cycles");
            last_table_write = cycle;
        end

    // A slot read's sid reaches the lookup's hold 15 cycles after the read's
    // request, so every table commit must come that late at the earliest.
    integer table_read_cycle = -1000, commit_gap_least = 1000;

    always @(posedge clk) if (!rst) begin
        if (table_commit) begin
            if (cycle - table_read_cycle < commit_gap_least)
                commit_gap_least = cycle - table_read_cycle;
            if (cycle - table_read_cycle < 15)
                fail("table commit earlier than 15 cycles after its read's request");
        end
        if (table_req && !rb_we) table_read_cycle = cycle;
    end

    // The sid ram takes a host write's sid bits from SID_STAGE a cycle after the
    // write's h1 stage, so SID_STAGE must hold over that cycle.
    reg         slot_write_h1 = 1'b0;
    reg [127:0] stage_at_h1 = 128'd0;
    integer     stage_checks = 0;

    always @(posedge clk) begin
        if (slot_write_h1 && !rst) begin
            stage_checks = stage_checks + 1;
            if (u_lookup.sid_stage !== stage_at_h1)
                fail("SID_STAGE changed in the cycle after a slot write's h1 stage");
        end
        slot_write_h1 = !rst && u_lookup.h1_valid && u_lookup.h1_we && u_lookup.h1_target == u_lookup.TARGET_SLOT;
        stage_at_h1 = u_lookup.sid_stage;
    end

    // acknowledge within 11 cycles of every request
    integer request_cycle = 0;
    reg     waiting = 1'b0;
    always @(posedge clk) begin
        if (rb_req) begin request_cycle = cycle; waiting = 1'b1; end
        if (rb_ack) waiting = 1'b0;
        if (waiting && cycle - request_cycle > 11 && !rst) begin
            fail("register bus acknowledge later than 11 cycles");
            waiting = 1'b0;
        end
    end

    // spi host, mode 0
    real half = 20.0;

    task spi_bit;
        input  out_bit;
        output in_bit;
        begin
            spi_mosi = out_bit;
            #(half);
            spi_sck = 1'b1;
            in_bit = spi_miso;
            #(half);
            spi_sck = 1'b0;
        end
    endtask

    task spi_word;
        input  [31:0] out_word;
        input  integer bits;
        output [31:0] in_word;
        integer b;
        reg     in_bit;
        begin
            in_word = 32'd0;
            for (b = bits - 1; b >= 0; b = b - 1) begin
                spi_bit(out_word[b], in_bit);
                in_word[b] = in_bit;
            end
        end
    endtask

    reg [31:0] junk;

    task spi_start;
        input [7:0]  command;
        input [23:0] address;
        begin
            spi_cs_n = 1'b0;
            #(half);
            spi_word({command, address}, 32, junk);
            if (command == 8'h0B) spi_word(32'd0, 8, junk);
        end
    endtask

    task spi_stop;
        begin
            #(half);
            spi_cs_n = 1'b1;
            #(4 * half);
        end
    endtask

    task spi_write;
        input [23:0] address;
        input [31:0] data;
        begin
            spi_start(8'h02, address);
            spi_word(data, 32, junk);
            spi_stop;
        end
    endtask

    task spi_read;
        input  [23:0] address;
        output [31:0] data;
        begin
            spi_start(8'h0B, address);
            spi_word(32'd0, 32, data);
            spi_stop;
        end
    endtask

    task expect_read;
        input [23:0]   address;
        input [31:0]   expected;
        input [1023:0] what;
        reg   [31:0]   data;
        begin
            spi_read(address, data);
            if (data !== expected) begin
                $display("read %h gave %h, expected %h", address, data, expected);
                fail(what);
            end
        end
    endtask

    // several words in one transaction
    reg [31:0] burst [0:3];

    task spi_burst;
        input [23:0]  address;
        input integer words;
        integer n;
        begin
            spi_start(8'h0B, address);
            for (n = 0; n < words; n = n + 1)
                spi_word(32'd0, 32, burst[n]);
            spi_stop;
        end
    endtask

    // a read cut short by spi_cs_n
    task spi_read_cut;
        input [23:0]  address;
        input integer dummy_bits;
        input integer data_bits;
        begin
            spi_cs_n = 1'b0;
            #(half);
            spi_word({8'h0B, address}, 32, junk);
            spi_word(32'd0, dummy_bits, junk);
            if (data_bits > 0)
                spi_word(32'd0, data_bits, junk);
            spi_stop;
        end
    endtask

    // two lookups eight cycles apart, so that the slot check of the first and the
    // bucket check of the second fall in one cycle
    task lookup_pair;
        begin
            @(posedge clk) lk_req <= 6'd1;
            @(posedge clk) lk_req <= 6'd0;
            repeat (7) @(posedge clk);
            lk_req <= 6'd2;
            @(posedge clk) lk_req <= 6'd0;
            repeat (40) @(posedge clk);
        end
    endtask

    integer ecc_pairs = 0;
    always @(posedge clk)
        if ((u_lookup.bucket_report_single || u_lookup.bucket_report_double) &&
            (u_lookup.slot_report_single || u_lookup.slot_report_double))
            ecc_pairs = ecc_pairs + 1;

    // pulse widths
    integer proc_width = 0, tx_width = 0, time_width = 0, rx_width = 0, clear_pulses = 0;
    always @(posedge clk) begin
        if (soft_rst_proc) proc_width = proc_width + 1;
        if (soft_rst_tx) tx_width = tx_width + 1;
        if (soft_rst_time) time_width = time_width + 1;
        if (soft_rst_rx == 12'h801) rx_width = rx_width + 1;
        if (cfg_clear_counters) clear_pulses = clear_pulses + 1;
    end

    reg [31:0] data, w0, w1, w2, w3;
    integer i;
    reg [127:0] sid_a, sid_b;
    reg [10:0]  bucket;
    reg [12:0]  slot;

    initial begin
        sid_a = 128'h20010db8_00000000_00000000_00000001;
        sid_b = 128'hfc000000_01000000_00000000_00000002;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // globals
        expect_read(24'h000000, 32'h4F494F41, "ID");
        expect_read(24'h000004, 32'h00020002, "VERSION");
        expect_read(24'h000018, 32'h000000FC, "TLV_CFG reset value");
        expect_read(24'h000050, 32'h0, "unlisted global address");
        expect_read(24'h0F0000, 32'h0, "unlisted address");
        spi_write(24'h000008, 32'hCAFEF00D);
        expect_read(24'h000008, 32'hCAFEF00D, "SCRATCH");
        spi_write(24'h000010, 32'h0000013F);
        expect_read(24'h000010, 32'h0000013F, "CTRL");
        if (cfg_egress_en !== 6'h3F || cfg_ingress_en !== 1'b1) fail("cfg egress and ingress enables");
        spi_write(24'h000014, 32'h00000A01);
        spi_write(24'h000018, 32'h1234_00F0);
        if (cfg_node_id !== 16'h0A01 || cfg_tlv_type !== 8'hF0 || cfg_domain !== 16'h1234) fail("cfg node and tlv");
        expect_read(24'h000040, {20'd0, link_up}, "PORT_STATUS");
        expect_read(24'h000120, {8'h7E, 24'h000120}, "time range forwarded");

        // multi-word write and read
        spi_start(8'h02, 24'h040000);
        spi_word(sid_a[127:96], 32, junk);
        spi_word(sid_a[95:64], 32, junk);
        spi_word(sid_a[63:32], 32, junk);
        spi_word(sid_a[31:0], 32, junk);
        spi_stop;
        spi_start(8'h0B, 24'h040000);
        spi_word(0, 32, w0); spi_word(0, 32, w1); spi_word(0, 32, w2); spi_word(0, 32, w3);
        spi_stop;
        if ({w0, w1, w2, w3} !== sid_a) fail("SID_STAGE burst");
        $display("spi: single and burst reads and writes at 25 MHz");

        // slot reads restore SID_STAGE to the last slot sent
        spi_write(24'h200000 + 4 * 10, 32'h8000_0123);
        spi_write(24'h040000, sid_b[127:96]);
        spi_write(24'h040004, sid_b[95:64]);
        spi_write(24'h040008, sid_b[63:32]);
        spi_write(24'h04000C, sid_b[31:0]);
        spi_write(24'h200000 + 4 * 11, 32'h8000_0456);
        expect_read(24'h200000 + 4 * 10, 32'h8000_0123, "slot 10");
        expect_read(24'h04000C, sid_a[31:0], "SID_STAGE after a one-word slot read");
        spi_start(8'h0B, 24'h200000 + 4 * 10);
        spi_word(0, 32, w0); spi_word(0, 32, w1);
        spi_stop;
        if (w0 !== 32'h8000_0123 || w1 !== 32'h8000_0456) fail("two slot words");

        // a slot write right behind a burst whose last fetch, of a slot, is never committed
        spi_write(24'h200000 + 4 * 13, 32'h8000_0789);
        expect_read(24'h040000, sid_b[127:96], "SID_STAGE after a two-word slot read");
        expect_read(24'h200000 + 4 * 13, 32'h8000_0789, "slot 13");
        expect_read(24'h04000C, sid_b[31:0], "SID_STAGE after a slot read of a write behind a burst");
        $display("spi: slot read leaves SID_STAGE with the last slot sent");

        // secded through the registers
        spi_write(24'h000024, 32'h3);
        spi_write(24'h000038, 32'h1);
        expect_read(24'h000038, 32'h1, "ECC_INJECT");
        spi_write(24'h100000 + 4 * 5, 32'h0000_2345);
        expect_read(24'h000038, 32'h0, "ECC_INJECT spent by a table write");
        expect_read(24'h100000 + 4 * 5, 32'h0000_2345, "corrected bucket");
        expect_read(24'h000030, 32'h1, "ECC_COUNT");
        expect_read(24'h000034, 32'h100014, "ECC_ADDR");
        if (!irq) fail("irq for a corrected error");
        spi_write(24'h000020, 32'h2);
        expect_read(24'h000020, 32'h0, "IRQ_STATUS after clearing");
        if (irq) fail("irq after clearing");

        // the look-ahead fetch of the corrupted bucket is not counted
        expect_read(24'h100000 + 4 * 4, 32'h0, "bucket in front of the corrupted one");
        expect_read(24'h000030, 32'h1, "ECC_COUNT after a look-ahead over an error");
        expect_read(24'h000020, 32'h0, "IRQ_STATUS after a look-ahead over an error");

        spi_write(24'h000038, 32'h2);
        spi_write(24'h300000 + 4 * 7, 32'h0000_0003);
        spi_read(24'h300000 + 4 * 7, data);
        expect_read(24'h000020, 32'h1, "IRQ_STATUS double error");
        expect_read(24'h000034, 32'h30001C, "ECC_ADDR of the double error");
        expect_read(24'h000030, 32'h2, "ECC_COUNT counts a double-bit error");

        // errors in the bucket and slot that sid_a reaches, found by two lookups
        port_sid[127:0]   = sid_a;
        port_sid[255:128] = sid_a;
        @(posedge clk) lk_req <= 6'd1;
        @(posedge clk) lk_req <= 6'd0;
        @(negedge clk);
        while (!u_lookup.s4_valid) @(negedge clk);
        bucket = u_lookup.s4_bucket;
        slot   = u_lookup.s4_hashes[12:0];
        repeat (30) @(posedge clk);
        spi_write(24'h000038, 32'h1);
        spi_write(24'h100000 + 4 * bucket, 32'h0);
        spi_write(24'h040000, sid_a[127:96]);
        spi_write(24'h040004, sid_a[95:64]);
        spi_write(24'h040008, sid_a[63:32]);
        spi_write(24'h04000C, sid_a[31:0]);
        spi_write(24'h000038, 32'h1);
        spi_write(24'h200000 + 4 * slot, 32'h8000_0005);
        ecc_pairs = 0;
        lookup_pair;
        if (ecc_pairs == 0) fail("no two table errors found in one cycle");
        expect_read(24'h000030, 32'h6, "ECC_COUNT after two errors in one cycle");
        expect_read(24'h000034, {4'h2, 5'd0, slot, 2'b00}, "ECC_ADDR after the lookups");
        @(negedge clk) u_regs.ecc_count = 32'hFFFFFFFE;
        lookup_pair;
        expect_read(24'h000030, 32'hFFFFFFFF, "ECC_COUNT saturates");
        $display("regs: ecc injection, count, address and interrupt, %0d cycles with two errors",
                 ecc_pairs);

        // counters through spi
        @(posedge clk) eg_evt <= 6'h01;
        @(posedge clk) eg_evt <= 6'h00;
        repeat (100) @(posedge clk);
        spi_start(8'h0B, 24'h011000 + 8 * 3);
        spi_word(0, 32, w0); spi_word(0, 32, w1);
        spi_stop;
        if (w0 !== 32'd1 || w1 !== 32'd0) fail("egress counter over spi");
        spi_start(8'h0B, 24'h400000 + 16 * 33);
        spi_word(0, 32, w0); spi_word(0, 32, w1); spi_word(0, 32, w2);
        spi_stop;
        if (w0 !== 32'd1 || w1 !== 32'd1000 || w2 !== 32'd0) fail("per-sid counter over spi");

        // the high word latched by a low word read stays that counter's after a
        // look-ahead fetch of the next counter's low word
        u_counters.u_egress_ram.mem[8'h25] = 48'hAAAA_0000_0011;
        u_counters.u_egress_ram.mem[8'h26] = 48'hBBBB_0000_0022;
        u_counters.u_egress_ram.mem[8'h27] = 48'h0000_FFFF_FFFF;
        spi_burst(24'h011128, 2);
        if (burst[0] !== 32'h11 || burst[1] !== 32'hAAAA) fail("counter low and high words in one transaction");
        eg_evt_code[5 +: 5] = 5'd5;
        @(posedge clk) eg_evt <= 6'h02;
        @(posedge clk) eg_evt <= 6'h00;
        eg_evt_code[5 +: 5] = 5'd6;
        @(posedge clk) eg_evt <= 6'h02;
        @(posedge clk) eg_evt <= 6'h00;
        repeat (20) @(posedge clk);
        expect_read(24'h01112C, 32'h0000AAAA, "lone high word read after the transaction");
        expect_read(24'h011128, 32'h12, "low word after traffic");

        // an update between a low word's fetch and its first bit does not reach
        // the high word
        eg_evt_code[5 +: 5] = 5'd7;
        fork
            spi_burst(24'h011138, 2);
            begin
                @(negedge clk);
                while (!(count_req && rb_addr == 24'h011138)) @(negedge clk);
                @(posedge clk) eg_evt <= 6'h02;
                @(posedge clk) eg_evt <= 6'h00;
            end
        join
        if (burst[0] !== 32'hFFFFFFFF || burst[1] !== 32'h0) fail("counter torn by an update before the first bit");
        expect_read(24'h011138, 32'h0, "low word after the carry");
        expect_read(24'h01113C, 32'h1, "high word after the carry");

        spi_read_cut(24'h011130, 4, 0);
        expect_read(24'h01112C, 32'h1, "high word after a read cut in its dummy bits");
        spi_read_cut(24'h011130, 8, 1);
        expect_read(24'h01112C, 32'hBBBB, "high word after a read cut after its first bit");

        u_counters.u_sid_ram.mem[40] = {32'd5, 40'h12_3456_7890};
        u_counters.u_sid_ram.mem[41] = {32'd9, 40'h99_8877_6655};
        spi_burst(24'h400000 + 16 * 40, 4);
        if (burst[0] !== 32'd5 || burst[1] !== 32'h34567890 || burst[2] !== 32'h12 || burst[3] !== 32'h0)
            fail("per-sid entry in one transaction");
        expect_read(24'h400004 + 16 * 40, 32'h34567890, "lone per-sid bytes read after the transaction");
        expect_read(24'h400008 + 16 * 40, 32'h12, "lone per-sid bytes high read after the transaction");
        $display("spi: a read takes effect at its first bit, look-ahead fetches latch nothing");

        spi_write(24'h000010, 32'h0001_013F);
        expect_read(24'h000010, 32'h0000013F, "CTRL clear bit reads zero");
        if (clear_pulses != 1) fail("clear counters pulse");
        repeat (6000) @(posedge clk);
        expect_read(24'h400000 + 16 * 33, 32'd0, "per-sid counter after clear");

        // reset pulses
        spi_write(24'h000044, 32'h0801_0006);
        repeat (40) @(posedge clk);
        if (tx_width < 14 || tx_width > 16 || time_width < 14 || time_width > 16 ||
            rx_width < 14 || rx_width > 16 || proc_width != 0) fail("reset pulse widths");
        spi_write(24'h000044, 32'h0000_0001);
        repeat (40) @(posedge clk);
        if (proc_width != 16) fail("clk_proc reset pulse width");
        $display("regs: reset pulses %0d %0d %0d %0d cycles", proc_width, tx_width, time_width, rx_width);

        // clk_proc in reset: writes are dropped and reads return zero
        rst <= 1'b1;
        reset_seen = 1'b1;
        spi_write(24'h000008, 32'h11111111);
        expect_read(24'h000000, 32'h0, "read during reset");
        spi_start(8'h0B, 24'h000000);
        @(posedge clk) rst <= 1'b0;
        spi_word(0, 32, w0);
        spi_stop;
        if (w0 !== 32'h0) fail("read issued during reset");
        reset_seen = 1'b0;
        expect_read(24'h000008, 32'h0, "SCRATCH after reset, write during reset dropped");

        // first cycle after reset ends
        rst <= 1'b1;
        spi_cs_n = 1'b0;
        #(half);
        spi_word({8'h0B, 24'h000000} >> 1, 31, junk);
        @(posedge clk);
        spi_mosi = 1'b0;
        #(half);
        // the address bit is sampled in the cycle the reset ends
        rst <= 1'b0;
        spi_sck = 1'b1;
        #(half);
        spi_sck = 1'b0;
        spi_word(0, 8, junk);
        spi_word(0, 32, w0);
        spi_stop;
        if (w0 !== 32'h4F494F41) fail("read right after reset");

        // a reset between a read's fetch and its first bit
        u_counters.u_egress_ram.mem[8'h25] = 48'hAAAA_0000_0011;
        u_counters.u_egress_ram.mem[8'h26] = 48'hBBBB_0000_0022;
        expect_read(24'h011128, 32'h11, "low word before the reset");
        reset_seen = 1'b1;
        fork
            begin
                spi_start(8'h0B, 24'h011130);
                spi_word(0, 32, w0);
                spi_stop;
            end
            begin
                @(negedge clk);
                while (!count_ack) @(negedge clk);
                @(posedge clk) rst <= 1'b1;
                repeat (2) @(posedge clk);
                rst <= 1'b0;
            end
        join
        reset_seen = 1'b0;
        if (w0 !== 32'h0) fail("read fetched before a reset and sent after it");
        expect_read(24'h01112C, 32'h0, "high word after a read sent across a reset");
        $display("spi: reset drops transfers, first access after reset served");

        // unknown command
        spi_start(8'h03, 24'h000000);
        spi_word(32'hFFFFFFFF, 32, w0);
        spi_stop;
        if (w0 !== 32'h0) fail("unknown command drives data");
        expect_read(24'h000008, 32'h0, "unknown command wrote");

        $display("spi: %0d word loads, table writes at least %0d cycles apart", loads, min_table_gap);
        $display("spi: SID_STAGE held over the cycle after h1 of %0d slot writes", stage_checks);
        $display("spi: table commits at least %0d cycles after their read's request", commit_gap_least);
        if (stage_checks == 0) fail("no slot write seen by the SID_STAGE check");
        if (commit_gap_least == 1000) fail("no table commit seen");
        if (errors == 0) begin
            $display("PASS tb_spi_regs");
            $finish_and_return(0);
        end else begin
            $display("FAIL tb_spi_regs: %0d errors", errors);
            $finish_and_return(1);
        end
    end

endmodule

`default_nettype wire
