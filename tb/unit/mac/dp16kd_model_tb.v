`timescale 1ns / 1ps
`default_nettype none

module dp16kd_model_tb;

    reg clk_write = 1'b0;
    reg clk_read  = 1'b0;
    reg run_write = 1'b1;

    // 83 MHz write clock, 125 MHz read clock, with no common edge
    always #6.0 if (run_write) clk_write = !clk_write;
    always #4.0 clk_read = !clk_read;

    reg         write_en;
    reg  [8:0]  write_addr;
    reg  [35:0] write_data;
    reg  [8:0]  read_addr;
    reg         oce;
    reg         rst;
    wire [35:0] read_data;
    wire [35:0] wrapped_data;

    DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")
    ) ram (
        .CLKA(clk_write), .CEA(write_en), .WEA(1'b1), .OCEA(oce), .RSTA(rst),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_addr[8]), .ADA12(write_addr[7]), .ADA11(write_addr[6]),
        .ADA10(write_addr[5]), .ADA9(write_addr[4]), .ADA8(write_addr[3]),
        .ADA7(write_addr[2]), .ADA6(write_addr[1]), .ADA5(write_addr[0]), .ADA4(1'b0),
        .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]),
        .DIA14(write_data[14]), .DIA13(write_data[13]), .DIA12(write_data[12]),
        .DIA11(write_data[11]), .DIA10(write_data[10]), .DIA9(write_data[9]),
        .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]),
        .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]),
        .DIB14(write_data[32]), .DIB13(write_data[31]), .DIB12(write_data[30]),
        .DIB11(write_data[29]), .DIB10(write_data[28]), .DIB9(write_data[27]),
        .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
        .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]),
        .DIB2(write_data[20]), .DIB1(write_data[19]), .DIB0(write_data[18]),
        .CLKB(clk_read), .CEB(1'b1), .WEB(1'b0), .OCEB(oce), .RSTB(rst),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_addr[8]), .ADB12(read_addr[7]), .ADB11(read_addr[6]),
        .ADB10(read_addr[5]), .ADB9(read_addr[4]), .ADB8(read_addr[3]),
        .ADB7(read_addr[2]), .ADB6(read_addr[1]), .ADB5(read_addr[0]), .ADB4(1'b0),
        .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]),
        .DOA14(read_data[14]), .DOA13(read_data[13]), .DOA12(read_data[12]),
        .DOA11(read_data[11]), .DOA10(read_data[10]), .DOA9(read_data[9]),
        .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
        .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]),
        .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),
        .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]),
        .DOB14(read_data[32]), .DOB13(read_data[31]), .DOB12(read_data[30]),
        .DOB11(read_data[29]), .DOB10(read_data[28]), .DOB9(read_data[27]),
        .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
        .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]),
        .DOB2(read_data[20]), .DOB1(read_data[19]), .DOB0(read_data[18])
    );

    ebr_512x36 wrapped (
        .write_clk(clk_write), .write_en(write_en), .write_addr(write_addr),
        .write_data(write_data), .read_clk(clk_read), .read_en(1'b1), .read_out_en(1'b1),
        .read_addr(read_addr),
        .read_data(wrapped_data)
    );

    integer errors = 0;
    integer checks = 0;

    task check_word;
        input [35:0] want;
        input [35:0] got;
        input [8*40:1] what;
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0s at %0t: %h, expected %h", what, $time, got, want);
            end
        end
    endtask

    function [35:0] pattern;
        input [8:0] word;
        pattern = {word[3:0], word, ~word, word, word};
    endfunction

    task write_word;
        input [8:0]  word;
        input [35:0] data;
        begin
            @(negedge clk_write);
            write_en = 1'b1;
            write_addr = word;
            write_data = data;
            @(negedge clk_write);
            write_en = 1'b0;
        end
    endtask

    integer word;

    initial begin
        write_en = 1'b0;
        write_addr = 9'd0;
        write_data = 36'h0;
        read_addr = 9'd0;
        oce = 1'b1;
        rst = 1'b0;

        // contents are zero after configuration
        repeat (3) @(posedge clk_read);
        #1 check_word(36'h0, read_data, "initial contents");

        for (word = 0; word < 512; word = word + 1)
            write_word(word, pattern(word));
        repeat (2) @(posedge clk_write);

        // an address takes two read edges to reach the output, and no fewer
        @(negedge clk_read);
        read_addr = 9'd4;
        repeat (3) @(negedge clk_read);
        read_addr = 9'd5;
        @(negedge clk_read);
        read_addr = 9'd6;
        check_word(pattern(9'd4), read_data, "one edge after the address");
        @(negedge clk_read);
        read_addr = 9'd7;
        check_word(pattern(9'd5), read_data, "two edges after the address");
        check_word(pattern(9'd5), wrapped_data, "two edges, wrapper");
        @(negedge clk_read);
        check_word(pattern(9'd6), read_data, "next address");
        check_word(pattern(9'd6), wrapped_data, "next address, wrapper");

        // the output clock enable holds the register, the reset clears it
        oce = 1'b0;
        read_addr = 9'd100;
        repeat (3) @(negedge clk_read);
        check_word(pattern(9'd6), read_data, "output held by OCEB");
        oce = 1'b1;
        @(negedge clk_read);
        check_word(pattern(9'd100), read_data, "output after OCEB");
        rst = 1'b1;
        @(negedge clk_read);
        rst = 1'b0;
        check_word(36'h0, read_data, "output after reset");
        @(negedge clk_read);
        check_word(36'hx, read_data, "read at the reset edge");
        @(negedge clk_read);
        check_word(pattern(9'd100), read_data, "read after the reset");

        // Write 200 on a write edge that has a read edge 2 ns after it, then read it
        // on that read edge, 8 ns later and 24 ns later. Write edges fall at 6 + 12k ns
        // and read edges at 4 + 8m ns, so k must be odd.
        @(posedge clk_write);
        while (($time - 6) % 24 != 0)
            @(posedge clk_write);
        @(negedge clk_write);
        write_en = 1'b1;
        write_addr = 9'd200;
        write_data = 36'h123456789;
        @(posedge clk_write);
        #1;
        write_en = 1'b0;
        read_addr = 9'd200;
        repeat (2) @(posedge clk_read);
        #1 read_addr = 9'd201;
        @(negedge clk_read);
        check_word(36'hx, read_data, "read 2 ns after the write");
        @(posedge clk_read);
        #1 read_addr = 9'd200;
        @(negedge clk_read);
        check_word(36'hx, read_data, "read 10 ns after the write");
        @(negedge clk_read);
        check_word(pattern(9'd201), read_data, "read of another word");
        @(negedge clk_read);
        check_word(36'h123456789, read_data, "read 26 ns after the write");

        // read 300 on every edge, and write it 2 ns after one read edge
        read_addr = 9'd300;
        @(posedge clk_read);
        while (($time - 6) % 12 != 10)
            @(posedge clk_read);
        write_en = 1'b1;
        write_addr = 9'd300;
        write_data = 36'h0FEDCBA98;
        @(posedge clk_write);
        #1 write_en = 1'b0;
        @(negedge clk_read);
        check_word(pattern(9'd300), read_data, "read 10 ns before the write");
        @(negedge clk_read);
        check_word(36'hx, read_data, "read 2 ns before the write");
        @(negedge clk_read);
        check_word(36'hx, read_data, "read 6 ns after the write");
        @(negedge clk_read);
        check_word(36'h0FEDCBA98, read_data, "read 14 ns after the write");

        // equal edges, with the write clock stopped and stepped by hand
        run_write = 1'b0;
        @(posedge clk_read);
        #1 clk_write = 1'b0;
        write_en = 1'b1;
        write_addr = 9'd400;
        write_data = 36'h555555555;
        read_addr = 9'd400;
        @(posedge clk_read);
        clk_write = 1'b1;
        #1 write_en = 1'b0;
        read_addr = 9'd401;
        @(negedge clk_read);
        @(negedge clk_read);
        check_word(36'hx, read_data, "read and write on one edge");
        @(negedge clk_read);
        check_word(pattern(9'd401), read_data, "read after the equal edges");
        run_write = 1'b1;

        if (errors == 0)
            $display("PASS dp16kd_model: %0d checks", checks);
        else
            $display("FAIL dp16kd_model: %0d of %0d checks", errors, checks);
        $finish;
    end

endmodule

`default_nettype wire
