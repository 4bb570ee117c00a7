`default_nettype none

module egress_header_store (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [7:0]  read_address,
    output reg  [31:0] read_data
);

    // bank b word i is at address {b, i}, 66 of 128 words used in each half
    reg [31:0] memory [0:255];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
