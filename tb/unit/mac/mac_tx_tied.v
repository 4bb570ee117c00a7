`default_nettype none

// mac_tx with flush driven as flush | rst, which tx_port guarantees because
// tx_buffer asserts flush with every transmit reset
module mac_tx_tied #(
    parameter integer CHIP_LINK = 0,
    parameter integer ADDR_BITS = 12
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 flush,
    output wire                 rd_en,
    output wire [ADDR_BITS-1:0] rd_addr,
    input  wire [35:0]          rd_data,
    input  wire                 rd_valid,
    input  wire [ADDR_BITS:0]   wr_level,
    input  wire [ADDR_BITS:0]   wr_frames,
    output wire [ADDR_BITS:0]   rd_release,
    input  wire [47:0]          tod_sec,
    input  wire [29:0]          tod_ns,
    input  wire                 tod_synced,
    input  wire                 tod_settled,
    input  wire                 tod_holdover,
    input  wire                 arr_valid,
    input  wire [11:0]          arr_frame,
    input  wire [7:0]           arr_sec,
    input  wire [29:0]          arr_ns,
    input  wire [1:0]           arr_flags,
    output wire                 arr_pop,
    input  wire                 cfg_stamp_en,
    output wire [7:0]           tx_data,
    output wire                 tx_en,
    output wire                 tx_er,
    output wire                 stat_toggle,
    output wire [31:0]          stat_word,
    output wire [31:0]          delay_word
);

    `MAC_TX_CORE #(
        .CHIP_LINK(CHIP_LINK),
        .ADDR_BITS(ADDR_BITS)
    ) core (
        .clk(clk),
        .rst(rst),
        .flush(flush | rst),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .rd_valid(rd_valid),
        .wr_level(wr_level),
        .wr_frames(wr_frames),
        .rd_release(rd_release),
        .tod_sec(tod_sec),
        .tod_ns(tod_ns),
        .tod_synced(tod_synced),
        .tod_settled(tod_settled),
        .tod_holdover(tod_holdover),
        .arr_valid(arr_valid),
        .arr_frame(arr_frame),
        .arr_sec(arr_sec),
        .arr_ns(arr_ns),
        .arr_flags(arr_flags),
        .arr_pop(arr_pop),
        .cfg_stamp_en(cfg_stamp_en),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .stat_toggle(stat_toggle),
        .stat_word(stat_word),
        .delay_word(delay_word)
    );

endmodule

`default_nettype wire
