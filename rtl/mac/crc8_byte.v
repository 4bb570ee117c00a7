`default_nettype none

// tag check byte, polynomial 0x07, msb first
module crc8_byte (
    input  wire [7:0] crc,
    input  wire [7:0] data,
    output reg  [7:0] next
);

    integer i;
    reg [7:0] value;

    always @* begin
        value = crc;
        for (i = 7; i >= 0; i = i - 1)
            value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
        next = value;
    end

endmodule

`default_nettype wire
