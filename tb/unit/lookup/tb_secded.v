`timescale 1ns/1ps
`default_nettype none

module secded_bench #(
    parameter DATA  = 15,
    parameter CHECK = 5
) (
    output reg [31:0] errors
);

    localparam CODE = DATA + CHECK + 1;

    reg  [DATA-1:0]  data;
    wire [CODE-1:0]  code;
    reg  [CODE-1:0]  flip;
    wire [CODE-1:0]  received = code ^ flip;
    wire [CHECK-1:0] syndrome;
    wire             parity;
    wire [DATA-1:0]  fixed;
    wire             single, double;

    secded_encode #(.DATA(DATA), .CHECK(CHECK)) u_encode (.data (data), .code (code));
    secded_check #(.DATA(DATA), .CHECK(CHECK)) u_check (
        .code (received), .syndrome (syndrome), .parity (parity));
    secded_correct #(.DATA(DATA), .CHECK(CHECK)) u_correct (
        .data (received[DATA-1:0]), .syndrome (syndrome), .parity (parity),
        .fixed (fixed), .single (single), .double (double));

    integer trial, a, b;

    initial begin
        errors = 0;
        data = {DATA{1'b0}};
        flip = {CODE{1'b0}};
        #1;
        if (code !== {CODE{1'b0}}) errors = errors + 1;
        for (trial = 0; trial < 10; trial = trial + 1) begin
            data = {5{$random}};
            flip = {CODE{1'b0}};
            #1;
            if (fixed !== data || single || double) errors = errors + 1;
            for (a = 0; a < CODE; a = a + 1) begin
                flip = {{(CODE-1){1'b0}}, 1'b1} << a;
                #1;
                if (fixed !== data || !single || double) errors = errors + 1;
                for (b = a + 1; b < CODE; b = b + 1) begin
                    flip = ({{(CODE-1){1'b0}}, 1'b1} << a) | ({{(CODE-1){1'b0}}, 1'b1} << b);
                    #1;
                    if (single || !double) errors = errors + 1;
                end
            end
        end
    end

endmodule

module tb_secded;

    wire [31:0] bucket_errors, slot_errors, profile_errors;

    secded_bench #(.DATA(15), .CHECK(5)) u_bucket (.errors (bucket_errors));
    secded_bench #(.DATA(141), .CHECK(8)) u_slot (.errors (slot_errors));
    secded_bench #(.DATA(29), .CHECK(6)) u_profile (.errors (profile_errors));

    initial begin
        #2000000;
        $display("secded: every single flip corrected, every double flip detected, zero word valid");
        $display("errors: bucket %0d, slot %0d, profile %0d", bucket_errors, slot_errors, profile_errors);
        if (bucket_errors == 0 && slot_errors == 0 && profile_errors == 0) begin
            $display("PASS tb_secded");
            $finish_and_return(0);
        end else begin
            $display("FAIL tb_secded");
            $finish_and_return(1);
        end
    end

endmodule

`default_nettype wire
