`default_nettype none

module time_xfer #(
    parameter integer WIDTH = 8
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_start,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_strobe
);

    // four-phase request and acknowledge, so that either side can be reset alone
    reg             req;
    reg [WIDTH-1:0] hold;
    reg             ack;
    reg [1:0]       ack_sync;
    reg [1:0]       req_sync;

    assign src_busy = req | ack_sync[1];

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            ack_sync <= 2'b00;
            req      <= 1'b0;
            hold     <= {WIDTH{1'b0}};
        end else begin
            ack_sync <= {ack_sync[0], ack};
            if (!req && !ack_sync[1] && src_start) begin
                req  <= 1'b1;
                hold <= src_data;
            end else if (req && ack_sync[1]) begin
                req <= 1'b0;
            end
        end
    end

    // hold is stable for two dst_clk cycles before req_sync shows the request
    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst) begin
            req_sync   <= 2'b00;
            ack        <= 1'b0;
            dst_strobe <= 1'b0;
            dst_data   <= {WIDTH{1'b0}};
        end else begin
            req_sync   <= {req_sync[0], req};
            dst_strobe <= 1'b0;
            if (req_sync[1] && !ack) begin
                ack        <= 1'b1;
                dst_strobe <= 1'b1;
                dst_data   <= hold;
            end else if (!req_sync[1] && ack) begin
                ack <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
