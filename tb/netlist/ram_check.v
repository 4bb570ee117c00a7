`timescale 1ns / 1ps
`default_nettype none

// block RAM users of the design, with the design's parameters
module ram_check (
    input  wire         clk,
    input  wire         rst,
    input  wire         rd_clk,

    input  wire [10:0]  table_addr_a,
    input  wire         table_we_b,
    input  wire [10:0]  table_addr_b,
    input  wire [20:0]  table_wdata_b,
    output wire [20:0]  table_data_a,
    output wire [20:0]  table_data_b,

    input  wire [12:0]  slot_addr_a,
    input  wire         slot_we_b,
    input  wire [12:0]  slot_addr_b,
    input  wire [18:0]  slot_wdata_b,
    output wire [18:0]  slot_data_a,
    output wire [18:0]  slot_data_b,

    input  wire [11:0]  sid_addr_a,
    input  wire         sid_we_b,
    input  wire [11:0]  sid_addr_b,
    input  wire [136:0] sid_wdata_b,
    output wire [136:0] sid_data_a,

    input  wire [11:0]  profile_addr_a,
    input  wire         profile_we_b,
    input  wire [11:0]  profile_addr_b,
    input  wire [35:0]  profile_wdata_b,
    output wire [35:0]  profile_data_a,
    output wire [35:0]  profile_data_b,

    input  wire         count_valid,
    input  wire         count_read,
    input  wire         count_clear,
    input  wire [11:0]  count_addr,
    input  wire [71:0]  count_inc,
    output wire         count_read_valid,
    output wire [71:0]  count_read_value,

    input  wire         egress_valid,
    input  wire         egress_read,
    input  wire         egress_clear,
    input  wire [7:0]   egress_addr,
    input  wire [47:0]  egress_inc,
    output wire         egress_read_valid,
    output wire [47:0]  egress_read_value,

    input  wire         fifo_wr_en,
    input  wire [35:0]  fifo_wr_data,
    output wire         fifo_wr_afull,
    output wire         fifo_wr_busy,
    output wire         fifo_rd_valid,
    input  wire         fifo_rd_ready,
    output wire [35:0]  fifo_rd_data
);

    table_ram #(.DEPTH_BITS(11), .WIDTH(21)) u_table (
        .clk     (clk),
        .addr_a  (table_addr_a),
        .data_a  (table_data_a),
        .we_b    (table_we_b),
        .addr_b  (table_addr_b),
        .wdata_b (table_wdata_b),
        .data_b  (table_data_b)
    );

    // the slot table has one port, whose address and write enable it registers: a
    // write goes to slot_addr_b, a read to slot_addr_a
    reg [18:0] slot_wdata_late;

    always @(posedge clk)
        slot_wdata_late <= slot_wdata_b;

    table_ram_rw #(.DEPTH_BITS(13), .WIDTH(19), .SLICE(2), .GROUP(10)) u_slot (
        .clk       (clk),
        .rst       (rst),
        .addr_next (slot_we_b ? slot_addr_b : slot_addr_a),
        .we_next   (slot_we_b),
        .wdata     (slot_wdata_late),
        .rdata     (slot_data_a)
    );

    assign slot_data_b = 19'd0;

    // the sid table registers both addresses and the write enable, and takes the
    // write word a cycle later
    reg [136:0] sid_wdata_late;

    always @(posedge clk)
        sid_wdata_late <= sid_wdata_b;

    table_ram_split #(.DEPTH_BITS(12), .WIDTH(137), .SLICE(4), .GROUP(28)) u_sid (
        .clk             (clk),
        .rst             (rst),
        .read_addr_next  (sid_addr_a),
        .write_addr_next (sid_addr_b),
        .we_next         (sid_we_b),
        .wdata           (sid_wdata_late),
        .rdata           (sid_data_a)
    );

    table_ram #(.DEPTH_BITS(12), .WIDTH(36), .SLICE(4)) u_profile (
        .clk     (clk),
        .addr_a  (profile_addr_a),
        .data_a  (profile_data_a),
        .we_b    (profile_we_b),
        .addr_b  (profile_addr_b),
        .wdata_b (profile_wdata_b),
        .data_b  (profile_data_b)
    );

    counter_ram #(.ADDR_BITS(12), .WIDTH(72), .SPLIT(40)) u_counters (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (count_valid),
        .op_read    (count_read),
        .op_clear   (count_clear),
        .op_addr    (count_addr),
        .op_coded   (1'b0),
        .op_inc     (count_inc),
        .read_valid (count_read_valid),
        .read_value (count_read_value)
    );

    counter_ram #(.ADDR_BITS(8), .WIDTH(48), .SPLIT(0)) u_egress (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (egress_valid),
        .op_read    (egress_read),
        .op_clear   (egress_clear),
        .op_addr    (egress_addr),
        .op_coded   (1'b0),
        .op_inc     (egress_inc),
        .read_valid (egress_read_valid),
        .read_value (egress_read_value)
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(9)) u_fifo (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_afull (fifo_wr_afull),
        .wr_busy  (fifo_wr_busy),
        .rd_clk   (rd_clk),
        .rd_rst   (rst),
        .rd_valid (fifo_rd_valid),
        .rd_ready (fifo_rd_ready),
        .rd_data  (fifo_rd_data)
    );

endmodule

`default_nettype wire
