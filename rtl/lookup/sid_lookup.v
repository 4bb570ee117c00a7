`default_nettype none

module sid_lookup (
    input  wire         clk,
    input  wire         rst,

    input  wire [5:0]   lk_req,
    input  wire [767:0] lk_sid,
    output wire [5:0]   lk_rsp,
    output wire         lk_hit,
    output wire         lk_ecc,
    output wire [11:0]  lk_entry,
    output wire [28:0]  lk_profile,

    input  wire         rb_req,
    input  wire         rb_we,
    input  wire [23:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata,

    input  wire [1:0]   ecc_inject,
    output wire         ecc_single,
    output wire         ecc_double,
    output wire [23:0]  ecc_addr
);

endmodule

`default_nettype wire
