`timescale 1ns / 1ps
`default_nettype none

// Delay cells are modelled as a transport delay of 25 ps a step. The D0 half of an
// ODDRX1F leaves on the same rising edge that samples it, the D1 half on the falling
// edge after, and the stamp pipeline count in mac_tx relies on that.

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    reg held;

    initial begin
        held = 1'b0;
        Q = 1'b0;
    end

    always @(posedge SCLK or negedge SCLK or posedge RST)
        if (RST) begin
            held <= 1'b0;
            Q <= 1'b0;
        end else if (SCLK) begin
            held <= D1;
            Q <= D0;
        end else begin
            Q <= held;
        end

endmodule

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    assign CFLAG = 1'b0;

    initial Z = 1'b0;

    always @(A)
        Z <= #(DEL_VALUE * 0.025) A;

endmodule

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);

    initial Z = 1'b0;

    always @(A)
        Z <= #(DEL_VALUE * 0.025) A;

endmodule


// global clock buffer with the insertion delay assumed in the receive timing budget
module DCCA #(
    parameter real INSERTION_NS = 3.0
) (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign #(INSERTION_NS) CLKO = CLKI & CE;

endmodule

`default_nettype wire
