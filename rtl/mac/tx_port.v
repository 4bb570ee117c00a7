`default_nettype none

module tx_port #(
    parameter integer CHIP_LINK = 0,
    parameter integer SIZE_LOG2 = 14
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [35:0] in_data,
    output wire        drop,

    input  wire        tx_clk,
    input  wire        tx_rst,
    input  wire [47:0] tod_sec,
    input  wire [29:0] tod_ns,
    input  wire        tod_synced,
    input  wire        tod_holdover,
    input  wire        arr_valid,
    input  wire [3:0]  arr_frame,
    input  wire [7:0]  arr_sec,
    input  wire [29:0] arr_ns,
    input  wire [1:0]  arr_flags,
    output wire        arr_pop,
    input  wire        cfg_stamp_en,
    output wire [7:0]  tx_data,
    output wire        tx_en,
    output wire        tx_er,
    output wire        stat_toggle,
    output wire [31:0] stat_word
);

endmodule

`default_nettype wire
