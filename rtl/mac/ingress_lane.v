`default_nettype none

module ingress_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_down,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [35:0] in_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [35:0] out_data
);

endmodule

`default_nettype wire
