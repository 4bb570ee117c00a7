`timescale 1ns/1ps
`default_nettype none

module egress_port_bench #(
    parameter integer PORT = 0
) (
    input  wire clk,
    input  wire rst,
    input  wire port_down,
    output reg  done,
    output integer errors,
    output integer frames_in,
    output integer frames_out,
    output integer max_queue,
    output integer walk_peak,
    output integer latency_min,
    output integer latency_max
);

    reg [1023:0] case_dir;
    integer stall_percent;
    integer lookup_delay;
    integer header_word;
    integer verbose;
    integer seed;

    // chip-link frames as receive words with arrival cycles
    localparam integer MAX_WORDS = 262144;
    reg [35:0] word_data [0:MAX_WORDS-1];
    integer    word_cycle [0:MAX_WORDS-1];
    integer    word_frame [0:MAX_WORDS-1];
    integer    word_position [0:MAX_WORDS-1];
    integer    word_total;

    // expected frames
    localparam integer MAX_BYTES = 1048576;
    localparam integer MAX_FRAMES = 8192;
    reg [7:0]  expect_bytes [0:MAX_BYTES-1];
    integer    expect_start [0:MAX_FRAMES-1];
    integer    expect_length [0:MAX_FRAMES-1];
    integer    expect_stamp [0:MAX_FRAMES-1];
    integer    expect_mode [0:MAX_FRAMES-1];
    integer    expect_outcome [0:MAX_FRAMES-1];
    integer    expect_flags [0:MAX_FRAMES-1];
    integer    expect_total;
    reg        plant_flags;

    // table image from the register writes
    localparam integer MAX_SIDS = 8192;
    reg [127:0] slot_sid [0:MAX_SIDS-1];
    reg         slot_valid [0:MAX_SIDS-1];
    reg         slot_ecc [0:MAX_SIDS-1];
    reg [11:0]  slot_entry [0:MAX_SIDS-1];
    reg [13:0]  profile [0:4095];
    reg         profile_ecc [0:4095];
    reg [127:0] stage;
    reg [1:0]   inject;
    reg         cfg_en;
    reg [15:0]  cfg_node_id;
    reg [7:0]   cfg_tlv_type;
    reg [15:0]  cfg_domain;
    reg         cfg_transit;
    reg         cfg_delay_en;

    integer cycle;
    initial cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    function [7:0] crc8_step;
        input [7:0] crc;
        input [7:0] data;
        integer k;
        reg [7:0] value;
        begin
            value = crc ^ data;
            for (k = 0; k < 8; k = k + 1)
                value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
            crc8_step = value;
        end
    endfunction

    function [31:0] crc32_step;
        input [31:0] crc;
        input [7:0] data;
        integer k;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
            crc32_step = value;
        end
    endfunction

    // file loading

    reg [7:0] wire_bytes [0:65535];
    reg [8*16-1:0] port_name;

    task load_registers;
        integer fd, kind, address, data, count, index;
        reg [1023:0] path;
        begin
            for (index = 0; index < MAX_SIDS; index = index + 1) begin
                slot_valid[index] = 1'b0;
                slot_ecc[index] = 1'b0;
            end
            for (index = 0; index < 4096; index = index + 1) begin
                profile[index] = 14'd0;
                profile_ecc[index] = 1'b0;
            end
            stage = 128'd0;
            inject = 2'd0;
            cfg_en = 1'b0;
            cfg_node_id = 16'd0;
            cfg_tlv_type = 8'hFC;
            cfg_domain = 16'd0;
            cfg_transit = 1'b0;
            cfg_delay_en = 1'b0;
            $sformat(path, "%0s/regs_pre.txt", case_dir);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("FAIL port %0d: cannot open %0s", PORT, path);
                errors = errors + 1;
            end else begin
                count = $fscanf(fd, "%d %h %h", kind, address, data);
                while (count == 3) begin
                    if (kind == 0) begin
                        if (address >= 32'h040000 && address < 32'h040010)
                            stage[127 - 32 * ((address - 32'h040000) / 4) -: 32] = data;
                        else if (address == 32'h38)
                            inject = data[1:0];
                        else if (address == 32'h10)
                            cfg_en = data[PORT];
                        else if (address == 32'h48) begin
                            cfg_transit = data[0];
                            cfg_delay_en = data[8 + PORT];
                        end
                        else if (address == 32'h14)
                            cfg_node_id = data[15:0];
                        else if (address == 32'h18) begin
                            cfg_tlv_type = data[7:0];
                            cfg_domain = data[31:16];
                        end else if (address >= 32'h200000 && address < 32'h208000) begin
                            index = (address - 32'h200000) / 4;
                            slot_valid[index] = data[31];
                            slot_entry[index] = data[11:0];
                            slot_sid[index] = stage;
                            slot_ecc[index] = inject[1];
                            inject = 2'd0;
                        end else if (address >= 32'h300000 && address < 32'h304000) begin
                            index = (address - 32'h300000) / 4;
                            profile[index] = data[13:0];
                            profile_ecc[index] = inject[1];
                            inject = 2'd0;
                        end else if (address >= 32'h100000 && address < 32'h102000) begin
                            if (inject[1])
                                $display("NOTE port %0d: bucket ecc injection is not modelled", PORT);
                            inject = 2'd0;
                        end
                    end
                    count = $fscanf(fd, "%d %h %h", kind, address, data);
                end
                $fclose(fd);
            end
        end
    endtask

    // Receive clock stops of this port's chip link (link 6 + port). Event times count from the
    // 1PPS edge and traffic starts 1 us after it, at byte time 200, and byte time b is on the
    // lane at cycle b / 2 + 4. With +detect_ns=0 a stop stands for a receive reset, which
    // takes the port down at once.
    localparam integer MAX_STOPS = 8;
    localparam integer TRAFFIC_START_NS = 1000;
    integer detect_ns;
    localparam integer RELEASE_NS = 100000;
    integer stop_byte [0:MAX_STOPS-1];
    integer release_byte [0:MAX_STOPS-1];
    integer down_from [0:MAX_STOPS-1];
    integer down_until [0:MAX_STOPS-1];
    integer stop_count;

    task load_events;
        integer fd, count, at, link, index, line;
        reg [8*16-1:0] name;
        reg [8*24-1:0] argument;
        reg [1023:0] path;
        begin
            stop_count = 0;
            $sformat(path, "%0s/events.txt", case_dir);
            fd = $fopen(path, "r");
            if (fd != 0) begin
                line = 1;
                count = $fscanf(fd, "%d %s %s", at, name, argument);
                while (count == 3) begin
                    link = -1;
                    if (name == "clock_stop" || name == "clock_start")
                        if ($sscanf(argument, "%d", link) != 1) begin
                            $display("FAIL port %0d: events.txt line %0d has no link", PORT, line);
                            errors = errors + 1;
                        end
                    // the 1PPS edges and time-of-day messages reach the time unit only
                    if (name == "pps" || name == "tod") begin
                    end else if (name == "clock_stop" && link == 6 + PORT) begin
                        if (stop_count == MAX_STOPS) begin
                            $display("FAIL port %0d: more than %0d clock stops", PORT, MAX_STOPS);
                            errors = errors + 1;
                        end else begin
                            stop_byte[stop_count] = (at - TRAFFIC_START_NS) / 8 + 200;
                            down_from[stop_count] = (at + detect_ns - TRAFFIC_START_NS) / 16 + 104;
                            release_byte[stop_count] = -1;
                            stop_count = stop_count + 1;
                        end
                    end else if (name == "clock_start" && link == 6 + PORT) begin
                        if (stop_count == 0 || release_byte[stop_count - 1] >= 0) begin
                            $display("FAIL port %0d: clock_start without a clock_stop", PORT);
                            errors = errors + 1;
                        end else begin
                            release_byte[stop_count - 1] = (at + RELEASE_NS - TRAFFIC_START_NS) / 8 + 200;
                            down_until[stop_count - 1] = (at + RELEASE_NS - TRAFFIC_START_NS) / 16 + 104;
                        end
                    end else if (name != "clock_stop" && name != "clock_start") begin
                        $display("FAIL port %0d: event %0s is not modelled by this testbench", PORT, name);
                        errors = errors + 1;
                    end
                    line = line + 1;
                    count = $fscanf(fd, "%d %s %s", at, name, argument);
                end
                // a partial line is an error, an empty scan at the end of the file is not
                if (count > 0 || (count == 0 && !$feof(fd))) begin
                    $display("FAIL port %0d: events.txt line %0d unparsed", PORT, line);
                    errors = errors + 1;
                end
                $fclose(fd);
                for (index = 0; index < stop_count; index = index + 1) begin
                    if (release_byte[index] < 0) begin
                        $display("FAIL port %0d: clock stop without a clock_start", PORT);
                        errors = errors + 1;
                        release_byte[index] = 32'h7FFFFFFF;
                        down_until[index] = 32'h7FFFFFFF;
                    end
                end
            end
        end
    endtask

    function word_lost;
        input integer last_time;
        input integer frame_start;
        integer index;
        begin
            word_lost = 1'b0;
            for (index = 0; index < stop_count; index = index + 1)
                if (last_time >= stop_byte[index] && frame_start < release_byte[index])
                    word_lost = 1'b1;
        end
    endfunction

    task load_input;
        integer fd, gap, length, rx_error, count, index, frame, byte_time, last_time;
        integer stream, words, lane, value, position, frame_start;
        reg [31:0] fcs;
        reg error;
        reg [35:0] word;
        reg [1023:0] path;
        begin
            word_total = 0;
            frames_in = 0;
            byte_time = 200;
            $sformat(path, "%0s/in_chip%0d.txt", case_dir, PORT);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("FAIL port %0d: cannot open %0s", PORT, path);
                errors = errors + 1;
            end else begin
                frame = 0;
                count = $fscanf(fd, "%d %d %d", gap, length, rx_error);
                while (count == 3) begin
                    for (index = 0; index < length; index = index + 1) begin
                        count = $fscanf(fd, "%h", value);
                        wire_bytes[index] = value[7:0];
                    end
                    byte_time = byte_time + gap;
                    frame_start = byte_time;

                    // receive mac packing, two pad bytes ahead of the frame
                    error = (rx_error >= 0) && (rx_error < length);
                    if (length <= 8) begin
                        error = 1'b1;
                        for (index = length; index < 8; index = index + 1)
                            wire_bytes[index] = 8'd0;
                        stream = 1;
                    end else begin
                        stream = length - 8 + 2;
                        if (length - 8 < 4) begin
                            error = 1'b1;
                        end else begin
                            fcs = 32'hFFFFFFFF;
                            for (index = 8; index < length - 4; index = index + 1)
                                fcs = crc32_step(fcs, wire_bytes[index]);
                            fcs = ~fcs;
                            if (fcs != {wire_bytes[length - 1], wire_bytes[length - 2],
                                        wire_bytes[length - 3], wire_bytes[length - 4]})
                                error = 1'b1;
                        end
                    end
                    words = 2 + (stream + 3) / 4;
                    for (index = 0; index < words; index = index + 1) begin
                        word = 36'd0;
                        for (lane = 0; lane < 4; lane = lane + 1) begin
                            if (index < 2)
                                position = 4 * index + lane;
                            else
                                position = 8 + 4 * (index - 2) + lane - 2;
                            if (index >= 2 && (position < 8 || position >= length))
                                word[31 - 8 * lane -: 8] = 8'd0;
                            else
                                word[31 - 8 * lane -: 8] = wire_bytes[position];
                        end
                        word[34:33] = 2'd3;
                        if (index == 0)
                            word[32] = 1'b1;
                        if (index == words - 1) begin
                            word[35] = 1'b1;
                            word[34:33] = (length <= 8) ? 2'd0 : (stream - 1) % 4;
                            word[32] = error;
                        end
                        if (index < 2)
                            last_time = byte_time + 4 * index + 3;
                        else
                            last_time = byte_time + 8 + 4 * (index - 2) + 1;
                        if (last_time > byte_time + length - 1)
                            last_time = byte_time + length - 1;
                        // words the stopped clock never delivers
                        if (!word_lost(last_time, frame_start)) begin
                            word_data[word_total] = word;
                            word_cycle[word_total] = last_time / 2 + 4;
                            word_frame[word_total] = frame;
                            word_position[word_total] = index;
                            word_total = word_total + 1;
                        end
                    end
                    byte_time = byte_time + length;
                    frame = frame + 1;
                    count = $fscanf(fd, "%d %d %d", gap, length, rx_error);
                end
                frames_in = frame;
                $fclose(fd);
            end
        end
    endtask

    // +latency_best: the last header word of each input frame and its form, 1 for the
    // best form of its port and 0 for the others, from latency_phy<p>.txt
    // +latency_list reads the same file and prints every frame's latency. A form above 1
    // is the exact latency that the frame must have there.
    reg              latency_best;
    reg              latency_list;
    reg              latency_file;
    integer          frame_header_word [0:MAX_FRAMES-1];
    integer          frame_form [0:MAX_FRAMES-1];
    integer          frame_latency [0:MAX_FRAMES-1];
    reg [8*40-1:0]   frame_label [0:MAX_FRAMES-1];

    task load_latency;
        integer fd, count, word, form, total;
        reg [8*40-1:0] label;
        reg [1023:0] path;
        begin
            $sformat(path, "%0s/latency_phy%0d.txt", case_dir, PORT);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("FAIL port %0d: cannot open %0s", PORT, path);
                errors = errors + 1;
            end else begin
                total = 0;
                count = $fscanf(fd, "%d %d %s", word, form, label);
                while (count == 3 && total < MAX_FRAMES) begin
                    frame_header_word[total] = word;
                    frame_form[total] = form;
                    frame_label[total] = label;
                    total = total + 1;
                    count = $fscanf(fd, "%d %d %s", word, form, label);
                end
                if (total != frames_in || count > 0 || !$feof(fd)) begin
                    $display("FAIL port %0d: %0s holds %0d lines for %0d frames", PORT, path, total, frames_in);
                    errors = errors + 1;
                end
                $fclose(fd);
            end
        end
    endtask

    // every form leaves no later after its last header word than the port's best form
    task check_latency;
        integer index, best, best_frames, worst, over, measured;
        begin
            best = -1;
            best_frames = 0;
            worst = -1;
            measured = 0;
            for (index = 0; index < frames_in && index < MAX_FRAMES; index = index + 1)
                if (frame_latency[index] >= 0) begin
                    measured = measured + 1;
                    if (frame_form[index] == 1) begin
                        best_frames = best_frames + 1;
                        if (frame_latency[index] > best)
                            best = frame_latency[index];
                    end else if (frame_latency[index] > worst) begin
                        worst = frame_latency[index];
                    end
                end
            if (measured != frames_in || best_frames == 0) begin
                $display("FAIL port %0d: latency of %0d of %0d frames measured, %0d of the best form", PORT,
                         measured, frames_in, best_frames);
                errors = errors + 1;
            end
            over = 0;
            for (index = 0; index < frames_in && index < MAX_FRAMES; index = index + 1)
                if (frame_form[index] == 0 && frame_latency[index] > best) begin
                    if (over < 12)
                        $display("FAIL port %0d frame %0d: %0s leaves %0d cycles after its last header word (%0d), best form %0d",
                                 PORT, index, frame_label[index], frame_latency[index], frame_header_word[index], best);
                    over = over + 1;
                end
            $display("port %0d: best form %0d cycles after the last header word (%0d frames), other forms up to %0d, %0d of %0d over",
                     PORT, best, best_frames, worst, over, measured - best_frames);
            if (over != 0)
                errors = errors + 1;
        end
    endtask

    task list_latency;
        integer index;
        for (index = 0; index < frames_in && index < MAX_FRAMES; index = index + 1) begin
            if (frame_latency[index] < 0) begin
                $display("FAIL port %0d frame %0d: %0s has no measured latency", PORT, index, frame_label[index]);
                errors = errors + 1;
            end else if (frame_form[index] > 1 && frame_latency[index] != frame_form[index]) begin
                $display("FAIL port %0d frame %0d: %0s leaves %0d cycles after its last header word (%0d), %0d required",
                         PORT, index, frame_label[index], frame_latency[index], frame_header_word[index],
                         frame_form[index]);
                errors = errors + 1;
            end else begin
                $display("port %0d frame %0d: %0s leaves %0d cycles after its last header word (%0d)", PORT, index,
                         frame_label[index], frame_latency[index], frame_header_word[index]);
            end
        end
    endtask

    task load_expected;
        integer fd, length, stamp, mode, outcome, count, index, value, total;
        reg [1023:0] path;
        begin
            expect_total = 0;
            total = 0;
            $sformat(path, "%0s/out_phy%0d.txt", case_dir, PORT);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("FAIL port %0d: cannot open %0s", PORT, path);
                errors = errors + 1;
            end else begin
                count = $fscanf(fd, "%d %d %d %d", length, stamp, mode, outcome);
                while (count == 4) begin
                    expect_start[expect_total] = total;
                    expect_length[expect_total] = length;
                    expect_stamp[expect_total] = stamp;
                    expect_mode[expect_total] = mode;
                    expect_outcome[expect_total] = outcome;
                    // a negative length marks a cut frame, its uncut bytes follow
                    if (length < 0)
                        length = -length;
                    for (index = 0; index < length; index = index + 1) begin
                        count = $fscanf(fd, "%h", value);
                        expect_bytes[total + index] = value[7:0];
                    end
                    total = total + length;
                    expect_total = expect_total + 1;
                    count = $fscanf(fd, "%d %d %d %d", length, stamp, mode, outcome);
                end
                $fclose(fd);
            end

            // event flags of the same frames, one a line
            $sformat(path, "%0s/flags_phy%0d.txt", case_dir, PORT);
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("FAIL port %0d: cannot open %0s", PORT, path);
                errors = errors + 1;
            end else begin
                total = 0;
                count = $fscanf(fd, "%d", value);
                while (count == 1 && total < MAX_FRAMES) begin
                    expect_flags[total] = value ^ (plant_flags ? 8 : 0);
                    total = total + 1;
                    count = $fscanf(fd, "%d", value);
                end
                if (total != expect_total || !$feof(fd)) begin
                    $display("FAIL port %0d: %0s holds %0d flag lines for %0d frames", PORT, path, total,
                             expect_total);
                    errors = errors + 1;
                end
                $fclose(fd);
            end
        end
    endtask

    // device under test

    wire        in_valid;
    wire        in_ready;
    wire [35:0] in_data;
    wire        out_valid;
    reg         out_ready;
    wire [35:0] out_data;
    wire        lk_req;
    reg         lk_grant;
    reg  [63:0] lk_chain_in;
    wire [63:0] lk_chain_out;
    reg [127:0] lk_slot_sid;
    wire [7:0]  lk_equal;
    reg         lk_rsp;
    reg         lk_hit;
    reg         lk_ecc;
    reg  [11:0] lk_entry;
    reg  [28:0] lk_profile;
    wire        evt;
    wire [4:0]  evt_code;
    wire [3:0]  evt_flags;
    wire        evt_hit;
    wire [11:0] evt_entry;
    wire [13:0] evt_bytes;

    // port_down from 8 us after a clock stop until 100 us after the clock returns
    reg     link_down;
    integer stop_index;

    always @(posedge clk) begin
        link_down <= 1'b0;
        for (stop_index = 0; stop_index < stop_count; stop_index = stop_index + 1)
            if (cycle + 1 >= down_from[stop_index] && cycle + 1 < down_until[stop_index])
                link_down <= 1'b1;
    end

    egress_rewriter #(.PORT(PORT)) dut (
        .clk(clk), .rst(rst), .port_down(port_down || link_down),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .lk_req(lk_req), .lk_grant(lk_grant), .lk_chain_in(lk_chain_in), .lk_chain_out(lk_chain_out),
        .lk_slot_sid(lk_slot_sid), .lk_equal(lk_equal),
        .lk_rsp(lk_rsp), .lk_hit(lk_hit),
        .lk_ecc(lk_ecc), .lk_entry(lk_entry), .lk_profile(lk_profile),
        .cfg_en(cfg_en), .cfg_node_id(cfg_node_id), .cfg_tlv_type(cfg_tlv_type),
        .cfg_domain(cfg_domain), .cfg_transit(cfg_transit), .cfg_delay_en(cfg_delay_en),
        .evt(evt), .evt_code(evt_code), .evt_flags(evt_flags), .evt_hit(evt_hit),
        .evt_entry(evt_entry), .evt_bytes(evt_bytes)
    );

    // crossing fifo, first-word fall-through

    localparam integer FIFO_DEPTH = 512;
    reg [35:0] fifo [0:FIFO_DEPTH-1];
    integer    fifo_frame [0:FIFO_DEPTH-1];
    integer    fifo_position [0:FIFO_DEPTH-1];
    integer    fifo_read, fifo_write, fifo_count, next_word;
    integer    header_cycle [0:MAX_FRAMES-1];

    assign in_valid = (fifo_count > 0) && !link_down;
    assign in_data = fifo[fifo_read % FIFO_DEPTH];

    always @(posedge clk) begin
        if (rst) begin
            fifo_read <= 0;
            fifo_write <= 0;
            fifo_count <= 0;
        end else if (link_down) begin
            // the crossing fifo is held empty on both sides
            fifo_read <= fifo_write;
            fifo_count <= 0;
            if (next_word < word_total && word_cycle[next_word] <= cycle) begin
                $display("FAIL port %0d: input word %0d arrives while the port is down", PORT, next_word);
                errors = errors + 1;
                next_word = next_word + 1;
            end
        end else begin : fifo_step
            integer pushed, popped;
            pushed = 0;
            popped = (in_valid && in_ready) ? 1 : 0;
            // the receive clock runs at twice this clock, so two words can land in one cycle
            while (pushed < 2 && next_word < word_total && word_cycle[next_word] <= cycle) begin
                if (fifo_count + pushed - popped >= FIFO_DEPTH) begin
                    $display("FAIL port %0d: crossing fifo overflow at cycle %0d", PORT, cycle);
                    errors = errors + 1;
                end
                fifo[(fifo_write + pushed) % FIFO_DEPTH] <= word_data[next_word];
                if (latency_file ? word_position[next_word] == frame_header_word[word_frame[next_word]]
                                 : word_position[next_word] == header_word)
                    header_cycle[word_frame[next_word]] = cycle;
                next_word = next_word + 1;
                pushed = pushed + 1;
            end
            fifo_write <= fifo_write + pushed;
            fifo_read <= fifo_read + popped;
            fifo_count <= fifo_count + pushed - popped;
            if (fifo_count + pushed - popped > max_queue)
                max_queue = fifo_count + pushed - popped;
        end
    end

    // lookup model

    `include "sid_hash_ref.vh"

    // +plant_hash_reference flips bit 0 of the reference, +plant_hash_hold bit 0 of
    // the hashes kept from the request
    reg [63:0] reference_flip;
    reg [63:0] hold_flip;
    integer hash_checks;
    integer chain_checks;
    integer lookup_timer;
    reg [127:0] lookup_key;
    reg [63:0]  lookup_hash;
    reg [63:0]  reference_hash;

    // The rewriter keeps its sid to itself, so the bench reads the sid held for the
    // request from the rewriter's register.
    wire [127:0] held_sid = dut.request_sid;

    task find_sid;
        input [127:0] key;
        integer index;
        begin
            lk_hit = 1'b0;
            lk_ecc = 1'b0;
            lk_entry = 12'd0;
            lk_profile = 29'd0;
            for (index = 0; index < MAX_SIDS; index = index + 1) begin
                if (slot_valid[index] && slot_sid[index] == key && !lk_hit && !lk_ecc) begin
                    lk_entry = slot_entry[index];
                    if (slot_ecc[index] || profile_ecc[slot_entry[index]]) begin
                        lk_ecc = 1'b1;
                    end else begin
                        lk_hit = 1'b1;
                        lk_profile = {15'd0, profile[slot_entry[index]]};
                    end
                end
            end
        end
    endtask

    function slot_holds;
        input [127:0] key;
        integer index;
        begin
            slot_holds = 1'b0;
            for (index = 0; index < MAX_SIDS; index = index + 1)
                if (slot_valid[index] && slot_sid[index] == key)
                    slot_holds = 1'b1;
        end
    endfunction

    function [7:0] piece_equal;
        input [127:0] slot;
        input [127:0] own;
        integer piece;
        begin
            for (piece = 0; piece < 8; piece = piece + 1)
                piece_equal[piece] = slot[16 * piece +: 16] == own[16 * piece +: 16];
        end
    endfunction

    // Slot sids on lk_slot_sid while a request is outstanding: the sid itself, the
    // sid with random pieces changed or a random value, a new one every cycle, and
    // the table's sid two cycles before the response. Each lk_equal is checked a
    // cycle after the value it compares. +plant_compare_expect flips the first
    // expected value.
    integer      compare_seed;
    integer      compare_checks;
    reg          plant_compare;
    reg          compare_sent, compare_due;
    reg  [7:0]   compare_sent_expect, compare_due_expect;
    reg  [127:0] compare_sent_sid, compare_due_sid;
    reg  [127:0] compare_key, slot_value;
    reg  [7:0]   compare_mask;
    integer      compare_piece;

    task pick_slot_value;
        input [127:0] key;
        begin
            case ({$random(compare_seed)} % 3)
                0: slot_value = key;
                1: begin
                    slot_value = key;
                    compare_mask = $random(compare_seed);
                    for (compare_piece = 0; compare_piece < 8; compare_piece = compare_piece + 1)
                        if (compare_mask[compare_piece])
                            slot_value[16 * compare_piece +: 16] = key[16 * compare_piece +: 16]
                                ^ ({$random(compare_seed)} % 65535 + 1);
                end
                default: slot_value = {$random(compare_seed), $random(compare_seed), $random(compare_seed),
                                       $random(compare_seed)};
            endcase
        end
    endtask

    always @(posedge clk) begin
        compare_due <= compare_sent;
        compare_due_expect <= compare_sent_expect;
        compare_due_sid <= compare_sent_sid;
        if (compare_due) begin
            if (lk_equal !== (compare_due_expect ^ {7'd0, plant_compare})) begin
                $display("FAIL port %0d: lk_equal %b for slot sid %h against sid %h, expected %b", PORT,
                         lk_equal, compare_due_sid, lookup_key, compare_due_expect ^ {7'd0, plant_compare});
                errors = errors + 1;
            end
            plant_compare = 1'b0;
            compare_checks = compare_checks + 1;
        end

        compare_sent <= 1'b0;
        if (!rst && (lk_req || lookup_timer > 1)) begin
            compare_key = lk_req ? held_sid : lookup_key;
            if (!lk_req && lookup_timer == 3) begin
                // a sid not in the table meets a slot that differs in one piece
                slot_value = compare_key;
                if (!slot_holds(compare_key)) begin
                    compare_piece = {$random(compare_seed)} % 8;
                    slot_value[16 * compare_piece +: 16] = compare_key[16 * compare_piece +: 16]
                        ^ ({$random(compare_seed)} % 65535 + 1);
                end
            end else begin
                pick_slot_value(compare_key);
            end
            lk_slot_sid <= slot_value;
            compare_sent <= 1'b1;
            compare_sent_expect <= piece_equal(slot_value, compare_key);
            compare_sent_sid <= slot_value;
        end else begin
            lk_slot_sid <= {$random(compare_seed), $random(compare_seed), $random(compare_seed),
                            $random(compare_seed)};
        end
    end

    // The table is searched by the sid, and the hit then needs every piece of the
    // rewriter's compare of the table's sid, as in the lookup.
    always @(posedge clk) begin
        lk_rsp <= 1'b0;
        if (rst) begin
            lookup_timer <= 0;
        end else begin
            if (lk_req) begin
                if (lookup_timer != 0) begin
                    $display("FAIL port %0d: second lookup request while one is outstanding", PORT);
                    errors = errors + 1;
                end
                lookup_key <= held_sid;
                lookup_hash <= sid_hash_reference(held_sid) ^ hold_flip;
                lookup_timer <= lookup_delay;
            end else if (lookup_timer == 1) begin
                if (held_sid != lookup_key) begin
                    $display("FAIL port %0d: lookup sid changed before the response", PORT);
                    errors = errors + 1;
                end
                find_sid(lookup_key);
                if (lk_hit && lk_equal !== 8'hFF) begin
                    lk_hit = 1'b0;
                    lk_profile = 29'd0;
                end
                lk_rsp <= 1'b1;
                lookup_timer <= 0;
            end else if (lookup_timer > 1) begin
                lookup_timer <= lookup_timer - 1;
            end
        end
    end

    // The grant comes 2 to lookup_delay - 3 cycles after the request's cycle, as the
    // pick of a lookup with other ports waiting, and the port must put its hashes
    // on the chain in the next cycle only. lk_chain_in is random in every cycle,
    // and zero in that cycle for every other lookup, so that no hash bit is hidden
    // under it.
    // +plant_grant_late expects the hashes a cycle late.
    integer grant_wait;
    integer grant_seed;
    reg     chain_granted;
    reg     chain_clear;
    reg     plant_grant_late;
    reg     grant_late;

    always @(posedge clk) begin
        lk_grant <= 1'b0;
        grant_late <= lk_grant;
        chain_granted <= !rst && (plant_grant_late ? grant_late : lk_grant);
        lk_chain_in <= (lk_grant && chain_clear) ? 64'd0 : {$random(grant_seed), $random(grant_seed)};
        if (lk_grant)
            chain_clear <= !chain_clear;
        if (rst) begin
            grant_wait <= 0;
        end else if (lk_req) begin
            grant_wait <= 1 + {$random(grant_seed)} % (lookup_delay > 5 ? lookup_delay - 4 : 1);
        end else if (grant_wait == 1) begin
            lk_grant <= 1'b1;
            grant_wait <= 0;
        end else if (grant_wait > 1) begin
            grant_wait <= grant_wait - 1;
        end
    end

    always @(negedge clk)
        if (!rst) begin
            if (chain_granted) begin
                reference_hash = sid_hash_reference(held_sid) ^ reference_flip;
                if (lk_chain_out !== (lk_chain_in | reference_hash)) begin
                    $display("FAIL port %0d: lookup hashes B %h A %h on the chain in %h for sid %h, reference B %h A %h",
                             PORT, lk_chain_out[63:32], lk_chain_out[31:0], lk_chain_in, held_sid,
                             reference_hash[63:32], reference_hash[31:0]);
                    errors = errors + 1;
                end
                if (lk_chain_out !== (lk_chain_in | lookup_hash)) begin
                    $display("FAIL port %0d: lookup hashes changed after the request, B %h A %h on the chain in %h, at the request B %h A %h",
                             PORT, lk_chain_out[63:32], lk_chain_out[31:0], lk_chain_in, lookup_hash[63:32],
                             lookup_hash[31:0]);
                    errors = errors + 1;
                end
                hash_checks = hash_checks + 1;
            end else if (lk_chain_out !== lk_chain_in) begin
                $display("FAIL port %0d: chain out %h differs from chain in %h without a grant", PORT, lk_chain_out,
                         lk_chain_in);
                errors = errors + 1;
            end
            chain_checks = chain_checks + 1;
        end

    // Cycles from the reader's pop of the word behind the header to the start of a frame
    // that appends or fills, kept for each bank because the reader can be a frame ahead.
    // +decide_equal requires one value on each port.
    integer tail_popped [0:1];
    integer decide_min, decide_max, decide_frames;

    always @(posedge clk)
        if (!rst) begin
            if (dut.frame_pop && dut.parse_state == 3'd7 && dut.word_index == {4'd0, dut.feed_end})
                tail_popped[dut.read_bank] = cycle;
            if (dut.start_go && dut.decide_rewrite && dut.bank_telemetry[dut.emit_bank]) begin
                if (cycle - tail_popped[dut.emit_bank] < decide_min)
                    decide_min = cycle - tail_popped[dut.emit_bank];
                if (cycle - tail_popped[dut.emit_bank] > decide_max)
                    decide_max = cycle - tail_popped[dut.emit_bank];
                decide_frames = decide_frames + 1;
            end
        end

    // the walk keeps up with the input when its queue of decoded words stays short
    always @(posedge clk)
        if (!rst && dut.walk_count > walk_peak)
            walk_peak = dut.walk_count;

    // events of forwarded frames, in order

    integer event_code_queue [0:MAX_FRAMES-1];
    integer event_bytes_queue [0:MAX_FRAMES-1];
    integer event_flags_queue [0:MAX_FRAMES-1];
    integer event_write, event_read, drop_events;

    // Taken in the checker's own block, ahead of the output word of the same cycle, because
    // an event can arrive with its frame's last word and Verilator does not keep the order
    // of two blocks on one edge.
    task take_event;
        begin
            if (evt_bytes == 0) begin
                drop_events = drop_events + 1;
                if (verbose)
                    $display("port %0d: dropped frame, code %0d flags %0d", PORT, evt_code, evt_flags);
            end else begin
                event_code_queue[event_write] = evt_code;
                event_bytes_queue[event_write] = evt_bytes;
                event_flags_queue[event_write] = evt_flags;
                event_write = event_write + 1;
            end
        end
    endtask

    // output checker

    reg [7:0] got_bytes [0:65535];
    integer   got_count, got_last_lanes, out_words, last_output, frame_errors;
    reg       got_rewritten, got_error;
    integer   got_stamp;

    task check_frame;
        integer index, compare, start, lanes_diff, whole;
        reg cut;
        begin
            frame_errors = 0;
            if (frames_out >= expect_total) begin
                $display("FAIL port %0d: unexpected frame %0d, %0d bytes", PORT, frames_out, got_count);
                frame_errors = frame_errors + 1;
            end else begin
                start = expect_start[frames_out];
                cut = expect_length[frames_out] < 0;
                whole = cut ? -expect_length[frames_out] : expect_length[frames_out];
                // A cut frame is every byte written before the cut, up to 3 bytes of the received
                // FCS among them, then a last word of four lanes that becomes the stomped FCS.
                if (cut ? (got_count < 4 || got_count > whole + 3) : (got_count != whole)) begin
                    $display("FAIL port %0d frame %0d: length %0d, expected %0s%0d", PORT, frames_out,
                             got_count, cut ? "4 to 3 + " : "", whole);
                    frame_errors = frame_errors + 1;
                end
                if (cut && got_last_lanes != 4) begin
                    $display("FAIL port %0d frame %0d: cut frame ends with %0d lanes for its stomped fcs",
                             PORT, frames_out, got_last_lanes);
                    frame_errors = frame_errors + 1;
                end
                // a rewritten frame has a stamp offset, a cut pass-through frame a stomped fcs too
                if (got_rewritten != (expect_stamp[frames_out] >= 0)) begin
                    $display("FAIL port %0d frame %0d: rewritten flag %0d, stamp offset %0d", PORT, frames_out,
                             got_rewritten, expect_stamp[frames_out]);
                    frame_errors = frame_errors + 1;
                end
                if (got_rewritten && got_stamp != expect_stamp[frames_out]) begin
                    $display("FAIL port %0d frame %0d: stamp offset %0d, expected %0d", PORT, frames_out,
                             got_stamp, expect_stamp[frames_out]);
                    frame_errors = frame_errors + 1;
                end
                if (got_error != (expect_mode[frames_out] == 2)) begin
                    $display("FAIL port %0d frame %0d: error bit %0d, fcs mode %0d", PORT, frames_out,
                             got_error, expect_mode[frames_out]);
                    frame_errors = frame_errors + 1;
                end
                compare = got_count;
                if (whole < compare)
                    compare = whole;
                if (cut)
                    compare = got_count - 4;
                if ((cut || expect_mode[frames_out] != 0) && compare > whole - 4)
                    compare = whole - 4;
                lanes_diff = 0;
                for (index = 0; index < compare; index = index + 1) begin
                    if (got_bytes[index] != expect_bytes[start + index]) begin
                        if (lanes_diff < 4)
                            $display("FAIL port %0d frame %0d: byte %0d is %02x, expected %02x", PORT,
                                     frames_out, index, got_bytes[index], expect_bytes[start + index]);
                        lanes_diff = lanes_diff + 1;
                    end
                end
                if (lanes_diff != 0)
                    frame_errors = frame_errors + 1;
                if (event_read >= event_write) begin
                    $display("FAIL port %0d frame %0d: no event", PORT, frames_out);
                    frame_errors = frame_errors + 1;
                end else begin
                    if (event_code_queue[event_read] != expect_outcome[frames_out]) begin
                        $display("FAIL port %0d frame %0d: outcome %0d, expected %0d", PORT, frames_out,
                                 event_code_queue[event_read], expect_outcome[frames_out]);
                        frame_errors = frame_errors + 1;
                    end
                    // the input error and length mismatch of a cut frame depend on where it was cut
                    if ((event_flags_queue[event_read] ^ expect_flags[frames_out]) & (cut ? 4'b1100 : 4'b1111)) begin
                        $display("FAIL port %0d frame %0d: event flags %b, expected %b%0s", PORT, frames_out,
                                 event_flags_queue[event_read][3:0], expect_flags[frames_out][3:0],
                                 cut ? " in bits 3:2" : "");
                        frame_errors = frame_errors + 1;
                    end
                    if (event_bytes_queue[event_read] != (got_count > 16383 ? 16383 : got_count)) begin
                        $display("FAIL port %0d frame %0d: event bytes %0d, sent %0d", PORT, frames_out,
                                 event_bytes_queue[event_read], got_count);
                        frame_errors = frame_errors + 1;
                    end
                    event_read = event_read + 1;
                end
                if (verbose)
                    $display("port %0d frame %0d: %0d bytes, outcome %0d, %0s", PORT, frames_out, got_count,
                             expect_outcome[frames_out], frame_errors ? "differs" : "matches");
            end
            errors = errors + frame_errors;
            frames_out = frames_out + 1;
        end
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (evt)
                take_event;
            out_ready <= ($random(seed) % 100 + 100) % 100 >= stall_percent;
            if (out_valid && out_ready) begin : take
                integer lane, lanes;
                last_output = cycle;
                if (out_words == 0) begin
                    if (!out_data[32]) begin
                        $display("FAIL port %0d: first word without its first flag", PORT);
                        errors = errors + 1;
                    end
                    got_rewritten = out_data[31];
                    got_stamp = out_data[27:16];
                    got_count = 0;
                    if (frames_out < MAX_FRAMES && header_cycle[frames_out] >= 0) begin
                        if (cycle - header_cycle[frames_out] < latency_min)
                            latency_min = cycle - header_cycle[frames_out];
                        if (cycle - header_cycle[frames_out] > latency_max)
                            latency_max = cycle - header_cycle[frames_out];
                        frame_latency[frames_out] = cycle - header_cycle[frames_out];
                    end
                end else if (out_words >= 2) begin
                    lanes = out_data[35] ? out_data[34:33] + 1 : 4;
                    for (lane = 0; lane < lanes; lane = lane + 1) begin
                        if (out_words > 2 || lane >= 2) begin
                            got_bytes[got_count] = out_data[31 - 8 * lane -: 8];
                            got_count = got_count + 1;
                        end
                    end
                end
                out_words = out_words + 1;
                if (out_data[35]) begin
                    got_error = out_data[32];
                    got_last_lanes = out_data[34:33] + 1;
                    check_frame;
                    out_words = 0;
                end
            end
        end
    end

    initial begin : run
        integer index;
        done = 1'b0;
        errors = 0;
        frames_out = 0;
        max_queue = 0;
        walk_peak = 0;
        latency_min = 1000000;
        latency_max = 0;
        decide_min = 1000000;
        decide_max = 0;
        decide_frames = 0;
        next_word = 0;
        out_words = 0;
        event_write = 0;
        event_read = 0;
        drop_events = 0;
        last_output = 0;
        out_ready = 1'b1;
        lk_rsp = 1'b0;
        hash_checks = 0;
        chain_checks = 0;
        grant_seed = 53 + PORT;
        chain_clear = 1'b1;
        plant_grant_late = $test$plusargs("plant_grant_late");
        compare_checks = 0;
        compare_seed = 101 + PORT;
        compare_sent = 1'b0;
        lk_slot_sid = 128'd0;
        plant_compare = $test$plusargs("plant_compare_expect");
        plant_flags = $test$plusargs("plant_event_flags");
        reference_flip = $test$plusargs("plant_hash_reference") ? 64'd1 : 64'd0;
        hold_flip = $test$plusargs("plant_hash_hold") ? 64'd1 : 64'd0;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/smoke";
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("detect_ns=%d", detect_ns))
            detect_ns = 8000;
        if (!$value$plusargs("lookup_delay=%d", lookup_delay))
            lookup_delay = 28;
        if (lookup_delay < 3) begin
            $display("FAIL port %0d: lookup delay %0d leaves no cycle to compare the table's sid", PORT, lookup_delay);
            errors = errors + 1;
        end
        if (!$value$plusargs("header_word=%d", header_word))
            header_word = -1;
        if (!$value$plusargs("verbose=%d", verbose))
            verbose = 0;
        seed = 17 + PORT;
        latency_best = $test$plusargs("latency_best");
        latency_list = $test$plusargs("latency_list");
        latency_file = latency_best || latency_list;
        for (index = 0; index < MAX_FRAMES; index = index + 1) begin
            header_cycle[index] = -1;
            frame_latency[index] = -1;
            frame_header_word[index] = -1;
        end
        load_registers;
        load_events;
        load_input;
        load_expected;
        if (latency_file)
            load_latency;
        wait (!rst);
        wait (next_word >= word_total && fifo_count == 0);
        repeat (3000) @(posedge clk);
        while (cycle - last_output < 3000)
            @(posedge clk);
        if (frames_out != expect_total) begin
            $display("FAIL port %0d: %0d frames sent, %0d expected", PORT, frames_out, expect_total);
            errors = errors + 1;
        end
        if (event_write != event_read) begin
            $display("FAIL port %0d: %0d events without a frame", PORT, event_write - event_read);
            errors = errors + 1;
        end
        if (hash_checks != 0)
            $display("port %0d: %0d lookup hashes checked on the chain after the grant, chain passed through in %0d cycles",
                     PORT, hash_checks, chain_checks - hash_checks);
        if (chain_checks == 0) begin
            $display("FAIL port %0d: chain never checked", PORT);
            errors = errors + 1;
        end
        if (hash_checks != 0 && compare_checks == 0) begin
            $display("FAIL port %0d: %0d lookups and no slot sid compare checked", PORT, hash_checks);
            errors = errors + 1;
        end
        $display("port %0d: %0d slot sid compares checked piece by piece", PORT, compare_checks);
        if (latency_best)
            check_latency;
        if (latency_list)
            list_latency;
        if (decide_frames != 0)
            $display("port %0d: %0d appends and fills started %0d to %0d cycles after the word behind the header",
                     PORT, decide_frames, decide_min, decide_max);
        if ($test$plusargs("decide_equal") && decide_frames != 0 && decide_min != decide_max) begin
            $display("FAIL port %0d: appends and fills started %0d to %0d cycles after the word behind the header, one value required",
                     PORT, decide_min, decide_max);
            errors = errors + 1;
        end
        done = 1'b1;
    end

endmodule

`default_nettype wire
