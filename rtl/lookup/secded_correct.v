`default_nettype none

module secded_correct #(
    parameter DATA  = 15,
    parameter CHECK = 5
) (
    input  wire [DATA-1:0]  data,
    input  wire [CHECK-1:0] syndrome,
    input  wire             parity,
    output wire [DATA-1:0]  fixed,
    output wire             single,
    output wire             double
);

    // hamming position of data bit index, skipping the powers of two
    function integer position;
        input integer index;
        integer r;
        begin
            position = index + 1;
            for (r = 0; r < CHECK; r = r + 1)
                if ((1 << r) <= position)
                    position = position + 1;
        end
    endfunction
    genvar j;
    generate
        for (j = 0; j < DATA; j = j + 1) begin : g_fix
            localparam integer POSITION = position(j);
            assign fixed[j] = data[j] ^ (parity && syndrome == POSITION[CHECK-1:0]);
        end
    endgenerate

    // odd parity is one flipped bit anywhere, even parity with a syndrome is two
    assign single = parity;
    assign double = !parity && syndrome != {CHECK{1'b0}};

endmodule

`default_nettype wire

