`default_nettype none

module ebr_512x36 (
    input  wire        write_clk,
    input  wire        write_en,
    input  wire [8:0]  write_addr,
    input  wire [35:0] write_data,

    input  wire        read_clk,
    input  wire        read_en,
    input  wire        read_out_en,
    input  wire [8:0]  read_addr,
    output wire [35:0] read_data
);

    // The pins are tied as synth_ecp5 ties them for an inferred 36-bit RAM, but for
    // the output register's enable. OCEA takes it with OCEB, and RSTA is tied like
    // RSTB, because in this mode port B also reads the DOA half.
    DP16KD #(
        .DATA_WIDTH_A(36),
        .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("AUTO")
    ) ram (
        // write port, ADA3 to ADA0 are the byte enables
        .CLKA(write_clk), .CEA(write_en), .WEA(1'b1), .OCEA(read_out_en), .RSTA(1'b0),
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

        // read port
        .CLKB(read_clk), .CEB(read_en), .WEB(1'b0), .OCEB(read_out_en), .RSTB(1'b0),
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

endmodule

`default_nettype wire
