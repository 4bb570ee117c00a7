`default_nettype none

module rx_port #(
    parameter integer CHIP_LINK = 0
) (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rx_por,
    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,
    output wire [3:0]  frame_no,
    output wire        stat_toggle,
    output wire [31:0] stat_word,

    input  wire        clk,
    input  wire        rst,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [35:0] out_data
);

endmodule

`default_nettype wire
