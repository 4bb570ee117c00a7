`default_nettype none

// port a reads for the lookup, port b reads or writes for the host
module table_ram #(
    parameter DEPTH_BITS = 11,
    parameter WIDTH      = 21
) (
    input  wire                  clk,
    input  wire [DEPTH_BITS-1:0] addr_a,
    output reg  [WIDTH-1:0]      data_a,
    input  wire                  we_b,
    input  wire [DEPTH_BITS-1:0] addr_b,
    input  wire [WIDTH-1:0]      wdata_b,
    output reg  [WIDTH-1:0]      data_b
);

    // a write and a read of one word at one edge are resolved by the caller
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << DEPTH_BITS)-1];

    integer word_index;
    initial
        for (word_index = 0; word_index < (1 << DEPTH_BITS); word_index = word_index + 1)
            mem[word_index] = {WIDTH{1'b0}};

    always @(posedge clk)
        data_a <= mem[addr_a];

    always @(posedge clk)
        if (we_b)
            mem[addr_b] <= wdata_b;
        else
            data_b <= mem[addr_b];

endmodule

`default_nettype wire
