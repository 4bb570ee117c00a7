`timescale 1ns / 1ps
`default_nettype none

// collects frames from rgmii pins, byte k with the tx cycle of its low nibble
module rgmii_sink (
    input  wire        txc,
    input  wire [3:0]  txd,
    input  wire        tx_ctl,
    input  wire [31:0] cycle
);

    reg [7:0]  data [0:16383];
    reg [31:0] data_cycle [0:16383];
    reg [7:0]  frame [0:16383];
    reg [31:0] frame_first_cycle;
    integer    length;
    integer    frame_length;
    integer    frames;
    integer    idle;
    integer    frame_gap;
    integer    min_gap;
    integer    errors;
    integer    i;
    reg [3:0]  low;
    reg        enable;
    reg [31:0] low_cycle;

    event frame_done;

    initial begin
        length  = 0;
        frames  = 0;
        idle    = 0;
        min_gap = 1000;
        errors  = 0;
        enable  = 1'b0;
        frame_length = 0;
    end

    always @(posedge txc) begin
        low       = txd;
        low_cycle = cycle;
        if (tx_ctl && !enable && frames > 0 && idle < min_gap)
            min_gap = idle;
        if (tx_ctl && !enable)
            frame_gap = idle;
        if (!tx_ctl && enable) begin
            for (i = 0; i < length; i = i + 1)
                frame[i] = data[i];
            frame_length = length;
            frame_first_cycle = (length > 8) ? data_cycle[8] : 32'hFFFFFFFF;
            frames = frames + 1;
            length = 0;
            idle   = 0;
            -> frame_done;
        end
        if (!tx_ctl)
            idle = idle + 1;
        enable = tx_ctl;
    end

    always @(negedge txc)
        if (enable) begin
            if (tx_ctl !== 1'b1)
                errors = errors + 1;
            data[length] = {txd, low};
            data_cycle[length] = low_cycle;
            length = length + 1;
        end

endmodule

`default_nettype wire
