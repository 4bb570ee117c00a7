`default_nettype none

module reset_ctrl (
    input  wire        rst_n_pin,
    input  wire        pll_lock,
    input  wire        clk_proc,
    input  wire        clk_tx,
    input  wire [11:0] rx_clk,

    input  wire        soft_rst_proc,
    input  wire        soft_rst_tx,
    input  wire        soft_rst_time,
    input  wire [11:0] soft_rst_rx,

    output wire        rst_proc,
    output wire        rst_tx,
    output wire        rst_time,
    output wire [11:0] rst_rx,
    output wire [11:0] por_rx,
    output wire [11:0] port_down,
    output wire [11:0] link_up,
    output wire        irq_link_lost,
    output wire        irq_link_back
);

endmodule

`default_nettype wire
