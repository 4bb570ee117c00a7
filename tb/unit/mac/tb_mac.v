`timescale 1ns / 1ps
`default_nettype none

module tb_mac;

    parameter integer FRAMES = 120;
    parameter integer SEED   = 1;

    integer seed;
    integer errors;

    // clocks
    reg clk_tx;
    reg clk_proc;
    reg chip_source_clk;
    reg phy_source_clk;

    initial begin
        clk_tx = 0;
        forever #4.0 clk_tx = !clk_tx;
    end

    initial begin
        clk_proc = 0;
        #3.1;
        forever #8.0008 clk_proc = !clk_proc;
    end

    initial begin
        chip_source_clk = 0;
        #1.3;
        forever #3.9996 chip_source_clk = !chip_source_clk;
    end

    initial begin
        phy_source_clk = 0;
        #2.7;
        forever #3.9997 phy_source_clk = !phy_source_clk;
    end

    // the sources launch data and rxc on the same edge, as plain RGMII does
    wire chip_rxc;
    wire phy_rxc;
    assign chip_rxc = chip_source_clk;
    assign phy_rxc  = phy_source_clk;

    // time of day, the bus holds the time of the current cycle's edge
    reg [31:0] tx_cycle;
    reg [29:0] tod_ns;
    reg        tod_holdover;

    initial begin
        tx_cycle = 0;
        tod_ns = 0;
        tod_holdover = 0;
    end

    always @(posedge clk_tx) begin
        tx_cycle <= tx_cycle + 1;
        tod_ns   <= (tx_cycle + 1) * 8;
    end

    reg rst_proc;
    reg rst_tx;
    reg rst_rx_chip;
    reg rst_rx_phy;
    reg por;
    reg port_down;

    // crc helpers over a scratch array
    reg [7:0] scratch [0:16383];

    function [31:0] crc32_scratch;
        input integer length;
        integer i;
        integer b;
        reg [31:0] value;
        begin
            value = 32'hFFFFFFFF;
            for (i = 0; i < length; i = i + 1)
                for (b = 0; b < 8; b = b + 1)
                    value = {1'b0, value[31:1]} ^ ((value[0] ^ scratch[i][b]) ? 32'hEDB88320 : 32'h0);
            crc32_scratch = ~value;
        end
    endfunction

    function [7:0] crc8_scratch;
        input integer length;
        integer i;
        integer b;
        reg [7:0] value;
        begin
            value = 8'h00;
            for (i = 0; i < length; i = i + 1)
                for (b = 7; b >= 0; b = b - 1)
                    value = {value[6:0], 1'b0} ^ ((value[7] ^ scratch[i][b]) ? 8'h07 : 8'h00);
            crc8_scratch = value;
        end
    endfunction

    function [11:0] to_gray;
        input [11:0] value;
        to_gray = value ^ {1'b0, value[11:1]};
    endfunction

    // ------------------------------------------------------------------
    // egress loop: chip rgmii -> rx_port -> feeder -> phy tx_port -> pins

    reg [3:0] chip_rxd;
    reg       chip_rx_ctl;

    wire       a_rx_clk;
    wire [7:0] a_rx_data;
    wire       a_rx_dv;
    wire       a_rx_er;

    rgmii_rx_io a_rx_io (
        .rxc_pin(chip_rxc), .rxd_pin(chip_rxd), .rx_ctl_pin(chip_rx_ctl),
        .rx_clk(a_rx_clk), .rx_data(a_rx_data), .rx_dv(a_rx_dv), .rx_er(a_rx_er)
    );

    wire        a_out_valid;
    wire [35:0] a_out_data;
    wire [11:0] a_frame_no;
    wire        a_rx_toggle;
    wire [31:0] a_rx_word;

    rx_port #(.CHIP_LINK(1)) a_rx (
        .rx_clk(a_rx_clk), .rx_rst(rst_rx_chip), .rx_por(por),
        .rx_data(a_rx_data), .rx_dv(a_rx_dv), .rx_er(a_rx_er),
        .frame_no(a_frame_no), .stat_toggle(a_rx_toggle), .stat_word(a_rx_word),
        .clk(clk_proc), .rst(rst_proc),
        .out_valid(a_out_valid), .out_ready(1'b1), .out_data(a_out_data)
    );

    reg         a_in_valid;
    wire        a_in_ready;
    reg  [35:0] a_in_data;
    wire        a_drop;
    wire [7:0]  a_tx_data;
    wire        a_tx_en;
    wire        a_tx_er;
    wire        a_tx_toggle;
    wire [31:0] a_tx_word;
    wire        a_arr_pop;

    tx_port #(.CHIP_LINK(0), .SIZE_LOG2(14)) a_tx (
        .clk(clk_proc), .rst(rst_proc),
        .in_valid(a_in_valid), .in_ready(a_in_ready), .in_data(a_in_data), .drop(a_drop),
        .tx_clk(clk_tx), .tx_rst(rst_tx),
        .tod_sec(48'h0000_1234_5678), .tod_ns(tod_ns), .tod_synced(1'b1), .tod_holdover(tod_holdover),
        .arr_valid(1'b0), .arr_frame(12'h0), .arr_sec(8'h00), .arr_ns(30'h0), .arr_flags(2'b00),
        .arr_pop(a_arr_pop), .cfg_stamp_en(1'b0),
        .tx_data(a_tx_data), .tx_en(a_tx_en), .tx_er(a_tx_er),
        .stat_toggle(a_tx_toggle), .stat_word(a_tx_word)
    );

    wire       a_txc;
    wire [3:0] a_txd;
    wire       a_tx_ctl;

    rgmii_tx_io #(.TXC_DELAY(80)) a_tx_io (
        .clk(clk_tx), .rst(rst_tx), .tx_data(a_tx_data), .tx_en(a_tx_en), .tx_er(a_tx_er),
        .txc_pin(a_txc), .txd_pin(a_txd), .tx_ctl_pin(a_tx_ctl)
    );

    rgmii_sink a_sink (.txc(a_txc), .txd(a_txd), .tx_ctl(a_tx_ctl), .cycle(tx_cycle));

    gap_monitor a_gap (
        .clk(clk_proc), .in_valid(a_in_valid), .in_ready(a_in_ready), .in_data(a_in_data), .drop(a_drop),
        .tx_clk(clk_tx), .tx_en(a_tx_en), .stat_toggle(a_tx_toggle), .stat_word(a_tx_word)
    );

    // egress frames: tag, frame bytes with fcs, treatment
    reg [7:0] a_bytes [0:FRAMES * 2048 - 1];
    reg [7:0] a_tag   [0:FRAMES * 8 - 1];
    integer   a_len   [0:FRAMES - 1];
    integer   a_wire  [0:FRAMES - 1];
    integer   a_er    [0:FRAMES - 1];
    integer   a_bad   [0:FRAMES - 1];
    integer   a_mode  [0:FRAMES - 1];
    integer   a_off   [0:FRAMES - 1];
    integer   a_stall [0:FRAMES - 1];
    integer   a_gap_in [0:FRAMES - 1];
    integer   a_sent;

    task build_egress;
        integer i;
        integer k;
        integer kind;
        reg [31:0] fcs;
        begin
            for (i = 0; i < FRAMES; i = i + 1) begin
                kind = $unsigned($random(seed)) % 100;
                a_len[i] = 64 + $unsigned($random(seed)) % 400;
                if (i % 20 == 10)
                    kind = 50;
                if (kind < 5)
                    a_len[i] = 1200 + $unsigned($random(seed)) % 800;
                if (kind >= 5 && kind < 10)
                    a_len[i] = 1 + $unsigned($random(seed)) % 63;
                for (k = 0; k < a_len[i]; k = k + 1)
                    a_bytes[i * 2048 + k] = $random(seed);
                for (k = 0; k < a_len[i] - 4; k = k + 1)
                    scratch[k] = a_bytes[i * 2048 + k];
                fcs = crc32_scratch(a_len[i] - 4);
                a_bad[i] = (kind >= 10 && kind < 15) || a_len[i] < 4;
                for (k = 0; k < 4 && a_len[i] >= 4; k = k + 1)
                    a_bytes[i * 2048 + a_len[i] - 4 + k] = a_bad[i] ? ~fcs[8 * k +: 8] : fcs[8 * k +: 8];
                for (k = 0; k < 8; k = k + 1)
                    a_tag[i * 8 + k] = $random(seed);
                a_tag[i * 8] = 8'hA1;
                a_wire[i] = 8 + a_len[i];
                if (kind >= 15 && kind < 19)
                    a_wire[i] = $unsigned($random(seed)) % 9;
                a_er[i] = (kind >= 19 && kind < 23) ? $unsigned($random(seed)) % a_wire[i] : -1;
                a_mode[i] = (a_len[i] >= 64 && kind >= 23 && kind < 70) ? 1 : 0;
                a_off[i] = 14 + $unsigned($random(seed)) % (a_len[i] - 4 - 9 - 14 + 1);
                a_stall[i] = (i % 20 == 10) ? 12 + $unsigned($random(seed)) % 4 : 0;
                if (a_stall[i] != 0)
                    a_mode[i] = 0;
                a_gap_in[i] = (kind % 3 == 0) ? 12 + $unsigned($random(seed)) % 30 : 4 + $unsigned($random(seed)) % 8;
            end
        end
    endtask

    // chip source
    task send_chip_frame;
        input integer i;
        integer k;
        reg [7:0] value;
        begin
            repeat (a_gap_in[i]) @(posedge chip_source_clk);
            for (k = 0; k < a_wire[i]; k = k + 1) begin
                value = (k < 8) ? a_tag[i * 8 + k] : a_bytes[i * 2048 + k - 8];
                @(posedge chip_source_clk);
                chip_rxd    <= value[3:0];
                chip_rx_ctl <= 1'b1;
                @(negedge chip_source_clk);
                chip_rxd    <= value[7:4];
                chip_rx_ctl <= 1'b1 ^ (k == a_er[i]);
            end
            @(posedge chip_source_clk);
            chip_rxd    <= 4'h0;
            chip_rx_ctl <= 1'b0;
            @(negedge chip_source_clk);
            chip_rx_ctl <= 1'b0;
        end
    endtask

    // receive stream check and feeder queue
    reg [35:0] feed_words [0:FRAMES * 600];
    integer    feed_source [0:FRAMES];
    integer    feed_count;
    integer    feed_frames;
    reg [35:0] rx_words [0:1023];
    integer    rx_count;
    integer    rx_frame;
    integer    a_expected [0:FRAMES];

    initial begin
        feed_count = 0;
        feed_frames = 0;
        rx_count = 0;
        rx_frame = 0;
    end

    task check_egress_stream;
        input integer i;
        integer k;
        integer n;
        integer lanes;
        integer expect_err;
        integer got;
        reg [7:0] value;
        reg [7:0] wanted;
        begin
            if (a_wire[i] <= 8) begin
                // ended in the tag: three words, zero filled, error
                if (rx_count != 3 || rx_words[2] !== {1'b1, 2'd0, 1'b1, 32'h0}) begin
                    errors = errors + 1;
                    $display("egress rx %0d: tag runt gave %0d words, last %h", i, rx_count, rx_words[rx_count - 1]);
                end
                for (k = 0; k < 8; k = k + 1) begin
                    value = rx_words[k / 4][31 - 8 * (k % 4) -: 8];
                    wanted = (k < a_wire[i]) ? a_tag[i * 8 + k] : 8'h00;
                    if (value !== wanted) begin
                        errors = errors + 1;
                        $display("egress rx %0d: head byte %0d %h, expected %h", i, k, value, wanted);
                    end
                end
            end else begin
                n = 0;
                got = 0;
                for (k = 0; k < rx_count; k = k + 1) begin
                    lanes = rx_words[k][35] ? rx_words[k][34:33] + 1 : 4;
                    if (rx_words[k][32] !== (k == 0 || (rx_words[k][35] && a_bad[i] + (a_er[i] >= 0) > 0))) begin
                        if (k == 0 || !rx_words[k][35] || a_len[i] > 3) begin
                            errors = errors + 1;
                            $display("egress rx %0d: word %0d flag bit %b", i, k, rx_words[k][32]);
                        end
                    end
                    if (rx_words[k][35] !== (k == rx_count - 1)) begin
                        errors = errors + 1;
                        $display("egress rx %0d: last bit on word %0d of %0d", i, k, rx_count);
                    end
                    for (n = 0; n < lanes; n = n + 1) begin
                        value = rx_words[k][31 - 8 * n -: 8];
                        if (k < 2)
                            wanted = a_tag[i * 8 + k * 4 + n];
                        else if (k == 2 && n < 2)
                            wanted = 8'h00;
                        else
                            wanted = a_bytes[i * 2048 + got];
                        if (k >= 2 && !(k == 2 && n < 2))
                            got = got + 1;
                        if (value !== wanted) begin
                            errors = errors + 1;
                            $display("egress rx %0d: word %0d lane %0d %h, expected %h", i, k, n, value, wanted);
                        end
                    end
                end
                if (got != a_len[i]) begin
                    errors = errors + 1;
                    $display("egress rx %0d: %0d bytes, expected %0d", i, got, a_len[i]);
                end
                expect_err = a_bad[i] || a_er[i] >= 0;
                if (rx_words[rx_count - 1][32] !== (expect_err != 0)) begin
                    errors = errors + 1;
                    $display("egress rx %0d: error bit %b, expected %0d", i, rx_words[rx_count - 1][32], expect_err);
                end
            end
        end
    endtask

    always @(posedge clk_proc)
        if (a_out_valid) begin
            rx_words[rx_count] = a_out_data;
            rx_count = rx_count + 1;
            if (a_out_data[35]) begin
                // a frame of no bytes on the wire never reaches the stream
                while (a_wire[rx_frame] == 0)
                    rx_frame = rx_frame + 1;
                check_egress_stream(rx_frame);
                if (a_wire[rx_frame] > 8) begin
                    // stand-in rewriter: the tag becomes a phy descriptor
                    feed_source[feed_frames] = rx_frame;
                    feed_words[feed_count] = {4'b0001, a_mode[rx_frame] ? 1'b1 : 1'b0, 3'b000, a_off[rx_frame][11:0], 16'h0};
                    feed_words[feed_count + 1] = {4'b0110, 32'h0};
                    for (rx_count = 2; rx_words[rx_count - 1][35] !== 1'b1; rx_count = rx_count + 1)
                        feed_words[feed_count + rx_count] = rx_words[rx_count];
                    feed_count = feed_count + rx_count;
                    feed_frames = feed_frames + 1;
                end
                rx_frame = rx_frame + 1;
                rx_count = 0;
            end
        end

    // feeder into the phy tx_port, with a stall inside chosen frames
    integer feed_next;
    integer feed_word_in_frame;
    integer feed_frame;
    integer feed_stall;

    initial begin
        a_in_valid = 0;
        a_in_data = 0;
        feed_next = 0;
        feed_word_in_frame = 0;
        feed_frame = 0;
        feed_stall = 0;
    end

    always @(posedge clk_proc) begin
        if (a_in_valid && a_in_ready) begin
            feed_next = feed_next + 1;
            feed_word_in_frame = feed_word_in_frame + 1;
            if (a_in_data[35]) begin
                feed_word_in_frame = 0;
                feed_frame = feed_frame + 1;
            end else if (feed_word_in_frame == a_stall[feed_source[feed_frame]]) begin
                feed_stall = 1000;
            end
        end
        if (feed_stall > 0)
            feed_stall = feed_stall - 1;
        a_in_valid <= feed_next < feed_count && feed_stall == 0;
        a_in_data  <= feed_words[feed_next];
    end

    // phy sink check
    integer a_checked;
    integer a_stamps;
    integer a_stomped;
    integer a_underruns;

    initial begin
        a_checked = 0;
        a_stamps = 0;
        a_stomped = 0;
        a_underruns = 0;
    end

    task check_phy_frame;
        integer i;
        integer k;
        integer n;
        integer cut;
        reg [31:0] fcs;
        reg [31:0] got_fcs;
        reg [7:0] wanted;
        reg [71:0] stamp;
        begin
            i = feed_source[a_checked];
            n = a_sink.frame_length - 8;
            for (k = 0; k < 8; k = k + 1)
                if (a_sink.frame[k] !== ((k == 7) ? 8'hD5 : 8'h55)) begin
                    errors = errors + 1;
                    $display("egress tx %0d: preamble byte %0d %h", i, k, a_sink.frame[k]);
                end
            cut = a_stall[i] != 0 && n != a_len[i];
            stamp = {1'b1, tod_holdover_at(a_sink.frame_first_cycle), 6'b0, 32'h1234_5678, 2'b00, a_sink.frame_first_cycle[26:0], 3'b000};
            if (!cut && n != a_len[i]) begin
                errors = errors + 1;
                $display("egress tx %0d: %0d bytes, expected %0d", i, n, a_len[i]);
            end
            if (a_len[i] < 4) begin
                if (n != a_len[i]) begin
                    errors = errors + 1;
                    $display("egress tx %0d: runt of %0d bytes gave %0d", i, a_len[i], n);
                end
            end else if (n > a_len[i] || n < 4) begin
                errors = errors + 1;
                $display("egress tx %0d: length %0d", i, n);
            end else begin
                for (k = 0; k < n - 4; k = k + 1) begin
                    wanted = a_bytes[i * 2048 + k];
                    if (a_mode[i] && k >= a_off[i] && k < a_off[i] + 9)
                        wanted = stamp[71 - 8 * (k - a_off[i]) -: 8];
                    scratch[k] = a_sink.frame[8 + k];
                    if (a_sink.frame[8 + k] !== wanted) begin
                        errors = errors + 1;
                        $display("egress tx %0d: byte %0d %h, expected %h", i, k, a_sink.frame[8 + k], wanted);
                    end
                end
                if (a_mode[i] && !cut)
                    a_stamps = a_stamps + 1;
                fcs = crc32_scratch(n - 4);
                got_fcs = {a_sink.frame[8 + n - 1], a_sink.frame[8 + n - 2], a_sink.frame[8 + n - 3], a_sink.frame[8 + n - 4]};
                if (cut || a_bad[i] || a_er[i] >= 0) begin
                    a_stomped = a_stomped + 1;
                    if (got_fcs !== ~fcs) begin
                        errors = errors + 1;
                        $display("egress tx %0d: fcs %h, expected stomped %h", i, got_fcs, ~fcs);
                    end
                end else if (a_mode[i]) begin
                    if (got_fcs !== fcs) begin
                        errors = errors + 1;
                        $display("egress tx %0d: fcs %h, expected %h", i, got_fcs, fcs);
                    end
                end else begin
                    for (k = n - 4; k < n; k = k + 1)
                        if (a_sink.frame[8 + k] !== a_bytes[i * 2048 + k]) begin
                            errors = errors + 1;
                            $display("egress tx %0d: copied fcs byte %0d differs", i, k);
                        end
                end
                if (cut)
                    a_underruns = a_underruns + 1;
            end
            a_checked = a_checked + 1;
        end
    endtask

    // holdover follows the cycle number so that the stamp flag is checked too
    function tod_holdover_at;
        input [31:0] cycle;
        tod_holdover_at = cycle[5];
    endfunction

    always @(posedge clk_tx)
        tod_holdover <= tod_holdover_at(tx_cycle + 1);

    always @(a_sink.frame_done)
        check_phy_frame;

    // ------------------------------------------------------------------
    // ingress loop: phy rgmii -> rx_port -> ingress_lane -> chip tx_port -> pins

    reg [3:0] phy_rxd;
    reg       phy_rx_ctl;

    wire       b_rx_clk;
    wire [7:0] b_rx_data;
    wire       b_rx_dv;
    wire       b_rx_er;

    rgmii_rx_io b_rx_io (
        .rxc_pin(phy_rxc), .rxd_pin(phy_rxd), .rx_ctl_pin(phy_rx_ctl),
        .rx_clk(b_rx_clk), .rx_data(b_rx_data), .rx_dv(b_rx_dv), .rx_er(b_rx_er)
    );

    wire        b_out_valid;
    wire        b_out_ready;
    wire [35:0] b_out_data;
    wire [11:0] b_frame_no;
    wire        b_rx_toggle;
    wire [31:0] b_rx_word;

    rx_port #(.CHIP_LINK(0)) b_rx (
        .rx_clk(b_rx_clk), .rx_rst(rst_rx_phy | port_down), .rx_por(por),
        .rx_data(b_rx_data), .rx_dv(b_rx_dv), .rx_er(b_rx_er),
        .frame_no(b_frame_no), .stat_toggle(b_rx_toggle), .stat_word(b_rx_word),
        .clk(clk_proc), .rst(rst_proc | port_down),
        .out_valid(b_out_valid), .out_ready(b_out_ready), .out_data(b_out_data)
    );

    wire        b_in_valid;
    wire        b_in_ready;
    wire [35:0] b_in_data;

    ingress_lane b_lane (
        .clk(clk_proc), .rst(rst_proc), .port_down(port_down),
        .in_valid(b_out_valid), .in_ready(b_out_ready), .in_data(b_out_data),
        .out_valid(b_in_valid), .out_ready(b_in_ready), .out_data(b_in_data)
    );

    wire        b_drop;
    wire [7:0]  b_tx_data;
    wire        b_tx_en;
    wire        b_tx_er;
    wire        b_tx_toggle;
    wire [31:0] b_tx_word;
    wire        b_arr_pop;
    reg         b_arr_valid;
    reg  [11:0] b_arr_frame;
    reg  [29:0] b_arr_ns;
    reg  [1:0]  b_arr_flags;

    tx_port #(.CHIP_LINK(1), .SIZE_LOG2(12)) b_tx (
        .clk(clk_proc), .rst(rst_proc),
        .in_valid(b_in_valid), .in_ready(b_in_ready), .in_data(b_in_data), .drop(b_drop),
        .tx_clk(clk_tx), .tx_rst(rst_tx),
        .tod_sec(48'h0), .tod_ns(30'h0), .tod_synced(1'b0), .tod_holdover(1'b0),
        .arr_valid(b_arr_valid), .arr_frame(b_arr_frame), .arr_sec(8'h5A), .arr_ns(b_arr_ns),
        .arr_flags(b_arr_flags), .arr_pop(b_arr_pop), .cfg_stamp_en(1'b1),
        .tx_data(b_tx_data), .tx_en(b_tx_en), .tx_er(b_tx_er),
        .stat_toggle(b_tx_toggle), .stat_word(b_tx_word)
    );

    wire       b_txc;
    wire [3:0] b_txd;
    wire       b_tx_ctl;

    rgmii_tx_io #(.TXC_DELAY(80)) b_tx_io (
        .clk(clk_tx), .rst(rst_tx), .tx_data(b_tx_data), .tx_en(b_tx_en), .tx_er(b_tx_er),
        .txc_pin(b_txc), .txd_pin(b_txd), .tx_ctl_pin(b_tx_ctl)
    );

    rgmii_sink b_sink (.txc(b_txc), .txd(b_txd), .tx_ctl(b_tx_ctl), .cycle(tx_cycle));

    gap_monitor b_gap (
        .clk(clk_proc), .in_valid(b_in_valid), .in_ready(b_in_ready), .in_data(b_in_data), .drop(b_drop),
        .tx_clk(clk_tx), .tx_en(b_tx_en), .stat_toggle(b_tx_toggle), .stat_word(b_tx_word)
    );

    reg [7:0] b_bytes [0:FRAMES * 2048 - 1];
    integer   b_len   [0:FRAMES - 1];
    integer   b_pre   [0:FRAMES - 1];
    integer   b_er    [0:FRAMES - 1];
    integer   b_bad   [0:FRAMES - 1];
    integer   b_gap_in [0:FRAMES - 1];
    integer   b_framing [0:FRAMES - 1];
    integer   b_pin   [0:FRAMES - 1];
    integer   b_cut;

    task build_ingress;
        integer i;
        integer k;
        integer kind;
        reg [31:0] fcs;
        begin
            for (i = 0; i < FRAMES; i = i + 1) begin
                kind = $unsigned($random(seed)) % 100;
                b_len[i] = 64 + $unsigned($random(seed)) % 300;
                if (kind < 4)
                    b_len[i] = 1000 + $unsigned($random(seed)) % 1000;
                if (kind >= 4 && kind < 8)
                    b_len[i] = 1 + $unsigned($random(seed)) % 63;
                for (k = 0; k < b_len[i]; k = k + 1)
                    b_bytes[i * 2048 + k] = $random(seed);
                for (k = 0; k < b_len[i] - 4; k = k + 1)
                    scratch[k] = b_bytes[i * 2048 + k];
                fcs = crc32_scratch(b_len[i] - 4);
                b_bad[i] = (kind >= 8 && kind < 12) || b_len[i] < 4;
                for (k = 0; k < 4 && b_len[i] >= 4; k = k + 1)
                    b_bytes[i * 2048 + b_len[i] - 4 + k] = b_bad[i] ? ~fcs[8 * k +: 8] : fcs[8 * k +: 8];
                b_pre[i] = (kind % 7 == 0) ? 1 + $unsigned($random(seed)) % 6 : 7;
                b_framing[i] = (kind >= 12 && kind < 15) ? 1 + $unsigned($random(seed)) % 2 : 0;
                b_er[i] = (kind >= 15 && kind < 19) ? $unsigned($random(seed)) % (b_len[i] + b_pre[i] + 1) : -1;
                b_gap_in[i] = 4 + $unsigned($random(seed)) % 12;
            end
        end
    endtask

    // pin times of frames whose number advanced, in order
    integer pin_queue [0:FRAMES];
    integer pin_head;
    integer pin_tail;
    integer b_numbered [0:FRAMES];

    initial begin
        pin_head = 0;
        pin_tail = 0;
    end

    // body_first is a registered copy of state == S_BODY && bytes == 0 in mac_rx
    always @(posedge a_rx_clk)
        if (a_rx.mac.body_first !== (a_rx.mac.state == a_rx.mac.S_BODY && a_rx.mac.bytes == 14'd0)) begin
            errors = errors + 1;
            $display("ERROR chip rx body_first out of step at %0t", $time);
        end

    always @(posedge b_rx_clk)
        if (b_rx.mac.body_first !== (b_rx.mac.state == b_rx.mac.S_BODY && b_rx.mac.bytes == 14'd0)) begin
            errors = errors + 1;
            $display("ERROR phy rx body_first out of step at %0t", $time);
        end

    integer lat_launch;
    integer lat_errors;
    integer lat_checked;

    initial begin
        lat_errors = 0;
        lat_checked = 0;
    end

    // the frame number moves on the fourth rxc edge after the one that samples the
    // low nibble of the first byte after the sfd
    task check_frame_no_latency;
        reg [11:0] previous;
        begin
            previous = b_frame_no;
            @(posedge phy_rxc);
            repeat (3) @(posedge phy_rxc);
            #1.0;
            if (b_frame_no !== previous) begin
                lat_errors = lat_errors + 1;
                $display("frame number moved early at %0t", $time);
            end
            @(posedge phy_rxc);
            #1.0;
            if (b_frame_no !== to_gray(gray_to_bin(previous) + 12'd1)) begin
                lat_errors = lat_errors + 1;
                $display("frame number %h not advanced from %h at %0t", b_frame_no, previous, $time);
            end
            lat_checked = lat_checked + 1;
        end
    endtask

    event latency_start;

    always @(latency_start)
        check_frame_no_latency;

    function [11:0] gray_to_bin;
        input [11:0] gray;
        integer bit_index;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
            gray_to_bin[bit_index] = ^(gray >> bit_index);
    endfunction

    task send_phy_frame;
        input integer i;
        integer k;
        integer total;
        reg [7:0] value;
        begin
            repeat (b_gap_in[i]) @(posedge phy_source_clk);
            total = b_pre[i] + 1 + b_len[i];
            for (k = 0; k < total; k = k + 1) begin
                if (k < b_pre[i])
                    value = 8'h55;
                else if (k == b_pre[i])
                    value = (b_framing[i] == 1) ? 8'h5D : 8'hD5;
                else
                    value = b_bytes[i * 2048 + k - b_pre[i] - 1];
                if (b_framing[i] == 2 && k == b_pre[i] - 1)
                    value = 8'h54;
                @(posedge phy_source_clk);
                if (k == b_pre[i] + 1 && b_framing[i] == 0) begin
                    b_pin[i] = $realtime;
                    b_numbered[pin_tail] = i;
                    pin_queue[pin_tail] = b_pin[i];
                    pin_tail = pin_tail + 1;
                    -> latency_start;
                end
                phy_rxd    <= value[3:0];
                phy_rx_ctl <= 1'b1;
                @(negedge phy_source_clk);
                phy_rxd    <= value[7:4];
                phy_rx_ctl <= 1'b1 ^ (k == b_er[i]);
            end
            @(posedge phy_source_clk);
            phy_rxd    <= 4'h0;
            phy_rx_ctl <= 1'b0;
            @(negedge phy_source_clk);
            phy_rx_ctl <= 1'b0;
        end
    endtask

    // Arrival queue model: a number change queues the pin time of that frame. The
    // outputs are registers, as for the directly driven port.
    reg [11:0] arr_q_frame [0:15];
    reg [29:0] arr_q_ns    [0:15];
    reg [1:0]  arr_q_flags [0:15];
    integer    arr_head;
    integer    arr_count;
    reg [11:0] number_meta;
    reg [11:0] number_sync;
    reg [11:0] number_seen;

    initial begin
        arr_head = 0;
        arr_count = 0;
        number_seen = 0;
        b_arr_valid = 0;
        b_arr_frame = 0;
        b_arr_ns = 0;
        b_arr_flags = 0;
    end

    always @(posedge clk_tx) begin
        number_meta <= por ? 12'h0 : b_frame_no;
        number_sync <= por ? 12'h0 : number_meta;
        if (b_arr_pop && arr_count > 0) begin
            arr_head = (arr_head + 1) % 16;
            arr_count = arr_count - 1;
        end
        if (port_down || por) begin
            arr_count = 0;
            number_seen = number_sync;
        end else if (!por && number_sync !== number_seen && number_sync === number_meta) begin
            number_seen = number_sync;
            arr_q_frame[(arr_head + arr_count) % 16] = gray_to_bin(number_sync);
            arr_q_ns[(arr_head + arr_count) % 16]    = pin_queue[pin_head];
            arr_q_flags[(arr_head + arr_count) % 16] = {1'b1, pin_head[0]};
            pin_head = pin_head + 1;
            arr_count = arr_count + 1;
        end
        b_arr_valid <= arr_count > 0;
        b_arr_frame <= arr_q_frame[arr_head];
        b_arr_ns    <= arr_q_ns[arr_head];
        b_arr_flags <= arr_q_flags[arr_head];
    end

    // chip sink check
    integer b_checked;
    integer b_next;
    integer b_valid_tags;

    initial begin
        b_checked = 0;
        b_next = 0;
        b_valid_tags = 0;
        b_cut = -1;
    end

    task check_chip_frame;
        integer i;
        integer k;
        integer n;
        integer cut;
        integer number_index;
        reg [31:0] fcs;
        reg [31:0] got_fcs;
        reg [7:0] check;
        begin
            while (b_next < FRAMES && b_framing[b_next] != 0)
                b_next = b_next + 1;
            i = b_next;
            b_next = b_next + 1;
            n = b_sink.frame_length - 8;
            cut = (i == b_cut);
            for (k = 0; k < 7; k = k + 1)
                scratch[k] = b_sink.frame[k];
            check = crc8_scratch(7);
            if (b_sink.frame[0] !== 8'hB1 || b_sink.frame[7] !== check) begin
                errors = errors + 1;
                $display("ingress tx %0d: tag type %h check %h, expected %h", i, b_sink.frame[0], b_sink.frame[7], check);
            end
            number_index = -1;
            for (k = 0; k < pin_tail; k = k + 1)
                if (b_numbered[k] == i)
                    number_index = k;
            if (!cut) begin
                if (b_sink.frame[1] !== {1'b1, number_index[0], 6'b0} || b_sink.frame[2] !== 8'h5A
                    || {b_sink.frame[3], b_sink.frame[4], b_sink.frame[5], b_sink.frame[6]} !== b_pin[i]) begin
                    errors = errors + 1;
                    $display("ingress tx %0d: tag %h %h %h%h%h%h, expected time %0d", i, b_sink.frame[1], b_sink.frame[2],
                             b_sink.frame[3], b_sink.frame[4], b_sink.frame[5], b_sink.frame[6], b_pin[i]);
                end else begin
                    b_valid_tags = b_valid_tags + 1;
                end
            end
            if (!cut && n != b_len[i]) begin
                errors = errors + 1;
                $display("ingress tx %0d: %0d bytes, expected %0d", i, n, b_len[i]);
            end else if (n >= 4) begin
                for (k = 0; k < n - 4; k = k + 1) begin
                    scratch[k] = b_sink.frame[8 + k];
                    if (b_sink.frame[8 + k] !== b_bytes[i * 2048 + k]) begin
                        errors = errors + 1;
                        $display("ingress tx %0d: byte %0d %h, expected %h", i, k, b_sink.frame[8 + k], b_bytes[i * 2048 + k]);
                    end
                end
                fcs = crc32_scratch(n - 4);
                got_fcs = {b_sink.frame[8 + n - 1], b_sink.frame[8 + n - 2], b_sink.frame[8 + n - 3], b_sink.frame[8 + n - 4]};
                if (cut) begin
                    if (got_fcs !== ~fcs) begin
                        errors = errors + 1;
                        $display("ingress tx %0d: fcs %h, expected stomped %h", i, got_fcs, ~fcs);
                    end
                end else begin
                    for (k = n - 4; k < n; k = k + 1)
                        if (b_sink.frame[8 + k] !== b_bytes[i * 2048 + k]) begin
                            errors = errors + 1;
                            $display("ingress tx %0d: copied fcs byte %0d differs", i, k);
                        end
                end
            end
            b_checked = b_checked + 1;
        end
    endtask

    always @(b_sink.frame_done)
        check_chip_frame;

    // ------------------------------------------------------------------
    // chip-side tx_port fed directly: arrival matching and admission

    reg         c_in_valid;
    wire        c_in_ready;
    reg  [35:0] c_in_data;
    wire        c_drop;
    wire [7:0]  c_tx_data;
    wire        c_tx_en;
    wire        c_tx_er;
    wire        c_tx_toggle;
    wire [31:0] c_tx_word;
    wire        c_arr_pop;
    reg         c_stamp_en;

    // The queue model's outputs are registers written with <= in an always block, as
    // in the time unit, so the port sees a pop one cycle later in either simulator.
    reg [11:0] c_q_frame [0:15];
    reg [29:0] c_q_ns    [0:15];
    reg [1:0]  c_q_flags [0:15];
    integer    c_pushed;
    integer    c_popped;
    reg        c_arr_valid;
    reg [11:0] c_arr_frame;
    reg [29:0] c_arr_ns;
    reg [1:0]  c_arr_flags;

    initial begin
        c_pushed = 0;
        c_popped = 0;
        c_stamp_en = 1;
        c_arr_valid = 0;
        c_arr_frame = 0;
        c_arr_ns = 0;
        c_arr_flags = 0;
    end

    always @(posedge clk_tx) begin
        if (c_arr_pop && c_pushed > c_popped)
            c_popped = c_popped + 1;
        c_arr_valid <= c_pushed > c_popped;
        c_arr_frame <= c_q_frame[c_popped % 16];
        c_arr_ns    <= c_q_ns[c_popped % 16];
        c_arr_flags <= c_q_flags[c_popped % 16];
    end

    task arr_push;
        input [11:0] number;
        input [29:0] ns;
        input [1:0] flags;
        begin
            @(negedge clk_tx);
            c_q_frame[c_pushed % 16] = number;
            c_q_ns[c_pushed % 16] = ns;
            c_q_flags[c_pushed % 16] = flags;
            c_pushed = c_pushed + 1;
        end
    endtask

    tx_port #(.CHIP_LINK(1), .SIZE_LOG2(12)) c_tx (
        .clk(clk_proc), .rst(rst_proc),
        .in_valid(c_in_valid), .in_ready(c_in_ready), .in_data(c_in_data), .drop(c_drop),
        .tx_clk(clk_tx), .tx_rst(rst_tx),
        .tod_sec(48'h0), .tod_ns(30'h0), .tod_synced(1'b0), .tod_holdover(1'b0),
        .arr_valid(c_arr_valid), .arr_frame(c_arr_frame), .arr_sec(8'hC3), .arr_ns(c_arr_ns),
        .arr_flags(c_arr_flags), .arr_pop(c_arr_pop), .cfg_stamp_en(c_stamp_en),
        .tx_data(c_tx_data), .tx_en(c_tx_en), .tx_er(c_tx_er),
        .stat_toggle(c_tx_toggle), .stat_word(c_tx_word)
    );

    wire       c_txc;
    wire [3:0] c_txd;
    wire       c_tx_ctl;

    rgmii_tx_io #(.TXC_DELAY(80)) c_tx_io (
        .clk(clk_tx), .rst(rst_tx), .tx_data(c_tx_data), .tx_en(c_tx_en), .tx_er(c_tx_er),
        .txc_pin(c_txc), .txd_pin(c_txd), .tx_ctl_pin(c_tx_ctl)
    );

    rgmii_sink c_sink (.txc(c_txc), .txd(c_txd), .tx_ctl(c_tx_ctl), .cycle(tx_cycle));

    integer c_drops;

    initial c_drops = 0;

    always @(posedge clk_proc)
        if (c_drop)
            c_drops = c_drops + 1;

    // Words for the directly driven port are queued by c_feed and sent from an always
    // block. Verilator 5.046 makes a <= in a task called from an initial block take
    // effect at once. The frame buffer's RAM then took each word a cycle early while
    // its admission logic still saw the one before, so word 0 was overwritten.
    reg [35:0] c_words [0:8191];
    integer    c_queued;
    integer    c_sent;

    initial begin
        c_queued = 0;
        c_sent = 0;
        c_in_valid = 0;
        c_in_data = 0;
    end

    always @(posedge clk_proc) begin
        if (c_in_valid && c_in_ready)
            c_sent = c_sent + 1;
        c_in_valid <= c_sent < c_queued;
        c_in_data  <= c_words[c_sent % 8192];
    end

    // one frame of the given length and number, all bytes equal to fill
    task c_feed;
        input [11:0] number;
        input integer length;
        input [7:0] fill;
        integer k;
        integer words;
        integer first;
        reg [31:0] fcs;
        begin
            for (k = 0; k < length - 4; k = k + 1)
                scratch[k] = fill;
            fcs = crc32_scratch(length - 4);
            words = 2 + (length + 2 + 3) / 4;
            @(negedge clk_proc);
            first = c_queued;
            for (k = 0; k < words; k = k + 1) begin
                if (k == 0)
                    c_words[(first + k) % 8192] = {4'b0001, 20'h0, number};
                else if (k == 1)
                    c_words[(first + k) % 8192] = {4'b0110, 32'h0};
                else
                    c_words[(first + k) % 8192] = {k == words - 1,
                                  (k == words - 1) ? 2'((length + 2) % 4 == 0 ? 3 : (length + 2) % 4 - 1) : 2'd3, 1'b0,
                                  c_byte(k, 0, length, fill, fcs), c_byte(k, 1, length, fill, fcs),
                                  c_byte(k, 2, length, fill, fcs), c_byte(k, 3, length, fill, fcs)};
            end
            c_queued = first + words;
            wait (c_sent >= first + words);
        end
    endtask

    function [7:0] c_byte;
        input integer word;
        input integer lane;
        input integer length;
        input [7:0] fill;
        input [31:0] fcs;
        integer index;
        begin
            index = (word - 2) * 4 + lane - 2;
            if (index < 0 || index >= length)
                c_byte = 8'h00;
            else if (index >= length - 4)
                c_byte = fcs[8 * (index - length + 4) +: 8];
            else
                c_byte = fill;
        end
    endfunction

    task c_expect;
        input integer length;
        input valid;
        input [29:0] ns;
        input [7:0] fill;
        integer k;
        begin
            @(c_sink.frame_done);
            for (k = 0; k < 7; k = k + 1)
                scratch[k] = c_sink.frame[k];
            if (c_sink.frame_length != length + 8 || c_sink.frame[7] !== crc8_scratch(7)
                || c_sink.frame[1][7] !== valid || c_sink.frame[9] !== fill
                || (valid && {c_sink.frame[3], c_sink.frame[4], c_sink.frame[5], c_sink.frame[6]} !== {2'b00, ns})
                || (!valid && {c_sink.frame[2], c_sink.frame[3], c_sink.frame[4], c_sink.frame[5], c_sink.frame[6]} !== 40'h0)) begin
                errors = errors + 1;
                $display("chip tx: length %0d tag %h %h %h%h%h%h %h, expected length %0d valid %b ns %0d",
                         c_sink.frame_length - 8, c_sink.frame[1], c_sink.frame[2], c_sink.frame[3], c_sink.frame[4],
                         c_sink.frame[5], c_sink.frame[6], c_sink.frame[7], length, valid, ns);
            end
        end
    endtask

    task run_chip_direct;
        begin
            // two older entries are dropped, the third matches
            arr_push(4'd1, 30'd111, 2'b10);
            arr_push(4'd2, 30'd222, 2'b10);
            arr_push(4'd3, 30'd333, 2'b10);
            fork
                c_feed(4'd3, 100, 8'h33);
                c_expect(100, 1'b1, 30'd333, 8'h33);
            join
            if (c_pushed != c_popped) begin
                errors = errors + 1;
                $display("chip tx: %0d arrival entries left, expected none", c_pushed - c_popped);
            end

            // a newer head is kept and the frame goes without time
            arr_push(4'd9, 30'd999, 2'b10);
            fork
                c_feed(4'd4, 80, 8'h44);
                c_expect(80, 1'b0, 30'd0, 8'h44);
            join
            fork
                c_feed(4'd9, 90, 8'h99);
                c_expect(90, 1'b1, 30'd999, 8'h99);
            join

            // empty queue, stamps disabled, time not set
            fork
                c_feed(4'd10, 70, 8'hAA);
                c_expect(70, 1'b0, 30'd0, 8'hAA);
            join
            c_stamp_en = 0;
            arr_push(4'd11, 30'd1111, 2'b10);
            fork
                c_feed(4'd11, 70, 8'hBB);
                c_expect(70, 1'b0, 30'd0, 8'hBB);
            join
            c_stamp_en = 1;
            arr_push(4'd12, 30'd1212, 2'b00);
            fork
                c_feed(4'd12, 70, 8'hCC);
                c_expect(70, 1'b0, 30'd0, 8'hCC);
            join
            if (c_pushed != c_popped) begin
                errors = errors + 1;
                $display("chip tx: %0d arrival entries left after disabled stamps", c_pushed - c_popped);
            end

            // admission: a long frame fills the 4 KB buffer, the next is refused
            fork
                begin
                    c_feed(4'd13, 6000, 8'h13);
                    c_feed(4'd14, 100, 8'h14);
                end
                begin
                    c_expect(6000, 1'b0, 30'd0, 8'h13);
                end
            join
            repeat (2000) @(posedge clk_tx);
            if (c_drops != 1 || c_sink.frames != 7) begin
                errors = errors + 1;
                $display("chip tx: %0d drops and %0d frames, expected 1 and 7", c_drops, c_sink.frames);
            end
            fork
                c_feed(4'd15, 100, 8'h15);
                c_expect(100, 1'b0, 30'd0, 8'h15);
            join
        end
    endtask

    // an entry sixteen frames ahead is not the frame's own, and one a thousand
    // frames behind is dropped
    task run_chip_distance;
        begin
            arr_push(12'd32, 30'd3232, 2'b10);
            arr_push(12'd40, 30'd4040, 2'b10);
            arr_push(12'd1040, 30'd1040, 2'b10);
            fork
                begin
                    c_feed(12'd16, 70, 8'h16);
                    c_feed(12'd32, 70, 8'h32);
                    c_feed(12'd1040, 70, 8'h40);
                end
                begin
                    c_expect(70, 1'b0, 30'd0, 8'h16);
                    c_expect(70, 1'b1, 30'd3232, 8'h32);
                    c_expect(70, 1'b1, 30'd1040, 8'h40);
                end
            join
            if (c_pushed != c_popped) begin
                errors = errors + 1;
                $display("chip tx: %0d arrival entries left after the distant numbers", c_pushed - c_popped);
            end
        end
    endtask

    // receive status of every frame on the two random links
    status_monitor a_status (.clk(clk_proc), .toggle(a_rx_toggle), .word(a_rx_word));
    status_monitor b_status (.clk(clk_proc), .toggle(b_rx_toggle), .word(b_rx_word));

    // transmit status: one word per frame at the pins, whose byte counts add up to
    // the bytes seen after the preamble or tag
    status_monitor a_tx_status (.clk(clk_proc), .toggle(a_tx_toggle), .word(a_tx_word));
    status_monitor b_tx_status (.clk(clk_proc), .toggle(b_tx_toggle), .word(b_tx_word));
    status_monitor c_tx_status (.clk(clk_proc), .toggle(c_tx_toggle), .word(c_tx_word));

    integer a_pin_bytes;
    integer b_pin_bytes;
    integer c_pin_bytes;

    initial begin
        a_pin_bytes = 0;
        b_pin_bytes = 0;
        c_pin_bytes = 0;
    end

    always @(a_sink.frame_done)
        a_pin_bytes = a_pin_bytes + a_sink.frame_length - 8;

    always @(b_sink.frame_done)
        b_pin_bytes = b_pin_bytes + b_sink.frame_length - 8;

    always @(c_sink.frame_done)
        c_pin_bytes = c_pin_bytes + c_sink.frame_length - 8;

    task check_sent;
        input integer count;
        input integer bytes;
        input integer frames;
        input integer pin_bytes;
        input [8*7-1:0] name;
        begin
            if (count != frames || bytes != pin_bytes) begin
                errors = errors + 1;
                $display("%0s: %0d transmit status words for %0d bytes, %0d frames of %0d bytes at the pins",
                         name, count, bytes, frames, pin_bytes);
            end
        end
    endtask

    function integer sent_bytes;
        input integer which;
        integer k;
        begin
            sent_bytes = 0;
            for (k = 0; k < 1024; k = k + 1)
                if (which == 0 && k < a_tx_status.count)
                    sent_bytes = sent_bytes + a_tx_status.words[k][13:0];
                else if (which == 1 && k < b_tx_status.count)
                    sent_bytes = sent_bytes + b_tx_status.words[k][13:0];
                else if (which == 2 && k < c_tx_status.count)
                    sent_bytes = sent_bytes + c_tx_status.words[k][13:0];
        end
    endfunction

    // Back-to-back events at the 8-byte gap on a PHY link (d) and a chip link (e),
    // each on a receive port of its own, whose status words must all arrive in
    // order with the right flags and counts.
    localparam integer EVENTS = 160;

    reg [3:0] d_rxd;
    reg       d_rx_ctl;
    reg [3:0] e_rxd;
    reg       e_rx_ctl;

    wire       d_rx_clk;
    wire [7:0] d_rx_data;
    wire       d_rx_dv;
    wire       d_rx_er;
    wire       e_rx_clk;
    wire [7:0] e_rx_data;
    wire       e_rx_dv;
    wire       e_rx_er;

    rgmii_rx_io d_rx_io (
        .rxc_pin(phy_rxc), .rxd_pin(d_rxd), .rx_ctl_pin(d_rx_ctl),
        .rx_clk(d_rx_clk), .rx_data(d_rx_data), .rx_dv(d_rx_dv), .rx_er(d_rx_er)
    );

    rgmii_rx_io e_rx_io (
        .rxc_pin(chip_rxc), .rxd_pin(e_rxd), .rx_ctl_pin(e_rx_ctl),
        .rx_clk(e_rx_clk), .rx_data(e_rx_data), .rx_dv(e_rx_dv), .rx_er(e_rx_er)
    );

    wire        d_out_valid;
    wire [35:0] d_out_data;
    wire [11:0] d_frame_no;
    wire        d_rx_toggle;
    wire [31:0] d_rx_word;
    wire        e_out_valid;
    wire [35:0] e_out_data;
    wire [11:0] e_frame_no;
    wire        e_rx_toggle;
    wire [31:0] e_rx_word;

    rx_port #(.CHIP_LINK(0)) d_rx (
        .rx_clk(d_rx_clk), .rx_rst(rst_rx_phy), .rx_por(por),
        .rx_data(d_rx_data), .rx_dv(d_rx_dv), .rx_er(d_rx_er),
        .frame_no(d_frame_no), .stat_toggle(d_rx_toggle), .stat_word(d_rx_word),
        .clk(clk_proc), .rst(rst_proc),
        .out_valid(d_out_valid), .out_ready(1'b1), .out_data(d_out_data)
    );

    rx_port #(.CHIP_LINK(1)) e_rx (
        .rx_clk(e_rx_clk), .rx_rst(rst_rx_chip), .rx_por(por),
        .rx_data(e_rx_data), .rx_dv(e_rx_dv), .rx_er(e_rx_er),
        .frame_no(e_frame_no), .stat_toggle(e_rx_toggle), .stat_word(e_rx_word),
        .clk(clk_proc), .rst(rst_proc),
        .out_valid(e_out_valid), .out_ready(1'b1), .out_data(e_out_data)
    );

    status_monitor d_status (.clk(clk_proc), .toggle(d_rx_toggle), .word(d_rx_word));
    status_monitor e_status (.clk(clk_proc), .toggle(e_rx_toggle), .word(e_rx_word));

    // event k is d_len[k] bytes with RX_DV high from d_bytes[k * 80], RX_ER on byte
    // d_er[k] (or never for -1), then a gap of d_gap[k] bytes, and the same for e
    reg [7:0]  d_bytes  [0:EVENTS * 80 - 1];
    integer    d_len    [0:EVENTS - 1];
    integer    d_er     [0:EVENTS - 1];
    integer    d_gap    [0:EVENTS - 1];
    reg [19:0] d_expect [0:EVENTS - 1];
    reg [7:0]  e_bytes  [0:EVENTS * 80 - 1];
    integer    e_len    [0:EVENTS - 1];
    integer    e_er     [0:EVENTS - 1];
    integer    e_gap    [0:EVENTS - 1];
    reg [19:0] e_expect [0:EVENTS - 1];
    integer    d_events;
    integer    e_events;

    // status of a frame of body bytes scratch[0 .. length - 1]: runt, oversize,
    // RX_ER and an FCS error from the residue
    function [19:0] body_status;
        input integer length;
        input integer er;
        reg fcs_bad;
        begin
            fcs_bad = crc32_scratch(length) != 32'h2144DF1C;
            body_status = {2'b00, length > 2026, length < 64, er != 0, fcs_bad, length[13:0]};
        end
    endfunction

    // a PHY event: preamble bytes, then the SFD (or sfd) and length body bytes with a
    // good or bad FCS; with sfd other than 8'hD5 the body is still sent
    task d_add;
        input integer preamble;
        input [7:0] sfd;
        input integer length;
        input integer good;
        input integer er_body;
        integer k;
        integer base;
        reg [31:0] fcs;
        begin
            base = d_events * 80;
            for (k = 0; k < preamble; k = k + 1)
                d_bytes[base + k] = 8'h55;
            d_bytes[base + preamble] = sfd;
            for (k = 0; k < length; k = k + 1)
                scratch[k] = $random(seed);
            if (length >= 4 && good) begin
                fcs = crc32_scratch(length - 4);
                for (k = 0; k < 4; k = k + 1)
                    scratch[length - 4 + k] = fcs[8 * k +: 8];
            end
            for (k = 0; k < length; k = k + 1)
                d_bytes[base + preamble + 1 + k] = scratch[k];
            d_len[d_events] = preamble + 1 + length;
            d_er[d_events]  = er_body >= 0 ? preamble + 1 + er_body : -1;
            d_gap[d_events] = 8;
            if (sfd != 8'hD5 || length == 0)
                d_expect[d_events] = {6'b100000, 14'd0};
            else if (length == 1)
                d_expect[d_events] = {4'b0001, er_body >= 0, 1'b1, 14'd1};
            else
                d_expect[d_events] = body_status(length, er_body >= 0);
            d_events = d_events + 1;
        end
    endtask

    // a PHY event without an SFD: count bytes of value
    task d_add_noise;
        input integer count;
        input [7:0] value;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                d_bytes[d_events * 80 + k] = value;
            d_len[d_events]    = count;
            d_er[d_events]     = -1;
            d_gap[d_events]    = 8;
            d_expect[d_events] = {6'b100000, 14'd0};
            d_events = d_events + 1;
        end
    endtask

    // a chip event: tag bytes of the 8-byte tag, then length body bytes
    task e_add;
        input integer tag;
        input integer length;
        input integer good;
        input integer er_at;
        integer k;
        integer base;
        reg [31:0] fcs;
        begin
            base = e_events * 80;
            for (k = 0; k < tag; k = k + 1)
                e_bytes[base + k] = (k == 0) ? 8'hA1 : $random(seed);
            for (k = 0; k < length; k = k + 1)
                scratch[k] = $random(seed);
            if (length >= 4 && good) begin
                fcs = crc32_scratch(length - 4);
                for (k = 0; k < 4; k = k + 1)
                    scratch[length - 4 + k] = fcs[8 * k +: 8];
            end
            for (k = 0; k < length; k = k + 1)
                e_bytes[base + tag + k] = scratch[k];
            e_len[e_events] = tag + length;
            e_er[e_events]  = er_at;
            e_gap[e_events] = 8;
            if (tag < 8 || length == 0)
                e_expect[e_events] = {6'b100000, 14'd0};
            else
                e_expect[e_events] = body_status(length, er_at >= 0);
            e_events = e_events + 1;
        end
    endtask

    task build_runts;
        integer k;
        begin
            d_events = 0;
            e_events = 0;

            // each kind once
            d_add(0, 8'hD5, 1, 0, -1);
            d_add(7, 8'hD5, 63, 1, -1);
            d_add_noise(1, 8'h55);
            d_add_noise(1, 8'h12);
            d_add(0, 8'hD5, 0, 0, -1);
            d_add(1, 8'hD5, 10, 0, 5);
            d_add(7, 8'hD5, 64, 1, -1);
            d_add(3, 8'h5D, 20, 1, -1);
            d_add(0, 8'hD5, 2, 0, -1);
            d_add(2, 8'hD5, 3, 0, 0);
            d_add(0, 8'hD5, 4, 1, -1);
            d_add(1, 8'hD5, 1, 0, 0);

            // the shortest runt, then the shortest event, back to back
            for (k = 0; k < 40; k = k + 1)
                d_add(0, 8'hD5, 1, 0, -1);
            for (k = 0; k < 40; k = k + 1)
                d_add_noise(1, (k % 2) ? 8'h55 : 8'h3C);
            for (k = 0; k < 30; k = k + 1)
                if (k % 3 == 2)
                    d_add_noise(1, 8'h55);
                else
                    d_add(k % 2, 8'hD5, 1 + k % 5, k % 4 == 0, -1);

            // A burst closer than the guarantee, which the status queue absorbs. Its
            // reports differ and leave exactly 9 cycles apart, so the hold check of
            // the status monitor sees the shortest spacing.
            for (k = 0; k < 4; k = k + 1) begin
                if (k % 2)
                    d_add(0, 8'hD5, 2, 0, -1);
                else
                    d_add_noise(1, 8'h55);
                d_gap[d_events - 1] = 2;
            end
            d_gap[d_events - 1] = 8;
            d_add(0, 8'hD5, 1, 0, -1);

            e_add(1, 0, 0, -1);
            e_add(5, 0, 0, 3);
            e_add(8, 0, 0, -1);
            e_add(8, 1, 0, -1);
            e_add(8, 63, 1, -1);
            e_add(8, 64, 1, -1);
            e_add(8, 10, 0, 12);
            e_add(8, 2, 0, -1);
            for (k = 0; k < 40; k = k + 1)
                e_add(1 + k % 2, 0, 0, -1);
            for (k = 0; k < 40; k = k + 1)
                e_add(8, 1, 0, -1);
            for (k = 0; k < 30; k = k + 1)
                if (k % 2)
                    e_add(1 + k % 8, 0, 0, -1);
                else
                    e_add(8, 1 + k % 7, k % 4 == 0, -1);

            for (k = 0; k < 4; k = k + 1) begin
                e_add((k % 2) ? 8 : 1, k % 2, 0, -1);
                e_gap[e_events - 1] = 4;
            end
            e_gap[e_events - 1] = 8;
            e_add(8, 1, 0, -1);
        end
    endtask

    // The pins change on the source clock edge with blocking assignments. They are
    // sampled only after the receive clock buffer's delay, so no sampling edge can
    // see them change.
    task d_send;
        input integer k;
        integer n;
        reg [7:0] value;
        begin
            for (n = 0; n < d_len[k]; n = n + 1) begin
                value = d_bytes[k * 80 + n];
                @(posedge phy_source_clk);
                d_rxd    = value[3:0];
                d_rx_ctl = 1'b1;
                @(negedge phy_source_clk);
                d_rxd    = value[7:4];
                d_rx_ctl = n != d_er[k];
            end
            repeat (d_gap[k]) begin
                @(posedge phy_source_clk);
                d_rxd    = 4'h0;
                d_rx_ctl = 1'b0;
                @(negedge phy_source_clk);
                d_rx_ctl = 1'b0;
            end
        end
    endtask

    task e_send;
        input integer k;
        integer n;
        reg [7:0] value;
        begin
            for (n = 0; n < e_len[k]; n = n + 1) begin
                value = e_bytes[k * 80 + n];
                @(posedge chip_source_clk);
                e_rxd    = value[3:0];
                e_rx_ctl = 1'b1;
                @(negedge chip_source_clk);
                e_rxd    = value[7:4];
                e_rx_ctl = n != e_er[k];
            end
            repeat (e_gap[k]) begin
                @(posedge chip_source_clk);
                e_rxd    = 4'h0;
                e_rx_ctl = 1'b0;
                @(negedge chip_source_clk);
                e_rx_ctl = 1'b0;
            end
        end
    endtask

    // no report may find the status queue full, and the deepest queue is reported
    integer d_deepest;
    integer e_deepest;
    integer queue_errors;

    initial begin
        d_deepest = 0;
        e_deepest = 0;
        queue_errors = 0;
    end

    always @(posedge d_rx_clk) begin
        if (d_rx.mac.done && d_rx.mac.queue_full) begin
            queue_errors = queue_errors + 1;
            $display("phy runts: status queue full at %0t", $time);
        end
        if (((d_rx.mac.queue_in - d_rx.mac.queue_out) & 7) > d_deepest)
            d_deepest = (d_rx.mac.queue_in - d_rx.mac.queue_out) & 7;
    end

    always @(posedge e_rx_clk) begin
        if (e_rx.mac.done && e_rx.mac.queue_full) begin
            queue_errors = queue_errors + 1;
            $display("chip runts: status queue full at %0t", $time);
        end
        if (((e_rx.mac.queue_in - e_rx.mac.queue_out) & 7) > e_deepest)
            e_deepest = (e_rx.mac.queue_in - e_rx.mac.queue_out) & 7;
    end

    task check_runts;
        integer k;
        begin
            if (d_status.count != d_events) begin
                errors = errors + 1;
                $display("phy runts: %0d status words for %0d events", d_status.count, d_events);
            end
            for (k = 0; k < d_events && k < d_status.count; k = k + 1)
                if (d_status.words[k] !== d_expect[k]) begin
                    errors = errors + 1;
                    $display("phy runts: event %0d status %h, expected %h", k, d_status.words[k], d_expect[k]);
                end
            if (e_status.count != e_events) begin
                errors = errors + 1;
                $display("chip runts: %0d status words for %0d events", e_status.count, e_events);
            end
            for (k = 0; k < e_events && k < e_status.count; k = k + 1)
                if (e_status.words[k] !== e_expect[k]) begin
                    errors = errors + 1;
                    $display("chip runts: event %0d status %h, expected %h", k, e_status.words[k], e_expect[k]);
                end
        end
    endtask

    // The transmit MAC clears consume and send_ok with flush alone, which is
    // correct only while tx_port asserts flush with every rst of its mac_tx.
    integer flush_errors;

    initial flush_errors = 0;

    always @(posedge clk_tx)
        if ((a_tx.mac.rst && !a_tx.mac.flush) || (b_tx.mac.rst && !b_tx.mac.flush)
            || (c_tx.mac.rst && !c_tx.mac.flush)) begin
            flush_errors = flush_errors + 1;
            $display("transmit rst without flush at %0t", $time);
        end

    // ------------------------------------------------------------------

    integer i;
    reg     go;
    reg     chip_done;
    reg     phy_done;
    reg     direct_done;
    reg     runts_done;

    initial begin
        seed = SEED;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        // +plant_fifo_early lets the chip link's crossing FIFO see the write pointer
        // without its synchronizer, so a word can be read as it is written
        if ($test$plusargs("plant_fifo_early"))
            force a_rx.fifo.wr_gray_sync = a_rx.fifo.wr_gray;
        // +plant_flush_low holds the PHY transmit port's flush low through its resets
        if ($test$plusargs("plant_flush_low"))
            force a_tx.flush = 1'b0;
        errors = 0;
        go = 0;
        chip_done = 0;
        phy_done = 0;
        direct_done = 0;
        runts_done = 0;
        rst_proc = 1;
        rst_tx = 1;
        rst_rx_chip = 1;
        rst_rx_phy = 1;
        por = 1;
        port_down = 0;
        chip_rxd = 0;
        chip_rx_ctl = 0;
        phy_rxd = 0;
        phy_rx_ctl = 0;
        d_rxd = 0;
        d_rx_ctl = 0;
        e_rxd = 0;
        e_rx_ctl = 0;
        build_egress;
        build_ingress;
        build_runts;
        b_cut = FRAMES / 2;
        while (b_framing[b_cut] != 0 || b_len[b_cut] < 200)
            b_cut = b_cut + 1;
        #100;
        por = 0;
        #50;
        rst_rx_chip = 0;
        rst_rx_phy = 0;
        #30;
        rst_tx = 0;
        #40;
        rst_proc = 0;
        #200;

        go = 1;
        wait (chip_done && phy_done && direct_done && runts_done);
        #30000;
        report;
    end


    initial begin
        wait (go);
        for (i = 0; i < FRAMES; i = i + 1)
            send_chip_frame(i);
        chip_done = 1;
    end

    integer j;

    initial begin
        wait (go);
        for (j = 0; j < FRAMES; j = j + 1) begin
            if (j == b_cut) begin
                // receive clock loss in mid-frame
                fork
                    send_phy_frame(j);
                    begin
                        #(8.0 * (b_pre[j] + 120));
                        port_down = 1;
                        #600;
                        port_down = 0;
                    end
                join
                #400;
            end else begin
                send_phy_frame(j);
            end
        end
        phy_done = 1;
    end

    reg distance_go = 1'b0;

    initial begin
        wait (go);
        run_chip_direct;
        distance_go = 1;
    end

    // a block of its own, because Verilator lost a fork when it split the one above

    initial begin
        wait (distance_go);
        run_chip_distance;
        direct_done = 1;
    end

    integer d_next;
    integer e_next;

    initial begin
        wait (go);
        fork
            for (d_next = 0; d_next < d_events; d_next = d_next + 1)
                d_send(d_next);
            for (e_next = 0; e_next < e_events; e_next = e_next + 1)
                e_send(e_next);
        join
        #1000;
        runts_done = 1;
    end

    task report;
        integer expected_a;
        integer expected_b;
        integer carrier_a;
        integer k;
        begin
            expected_a = 0;
            expected_b = 0;
            for (k = 0; k < FRAMES; k = k + 1) begin
                if (a_wire[k] > 8)
                    expected_a = expected_a + 1;
                if (b_framing[k] == 0)
                    expected_b = expected_b + 1;
            end
            if (a_checked != expected_a || a_sink.frames != expected_a) begin
                errors = errors + 1;
                $display("egress: %0d frames at the pins, expected %0d", a_checked, expected_a);
            end
            if (b_checked != expected_b) begin
                errors = errors + 1;
                $display("ingress: %0d frames at the pins, expected %0d", b_checked, expected_b);
            end
            if (a_gap.short_gaps == 0 || a_gap.long_gaps == 0) begin
                errors = errors + 1;
                $display("egress: gaps of 11 (%0d) and 12 (%0d) not both seen", a_gap.short_gaps, a_gap.long_gaps);
            end
            if (a_underruns == 0) begin
                errors = errors + 1;
                $display("egress: no underrun exercised");
            end
            carrier_a = 0;
            for (k = 0; k < FRAMES; k = k + 1)
                if (a_wire[k] > 0)
                    carrier_a = carrier_a + 1;
            if (a_status.count != carrier_a) begin
                errors = errors + 1;
                $display("egress: %0d receive status words for %0d frames", a_status.count, carrier_a);
            end
            // the frame cut by the receive clock loss gives no status
            if (b_status.count != FRAMES - 1) begin
                errors = errors + 1;
                $display("ingress: %0d receive status words for %0d frames", b_status.count, FRAMES - 1);
            end
            check_runts;
            check_sent(a_tx_status.count, sent_bytes(0), a_sink.frames, a_pin_bytes, "egress");
            check_sent(b_tx_status.count, sent_bytes(1), b_sink.frames, b_pin_bytes, "ingress");
            check_sent(c_tx_status.count, sent_bytes(2), c_sink.frames, c_pin_bytes, "direct");
            errors = errors + a_gap.errors + b_gap.errors + a_sink.errors + b_sink.errors + c_sink.errors + lat_errors
                     + a_status.errors + b_status.errors + d_status.errors + e_status.errors + queue_errors
                     + a_tx_status.errors + b_tx_status.errors + c_tx_status.errors + flush_errors;
            $display("egress: %0d frames, %0d stamped, %0d stomped, %0d underruns, gaps 11/12: %0d/%0d, min gap at pins %0d",
                     a_checked, a_stamps, a_stomped, a_underruns, a_gap.short_gaps, a_gap.long_gaps, a_sink.min_gap);
            $display("ingress: %0d frames, %0d valid tags, gaps 11/12: %0d/%0d, frame number latency checked %0d times",
                     b_checked, b_valid_tags, b_gap.short_gaps, b_gap.long_gaps, lat_checked);
            $display("chip direct: %0d frames, %0d drops", c_sink.frames, c_drops);
            $display("runts: %0d phy and %0d chip events, status queue at most %0d and %0d deep",
                     d_events, e_events, d_deepest, e_deepest);
            if (errors == 0 && chip_done && phy_done && direct_done && runts_done) begin
                $display("PASS");
                $finish;
            end else begin
                $display("FAIL: %0d errors", errors);
                $fatal(1);
            end
        end
    endtask

    // A seed stops at its first error. A passing seed ends by 0.4 ms, so the
    // watchdog is set at twice that.
    integer error_sum;

    always @(posedge clk_tx) begin
        error_sum = errors + a_gap.errors + b_gap.errors + a_sink.errors + b_sink.errors
                    + c_sink.errors + lat_errors + a_status.errors + b_status.errors + d_status.errors
                    + e_status.errors + queue_errors + a_tx_status.errors + b_tx_status.errors + c_tx_status.errors
                    + flush_errors;
        if (error_sum != 0) begin
            #200;
            $display("FAIL: stopped at the first error, %0t", $time);
            $fatal(1);
        end
    end

    // A seed with no frame at any output for 50 us has stalled. The longest quiet
    // time of a passing seed is a 16 us feeder stall.
    integer progress_mark;
    real    progress_time;

    initial begin
        progress_mark = 0;
        progress_time = 0.0;
    end

    always @(posedge clk_tx)
        if (a_sink.frames + b_sink.frames + c_sink.frames != progress_mark) begin
            progress_mark = a_sink.frames + b_sink.frames + c_sink.frames;
            progress_time = $realtime;
        end else if (go && !(chip_done && phy_done && direct_done && runts_done)
                     && $realtime - progress_time > 50000.0) begin
            $display("FAIL: no frame at any output for 50 us, %0t", $time);
            $fatal(1);
        end

    initial begin
        #800000;
        $display("FAIL: timeout");
        $fatal(1);
    end

endmodule

`default_nettype wire
