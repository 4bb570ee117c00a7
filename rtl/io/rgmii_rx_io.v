`default_nettype none

module rgmii_rx_io #(
    parameter integer DELAY = 40
) (
    input  wire       rxc_pin,
    input  wire [3:0] rxd_pin,
    input  wire       rx_ctl_pin,
    output wire       rx_clk,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    // the global buffer's insertion delay is what centres the edge-aligned data,
    // and DELAY trims the window on the data side
    DCCA clock_buffer (
        .CLKI(rxc_pin),
        .CE(1'b1),
        .CLKO(rx_clk)
    );

    wire [4:0] pin = {rx_ctl_pin, rxd_pin};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(DELAY)
            ) delay (
                .A(pin[i]),
                .LOADN(1'b1),
                .MOVE(1'b0),
                .DIRECTION(1'b0),
                .Z(delayed[i]),
                .CFLAG()
            );

            IDDRX1F capture (
                .D(delayed[i]),
                .SCLK(rx_clk),
                .RST(1'b0),
                .Q0(rise[i]),
                .Q1(fall[i])
            );
        end
    endgenerate

    always @(posedge rx_clk) begin
        rx_data <= {fall[3:0], rise[3:0]};
        rx_dv   <= rise[4];
        rx_er   <= rise[4] ^ fall[4];
    end

endmodule

`default_nettype wire
