`default_nettype none

module egress_header_store (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    // bank b word i is at address {b, i}, 66 of 128 words used in each half
    // A read that meets a write gets no bypass, because its word is not used (see below).
    // Without the attribute yosys builds one of 43 LUT4 and 74 flip-flops beside the EBR.
    (* no_rw_check *)
    reg [31:0] memory [0:255];

    reg [31:0] read_word;

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_word <= memory[read_address];
    end

    // A read that meets a write of the same word is undefined in the EBR, so
    // simulation gives an unknown word there. The two-state Verilator gives the
    // inverted old word.
`ifdef SYNTHESIS
    assign read_data = read_word;
`else
    reg met_write = 1'b0;

    always @(posedge clk)
        met_write <= write_enable && write_address == read_address;

`ifdef VERILATOR
    assign read_data = met_write ? ~read_word : read_word;
`else
    assign read_data = met_write ? 32'hxxxxxxxx : read_word;
`endif
`endif

endmodule

`default_nettype wire
