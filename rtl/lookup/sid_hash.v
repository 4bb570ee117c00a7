`default_nettype none

// each crc bit is the parity of a fixed set of sid bits plus a constant. the sets
// come from a constant function and each is split into four 32-bit parities,
// registered, then folded
module sid_hash (
    input  wire         clk,
    input  wire [127:0] sid,
    output reg  [31:0]  hash_a,
    output reg  [31:0]  hash_b
);

    localparam [31:0] POLY_A = 32'h04C11DB7;
    localparam [31:0] POLY_B = 32'h1EDC6F41;

    // crc of the sid from an all-ones start, sid bit 127 first
    function [31:0] crc;
        input [127:0] data;
        input [31:0]  poly;
        integer i;
        reg feedback;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 127; i >= 0; i = i - 1) begin
                feedback = crc[31] ^ data[i];
                crc = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'd0);
            end
        end
    endfunction

    // the same register run on sets of sid bits from a zero start: bits
    // 128 k + 127 to 128 k are the set of crc bit k
    function [32*128-1:0] matrix;
        input [31:0] poly;
        integer i, k;
        reg [127:0] feedback;
        begin
            matrix = {32*128{1'b0}};
            for (i = 127; i >= 0; i = i - 1) begin
                feedback = matrix[31*128 +: 128] ^ ({127'd0, 1'b1} << i);
                matrix = matrix << 128;
                for (k = 0; k < 32; k = k + 1)
                    if (poly[k])
                        matrix[k*128 +: 128] = matrix[k*128 +: 128] ^ feedback;
            end
        end
    endfunction

    localparam [31:0]       START_A  = crc(128'd0, POLY_A);
    localparam [31:0]       START_B  = crc(128'd0, POLY_B);
    localparam [32*128-1:0] MATRIX_A = matrix(POLY_A);
    localparam [32*128-1:0] MATRIX_B = matrix(POLY_B);

    // four parities per bit
    wire [127:0] part_a_next, part_b_next;
    wire [31:0]  fold_a, fold_b;
    reg  [127:0] part_a, part_b;

    genvar k, g;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_bit
            for (g = 0; g < 4; g = g + 1) begin : g_part
                assign part_a_next[4 * k + g] = ^(sid[32 * g +: 32] & MATRIX_A[128 * k + 32 * g +: 32]);
                assign part_b_next[4 * k + g] = ^(sid[32 * g +: 32] & MATRIX_B[128 * k + 32 * g +: 32]);
            end
            assign fold_a[k] = ^part_a[4 * k +: 4] ^ START_A[k];
            assign fold_b[k] = ^part_b[4 * k +: 4] ^ START_B[k];
        end
    endgenerate

    always @(posedge clk) begin
        part_a <= part_a_next;
        part_b <= part_b_next;
    end

    // fold
    always @(posedge clk) begin
        hash_a <= fold_a;
        hash_b <= fold_b;
    end

endmodule

`default_nettype wire
