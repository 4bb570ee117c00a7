`default_nettype none

module secded_check #(
    parameter DATA  = 15,
    parameter CHECK = 5
) (
    input  wire [DATA+CHECK:0] code,
    output wire [CHECK-1:0]    syndrome,
    output wire                parity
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

    function [DATA-1:0] check_mask;
        input integer check_bit;
        integer j;
        begin
            for (j = 0; j < DATA; j = j + 1)
                check_mask[j] = ((position(j) >> check_bit) & 1) != 0;
        end
    endfunction

    genvar b;
    generate
        for (b = 0; b < CHECK; b = b + 1) begin : g_syndrome
            localparam [DATA-1:0] MASK = check_mask(b);
            assign syndrome[b] = code[DATA+b] ^ (^(code[DATA-1:0] & MASK));
        end
    endgenerate

    assign parity = ^code;

endmodule

`default_nettype wire
