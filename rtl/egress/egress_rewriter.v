`default_nettype none

module egress_rewriter #(
    parameter integer PORT = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_down,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [35:0]  in_data,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [35:0]  out_data,

    output wire         lk_req,
    output wire [127:0] lk_sid,
    input  wire         lk_rsp,
    input  wire         lk_hit,
    input  wire         lk_ecc,
    input  wire [11:0]  lk_entry,
    input  wire [28:0]  lk_profile,

    input  wire         cfg_en,
    input  wire [15:0]  cfg_node_id,
    input  wire [7:0]   cfg_tlv_type,
    input  wire [15:0]  cfg_domain,

    output wire         evt,
    output wire [4:0]   evt_code,
    output wire [2:0]   evt_flags,
    output wire         evt_hit,
    output wire [11:0]  evt_entry,
    output wire [13:0]  evt_bytes
);

    localparam [4:0] REWRITE_INSERT = 5'd0;
    localparam [4:0] REWRITE_APPEND = 5'd1;
    localparam [4:0] TAG_ERROR = 5'd2;
    localparam [4:0] CHIP_SKIP = 5'd3;
    localparam [4:0] DISABLED = 5'd4;
    localparam [4:0] NOT_IPV6 = 5'd5;
    localparam [4:0] NOT_SRV6 = 5'd6;
    localparam [4:0] BEYOND_WINDOW = 5'd7;
    localparam [4:0] BAD_HDR_EXT_LEN = 5'd8;
    localparam [4:0] BAD_SEGMENTS_LEFT = 5'd9;
    localparam [4:0] TRUNCATED = 5'd14;
    localparam [4:0] LOOKUP_ECC = 5'd15;
    localparam [4:0] LOOKUP_MISS = 5'd16;
    localparam [4:0] PROFILE_OFF = 5'd17;
    localparam [4:0] TLV_FULL = 5'd18;
    localparam [4:0] MTU = 5'd19;

    // frame words 0 to 65 of each frame go to the header store, later ones to the body queue
    localparam [10:0] BANK_WORDS = 11'd66;

    localparam [1:0] R_TAG0 = 2'd0;
    localparam [1:0] R_TAG1 = 2'd1;
    localparam [1:0] R_FRAME = 2'd2;
    localparam [1:0] R_DISCARD = 2'd3;

    localparam [2:0] P_ETH = 3'd0;
    localparam [2:0] P_IP0 = 3'd1;
    localparam [2:0] P_IP1 = 3'd2;
    localparam [2:0] P_SID = 3'd3;
    localparam [2:0] P_EXT = 3'd4;
    localparam [2:0] P_SRH1 = 3'd5;
    localparam [2:0] P_TLV = 3'd6;
    localparam [2:0] P_DONE = 3'd7;

    localparam [1:0] W_IDLE = 2'd0;
    localparam [1:0] W_WALK = 2'd1;
    localparam [1:0] W_FLUSH = 2'd2;

    localparam [2:0] E_IDLE = 3'd0;
    localparam [2:0] E_DESC0 = 3'd1;
    localparam [2:0] E_DESC1 = 3'd2;
    localparam [2:0] E_RUN = 3'd3;
    localparam [2:0] E_DRAIN = 3'd4;

    localparam [1:0] PH_HEAD = 2'd0;
    localparam [1:0] PH_INSERT = 2'd1;
    localparam [1:0] PH_TAIL = 2'd2;

    localparam [2:0] PORT_FIELD = PORT[2:0];

    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data;
        integer bit_index;
        reg [7:0] value;
        begin
            value = crc ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
            crc8_byte = value;
        end
    endfunction

    // input queue

    reg [35:0] queue0;
    reg [35:0] queue1;
    reg [35:0] queue2;
    reg [1:0]  queue_count;
    wire       queue_pop;
    wire       queue_push = in_valid && (queue_count != 2'd3);

    assign in_ready = (queue_count != 2'd3);

    always @(posedge clk) begin
        if (rst || port_down) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end

        if (queue_pop) begin
            queue0 <= (queue_count >= 2'd2) ? queue1 : in_data;
            queue1 <= (queue_count == 2'd3) ? queue2 : in_data;
            queue2 <= in_data;
        end else if (queue_push) begin
            if (queue_count == 2'd0)
                queue0 <= in_data;
            if (queue_count == 2'd1)
                queue1 <= in_data;
            if (queue_count == 2'd2)
                queue2 <= in_data;
        end
    end

    wire        head_valid = (queue_count != 2'd0);
    wire        head_last = queue0[35];
    wire [31:0] head_data = queue0[31:0];

    // per-bank frame state

    reg [1:0]  bank_busy;
    reg [1:0]  bank_ended;
    reg [1:0]  bank_abort;
    reg [1:0]  bank_error;
    reg [1:0]  bank_pass;
    reg [1:0]  bank_walked;
    reg [1:0]  bank_final;
    reg [1:0]  bank_telemetry;
    reg [1:0]  bank_walking;
    reg [1:0]  bank_lookup_wait;
    reg [1:0]  bank_lookup_done;
    reg [1:0]  bank_hit;
    reg [1:0]  bank_ecc;
    reg [10:0] bank_words [0:1];
    reg [15:0] bank_bytes [0:1];
    reg [1:0]  bank_last_lanes [0:1];
    reg [4:0]  bank_code [0:1];
    reg [9:0]  bank_at [0:1];
    reg [2:0]  bank_queue [0:1];
    reg [15:0] bank_depth [0:1];
    reg [3:0]  bank_ip [0:1];
    reg [15:0] bank_payload [0:1];
    reg [6:0]  bank_srh [0:1];
    reg [7:0]  bank_srh_length [0:1];
    reg [6:0]  bank_segment_end [0:1];
    reg [9:0]  bank_telemetry_at [0:1];
    reg [7:0]  bank_telemetry_length [0:1];
    reg [7:0]  bank_records [0:1];
    reg [7:0]  bank_free [0:1];
    reg [11:0] bank_entry [0:1];
    reg [8:0]  bank_profile [0:1];

    // reader and parser state

    reg [1:0]  reader_state;
    reg        read_bank;
    reg [10:0] word_index;
    reg [31:0] tag_head;
    reg [2:0]  parse_state;
    reg [7:0]  target;
    reg [1:0]  vlan_count;
    reg [3:0]  ip_word;
    reg [7:0]  current_header;
    reg [7:0]  srh_length;
    reg [7:0]  segments_left;
    reg [6:0]  srh_word;
    reg [6:0]  feed_start;
    reg [6:0]  feed_end;
    reg [9:0]  tlv_position;
    reg [9:0]  header_end;
    reg        after_pad1;
    reg [2:0]  padding_run;
    reg        telemetry_seen;
    reg [95:0] sid_head;

    reg          lookup_pending;
    reg          lookup_bank;
    reg          request;
    reg [127:0]  request_sid;

    assign lk_req = request;
    assign lk_sid = request_sid;

    // emitter handshake into the bank state
    wire emit_release;
    reg  emit_bank;

    wire       body_full;
    wire [9:0] word_byte = {word_index[7:0], 2'b00};

    // tlv walker, fed from its own queue so that the reader never waits on the walk

    reg [33:0] walk0;
    reg [33:0] walk1;
    reg [33:0] walk2;
    reg [33:0] walk3;
    reg [2:0]  walk_count;
    reg [1:0]  walk_state;
    reg        walk_bank;
    reg [7:0]  walk_word;
    wire       walk_push;
    wire       walk_pop;
    wire       walk_flush;
    wire       feed_tail = (word_index == {4'd0, feed_end}) || head_last;
    wire [33:0] walk_input = {feed_tail, head_last, head_data};

    always @(posedge clk) begin
        if (rst || walk_flush)
            walk_count <= 3'd0;
        else
            walk_count <= walk_count + {2'd0, walk_push} - {2'd0, walk_pop};

        if (walk_pop) begin
            walk0 <= (walk_count >= 3'd2) ? walk1 : walk_input;
            walk1 <= (walk_count >= 3'd3) ? walk2 : walk_input;
            walk2 <= (walk_count == 3'd4) ? walk3 : walk_input;
            walk3 <= walk_input;
        end else if (walk_push) begin
            if (walk_count == 3'd0)
                walk0 <= walk_input;
            if (walk_count == 3'd1)
                walk1 <= walk_input;
            if (walk_count == 3'd2)
                walk2 <= walk_input;
            if (walk_count == 3'd3)
                walk3 <= walk_input;
        end
    end

    wire [9:0]  walk_base = {walk_word, 2'b00};
    // past the frame end the lookahead is stale, which is harmless because a decision
    // taken on those bytes lies beyond the frame and becomes TRUNCATED
    wire [31:0] lookahead = walk1[31:0];
    wire [95:0] window = {walk0[31:0], lookahead, 32'd0};

    wire       first_decided;
    wire [4:0] first_code;
    wire [9:0] first_at;
    wire [9:0] first_next;
    wire       first_after_pad1;
    wire [2:0] first_run;
    wire       first_telemetry;
    wire [7:0] first_length;
    wire [7:0] first_records;
    wire [7:0] first_free;

    // unused step outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    egress_tlv_step first_step (
        .window(window),
        .offset({1'b0, tlv_position[1:0]}),
        .position(tlv_position),
        .header_end(header_end),
        .after_pad1(after_pad1),
        .padding_run(padding_run),
        .telemetry_seen(telemetry_seen),
        .telemetry_type(cfg_tlv_type),
        .decided(first_decided),
        .code(first_code),
        .decided_at(first_at),
        .next_position(first_next),
        .next_after_pad1(first_after_pad1),
        .next_padding_run(first_run),
        .is_telemetry(),
        .telemetry_found(first_telemetry),
        .telemetry_length(first_length),
        .record_count(first_records),
        .free_slots(first_free)
    );


    // the second start can only sit at offsets 1 to 6 of the window, so every one of them
    // is walked at once and the first step's result picks one
    wire [5:0]  option_decided;
    wire [29:0] option_code;
    wire [59:0] option_at;
    wire [59:0] option_next;
    wire [5:0]  option_after_pad1;
    wire [17:0] option_run;
    wire [5:0]  option_is_telemetry;

    genvar option;
    generate
        for (option = 1; option <= 6; option = option + 1) begin : second_step
            localparam [9:0] DISTANCE = option;

            egress_tlv_step step (
                .window(window),
                .offset(DISTANCE[2:0]),
                .position(walk_base + DISTANCE),
                .header_end(header_end),
                .after_pad1(first_after_pad1),
                .padding_run(first_run),
                .telemetry_seen(telemetry_seen),
                .telemetry_type(cfg_tlv_type),
                .decided(option_decided[option - 1]),
                .code(option_code[5 * option - 1 -: 5]),
                .decided_at(option_at[10 * option - 1 -: 10]),
                .next_position(option_next[10 * option - 1 -: 10]),
                .next_after_pad1(option_after_pad1[option - 1]),
                .next_padding_run(option_run[3 * option - 1 -: 3]),
                .is_telemetry(option_is_telemetry[option - 1]),
                .telemetry_found(),
                .telemetry_length(),
                .record_count(),
                .free_slots()
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    wire [9:0] second_offset = first_next - walk_base;
    wire [2:0] pick = second_offset[2:0] - 3'd1;
    wire       second_decided = option_decided[pick];
    wire [4:0] second_code = option_code[5 * pick +: 5];
    wire [9:0] second_at = option_at[10 * pick +: 10];
    wire [9:0] second_next = option_next[10 * pick +: 10];
    wire       second_after_pad1 = option_after_pad1[pick];
    wire [2:0] second_run = option_run[3 * pick +: 3];
    wire       second_is_telemetry = option_is_telemetry[pick];

    // a telemetry tlv is left for the next cycle, where its fields fit the window
    wire second_enable = !first_decided && (first_next < header_end) && (second_offset < 10'd7) && (second_offset != 10'd0) &&
                         !second_is_telemetry;
    wire       walk_decided = first_decided || (second_enable && second_decided);
    wire [4:0] walk_code = first_decided ? first_code : second_code;
    wire [9:0] walk_at = first_decided ? first_at : second_at;
    wire [9:0] walk_next = second_enable ? second_next : first_next;
    wire       walk_end = !walk_decided && (walk_next >= header_end);
    wire       tlv_here = (walk_word == tlv_position[9:2]);
    wire       walk_ready = (walk_state == W_WALK) && ((walk_count >= 3'd2) || (walk_count == 3'd1 && walk0[32]));
    wire       walk_step = walk_ready && tlv_here;
    assign walk_pop = (walk_ready && (!tlv_here || walk_decided || walk_end ||
                                      (walk_next[9:2] != tlv_position[9:2]))) ||
                      ((walk_state == W_FLUSH) && (walk_count != 3'd0));
    wire       walk_tail = walk_pop && walk0[33];

    // frame word pop
    wire at_request = (parse_state == P_SID) && (word_index == {7'd0, ip_word} + 11'd9);
    wire feed_word = (parse_state == P_TLV) && (word_index >= {4'd0, feed_start});
    wire parse_allows = at_request ? !lookup_pending :
                        (parse_state == P_SRH1) ? (walk_state == W_IDLE) :
                        feed_word ? (walk_count != 3'd4) : 1'b1;
    wire frame_pop = (reader_state == R_FRAME) && head_valid && parse_allows &&
                     ((word_index < BANK_WORDS) || !body_full);
    wire tag0_pop = (reader_state == R_TAG0) && head_valid && !bank_busy[read_bank];
    wire tag1_pop = (reader_state == R_TAG1) && head_valid;
    wire discard_pop = (reader_state == R_DISCARD) && head_valid && !(queue0[32] && !queue0[35]);

    assign walk_push = frame_pop && feed_word;
    assign walk_flush = port_down;

    assign queue_pop = !port_down && (tag0_pop || tag1_pop || frame_pop || discard_pop);

    // tag check over bytes 0 to 6
    wire [7:0] tag_crc = crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(8'd0,
                         tag_head[31:24]), tag_head[23:16]), tag_head[15:8]), tag_head[7:0]),
                         head_data[31:24]), head_data[23:16]), head_data[15:8]);
    wire tag_bad = (tag_head[31:24] != 8'hA1) || (tag_crc != head_data[7:0]);

    // fixed header fields of the popped word
    wire [15:0] ethertype = head_data[15:0];
    wire        is_vlan = (ethertype == 16'h8100) || (ethertype == 16'h88A8);
    wire [7:0]  field0 = head_data[31:24];
    wire [7:0]  field1 = head_data[23:16];
    wire [7:0]  field2 = head_data[15:8];
    wire [7:0]  field3 = head_data[7:0];
    wire [11:0] extension_end = {2'b00, word_byte} + {1'b0, field1, 3'b000} + 12'd8;
    wire        extension_beyond = extension_end > 12'd258;
    wire [11:0] segment_list_end = {1'b0, word_index} + 12'd1 + {2'b00, field0, 2'b00} + 12'd4;
    wire [11:0] srh_end_word = {5'd0, srh_word} + {3'd0, srh_length, 1'b0} + 12'd2;

    wire [12:0] last_bytes = {word_index, 2'b00} + {11'd0, queue0[34:33]} + 13'd1;

    always @(posedge clk) begin
        if (rst) begin
            reader_state <= R_DISCARD;
            read_bank <= 1'b0;
            word_index <= 11'd0;
            parse_state <= P_DONE;
            lookup_pending <= 1'b0;
            lookup_bank <= 1'b0;
            request <= 1'b0;
            bank_busy <= 2'b00;
            bank_ended <= 2'b00;
            bank_abort <= 2'b00;
            bank_lookup_wait <= 2'b00;
            bank_lookup_done <= 2'b00;
            bank_walking <= 2'b00;
            walk_state <= W_IDLE;
        end else begin
            request <= 1'b0;

            // lookup response
            if (lk_rsp) begin
                lookup_pending <= 1'b0;
                if (bank_lookup_wait[lookup_bank]) begin
                    bank_lookup_done[lookup_bank] <= 1'b1;
                    bank_hit[lookup_bank] <= lk_hit;
                    bank_ecc[lookup_bank] <= lk_ecc;
                    bank_entry[lookup_bank] <= lk_entry;
                    bank_profile[lookup_bank] <= lk_profile[8:0];
                end
            end

            if (emit_release)
                bank_busy[emit_bank] <= 1'b0;

            // tlv walk
            if (walk_step) begin
                tlv_position <= walk_next;
                after_pad1 <= second_enable ? second_after_pad1 : first_after_pad1;
                padding_run <= second_enable ? second_run : first_run;
                if (first_telemetry) begin
                    telemetry_seen <= 1'b1;
                    bank_telemetry[walk_bank] <= 1'b1;
                    bank_telemetry_at[walk_bank] <= tlv_position;
                    bank_telemetry_length[walk_bank] <= first_length;
                    bank_records[walk_bank] <= first_records;
                    bank_free[walk_bank] <= first_free;
                end
                if (walk_decided) begin
                    bank_pass[walk_bank] <= 1'b1;
                    bank_code[walk_bank] <= walk_code;
                    bank_at[walk_bank] <= walk_at;
                end else if (walk_end) begin
                    bank_walked[walk_bank] <= 1'b1;
                    bank_at[walk_bank] <= header_end - 10'd1;
                end
            end
            if (walk_pop)
                walk_word <= walk_word + 8'd1;
            if (walk_state == W_WALK && (walk_tail || (walk_step && (walk_decided || walk_end)))) begin
                bank_walking[walk_bank] <= 1'b0;
                walk_state <= walk_tail ? W_IDLE : W_FLUSH;
            end
            if (walk_state == W_FLUSH && walk_tail)
                walk_state <= W_IDLE;

            if (port_down) begin
                // cut the frame in flight; the emitter ends or drops it
                if (reader_state == R_TAG1 || reader_state == R_FRAME) begin
                    bank_ended[read_bank] <= 1'b1;
                    bank_abort[read_bank] <= 1'b1;
                    bank_bytes[read_bank] <= (reader_state == R_FRAME) ? {3'd0, word_index, 2'b00} : 16'd0;
                    bank_last_lanes[read_bank] <= 2'd3;
                    read_bank <= ~read_bank;
                end
                reader_state <= R_DISCARD;
                parse_state <= P_DONE;
                walk_state <= W_IDLE;
                bank_walking[walk_bank] <= 1'b0;
            end else begin
                case (reader_state)
                    R_DISCARD: begin
                        if (head_valid && queue0[32] && !queue0[35])
                            reader_state <= R_TAG0;
                    end

                    R_TAG0: begin
                        if (tag0_pop) begin
                            tag_head <= head_data;
                            bank_busy[read_bank] <= 1'b1;
                            bank_ended[read_bank] <= head_last;
                            bank_abort[read_bank] <= 1'b0;
                            bank_error[read_bank] <= head_last && queue0[32];
                            bank_pass[read_bank] <= 1'b0;
                            bank_walked[read_bank] <= 1'b0;
                            bank_final[read_bank] <= 1'b0;
                            bank_telemetry[read_bank] <= 1'b0;
                            bank_lookup_wait[read_bank] <= 1'b0;
                            bank_lookup_done[read_bank] <= 1'b0;
                            bank_walking[read_bank] <= 1'b0;
                            bank_words[read_bank] <= 11'd0;
                            bank_bytes[read_bank] <= 16'd0;
                            bank_last_lanes[read_bank] <= 2'd0;
                            bank_queue[read_bank] <= head_data[23:21];
                            bank_depth[read_bank] <= {head_data[15:0]};
                            if (head_last)
                                read_bank <= ~read_bank;
                            else
                                reader_state <= R_TAG1;
                        end
                    end

                    R_TAG1: begin
                        if (tag1_pop) begin
                            parse_state <= P_ETH;
                            target <= 8'd3;
                            vlan_count <= 2'd0;
                            word_index <= 11'd0;
                            if (tag_bad || tag_head[20] || !cfg_en) begin
                                bank_pass[read_bank] <= 1'b1;
                                bank_final[read_bank] <= 1'b1;
                                bank_code[read_bank] <= tag_bad ? TAG_ERROR : tag_head[20] ? CHIP_SKIP : DISABLED;
                                parse_state <= P_DONE;
                            end
                            if (head_last) begin
                                bank_ended[read_bank] <= 1'b1;
                                bank_error[read_bank] <= queue0[32];
                                read_bank <= ~read_bank;
                                reader_state <= R_TAG0;
                            end else begin
                                reader_state <= R_FRAME;
                            end
                        end
                    end

                    default: begin
                        if (frame_pop) begin
                            word_index <= word_index + 11'd1;
                            bank_words[read_bank] <= word_index + 11'd1;
                            if (head_last) begin
                                bank_ended[read_bank] <= 1'b1;
                                bank_error[read_bank] <= queue0[32];
                                bank_bytes[read_bank] <= {3'd0, last_bytes};
                                bank_last_lanes[read_bank] <= queue0[34:33];
                                read_bank <= ~read_bank;
                                reader_state <= R_TAG0;
                            end

                            case (parse_state)
                                P_ETH: begin
                                    if (word_index[7:0] == target) begin
                                        if (ethertype == 16'h86DD) begin
                                            parse_state <= P_IP0;
                                            target <= target + 8'd1;
                                            ip_word <= target[3:0] + 4'd1;
                                        end else if (is_vlan && vlan_count != 2'd2) begin
                                            vlan_count <= vlan_count + 2'd1;
                                            target <= target + 8'd1;
                                        end else begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= NOT_IPV6;
                                            bank_at[read_bank] <= word_byte + 10'd3;
                                            parse_state <= P_DONE;
                                        end
                                    end
                                end

                                P_IP0: begin
                                    if (word_index[7:0] == target) begin
                                        target <= target + 8'd1;
                                        parse_state <= P_IP1;
                                        if (field0[7:4] != 4'd6) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= NOT_IPV6;
                                            bank_at[read_bank] <= word_byte;
                                            parse_state <= P_DONE;
                                        end
                                    end
                                end

                                P_IP1: begin
                                    if (word_index[7:0] == target) begin
                                        bank_ip[read_bank] <= ip_word;
                                        bank_payload[read_bank] <= {field0, field1};
                                        current_header <= field2;
                                        target <= target + 8'd5;
                                        parse_state <= P_SID;
                                        if (field2 != 8'd0 && field2 != 8'd60 && field2 != 8'd43) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= NOT_SRV6;
                                            bank_at[read_bank] <= word_byte + 10'd2;
                                            parse_state <= P_DONE;
                                        end
                                    end
                                end

                                P_SID: begin
                                    if (at_request) begin
                                        request <= 1'b1;
                                        request_sid <= {sid_head, head_data};
                                        lookup_pending <= 1'b1;
                                        lookup_bank <= read_bank;
                                        bank_lookup_wait[read_bank] <= 1'b1;
                                        target <= target + 8'd1;
                                        parse_state <= P_EXT;
                                    end else if (word_index[7:0] == target) begin
                                        sid_head <= {sid_head[63:0], head_data};
                                        target <= target + 8'd1;
                                    end
                                end

                                P_EXT: begin
                                    if (word_index[7:0] == target) begin
                                        if (current_header == 8'd43) begin
                                            srh_word <= word_index[6:0];
                                            srh_length <= field1;
                                            segments_left <= field3;
                                            bank_srh[read_bank] <= word_index[6:0];
                                            bank_srh_length[read_bank] <= field1;
                                            target <= target + 8'd1;
                                            parse_state <= P_SRH1;
                                            if (extension_beyond) begin
                                                bank_pass[read_bank] <= 1'b1;
                                                bank_code[read_bank] <= BEYOND_WINDOW;
                                                bank_at[read_bank] <= word_byte + 10'd1;
                                                parse_state <= P_DONE;
                                            end else if (field2 != 8'd4) begin
                                                bank_pass[read_bank] <= 1'b1;
                                                bank_code[read_bank] <= NOT_SRV6;
                                                bank_at[read_bank] <= word_byte + 10'd2;
                                                parse_state <= P_DONE;
                                            end
                                        end else begin
                                            current_header <= field0;
                                            target <= target + {field1[6:0], 1'b0} + 8'd2;
                                            if (!(field0 == 8'd43 || (field0 == 8'd60 && current_header == 8'd0))) begin
                                                bank_pass[read_bank] <= 1'b1;
                                                bank_code[read_bank] <= NOT_SRV6;
                                                bank_at[read_bank] <= word_byte;
                                                parse_state <= P_DONE;
                                            end else if (extension_beyond) begin
                                                bank_pass[read_bank] <= 1'b1;
                                                bank_code[read_bank] <= BEYOND_WINDOW;
                                                bank_at[read_bank] <= word_byte + 10'd1;
                                                parse_state <= P_DONE;
                                            end
                                        end
                                    end
                                end

                                P_SRH1: begin
                                    if (word_index[7:0] == target) begin
                                        bank_segment_end[read_bank] <= segment_list_end[6:0];
                                        tlv_position <= {segment_list_end[7:0], 2'b00};
                                        header_end <= {srh_end_word[7:0], 2'b00};
                                        after_pad1 <= 1'b0;
                                        padding_run <= 3'd0;
                                        telemetry_seen <= 1'b0;
                                        feed_start <= segment_list_end[6:0];
                                        feed_end <= srh_end_word[6:0];
                                        walk_word <= segment_list_end[7:0];
                                        walk_bank <= read_bank;
                                        parse_state <= P_TLV;
                                        if (segment_list_end > srh_end_word) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= BAD_HDR_EXT_LEN;
                                            bank_at[read_bank] <= word_byte;
                                            parse_state <= P_DONE;
                                        end else if (segments_left > field0) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= BAD_SEGMENTS_LEFT;
                                            bank_at[read_bank] <= word_byte;
                                            parse_state <= P_DONE;
                                        end else if (segment_list_end == srh_end_word) begin
                                            bank_walked[read_bank] <= 1'b1;
                                            bank_at[read_bank] <= {srh_end_word[7:0], 2'b00} - 10'd1;
                                            parse_state <= P_DONE;
                                        end else if (!head_last) begin
                                            walk_state <= W_WALK;
                                            bank_walking[read_bank] <= 1'b1;
                                        end
                                    end
                                end

                                P_TLV: begin
                                    if (feed_word && feed_tail) begin
                                        parse_state <= P_DONE;
                                    end else if (head_last) begin
                                        // ended inside the segment list, the walk never starts
                                        walk_state <= W_IDLE;
                                        bank_walking[read_bank] <= 1'b0;
                                    end
                                end

                                default: begin
                                end
                            endcase
                        end
                    end
                endcase
            end
        end
    end

    // header store

    wire        store_write = frame_pop && (word_index < BANK_WORDS);
    wire [7:0]  store_read_address;
    wire [31:0] store_read_data;

    egress_header_store header_store (
        .clk(clk),
        .write_enable(store_write),
        .write_address({read_bank, word_index[6:0]}),
        .write_data(head_data),
        .read_address(store_read_address),
        .read_data(store_read_data)
    );

    // body queue

    reg [35:0] body_queue [0:3];
    reg [1:0]  body_write;
    reg [1:0]  body_read;
    reg [2:0]  body_count;
    wire       body_push = frame_pop && (word_index >= BANK_WORDS);
    wire       body_pop;
    wire [35:0] body_head = body_queue[body_read];

    assign body_full = (body_count == 3'd4);

    always @(posedge clk) begin
        if (body_push)
            body_queue[body_write] <= queue0;
        if (rst) begin
            body_write <= 2'd0;
            body_read <= 2'd0;
            body_count <= 3'd0;
        end else begin
            if (body_push)
                body_write <= body_write + 2'd1;
            if (body_pop)
                body_read <= body_read + 2'd1;
            body_count <= body_count + {2'd0, body_push} - {2'd0, body_pop};
        end
    end

    // emitter view of its bank

    wire        emit_ended = bank_ended[emit_bank];
    wire [10:0] emit_words = bank_words[emit_bank];
    wire [15:0] emit_bytes = bank_bytes[emit_bank];
    wire [9:0]  emit_at = bank_at[emit_bank];
    wire        emit_telemetry = bank_telemetry[emit_bank];
    wire [8:0]  emit_sum = {1'b0, bank_records[emit_bank]} + {1'b0, bank_free[emit_bank]};
    wire [16:0] emit_grown = {1'b0, bank_payload[emit_bank]} + (emit_telemetry ? 17'd16 : 17'd24);
    wire [4:0]  lookup_code = bank_ecc[emit_bank] ? LOOKUP_ECC :
                              !bank_hit[emit_bank] ? LOOKUP_MISS :
                              !bank_profile[emit_bank][0] ? PROFILE_OFF :
                              (emit_telemetry && emit_sum >= 9'd15) ? TLV_FULL :
                              (emit_grown > 17'd1960) ? MTU :
                              emit_telemetry ? REWRITE_APPEND : REWRITE_INSERT;
    wire        emit_truncated = ({6'd0, emit_at} + 16'd4 >= emit_bytes);
    wire        emit_confirmed = emit_ended ? !emit_truncated :
                                 ({3'd0, emit_words, 2'b00} >= {6'd0, emit_at} + 16'd5);
    wire        emit_lookup_ready = bank_walked[emit_bank] && bank_lookup_done[emit_bank];
    wire        emit_rewrite = emit_lookup_ready && (lookup_code <= REWRITE_APPEND) && emit_confirmed;
    wire        emit_no_bytes = emit_ended && (emit_bytes <= 16'd2);
    wire        emit_drop = emit_ended && (emit_no_bytes || bank_abort[emit_bank]);
    wire        emit_go = (emit_words != 11'd0) &&
                          (bank_pass[emit_bank] ||
                           (bank_walked[emit_bank] ? (bank_lookup_done[emit_bank] &&
                                                      (lookup_code > REWRITE_APPEND || emit_confirmed || emit_ended))
                                                   : (emit_ended && !bank_walking[emit_bank])));
    wire [4:0]  emit_code = emit_no_bytes ? TAG_ERROR :
                            bank_pass[emit_bank] ? ((bank_final[emit_bank] || !emit_truncated) ?
                                                    bank_code[emit_bank] : TRUNCATED) :
                            bank_walked[emit_bank] ? (emit_truncated ? TRUNCATED : lookup_code) :
                            TRUNCATED;
    wire        emit_hit = emit_lookup_ready && bank_hit[emit_bank] && !bank_ecc[emit_bank] &&
                           !emit_truncated;
    wire [16:0] emit_expected = {11'd0, bank_ip[emit_bank], 2'b00} + {1'b0, bank_payload[emit_bank]} + 17'd44;
    wire        emit_mismatch = {1'b0, emit_bytes} != emit_expected;

    // edit list of the frame being emitted

    reg [2:0]  emit_state;
    reg [1:0]  phase;
    reg        rewrite;
    reg        append;
    reg [2:0]  growth_words;
    reg [6:0]  insert_word;
    reg [1:0]  insert_lane;
    reg [11:0] stamp_offset;
    reg [6:0]  payload_word;
    reg [15:0] payload_value;
    reg [6:0]  srh_patch_word;
    reg [7:0]  srh_patch_value;
    reg [7:0]  length_patch_word;
    reg [1:0]  length_patch_lane;
    reg [7:0]  length_patch_value;
    reg [7:0]  count_patch_word;
    reg [1:0]  count_patch_lane;
    reg [7:0]  count_patch_value;
    reg [223:0] insert_bytes;
    reg [10:0] fetch_word;
    reg [2:0]  insert_index;
    reg [10:0] drain_count;
    reg [14:0] sent_bytes;

    wire [9:0]  append_point = bank_telemetry_at[emit_bank] + 10'd8 + {bank_records[emit_bank][5:0], 4'b0000};
    wire [9:0]  insert_point = emit_telemetry ? append_point : {1'b0, bank_segment_end[emit_bank], 2'b00};
    wire [9:0]  length_byte = bank_telemetry_at[emit_bank] + 10'd1;
    wire [9:0]  count_byte = bank_telemetry_at[emit_bank] + 10'd3;
    wire [127:0] record_bytes = {cfg_node_id, PORT_FIELD, bank_queue[emit_bank], 2'b00,
                                 bank_profile[emit_bank][8:1], bank_depth[emit_bank], 8'h00, 72'd0};
    wire [191:0] new_bytes = emit_telemetry ? {record_bytes, 64'd0} :
                             {cfg_tlv_type, 8'd22, 8'h10, 8'h01, 8'h00, 8'h00, cfg_domain, record_bytes};
    wire [223:0] lane_bytes = {new_bytes, 32'd0} >> {insert_point[1:0], 3'b000};

    // output queue and credit

    reg [35:0] out_queue [0:3];
    reg [1:0]  out_write;
    reg [1:0]  out_read;
    reg [2:0]  out_count;
    reg        stage_valid;
    wire       out_pop = out_valid && out_ready;

    wire space = ({1'b0, out_count} + {3'd0, stage_valid}) <= 4'd3;

    // word sequencing
    wire        in_head = (phase == PH_HEAD);
    wire        at_insert = in_head && (fetch_word[6:0] == insert_word) && rewrite;
    wire        insert_last = (phase == PH_INSERT) && (insert_index == growth_words);
    wire [10:0] source_word = insert_last ? {4'd0, insert_word} : fetch_word;
    wire        needs_source = (phase == PH_TAIL) || insert_last || (in_head && (!at_insert || insert_lane != 2'd0));
    wire        from_body = source_word >= BANK_WORDS;
    wire        source_ready = from_body ? (body_count != 3'd0) : (source_word < emit_words);
    wire        source_last = from_body ? body_head[35] :
                              (emit_ended && (source_word + 11'd1 == emit_words));
    wire        abort_now = needs_source && !source_ready && emit_ended && bank_abort[emit_bank];
    wire        run_issue = (emit_state == E_RUN) && space && (!needs_source || source_ready || abort_now);
    wire        frame_last = run_issue && (abort_now || (needs_source && source_last && !at_insert));

    assign body_pop = (run_issue && needs_source && from_body && !abort_now) ||
                      ((emit_state == E_DRAIN) && (drain_count != 11'd0) && (body_count != 3'd0));
    assign store_read_address = {emit_bank, source_word[6:0]};

    // lanes taken from the received word
    wire [3:0] low_lanes = (insert_lane == 2'd0) ? 4'b0000 : (insert_lane == 2'd1) ? 4'b1000 :
                           (insert_lane == 2'd2) ? 4'b1100 : 4'b1110;
    wire [3:0] source_mask = at_insert ? low_lanes : insert_last ? ~low_lanes :
                             (phase == PH_INSERT) ? 4'b0000 : 4'b1111;
    wire [2:0] word_select = at_insert ? 3'd0 : insert_index;
    wire [31:0] insert_word_bytes = insert_bytes[223 - 32 * word_select -: 32];

    wire patch_payload = rewrite && (source_word[6:0] == payload_word) && !from_body;
    wire patch_srh = rewrite && (source_word[6:0] == srh_patch_word) && !from_body;
    wire patch_length = rewrite && append && (source_word[7:0] == length_patch_word) && !from_body;
    wire patch_count = rewrite && append && (source_word[7:0] == count_patch_word) && !from_body;
    reg [3:0]  patch_enable;
    reg [31:0] patch_value;
    integer lane;
    integer splice_lane;

    always @* begin
        patch_enable = 4'b0000;
        patch_value = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (patch_length && length_patch_lane == lane[1:0]) begin
                patch_enable[3 - lane] = 1'b1;
                patch_value[31 - 8 * lane -: 8] = length_patch_value;
            end
            if (patch_count && count_patch_lane == lane[1:0]) begin
                patch_enable[3 - lane] = 1'b1;
                patch_value[31 - 8 * lane -: 8] = count_patch_value;
            end
        end
        if (patch_payload) begin
            patch_enable[3:2] = 2'b11;
            patch_value[31:16] = payload_value;
        end
        if (patch_srh) begin
            patch_enable[2] = 1'b1;
            patch_value[23:16] = srh_patch_value;
        end
    end

    // stage registers
    reg        stage_constant;
    reg [31:0] stage_constant_data;
    reg        stage_from_body;
    reg [31:0] stage_body_data;
    reg [3:0]  stage_mask;
    reg [31:0] stage_insert;
    reg [3:0]  stage_patch_enable;
    reg [31:0] stage_patch_value;
    reg [3:0]  stage_flags;

    reg        event_valid;
    reg [4:0]  event_code;
    reg [2:0]  event_flags;
    reg        event_hit;
    reg [11:0] event_entry;
    reg [13:0] event_bytes;

    wire finish_drop = (emit_state == E_IDLE) && bank_busy[emit_bank] && emit_drop &&
                       (emit_words <= BANK_WORDS);
    wire finish_drain = (emit_state == E_DRAIN) && (drain_count == 11'd0);
    assign emit_release = frame_last || finish_drop || finish_drain;

    wire [1:0]  last_lanes = abort_now ? 2'd0 : from_body ? body_head[34:33] : bank_last_lanes[emit_bank];
    wire        last_error = abort_now || (rewrite && (bank_error[emit_bank] || emit_mismatch));
    wire [14:0] final_bytes = sent_bytes + {13'd0, last_lanes} + 15'd1;
    wire [14:0] frame_bytes = (final_bytes >= 15'd2) ? final_bytes - 15'd2 : 15'd0;

    always @(posedge clk) begin
        if (rst) begin
            emit_state <= E_IDLE;
            emit_bank <= 1'b0;
            stage_valid <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            stage_valid <= 1'b0;
            event_valid <= 1'b0;

            case (emit_state)
                E_IDLE: begin
                    if (bank_busy[emit_bank] && emit_drop) begin
                        // never started, so nothing leaves
                        if (emit_words > BANK_WORDS) begin
                            drain_count <= emit_words - BANK_WORDS;
                            emit_state <= E_DRAIN;
                        end else begin
                            emit_bank <= ~emit_bank;
                            event_valid <= 1'b1;
                            event_code <= emit_code;
                            event_flags <= {bank_abort[emit_bank], 1'b0, bank_error[emit_bank]};
                            event_hit <= 1'b0;
                            event_entry <= bank_entry[emit_bank];
                            event_bytes <= 14'd0;
                        end
                    end else if (bank_busy[emit_bank] && emit_go) begin
                        rewrite <= emit_rewrite;
                        append <= emit_telemetry;
                        growth_words <= emit_telemetry ? 3'd4 : 3'd6;
                        insert_word <= insert_point[8:2];
                        insert_lane <= insert_point[1:0];
                        stamp_offset <= {2'b00, insert_point} - 12'd2 + (emit_telemetry ? 12'd7 : 12'd15);
                        payload_word <= {3'd0, bank_ip[emit_bank]} + 7'd1;
                        payload_value <= emit_grown[15:0];
                        srh_patch_word <= bank_srh[emit_bank];
                        srh_patch_value <= bank_srh_length[emit_bank] + (emit_telemetry ? 8'd2 : 8'd3);
                        length_patch_word <= length_byte[9:2];
                        length_patch_lane <= length_byte[1:0];
                        length_patch_value <= bank_telemetry_length[emit_bank] + 8'd16;
                        count_patch_word <= count_byte[9:2];
                        count_patch_lane <= count_byte[1:0];
                        count_patch_value <= bank_records[emit_bank] + 8'd1;
                        insert_bytes <= lane_bytes;
                        emit_state <= E_DESC0;
                    end
                end

                E_DESC0: begin
                    if (space) begin
                        stage_valid <= 1'b1;
                        stage_constant <= 1'b1;
                        stage_constant_data <= {rewrite, 3'b000, rewrite ? stamp_offset : 12'd0, 16'd0};
                        stage_flags <= 4'b0111;
                        emit_state <= E_DESC1;
                    end
                end

                E_DESC1: begin
                    if (space) begin
                        stage_valid <= 1'b1;
                        stage_constant <= 1'b1;
                        stage_constant_data <= 32'd0;
                        stage_flags <= 4'b0110;
                        emit_state <= E_RUN;
                        phase <= rewrite ? PH_HEAD : PH_TAIL;
                        fetch_word <= 11'd0;
                        insert_index <= 3'd1;
                        sent_bytes <= 15'd0;
                    end
                end

                E_RUN: begin
                    if (run_issue) begin
                        stage_valid <= 1'b1;
                        stage_constant <= abort_now;
                        stage_constant_data <= 32'd0;
                        stage_from_body <= from_body;
                        stage_body_data <= body_head[31:0];
                        stage_mask <= source_mask;
                        stage_insert <= insert_word_bytes;
                        stage_patch_enable <= patch_enable;
                        stage_patch_value <= patch_value;
                        stage_flags <= frame_last ? {1'b1, last_lanes, last_error} : 4'b0110;
                        sent_bytes <= sent_bytes + 15'd4;

                        case (phase)
                            PH_HEAD: begin
                                if (at_insert) begin
                                    phase <= PH_INSERT;
                                    insert_index <= 3'd1;
                                end else begin
                                    fetch_word <= fetch_word + 11'd1;
                                end
                            end
                            PH_INSERT: begin
                                if (insert_last) begin
                                    phase <= PH_TAIL;
                                    fetch_word <= {4'd0, insert_word} + 11'd1;
                                end else begin
                                    insert_index <= insert_index + 3'd1;
                                end
                            end
                            default: begin
                                fetch_word <= fetch_word + 11'd1;
                            end
                        endcase

                        if (frame_last) begin
                            emit_state <= E_IDLE;
                            emit_bank <= ~emit_bank;
                            event_valid <= 1'b1;
                            event_code <= rewrite ? (append ? REWRITE_APPEND : REWRITE_INSERT) : emit_code;
                            event_flags <= {bank_abort[emit_bank], rewrite && emit_mismatch, bank_error[emit_bank]};
                            event_hit <= emit_hit;
                            event_entry <= bank_entry[emit_bank];
                            event_bytes <= (frame_bytes > 15'd16383) ? 14'h3FFF : frame_bytes[13:0];
                        end
                    end
                end

                default: begin
                    if (drain_count == 11'd0) begin
                        emit_state <= E_IDLE;
                        emit_bank <= ~emit_bank;
                        event_valid <= 1'b1;
                        event_code <= emit_code;
                        event_flags <= {bank_abort[emit_bank], 1'b0, bank_error[emit_bank]};
                        event_hit <= 1'b0;
                        event_entry <= bank_entry[emit_bank];
                        event_bytes <= 14'd0;
                    end else if (body_count != 3'd0) begin
                        drain_count <= drain_count - 11'd1;
                    end
                end
            endcase
        end
    end


    // stage two: splice and patch
    wire [31:0] received = stage_from_body ? stage_body_data : store_read_data;
    reg  [31:0] spliced;

    always @* begin
        for (splice_lane = 0; splice_lane < 4; splice_lane = splice_lane + 1) begin
            if (!stage_mask[3 - splice_lane])
                spliced[31 - 8 * splice_lane -: 8] = stage_insert[31 - 8 * splice_lane -: 8];
            else if (stage_patch_enable[3 - splice_lane])
                spliced[31 - 8 * splice_lane -: 8] = stage_patch_value[31 - 8 * splice_lane -: 8];
            else
                spliced[31 - 8 * splice_lane -: 8] = received[31 - 8 * splice_lane -: 8];
        end
    end

    wire [35:0] stage_word = {stage_flags, stage_constant ? stage_constant_data : spliced};

    always @(posedge clk) begin
        if (stage_valid)
            out_queue[out_write] <= stage_word;
        if (rst) begin
            out_write <= 2'd0;
            out_read <= 2'd0;
            out_count <= 3'd0;
        end else begin
            if (stage_valid)
                out_write <= out_write + 2'd1;
            if (out_pop)
                out_read <= out_read + 2'd1;
            out_count <= out_count + {2'd0, stage_valid} - {2'd0, out_pop};
        end
    end

    assign out_valid = (out_count != 3'd0);
    assign out_data = out_queue[out_read];

    assign evt = event_valid;
    assign evt_code = event_code;
    assign evt_flags = event_flags;
    assign evt_hit = event_hit;
    assign evt_entry = event_entry;
    assign evt_bytes = event_bytes;

endmodule

`default_nettype wire
