`default_nettype none

// code word is {overall parity, hamming checks, data}; data bit j sits at the j-th
// hamming position that is not a power of two, so an all-zero word is a valid code word
module secded_encode #(
    parameter DATA  = 15,
    parameter CHECK = 5
) (
    input  wire [DATA-1:0]     data,
    output wire [DATA+CHECK:0] code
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

    wire [CHECK-1:0] check;

    genvar b;
    generate
        for (b = 0; b < CHECK; b = b + 1) begin : g_check
            localparam [DATA-1:0] MASK = check_mask(b);
            assign check[b] = ^(data & MASK);
        end
    endgenerate

    assign code = {^{check, data}, check, data};

endmodule

`default_nettype wire
