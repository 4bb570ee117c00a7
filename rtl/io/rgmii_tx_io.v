`default_nettype none

module rgmii_tx_io #(
    parameter integer TXC_DELAY = 80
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

    // output register
    reg [7:0] data;
    reg       enable;
    reg       error;

    always @(posedge clk or posedge rst)
        if (rst) begin
            data   <= 8'h00;
            enable <= 1'b0;
            error  <= 1'b0;
        end else begin
            data   <= tx_data;
            enable <= tx_en;
            error  <= tx_er;
        end

    wire [4:0] rise = {enable, data[3:0]};
    wire [4:0] fall = {enable ^ error, data[7:4]};
    wire [4:0] pin;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : lane
            ODDRX1F drive (
                .SCLK(clk),
                .RST(1'b0),
                .D0(rise[i]),
                .D1(fall[i]),
                .Q(pin[i])
            );
        end
    endgenerate

    assign txd_pin    = pin[3:0];
    assign tx_ctl_pin = pin[4];

    // txc is a copy of clk out of the same ddr cell, moved into the data eye by DELAYG
    wire clock_copy;

    ODDRX1F clock_drive (
        .SCLK(clk),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(clock_copy)
    );

    DELAYG #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(TXC_DELAY)
    ) clock_delay (
        .A(clock_copy),
        .Z(txc_pin)
    );

endmodule

`default_nettype wire
