`default_nettype none

module rgmii_rx_io #(
    parameter integer DELAY = 0
) (
    input  wire       rxc_pin,
    input  wire [3:0] rxd_pin,
    input  wire       rx_ctl_pin,
    output wire       rx_clk,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

endmodule

`default_nettype wire
