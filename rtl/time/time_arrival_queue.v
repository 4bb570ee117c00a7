`default_nettype none

module time_arrival_queue (
    input  wire        clk,
    input  wire        rst,

    input  wire        event_1,
    input  wire        early_1,
    input  wire [11:0] frame_1,
    input  wire        flush_1,

    input  wire [7:0]  stamp_sec,
    input  wire [29:0] stamp_ns,
    input  wire [7:0]  early_sec,
    input  wire [29:0] early_ns,
    input  wire [1:0]  stamp_flags,

    output wire        head_valid,
    output wire [11:0] head_frame,
    output wire [7:0]  head_sec,
    output wire [29:0] head_ns,
    output wire [1:0]  head_flags,
    input  wire        pop
);

    // The front sits beside the receive pins, so each of its outputs is taken
    // into a register here before any logic uses it.
    reg        event_2;
    reg        early_2;
    reg [11:0] frame_2;
    reg        flush_2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_2 <= 1'b0;
            early_2 <= 1'b0;
            frame_2 <= 12'd0;
            flush_2 <= 1'b1;
        end else begin
            event_2 <= event_1;
            early_2 <= early_1;
            frame_2 <= frame_1;
            flush_2 <= flush_1;
        end
    end

    // 256 entries in two block RAMs, and a push into a full queue is dropped
    reg  [8:0]  write_ptr;
    reg  [8:0]  read_ptr;
    reg  [8:0]  fetch_ptr;
    wire        full = (write_ptr == {~read_ptr[8], read_ptr[7:0]});
    wire        push = event_2 && !full && !flush_2;

    // the transmitter compares numbers in binary
    function [11:0] gray_to_bin;
        input [11:0] gray;
        integer bit_index;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
            gray_to_bin[bit_index] = ^(gray >> bit_index);
    endfunction

    wire [7:0]  entry_sec = early_2 ? early_sec : stamp_sec;
    wire [29:0] entry_ns  = early_2 ? early_ns : stamp_ns;
    wire [51:0] entry     = {gray_to_bin(frame_2), entry_sec, entry_ns, stamp_flags};

    // The entry is registered once more before the RAM, because the route from the
    // registers above, which take the front's outputs, to the RAM's data pins set a
    // worst clk_tx path of 7.5 ns (run T).
    reg         push_3;
    reg  [7:0]  write_addr_3;
    reg  [51:0] entry_3;

    // A read starts only below written_ptr, two edges behind write_ptr, so no word
    // is read at the edge that writes it or at the next. One edge would do in the
    // device, and the second keeps the DP16KD model, which compares real times,
    // from taking a read one period after its write for a collision. The head is
    // the RAMs' output register and the entry behind it waits in their read latch.
    reg  [8:0]  written_0;
    reg  [8:0]  written_ptr;
    reg         latched;
    reg         head_held;
    wire        take    = pop && head_held;
    wire        advance = latched && (!head_held || take);
    wire        fetch   = (fetch_ptr != written_ptr) && !flush_2 && (!latched || advance);
    wire [71:0] ram_data;

    ebr_512x36 u_ram_low (
        .write_clk   (clk),
        .write_en    (push_3),
        .write_addr  ({1'b0, write_addr_3}),
        .write_data  (entry_3[35:0]),
        .read_clk    (clk),
        .read_en     (fetch),
        .read_out_en (advance),
        .read_addr   ({1'b0, fetch_ptr[7:0]}),
        .read_data   (ram_data[35:0])
    );

    ebr_512x36 u_ram_high (
        .write_clk   (clk),
        .write_en    (push_3),
        .write_addr  ({1'b0, write_addr_3}),
        .write_data  ({20'd0, entry_3[51:36]}),
        .read_clk    (clk),
        .read_en     (fetch),
        .read_out_en (advance),
        .read_addr   ({1'b0, fetch_ptr[7:0]}),
        .read_data   (ram_data[71:36])
    );

    always @(posedge clk) begin
        write_addr_3 <= write_ptr[7:0];
        entry_3      <= entry;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            push_3      <= 1'b0;
            write_ptr   <= 9'd0;
            written_0   <= 9'd0;
            written_ptr <= 9'd0;
            read_ptr    <= 9'd0;
            fetch_ptr   <= 9'd0;
            latched     <= 1'b0;
            head_held   <= 1'b0;
        end else if (flush_2) begin
            push_3      <= 1'b0;
            written_0   <= write_ptr;
            written_ptr <= write_ptr;
            read_ptr    <= write_ptr;
            fetch_ptr   <= write_ptr;
            latched     <= 1'b0;
            head_held   <= 1'b0;
        end else begin
            push_3 <= push;
            if (push)
                write_ptr <= write_ptr + 9'd1;
            written_0   <= write_ptr;
            written_ptr <= written_0;
            if (fetch)
                fetch_ptr <= fetch_ptr + 9'd1;
            if (take)
                read_ptr <= read_ptr + 9'd1;
            latched   <= fetch || (latched && !advance);
            head_held <= advance || (head_held && !take);
        end
    end

    wire [51:0] head = ram_data[51:0];

    assign head_valid = head_held;
    assign head_frame = head[51:40];
    assign head_sec   = head[39:32];
    assign head_ns    = head[31:2];
    assign head_flags = head[1:0];

endmodule

`default_nettype wire
