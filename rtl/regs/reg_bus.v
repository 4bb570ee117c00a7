`default_nettype none

module reg_bus (
    input  wire        clk,
    input  wire        rst,

    input  wire        rb_req,
    input  wire        rb_we,
    input  wire [23:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata,

    output wire        time_req,
    input  wire        time_ack,
    input  wire [31:0] time_rdata,
    output wire        count_req,
    input  wire        count_ack,
    input  wire [31:0] count_rdata,
    output wire        table_req,
    input  wire        table_ack,
    input  wire [31:0] table_rdata,

    output wire [5:0]  cfg_egress_en,
    output wire        cfg_ingress_en,
    output wire [15:0] cfg_node_id,
    output wire [7:0]  cfg_tlv_type,
    output wire [15:0] cfg_domain,
    output wire        cfg_clear_counters,
    output wire [1:0]  cfg_ecc_inject,

    output wire        soft_rst_proc,
    output wire        soft_rst_tx,
    output wire        soft_rst_time,
    output wire [11:0] soft_rst_rx,

    input  wire        ecc_single,
    input  wire        ecc_double,
    input  wire [23:0] ecc_addr,
    input  wire [11:0] link_up,
    input  wire [5:0]  irq_src,
    output wire        irq
);

endmodule

`default_nettype wire
