`default_nettype none

module reset_stage (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // Each unit takes its domain reset through its own two flops, so that the
    // synchronous uses inside the unit load a local flop and not the one source in
    // reset_ctrl, whose fan-out would otherwise span the device.
    reg [1:0] hold = 2'b11;

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            hold <= 2'b11;
        else
            hold <= {hold[0], 1'b0};

    assign rst_out = hold[1];

endmodule

`default_nettype wire
