`default_nettype none

module stream_slice #(
    parameter integer WIDTH = 36
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // two-entry slice, so that both directions leave from registers at full rate
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;
    reg [1:0]       count;

    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign out_data  = head;

    always @(posedge clk or posedge rst)
        if (rst)
            count <= 2'd0;
        else
            count <= count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (pop) begin
            head  <= (count == 2'd2) ? spare : in_data;
            spare <= in_data;
        end else if (push) begin
            if (count == 2'd0)
                head <= in_data;
            else
                spare <= in_data;
        end
    end

endmodule

`default_nettype wire
