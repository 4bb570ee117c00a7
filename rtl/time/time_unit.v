`default_nettype none

module time_unit (
    input  wire         clk_tx,
    input  wire         rst_time,
    input  wire         clk,
    input  wire         rst,

    input  wire         ref_10m,
    input  wire         pps,
    input  wire         tod_rxd,

    input  wire         rb_req,
    input  wire         rb_we,
    input  wire [23:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata,

    output wire [287:0] tod_sec,
    output wire [179:0] tod_ns,
    output wire [5:0]   tod_synced,
    output wire [5:0]   tod_holdover,

    input  wire [23:0]  frame_no,
    input  wire [5:0]   arr_flush,
    output wire [5:0]   arr_valid,
    output wire [23:0]  arr_frame,
    output wire [47:0]  arr_sec,
    output wire [179:0] arr_ns,
    output wire [11:0]  arr_flags,
    input  wire [5:0]   arr_pop,

    output wire         irq_ref_lost,
    output wire         irq_locked
);

endmodule

`default_nettype wire
