`default_nettype none

module spi_slave (
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    input  wire        clk,
    input  wire        rst,
    output wire        rb_req,
    output wire        rb_we,
    output wire [23:0] rb_addr,
    output wire [31:0] rb_wdata,
    input  wire        rb_ack,
    input  wire [31:0] rb_rdata
);

endmodule

`default_nettype wire
