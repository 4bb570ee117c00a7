`default_nettype none

module rgmii_tx_io #(
    parameter integer TXC_DELAY = 0
) (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] tx_data,
    input  wire       tx_en,
    input  wire       tx_er,
    output wire       txc_pin,
    output wire [3:0] txd_pin,
    output wire       tx_ctl_pin
);

endmodule

`default_nettype wire
