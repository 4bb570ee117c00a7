`default_nettype none

module tx_buffer #(
    parameter integer ADDR_BITS = 12
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [35:0]          in_data,
    output reg                  drop,

    input  wire                 tx_clk,
    input  wire                 tx_rst,
    output wire                 tx_flush,
    input  wire                 rd_en,
    input  wire [ADDR_BITS-1:0] rd_addr,
    output reg  [35:0]          rd_data,
    output wire                 rd_valid,
    input  wire [ADDR_BITS:0]   rd_release,
    output reg  [ADDR_BITS:0]   wr_level,
    output reg  [ADDR_BITS:0]   wr_frames
);

    localparam integer DEPTH = 1 << ADDR_BITS;

    // admission needs 2,048 bytes free, 512 words
    localparam integer ADMIT_USED = DEPTH - 512;

    function [ADDR_BITS:0] to_gray;
        input [ADDR_BITS:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // each bit is a reduction of its own, so that it maps to a tree of LUTs
    // rather than a chain through the bits above it
    function [ADDR_BITS:0] from_gray;
        input [ADDR_BITS:0] value;
        integer i;
        for (i = 0; i <= ADDR_BITS; i = i + 1)
            from_gray[i] = ^(value >> i);
    endfunction

    // either reset flushes the whole buffer, as in async_fifo
    wire either_rst = rst | tx_rst;

    reg [1:0] wr_hold;
    reg [1:0] rd_hold;

    always @(posedge clk or posedge either_rst)
        if (either_rst)
            wr_hold <= 2'b11;
        else
            wr_hold <= {wr_hold[0], 1'b0};

    always @(posedge tx_clk or posedge either_rst)
        if (either_rst)
            rd_hold <= 2'b11;
        else
            rd_hold <= {rd_hold[0], 1'b0};

    wire wr_side_rst = wr_hold[1];
    wire rd_side_rst = rd_hold[1];

    assign tx_flush = rd_side_rst;


    reg  [ADDR_BITS:0] rel_gray;

    // write side
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    reg  [ADDR_BITS:0] frames_bin;
    reg  [ADDR_BITS:0] frames_gray;
    reg  [1:0]         frame_end_delay;
    reg  [ADDR_BITS:0] rel_gray_meta;
    reg  [ADDR_BITS:0] rel_gray_sync;
    reg  [ADDR_BITS:0] rel_bin;
    reg                in_frame;
    reg                wr_open;

    wire [ADDR_BITS:0] used        = wr_bin - rel_bin;
    wire [ADDR_BITS:0] admit_level = ADMIT_USED[ADDR_BITS:0];
    wire               full        = used[ADDR_BITS];
    wire               is_first    = in_data[32] && !in_data[35];
    wire               is_last     = in_data[35];

    assign in_ready = wr_open && !(in_frame && full);

    wire accept = in_valid && in_ready;
    wire admit  = accept && !in_frame && is_first && used <= admit_level;
    wire write  = admit || (accept && in_frame);


    always @(posedge clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            wr_bin          <= {(ADDR_BITS + 1){1'b0}};
            wr_gray         <= {(ADDR_BITS + 1){1'b0}};
            frames_bin      <= {(ADDR_BITS + 1){1'b0}};
            frames_gray     <= {(ADDR_BITS + 1){1'b0}};
            frame_end_delay <= 2'b00;
            rel_gray_meta   <= {(ADDR_BITS + 1){1'b0}};
            rel_gray_sync   <= {(ADDR_BITS + 1){1'b0}};
            rel_bin         <= {(ADDR_BITS + 1){1'b0}};
            in_frame        <= 1'b0;
            wr_open         <= 1'b0;
            drop            <= 1'b0;
        end else begin
            wr_open <= 1'b1;
            drop    <= accept && !in_frame && is_first && !admit;

            if (write) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= to_gray(wr_bin + 1'b1);
            end

            if (admit)
                in_frame <= 1'b1;
            else if (accept && in_frame && is_last)
                in_frame <= 1'b0;

            // The frame count moves two cycles after the word pointer, so the reader
            // never sees a frame end before all of its words.
            frame_end_delay <= {frame_end_delay[0], accept && in_frame && is_last};
            if (frame_end_delay[1]) begin
                frames_bin  <= frames_bin + 1'b1;
                frames_gray <= to_gray(frames_bin + 1'b1);
            end

            rel_gray_meta <= rel_gray;
            rel_gray_sync <= rel_gray_meta;
            rel_bin       <= from_gray(rel_gray_sync);
        end

    // read side
    reg [ADDR_BITS:0] wr_gray_meta;
    reg [ADDR_BITS:0] wr_gray_sync;
    reg [ADDR_BITS:0] frames_gray_meta;
    reg [ADDR_BITS:0] frames_gray_sync;

    // One 512-word bank per EBR, each read on every cycle through its own output
    // register. Each bank's word is gated by its select into a register beside the
    // EBR, and the gated words are ORed into rd_data. With the gates in front of one
    // register after the OR, the select's route to gates spread along the EBR rows
    // set the worst clk_tx path. rd_addr arrives one cycle ahead of rd_en to pay for the extra stage, so
    // rd_en never has to reach the EBR rows and only valid_pipe marks the words that
    // were asked for.
    localparam integer BANKS = 1 << (ADDR_BITS - 9);

    reg  [ADDR_BITS-10:0] select_0;
    reg  [BANKS-1:0]      bank_selected;

    wire [35:0]         bank_out [0:BANKS-1];
    wire [36*BANKS-1:0] bank_gated;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            ebr_512x36 ram (
                .write_clk(clk),
                .write_en(write && wr_bin[ADDR_BITS-1:9] == b),
                .write_addr(wr_bin[8:0]),
                .write_data(in_data),
                .read_clk(tx_clk),
                .read_en(1'b1),
                .read_out_en(1'b1),
                .read_addr(rd_addr[8:0]),
                .read_data(bank_out[b])
            );

            reg [35:0] gated;

            always @(posedge tx_clk) begin
                bank_selected[b] <= select_0 == b;
                gated            <= bank_out[b] & {36{bank_selected[b]}};
            end

            assign bank_gated[36 * b +: 36] = gated;
        end
    endgenerate

    reg [2:0]            valid_pipe;
    reg [35:0]           bank_any;
    integer              bank_index;

    always @(*) begin
        bank_any = 36'h0;
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
            bank_any = bank_any | bank_gated[36 * bank_index +: 36];
    end

    always @(posedge tx_clk) begin
        select_0 <= rd_addr[ADDR_BITS-1:9];
        rd_data  <= bank_any;
    end

    always @(posedge tx_clk or posedge rd_side_rst)
        if (rd_side_rst)
            valid_pipe <= 3'b000;
        else
            valid_pipe <= {valid_pipe[1:0], rd_en};

    assign rd_valid = valid_pipe[2];

    always @(posedge tx_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            rel_gray         <= {(ADDR_BITS + 1){1'b0}};
            wr_gray_meta     <= {(ADDR_BITS + 1){1'b0}};
            wr_gray_sync     <= {(ADDR_BITS + 1){1'b0}};
            frames_gray_meta <= {(ADDR_BITS + 1){1'b0}};
            frames_gray_sync <= {(ADDR_BITS + 1){1'b0}};
            wr_level         <= {(ADDR_BITS + 1){1'b0}};
            wr_frames        <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            rel_gray         <= to_gray(rd_release);
            wr_gray_meta     <= wr_gray;
            wr_gray_sync     <= wr_gray_meta;
            frames_gray_meta <= frames_gray;
            frames_gray_sync <= frames_gray_meta;
            wr_level         <= from_gray(wr_gray_sync);
            wr_frames        <= from_gray(frames_gray_sync);
        end

endmodule

`default_nettype wire
