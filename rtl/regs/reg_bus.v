`default_nettype none

module reg_bus (
    input  wire        clk,
    input  wire        rst,

    input  wire        rb_req,
    input  wire        rb_commit,
    input  wire        rb_we,
    input  wire [23:0] rb_addr,
    input  wire [31:0] rb_wdata,
    output wire        rb_ack,
    output wire [31:0] rb_rdata,

    output wire        time_req,
    input  wire        time_ack,
    input  wire [31:0] time_rdata,
    output wire        count_req,
    output wire        count_commit,
    input  wire        count_ack,
    input  wire [31:0] count_rdata,
    output wire        table_req,
    output wire        table_commit,
    input  wire        table_ack,
    input  wire [31:0] table_rdata,

    output wire [5:0]  cfg_egress_en,
    output wire        cfg_ingress_en,
    output wire [15:0] cfg_node_id,
    output wire [7:0]  cfg_tlv_type,
    output wire [15:0] cfg_domain,
    output wire        cfg_clear_counters,
    output wire [1:0]  cfg_ecc_inject,
    output wire        cfg_transit,
    output wire [5:0]  cfg_delay_en,

    output wire        soft_rst_proc,
    output wire        soft_rst_tx,
    output wire        soft_rst_time,
    output wire [11:0] soft_rst_rx,

    input  wire        ecc_single,
    input  wire        ecc_double,
    input  wire [2:0]  ecc_words,
    input  wire [23:0] ecc_addr,
    input  wire [11:0] link_up,
    input  wire [5:0]  irq_src,
    output wire        irq
);

    // decode
    wire in_time    = rb_addr[23:8] == 16'h0001;
    wire in_count   = rb_addr[23:16] == 8'h01 || rb_addr[23:20] == 4'h4;
    wire in_table   = rb_addr[23:16] == 8'h04 || rb_addr[23:20] == 4'h1 ||
                      rb_addr[23:20] == 4'h2 || rb_addr[23:20] == 4'h3;
    wire in_global  = !in_time && !in_count && !in_table;
    wire table_word = (rb_addr[23:20] == 4'h1 && rb_addr[19:13] == 7'd0) ||
                      (rb_addr[23:20] == 4'h2 && rb_addr[19:15] == 5'd0) ||
                      (rb_addr[23:20] == 4'h3 && rb_addr[19:14] == 6'd0);

    assign time_req  = rb_req && in_time;
    assign count_req = rb_req && in_count;
    assign table_req = rb_req && in_table;

    // a commit goes to the target of the latest read, the only one whose read
    // effects are still waiting
    reg read_count, read_table;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_count <= 1'b0;
            read_table <= 1'b0;
        end else if (rb_req) begin
            read_count <= in_count && !rb_we;
            read_table <= in_table && !rb_we;
        end

    assign count_commit = rb_commit && read_count;
    assign table_commit = rb_commit && read_table;

    wire global_write = rb_req && rb_we && in_global;
    wire [7:0] offset = rb_addr[7:0];
    wire page_zero    = rb_addr[23:8] == 16'h0000;

    // registers
    reg [31:0] scratch;
    reg [5:0]  egress_en;
    reg        transit;
    reg [5:0]  delay_en;
    reg        ingress_en;
    reg        clear_pulse;
    reg [15:0] node_id;
    reg [7:0]  tlv_type;
    reg [15:0] domain;
    reg [5:0]  irq_status;
    reg [5:0]  irq_enable;
    reg [31:0] ecc_count;
    reg [23:0] ecc_last;
    reg [1:0]  ecc_inject;
    reg        proc_reset_armed;
    reg [3:0]  tx_pulse, time_pulse;
    reg [3:0]  rx_pulse;
    reg [11:0] rx_links;

    wire [5:0] irq_clear = (global_write && page_zero && offset == 8'h20) ? rb_wdata[5:0] : 6'd0;

    // every table word found with an error counts, up to four in a cycle
    wire [32:0] ecc_sum = {1'b0, ecc_count} + {30'd0, ecc_words};

    always @(posedge clk or posedge rst)
        if (rst) begin
            scratch          <= 32'd0;
            egress_en        <= 6'd0;
            transit          <= 1'b0;
            delay_en         <= 6'd0;
            ingress_en       <= 1'b0;
            clear_pulse      <= 1'b0;
            node_id          <= 16'd0;
            tlv_type         <= 8'hFC;
            domain           <= 16'd0;
            irq_status       <= 6'd0;
            irq_enable       <= 6'd0;
            ecc_count        <= 32'd0;
            ecc_last         <= 24'd0;
            ecc_inject       <= 2'd0;
            proc_reset_armed <= 1'b0;
            tx_pulse         <= 4'd0;
            time_pulse       <= 4'd0;
            rx_pulse         <= 4'd0;
            rx_links         <= 12'd0;
        end else begin
            clear_pulse <= 1'b0;

            // an event in the cycle of its clearing write stays set
            irq_status <= (irq_status & ~irq_clear) | irq_src;

            ecc_count <= ecc_sum[32] ? 32'hFFFFFFFF : ecc_sum[31:0];
            if (ecc_single || ecc_double)
                ecc_last <= ecc_addr;

            // the injection is spent by the table word write it applies to
            if (table_req && rb_we && table_word)
                ecc_inject <= 2'd0;

            if (tx_pulse != 4'd0)
                tx_pulse <= tx_pulse - 4'd1;
            if (time_pulse != 4'd0)
                time_pulse <= time_pulse - 4'd1;
            if (rx_pulse != 4'd0)
                rx_pulse <= rx_pulse - 4'd1;
            proc_reset_armed <= 1'b0;

            if (global_write && page_zero)
                case (offset)
                    8'h08: scratch <= rb_wdata;
                    8'h10: begin
                        egress_en   <= rb_wdata[5:0];
                        ingress_en  <= rb_wdata[8];
                        clear_pulse <= rb_wdata[16];
                    end
                    8'h14: node_id <= rb_wdata[15:0];
                    8'h18: begin
                        tlv_type <= rb_wdata[7:0];
                        domain   <= rb_wdata[31:16];
                    end
                    8'h24: irq_enable <= rb_wdata[5:0];
                    8'h38: ecc_inject <= rb_wdata[1:0];
                    8'h48: begin
                        transit  <= rb_wdata[0];
                        delay_en <= rb_wdata[13:8];
                    end
                    8'h44: begin
                        proc_reset_armed <= rb_wdata[0];
                        if (rb_wdata[1])
                            tx_pulse <= 4'd15;
                        if (rb_wdata[2])
                            time_pulse <= 4'd15;
                        if (rb_wdata[27:16] != 12'd0) begin
                            rx_pulse <= 4'd15;
                            rx_links <= rb_wdata[27:16];
                        end
                    end
                    default: ;
                endcase
        end

    // the clk_proc reset pulse starts after the write is acknowledged and is
    // not cleared by rst, because it causes that reset
    reg [4:0] proc_pulse;

    initial proc_pulse = 5'd0;

    always @(posedge clk)
        if (proc_reset_armed)
            proc_pulse <= 5'd16;
        else if (proc_pulse != 5'd0)
            proc_pulse <= proc_pulse - 5'd1;

    // global read
    reg        global_ack;
    reg [31:0] global_rdata;

    always @(posedge clk or posedge rst)
        if (rst) begin
            global_ack   <= 1'b0;
            global_rdata <= 32'd0;
        end else begin
            global_ack   <= rb_req && in_global;
            global_rdata <= 32'd0;
            if (rb_req && !rb_we && page_zero)
                case (offset)
                    8'h00: global_rdata <= 32'h4F494F41;
                    8'h04: global_rdata <= 32'h00020002;
                    8'h08: global_rdata <= scratch;
                    8'h10: global_rdata <= {23'd0, ingress_en, 2'd0, egress_en};
                    8'h14: global_rdata <= {16'd0, node_id};
                    8'h18: global_rdata <= {domain, 8'd0, tlv_type};
                    8'h20: global_rdata <= {26'd0, irq_status};
                    8'h24: global_rdata <= {26'd0, irq_enable};
                    8'h30: global_rdata <= ecc_count;
                    8'h34: global_rdata <= {8'd0, ecc_last};
                    8'h38: global_rdata <= {30'd0, ecc_inject};
                    8'h40: global_rdata <= {20'd0, link_up};
                    8'h48: global_rdata <= {18'd0, delay_en, 7'd0, transit};
                    default: ;
                endcase
        end

    // one target answers at a time, so the acknowledges are merged
    assign rb_ack   = global_ack || time_ack || count_ack || table_ack;
    assign rb_rdata = global_ack ? global_rdata :
                      time_ack   ? time_rdata :
                      count_ack  ? count_rdata :
                      table_ack  ? table_rdata : 32'd0;

    // interrupt
    reg irq_level;

    always @(posedge clk or posedge rst)
        if (rst)
            irq_level <= 1'b0;
        else
            irq_level <= (irq_status & irq_enable) != 6'd0;

    assign irq                = irq_level;
    assign cfg_egress_en      = egress_en;
    assign cfg_ingress_en     = ingress_en;
    assign cfg_node_id        = node_id;
    assign cfg_tlv_type       = tlv_type;
    assign cfg_domain         = domain;
    assign cfg_clear_counters = clear_pulse;
    assign cfg_ecc_inject     = ecc_inject;
    assign cfg_transit        = transit;
    assign cfg_delay_en       = delay_en;
    assign soft_rst_proc      = proc_pulse != 5'd0;
    assign soft_rst_tx        = tx_pulse != 4'd0;
    assign soft_rst_time      = time_pulse != 4'd0;
    assign soft_rst_rx        = (rx_pulse != 4'd0) ? rx_links : 12'd0;

    // address bits 1:0 are zero; rb_we of a forwarded access is read by its target
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rb_addr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
