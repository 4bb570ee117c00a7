`timescale 1ns / 1ps
`default_nettype none

// A soft receive reset cuts frame B of a PHY link at each byte of its start and
// head, with frame A 12 bytes before it and frame C after the reset. On the chip
// link A and C must leave whole, and B must be absent or leave with every word of
// its bytes that the ingress lane passed, then a stomped FCS of four bytes.
module tb_lane_cut;

    integer errors;

    reg clk_proc;
    reg clk_tx;
    reg source_clk;

    initial begin
        clk_proc = 0;
        #3.1;
        forever #8.0008 clk_proc = !clk_proc;
    end

    initial begin
        clk_tx = 0;
        forever #4.0 clk_tx = !clk_tx;
    end

    initial begin
        source_clk = 0;
        #1.3;
        forever #3.9996 source_clk = !source_clk;
    end

    reg         rst_n;
    reg  [11:0] soft_rst_rx;
    wire [11:0] rx_clk;
    wire [11:0] rst_rx;
    wire [11:0] por_rx;
    wire [11:0] port_down;
    wire [11:0] port_down_lane;
    wire        rst_proc;
    wire        rst_tx;

    // link 1 has the port, the other clocks only keep their monitors quiet
    assign rx_clk[0]    = source_clk;
    assign rx_clk[11:2] = {10{source_clk}};

    reset_ctrl u_reset (
        .rst_n_pin      (rst_n),
        .pll_lock       (1'b1),
        .clk_proc       (clk_proc),
        .clk_tx         (clk_tx),
        .rx_clk         (rx_clk),
        .soft_rst_proc  (1'b0),
        .soft_rst_tx    (1'b0),
        .soft_rst_time  (1'b0),
        .soft_rst_rx    (soft_rst_rx),
        .rst_proc       (rst_proc),
        .rst_tx         (rst_tx),
        .rst_time       (),
        .rst_rx         (rst_rx),
        .por_rx         (por_rx),
        .port_down      (port_down),
        .port_down_lane (port_down_lane),
        .link_up        (),
        .irq_link_lost  (),
        .irq_link_back  ()
    );

    // read-side reset as the top level makes it
    reg rx_read_rst;

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc)
            rx_read_rst <= 1'b1;
        else
            rx_read_rst <= port_down[1];

    reg  [3:0]  rxd;
    reg         rx_ctl;
    wire [7:0]  rx_data;
    wire        rx_dv;
    wire        rx_er;

    rgmii_rx_io u_io (
        .rxc_pin    (source_clk),
        .rxd_pin    (rxd),
        .rx_ctl_pin (rx_ctl),
        .rx_clk     (rx_clk[1]),
        .rx_data    (rx_data),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er)
    );

    wire        rx_valid;
    wire        rx_ready;
    wire [35:0] rx_word;

    rx_port #(.CHIP_LINK(0)) u_rx (
        .rx_clk       (rx_clk[1]),
        .rx_rst       (rst_rx[1]),
        .rx_por       (por_rx[1]),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .frame_no     (),
        .frame_toggle (),
        .stat_toggle  (),
        .stat_word    (),
        .clk          (clk_proc),
        .rst          (rx_read_rst),
        .out_valid    (rx_valid),
        .out_ready    (rx_ready),
        .out_data     (rx_word)
    );

    wire        lane_valid;
    wire        lane_ready;
    wire [35:0] lane_word;

    ingress_lane u_lane (
        .clk       (clk_proc),
        .rst       (rst_proc),
        .port_down (port_down_lane[1]),
        .in_valid  (rx_valid),
        .in_ready  (rx_ready),
        .in_data   (rx_word),
        .out_valid (lane_valid),
        .out_ready (lane_ready),
        .out_data  (lane_word)
    );

    wire [7:0] tx_data;
    wire       tx_en;

    tx_port #(.CHIP_LINK(1), .SIZE_LOG2(12)) u_tx (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .in_valid     (lane_valid),
        .in_ready     (lane_ready),
        .in_data      (lane_word),
        .drop         (),
        .tx_clk       (clk_tx),
        .tx_rst       (rst_tx),
        .tod_sec      (48'h0),
        .tod_ns       (30'h0),
        .tod_synced   (1'b0),
        .tod_settled  (1'b0),
        .tod_holdover (1'b0),
        .arr_valid    (1'b0),
        .arr_frame    (12'd0),
        .arr_sec      (8'd0),
        .arr_ns       (30'd0),
        .arr_flags    (2'd0),
        .arr_pop      (),
        .cfg_stamp_en (1'b1),
        .tx_data      (tx_data),
        .tx_en        (tx_en),
        .tx_er        (),
        .stat_toggle  (),
        .stat_word    (),
        .delay_word   ()
    );

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            crc_step = crc;
            for (b = 0; b < 8; b = b + 1)
                crc_step = {1'b0, crc_step[31:1]} ^ ((crc_step[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // frames A, B and C with a good FCS, at 0, 512 and 1024
    reg [7:0] body [0:1535];
    integer   length [0:2];

    task build;
        input integer index;
        input integer bytes;
        integer k;
        reg [31:0] crc;
        begin
            length[index] = bytes;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < bytes - 4; k = k + 1) begin
                body[512 * index + k] = (k * 29 + 61 * index + 7) & 8'hFF;
                crc = crc_step(crc, body[512 * index + k]);
            end
            crc = ~crc;
            for (k = 0; k < 4; k = k + 1)
                body[512 * index + bytes - 4 + k] = crc[8 * k +: 8];
        end
    endtask

    // frames seen on the chip link, the tag included
    reg [7:0] seen [0:4095];
    integer   seen_start [0:7];
    integer   seen_length [0:7];
    integer   seen_count;
    integer   seen_bytes;
    reg       tx_en_q;

    always @(posedge clk_tx) begin
        tx_en_q <= tx_en;
        if (tx_en) begin
            if (!tx_en_q && seen_count < 8)
                seen_start[seen_count] = seen_bytes;
            seen[seen_bytes % 4096] = tx_data;
            seen_bytes = seen_bytes + 1;
        end else if (tx_en_q) begin
            if (seen_count < 8)
                seen_length[seen_count] = seen_bytes - seen_start[seen_count];
            seen_count = seen_count + 1;
        end
    end

    // receive reset requested while byte reset_at of B is sent, counted from its
    // first preamble byte, and the byte at which rst_rx came
    integer reset_at;
    integer reset_byte;
    integer sending;
    integer sent_byte;

    always @(posedge rst_rx[1])
        reset_byte = (sending == 1) ? sent_byte : -1;

    task send;
        input integer index;
        input integer gap;
        integer k;
        reg [7:0] value;
        begin
            repeat (gap) @(posedge source_clk);
            for (k = 0; k < 8 + length[index]; k = k + 1) begin
                value = (k < 7) ? 8'h55 : (k == 7) ? 8'hD5 : body[512 * index + k - 8];
                @(posedge source_clk);
                sending   = index;
                sent_byte = k;
                if (index == 1 && k == reset_at)
                    soft_rst_rx[1] <= 1'b1;
                rxd    <= value[3:0];
                rx_ctl <= 1'b1;
                @(negedge source_clk);
                rxd    <= value[7:4];
            end
            @(posedge source_clk);
            sending = -1;
            rxd    <= 4'h0;
            rx_ctl <= 1'b0;
        end
    endtask

    always @(posedge clk_proc)
        if (soft_rst_rx[1])
            soft_rst_rx[1] <= 1'b0;

    // a frame seen against frame index, whole
    task check_whole;
        input integer frame;
        input integer index;
        input [7:0]   name;
        integer k;
        begin
            if (seen_length[frame] != 8 + length[index] || seen[seen_start[frame] % 4096] !== 8'hB1) begin
                errors = errors + 1;
                $display("cut at byte %0d: frame %c, %0d bytes with the tag, expected %0d", reset_byte, name,
                         seen_length[frame], 8 + length[index]);
            end else begin
                for (k = 0; k < length[index]; k = k + 1)
                    if (seen[(seen_start[frame] + 8 + k) % 4096] !== body[512 * index + k]) begin
                        errors = errors + 1;
                        $display("cut at byte %0d: frame %c byte %0d %h, expected %h", reset_byte, name, k,
                                 seen[(seen_start[frame] + 8 + k) % 4096], body[512 * index + k]);
                        k = length[index];
                    end
            end
        end
    endtask

    integer cut_frames;
    integer absent_frames;
    integer least_bytes;
    integer most_bytes;
    integer first_cut;
    integer last_absent;

    task check_cut;
        input integer frame;
        integer n;
        integer k;
        reg [31:0] crc;
        reg [31:0] stomp;
        begin
            n = seen_length[frame] - 8;
            crc = 32'hFFFFFFFF;
            for (k = 0; k < n - 4; k = k + 1)
                crc = crc_step(crc, seen[(seen_start[frame] + 8 + k) % 4096]);
            for (k = 0; k < 4; k = k + 1)
                stomp[8 * k +: 8] = seen[(seen_start[frame] + 8 + n - 4 + k) % 4096];
            if (seen[seen_start[frame] % 4096] !== 8'hB1 || n < 4 || (n != 4 && n % 4 != 2)) begin
                errors = errors + 1;
                $display("cut at byte %0d: frame B cut to %0d bytes after the tag, expected 4, or 2 more than a multiple of 4",
                         reset_byte, n);
            end else begin
                for (k = 0; k < n - 4; k = k + 1)
                    if (seen[(seen_start[frame] + 8 + k) % 4096] !== body[512 + k]) begin
                        errors = errors + 1;
                        $display("cut at byte %0d: frame B byte %0d %h, expected %h", reset_byte, k,
                                 seen[(seen_start[frame] + 8 + k) % 4096], body[512 + k]);
                        k = n;
                    end
                if (stomp !== crc) begin
                    errors = errors + 1;
                    $display("cut at byte %0d: frame B of %0d bytes ends in %h, expected the stomped FCS %h",
                             reset_byte, n, stomp, crc);
                end
            end
            cut_frames = cut_frames + 1;
            if (first_cut < 0)
                first_cut = reset_byte;
            if (n < least_bytes)
                least_bytes = n;
            if (n > most_bytes)
                most_bytes = n;
        end
    endtask

    task run_cut;
        input integer at;
        begin
            reset_at = at;
            reset_byte = -1;
            seen_count = 0;
            send(0, 20);
            send(1, 12);
            wait (!rst_rx[1] && !port_down[1] && !port_down_lane[1]);
            send(2, 40);
            repeat (400) @(posedge clk_tx);

            if (seen_count == 3) begin
                check_whole(0, 0, "A");
                check_cut(1);
                check_whole(2, 2, "C");
            end else if (seen_count == 2) begin
                check_whole(0, 0, "A");
                check_whole(1, 2, "C");
                absent_frames = absent_frames + 1;
                last_absent = reset_byte;
            end else begin
                errors = errors + 1;
                $display("cut at byte %0d: %0d frames seen, expected A, C and perhaps B", reset_byte, seen_count);
            end
        end
    endtask

    integer at;

    initial begin
        errors = 0;
        cut_frames = 0;
        absent_frames = 0;
        least_bytes = 1000;
        most_bytes = -1;
        first_cut = -1;
        last_absent = -1;
        seen_count = 0;
        seen_bytes = 0;
        tx_en_q = 1'b0;
        sending = -1;
        sent_byte = 0;
        rst_n = 1'b0;
        soft_rst_rx = 12'd0;
        rxd = 4'h0;
        rx_ctl = 1'b0;
        build(0, 400);
        build(1, 300);
        build(2, 100);
        #500;
        rst_n = 1'b1;
        #3000;

        for (at = 0; at < 48; at = at + 1)
            run_cut(at);

        $display("%0d resets: B absent %0d times, up to rst_rx at its byte %0d, and cut %0d times from rst_rx at byte %0d, to %0d to %0d bytes after the tag",
                 at, absent_frames, last_absent, cut_frames, first_cut, least_bytes, most_bytes);
        if (errors == 0)
            $display("PASS tb_lane_cut");
        else
            $display("FAIL tb_lane_cut, %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_lane_cut, timeout");
        $finish;
    end

endmodule

`default_nettype wire
