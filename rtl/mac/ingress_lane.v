`default_nettype none

module ingress_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_down,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [35:0] in_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [35:0] out_data
);

    // the lane's output is registered, because the crossing FIFO's RAM output and
    // the frame buffer's admission logic are in different parts of the device
    wire        lane_valid;
    wire        lane_ready;
    wire [35:0] lane_data;

    stream_slice #(
        .WIDTH (36)
    ) u_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (lane_valid),
        .in_ready  (lane_ready),
        .in_data   (lane_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    localparam [1:0] L_WAIT  = 2'd0;
    localparam [1:0] L_PASS  = 2'd1;
    localparam [1:0] L_CLOSE = 2'd2;

    reg [1:0] state;
    reg [1:0] words;
    reg       half_tail;

    wire is_first = in_data[32] && !in_data[35];
    wire is_last  = in_data[35];

    // Words outside a frame are dropped, so after a cut the lane picks up again at
    // the next first word.
    wire pass    = state == L_PASS && !port_down;
    wire closing = state == L_CLOSE;
    wire start   = state == L_WAIT && !port_down && in_valid && is_first;

    // Closing pads the head to word 2, then adds four bytes and the error bit, so
    // that the transmit MAC stomps those four and no byte passed before them. Word
    // 2 holds only two frame bytes, so a frame cut before it gets two of the four
    // there and two in word 3.
    wire [35:0] close_word = (words == 2'd3) ? {1'b1, half_tail ? 2'd1 : 2'd3, 1'b1, 32'h0}
                                             : {1'b0, 2'd3, 1'b0, 32'h0};

    assign lane_valid = closing || ((pass || start) && in_valid);
    // a receive error is not stomped, because ingress frames are copied as received
    wire [35:0] copy_word = is_last ? {in_data[35:33], 1'b0, in_data[31:0]} : in_data;

    assign lane_data  = closing ? close_word : copy_word;
    assign in_ready  = !rst && !closing && (pass || start ? lane_ready : state == L_WAIT);

    always @(posedge clk or posedge rst)
        if (rst) begin
            state     <= L_WAIT;
            words     <= 2'd0;
            half_tail <= 1'b0;
        end else begin
            case (state)
                L_WAIT:
                    if (start && lane_ready) begin
                        state     <= L_PASS;
                        words     <= 2'd1;
                        half_tail <= 1'b0;
                    end

                // words passed, held at 3 from word 2 on
                L_PASS:
                    if (port_down) begin
                        state <= L_CLOSE;
                    end else if (in_valid && lane_ready) begin
                        if (is_last)
                            state <= L_WAIT;
                        else if (words != 2'd3)
                            words <= words + 2'd1;
                    end

                default:
                    if (lane_ready) begin
                        if (words == 2'd3) begin
                            state <= L_WAIT;
                        end else begin
                            words     <= words + 2'd1;
                            half_tail <= words == 2'd2;
                        end
                    end
            endcase
        end

endmodule

`default_nettype wire
