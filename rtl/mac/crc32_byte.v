`default_nettype none

// ethernet crc-32, reflected, one byte per call
module crc32_byte (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    integer i;
    reg [31:0] value;

    always @* begin
        value = crc;
        for (i = 0; i < 8; i = i + 1)
            value = {1'b0, value[31:1]} ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        next = value;
    end

endmodule

`default_nettype wire
