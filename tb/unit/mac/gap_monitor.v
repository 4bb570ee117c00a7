`timescale 1ns / 1ps
`default_nettype none

// Checks the inter-frame gap at a tx_port output against the times at which each
// admitted frame reached 11 words (32 bytes) and 15 words (48 bytes) or its end.
module gap_monitor #(
    parameter real MARGIN = 120.0
) (
    input  wire        clk,
    input  wire        in_valid,
    input  wire        in_ready,
    input  wire [35:0] in_data,
    input  wire        drop,
    input  wire        tx_clk,
    input  wire        tx_en,
    input  wire        stat_toggle,
    input  wire [31:0] stat_word
);

    real    level32 [0:4095];
    real    level48 [0:4095];
    integer admitted;
    integer words;
    integer candidate;
    reg     in_frame;
    reg     pending;
    integer sent;
    integer idle;
    real    gap_start;
    integer errors;
    integer short_gaps;
    integer long_gaps;
    integer checked;
    reg     enable;
    reg     last_underrun;
    reg     toggle_seen;
    integer k;

    initial begin
        admitted = 0;
        in_frame = 0;
        pending = 0;
        sent = 0;
        idle = 0;
        errors = 0;
        short_gaps = 0;
        long_gaps = 0;
        checked = 0;
        enable = 0;
        last_underrun = 0;
        toggle_seen = 0;
        for (k = 0; k < 4096; k = k + 1) begin
            level32[k] = 1.0e18;
            level48[k] = 1.0e18;
        end
    end

    // write side, admission is known one cycle after the first word
    always @(posedge clk) begin
        if (pending) begin
            if (drop)
                in_frame = 0;
            pending = 0;
        end
        if (in_valid && in_ready) begin
            if (in_data[32] && !in_data[35] && !in_frame) begin
                in_frame = 1;
                pending = 1;
                candidate = admitted;
                admitted = admitted + 1;
                words = 1;
            end else if (in_frame) begin
                words = words + 1;
                if ((words == 11 || in_data[35]) && level32[candidate] > 1.0e17)
                    level32[candidate] = $realtime;
                if ((words == 15 || in_data[35]) && level48[candidate] > 1.0e17)
                    level48[candidate] = $realtime;
                if (in_data[35])
                    in_frame = 0;
            end
        end
        if (drop && !pending) begin
            admitted = admitted - 1;
            level32[admitted] = 1.0e18;
            level48[admitted] = 1.0e18;
        end
    end

    always @(posedge tx_clk) begin
        if (stat_toggle != toggle_seen) begin
            toggle_seen   = stat_toggle;
            last_underrun = stat_word[14];
        end
        if (tx_en && !enable) begin
            if (sent > 0) begin
                checked = checked + 1;
                if (idle < 11) begin
                    errors = errors + 1;
                    $display("gap: %0d idle cycles before frame %0d at %0t", idle, sent, $time);
                end
                if (!last_underrun && level48[sent] + MARGIN <= gap_start && idle != 11) begin
                    errors = errors + 1;
                    $display("gap: frame %0d had 48 bytes at the gap start, gap %0d at %0t", sent, idle, $time);
                end
                if (level48[sent] > gap_start && level32[sent] + MARGIN <= gap_start && idle != 12) begin
                    errors = errors + 1;
                    $display("gap: frame %0d under 48 bytes at the gap start, gap %0d at %0t", sent, idle, $time);
                end
                if (level48[sent] > gap_start && idle < 12) begin
                    errors = errors + 1;
                    $display("gap: frame %0d not ready, gap %0d at %0t", sent, idle, $time);
                end
                if (idle == 11)
                    short_gaps = short_gaps + 1;
                if (idle == 12)
                    long_gaps = long_gaps + 1;
            end
            sent = sent + 1;
        end
        if (!tx_en && enable) begin
            idle = 0;
            gap_start = $realtime;
        end
        if (!tx_en)
            idle = idle + 1;
        enable = tx_en;
    end

endmodule

`default_nettype wire
