`default_nettype none

module egress_rewriter #(
    parameter integer PORT = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_down,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [35:0]  in_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [35:0]  out_data,

    output wire         lk_req,
    output wire [127:0] lk_sid,
    input  wire         lk_rsp,
    input  wire         lk_hit,
    input  wire         lk_ecc,
    input  wire [11:0]  lk_entry,
    input  wire [28:0]  lk_profile,

    input  wire         cfg_en,
    input  wire [15:0]  cfg_node_id,
    input  wire [7:0]   cfg_tlv_type,
    input  wire [15:0]  cfg_domain,

    output wire         evt,
    output wire [4:0]   evt_code,
    output wire [2:0]   evt_flags,
    output wire         evt_hit,
    output wire [11:0]  evt_entry,
    output wire [13:0]  evt_bytes
);

endmodule

`default_nettype wire
