`timescale 1ns / 1ps
`default_nettype none

module tb_delay_word;

    integer errors;
    integer checked;

    reg clk_tx;
    reg clk_proc;

    initial begin
        clk_tx = 0;
        forever #4.0 clk_tx = !clk_tx;
    end

    initial begin
        clk_proc = 0;
        #3.1;
        forever #8.0008 clk_proc = !clk_proc;
    end

    reg         rst;
    reg         tx_rst;
    reg         in_valid;
    reg  [35:0] in_data;
    wire        in_ready;
    reg  [29:0] tod_ns;
    reg         tod_synced;
    reg         tod_settled;
    wire        stat_toggle;
    wire [31:0] stat_word;
    wire [31:0] delay_word;
    wire        tx_en;

    tx_port #(.CHIP_LINK(0), .SIZE_LOG2(14)) dut (
        .clk          (clk_proc),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .drop         (),
        .tx_clk       (clk_tx),
        .tx_rst       (tx_rst),
        .tod_sec      (48'h0000_1234_5678),
        .tod_ns       (tod_ns),
        .tod_synced   (tod_synced),
        .tod_settled  (tod_settled),
        .tod_holdover (1'b0),
        .arr_valid    (1'b0),
        .arr_frame    (12'd0),
        .arr_sec      (8'd0),
        .arr_ns       (30'd0),
        .arr_flags    (2'd0),
        .arr_pop      (),
        .cfg_stamp_en (1'b1),
        .tx_data      (),
        .tx_en        (tx_en),
        .tx_er        (),
        .stat_toggle  (stat_toggle),
        .stat_word    (stat_word),
        .delay_word   (delay_word)
    );

    task fail;
        input [1023:0] text;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    // delay and class by the specification's arithmetic
    function [24:0] reference;
        input [23:0] arrival;
        input [29:0] departure;
        input        valid;
        input        synced;
        input        settled;
        reg [23:0] d0;
        reg [23:0] d;
        begin
            d0 = departure[23:0] - arrival;
            d  = d0 <= departure ? d0 : d0 + 24'd10_144_256;
            if (!valid)
                reference = {2'd2, 23'd0};
            else if (!synced || !settled)
                reference = {2'd3, 23'd0};
            else if (d[23])
                reference = {2'd1, 23'd0};
            else
                reference = {2'd0, d[22:0]};
        end
    endfunction

    // frame as buffered: descriptor words 0 and 1, then bytes from lane 2
    reg [35:0] words [0:600];
    integer    word_count;

    task build_frame;
        input integer length;
        input [31:0]  descriptor;
        integer k;
        integer index;
        begin
            word_count = 2 + (length + 2 + 3) / 4;
            words[0] = {4'b0001, 1'b1, 3'b000, 12'd20, 16'h0000};
            words[1] = {4'b0110, descriptor};
            for (k = 2; k < word_count; k = k + 1) begin
                index = (k - 2) * 4 - 2;
                words[k] = {k == word_count - 1,
                            (k == word_count - 1) ? 2'((length + 2) % 4 == 0 ? 3 : (length + 2) % 4 - 1) : 2'd3,
                            1'b0, 8'(index * 7), 8'(index * 7 + 7), 8'(index * 7 + 14), 8'(index * 7 + 21)};
            end
        end
    endtask

    // a pause after stall_at words leaves the transmitter without data
    task push_frame;
        input integer stall_at;
        integer k;
        begin
            k = 0;
            @(posedge clk_proc);
            while (k < word_count) begin
                if (k == stall_at) begin
                    in_valid <= 1'b0;
                    repeat (400) @(posedge clk_proc);
                end
                in_valid <= 1'b1;
                in_data  <= words[k];
                @(posedge clk_proc);
                if (in_ready)
                    k = k + 1;
            end
            in_valid <= 1'b0;
        end
    endtask

    // the delay word must hold its value at the toggle and until the next frame ends
    reg [31:0] at_toggle;
    reg        toggle_seen;
    reg [31:0] toggle_words [0:63];
    integer    toggle_count;

    // The last byte leaves the pins from the second edge after its tx_en cycle, and
    // the toggle must change within 3 cycles of that edge.
    integer cycle;
    integer last_byte;
    integer report_lag;

    always @(posedge clk_tx) begin
        cycle <= cycle + 1;
        if (tx_en)
            last_byte <= cycle;
        if (stat_toggle !== toggle_seen) begin
            toggle_seen <= stat_toggle;
            at_toggle   <= delay_word;
            toggle_words[toggle_count % 64] <= delay_word;
            toggle_count <= toggle_count + 1;
            if (cycle - last_byte - 2 > report_lag)
                report_lag <= cycle - last_byte - 2;
            if (cycle - last_byte - 2 > 3)
                fail("transmit report more than 3 cycles after the last byte");
        end
    end

    reg [31:0] expected;
    reg [31:0] mask;

    task run_case;
        input [23:0]   arrival;
        input [29:0]   departure;
        input          valid;
        input          synced;
        input          settled;
        input [2:0]    queue;
        input          counted;
        input integer  stall_at;
        input [1023:0] name;
        reg   [24:0]   result;
        reg            toggle_before;
        begin
            result = reference(arrival, departure, valid, synced, settled);
            if ($test$plusargs("plant_row") && name == "row 1")
                result = result + 25'd1;
            expected = {3'd0, counted && stall_at < 0, queue, result};
            mask = (result[24:23] == 2'd0) ? 32'hFFFFFFFF : 32'hFF800000;
            if (!counted || stall_at >= 0)
                mask = 32'hF0000000;
            tod_ns      = departure;
            tod_synced  = synced;
            tod_settled = settled;
            toggle_before = toggle_seen;
            build_frame(stall_at >= 0 ? 400 : 64, {3'd0, valid, counted, queue, arrival});
            push_frame(stall_at);
            while (toggle_seen === toggle_before)
                @(posedge clk_tx);
            repeat (30) @(posedge clk_tx);
            checked = checked + 1;
            if ((at_toggle & mask) !== (expected & mask) || (delay_word & mask) !== (expected & mask)) begin
                $display("%0s: delay word %08x at the toggle, %08x later, expected %08x under %08x", name,
                         at_toggle, delay_word, expected, mask);
                fail("delay word");
            end
            if (stall_at >= 0 && stat_word[14] !== 1'b1)
                fail("planned underrun did not happen");
            if (stall_at < 0 && stat_word[14] !== 1'b0)
                fail("underrun in a frame sent whole");
        end
    endtask

    // Frames of 1 to 4 bytes back to back, alternating queue 0, 10 us since its
    // arrival, and queue 1, 40 us. Each word must carry its own frame's delay.
    task run_short_frames;
        integer frame;
        integer first;
        reg [2:0]  queue;
        reg [31:0] want;
        begin
            tod_ns      = 30'd50_000_000;
            tod_synced  = 1'b1;
            tod_settled = 1'b1;
            first = toggle_count;
            for (frame = 0; frame < 40; frame = frame + 1) begin
                queue = frame % 2;
                build_frame(1 + frame % 4, {3'd0, 1'b1, 1'b1, queue, 24'(50_000_000 - (queue != 0 ? 40_000 : 10_000))});
                push_frame(-1);
            end
            while (toggle_count < first + 40)
                @(posedge clk_tx);
            repeat (30) @(posedge clk_tx);
            for (frame = 0; frame < 40; frame = frame + 1) begin
                queue = frame % 2;
                want = {3'd0, 1'b1, queue, 2'd0, 23'(queue != 0 ? 40_000 : 10_000)};
                checked = checked + 1;
                if (toggle_words[(first + frame) % 64] !== want) begin
                    $display("short frame %0d, %0d bytes: delay word %08x, expected %08x", frame, 1 + frame % 4,
                             toggle_words[(first + frame) % 64], want);
                    fail("delay word of a short frame");
                end
            end
        end
    endtask

    integer k;
    reg [23:0] arrival;
    reg [29:0] departure;

    initial begin
        errors = 0;
        checked = 0;
        toggle_seen = 0;
        toggle_count = 0;
        cycle = 0;
        last_byte = 0;
        report_lag = -100;
        rst = 1'b1;
        tx_rst = 1'b1;
        in_valid = 1'b0;
        in_data = 36'h0;
        tod_ns = 30'd0;
        tod_synced = 1'b1;
        tod_settled = 1'b1;
        #200;
        rst = 1'b0;
        tx_rst = 1'b0;
        #200;

        // the rows of the delay table
        run_case(24'd100,        30'd1_100,       1, 1, 1, 3'd0, 1, -1, "row 1");
        run_case(24'd16_777_000, 30'd16_777_500,  1, 1, 1, 3'd1, 1, -1, "row 2");
        run_case(24'd10_144_156, 30'd100,         1, 1, 1, 3'd2, 1, -1, "row 3");
        run_case(24'd0,          30'd9_000_000,   1, 1, 1, 3'd3, 1, -1, "row 4");
        run_case(24'd5_000,      30'd4_000,       1, 1, 1, 3'd4, 1, -1, "row 5");
        if (reference(24'd100, 30'd1_100, 1, 1, 1) !== {2'd0, 23'd1_000} ||
            reference(24'd16_777_000, 30'd16_777_500, 1, 1, 1) !== {2'd0, 23'd500} ||
            reference(24'd10_144_156, 30'd100, 1, 1, 1) !== {2'd0, 23'd200} ||
            reference(24'd0, 30'd9_000_000, 1, 1, 1) !== {2'd1, 23'd0} ||
            reference(24'd5_000, 30'd4_000, 1, 1, 1) !== {2'd1, 23'd0})
            fail("reference against the delay table");

        // range edges: 2^23 - 1, 2^23, 10,143,256 and 10,144,255 ns
        run_case(24'd0, 30'd8_388_607,   1, 1, 1, 3'd5, 1, -1, "greatest delay measured");
        run_case(24'd0, 30'd8_388_608,   1, 1, 1, 3'd5, 1, -1, "2^23");
        run_case(24'd1, 30'd0,           1, 1, 1, 3'd6, 1, -1, "10,144,255");
        run_case(24'd2, 30'd999_999_999, 1, 1, 1, 3'd7, 1, -1, "end of a second");

        // classes in the order of the specification
        run_case(24'd100, 30'd1_100,     0, 1, 1, 3'd1, 1, -1, "no echo");
        run_case(24'd100, 30'd1_100,     0, 0, 0, 3'd1, 1, -1, "no echo before no time");
        run_case(24'd100, 30'd1_100,     1, 0, 1, 3'd2, 1, -1, "time set clear");
        run_case(24'd100, 30'd1_100,     1, 1, 0, 3'd2, 1, -1, "tod_settled clear");
        run_case(24'd0,   30'd9_000_000, 1, 1, 0, 3'd2, 1, -1, "no time before range");

        // not counted: descriptor bit 27 clear, and an underrun
        run_case(24'd100, 30'd1_100, 1, 1, 1, 3'd3, 0, -1, "descriptor bit 27 clear");
        run_case(24'd100, 30'd1_100, 1, 1, 1, 3'd3, 1, 20, "underrun");
        run_case(24'd100, 30'd1_100, 1, 1, 1, 3'd3, 1, -1, "frame after an underrun");

        run_short_frames;

        // random arrivals and departures, a quarter of them across the second
        for (k = 0; k < 200; k = k + 1) begin
            departure = {$random} % 1_000_000_000;
            arrival   = (k % 4 == 0) ? 24'(1_000_000_000 - {$random} % 2_000_000) : 24'(departure - {$random} % 9_000_000);
            run_case(arrival, departure, ($random & 15) != 0, ($random & 15) != 0, ($random & 15) != 0,
                     3'($random), ($random & 15) != 0, -1, "random");
        end

        $display("%0d delay words checked, reports at most %0d cycles after the last byte", checked, report_lag);
        if (errors == 0)
            $display("PASS tb_delay_word");
        else
            $display("FAIL tb_delay_word, %0d errors", errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL tb_delay_word, timeout");
        $finish;
    end

endmodule

`default_nettype wire
