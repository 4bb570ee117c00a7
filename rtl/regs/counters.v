`default_nettype none

module counters (
    input  wire         clk,
    input  wire         rst,

    input  wire [5:0]   eg_evt,
    input  wire [29:0]  eg_evt_code,
    input  wire [17:0]  eg_evt_flags,
    input  wire [5:0]   eg_evt_hit,
    input  wire [71:0]  eg_evt_entry,
    input  wire [83:0]  eg_evt_bytes,
    input  wire [11:0]  fb_drop,

    input  wire [11:0]  rx_stat_toggle,
    input  wire [383:0] rx_stat_word,
    input  wire [11:0]  tx_stat_toggle,
    input  wire [383:0] tx_stat_word,

    input  wire         clear,

    input  wire         rb_req,
    input  wire         rb_we,
    input  wire [23:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata
);

endmodule

`default_nettype wire
