`default_nettype none

module time_tod_uart #(
    parameter integer BIT_CYCLES = 1085
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rxd,
    input  wire        restart,
    output reg         label_valid,
    output reg  [47:0] label_sec,
    output reg  [47:0] label_sec_prev
);

    localparam [10:0] BIT_TIME  = BIT_CYCLES[10:0];
    localparam [10:0] HALF_TIME = BIT_CYCLES[11:1];

    reg [2:0] rxd_sync;

    always @(posedge clk or posedge rst) begin
        if (rst)
            rxd_sync <= 3'b111;
        else
            rxd_sync <= {rxd_sync[1:0], rxd};
    end

    wire line = rxd_sync[1];

    // receiver, samples each bit in its middle
    reg        busy;
    reg [10:0] timer;
    reg [3:0]  bit_index;
    reg [7:0]  shift;
    reg        byte_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy       <= 1'b0;
            timer      <= 11'd0;
            bit_index  <= 4'd0;
            shift      <= 8'd0;
            byte_valid <= 1'b0;
        end else begin
            byte_valid <= 1'b0;
            if (!busy) begin
                if (!line && rxd_sync[2]) begin
                    busy      <= 1'b1;
                    timer     <= HALF_TIME;
                    bit_index <= 4'd0;
                end
            end else if (timer != 11'd0) begin
                timer <= timer - 11'd1;
            end else begin
                timer <= BIT_TIME - 11'd1;
                if (bit_index == 4'd0) begin
                    if (line)
                        busy <= 1'b0;
                    bit_index <= 4'd1;
                end else if (bit_index == 4'd9) begin
                    busy       <= 1'b0;
                    byte_valid <= line;
                end else begin
                    shift     <= {line, shift[7:1]};
                    bit_index <= bit_index + 4'd1;
                end
            end
        end
    end

    // message: 0x7E, six seconds bytes most significant first, sum
    reg [2:0]  position;
    reg [47:0] seconds;
    reg [7:0]  sum;
    reg        check_done;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            position       <= 3'd0;
            seconds        <= 48'd0;
            sum            <= 8'd0;
            check_done     <= 1'b0;
            label_valid    <= 1'b0;
            label_sec      <= 48'd0;
            label_sec_prev <= 48'd0;
        end else begin
            check_done <= 1'b0;
            if (check_done) begin
                label_sec_prev <= label_sec - 48'd1;
                label_valid    <= 1'b1;
            end
            if (restart) begin
                position    <= 3'd0;
                label_valid <= 1'b0;
            end else if (byte_valid) begin
                if (position == 3'd0) begin
                    if (shift == 8'h7E) begin
                        position <= 3'd1;
                        sum      <= 8'd0;
                    end
                end else if (position == 3'd7) begin
                    position <= 3'd0;
                    if (shift == sum) begin
                        label_sec  <= seconds;
                        check_done <= 1'b1;
                    end
                end else begin
                    seconds  <= {seconds[39:0], shift};
                    sum      <= sum + shift;
                    position <= position + 3'd1;
                end
            end
        end
    end

endmodule

`default_nettype wire
