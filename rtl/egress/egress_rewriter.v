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
    input  wire         lk_grant,
    input  wire [63:0]  lk_chain_in,
    output wire [63:0]  lk_chain_out,
    input  wire [127:0] lk_slot_sid,
    output wire [7:0]   lk_equal,
    input  wire         lk_rsp,
    input  wire         lk_hit,
    input  wire         lk_ecc,
    input  wire [11:0]  lk_entry,
    input  wire [28:0]  lk_profile,

    input  wire         cfg_en,
    input  wire [15:0]  cfg_node_id,
    input  wire [7:0]   cfg_tlv_type,
    input  wire [15:0]  cfg_domain,
    input  wire         cfg_transit,
    input  wire         cfg_delay_en,

    output wire         evt,
    output wire [4:0]   evt_code,
    output wire [3:0]   evt_flags,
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
    localparam [4:0] TLV_OVERRUN = 5'd10;
    localparam [4:0] PAD1_RUN = 5'd11;
    localparam [4:0] PADDING_LONG = 5'd12;
    localparam [4:0] BAD_TELEMETRY_TLV = 5'd13;
    localparam [4:0] TRUNCATED = 5'd14;
    localparam [4:0] LOOKUP_ECC = 5'd15;
    localparam [4:0] LOOKUP_MISS = 5'd16;
    localparam [4:0] PROFILE_OFF = 5'd17;
    localparam [4:0] TLV_FULL = 5'd18;
    localparam [4:0] MTU = 5'd19;
    localparam [4:0] REWRITE_FILL = 5'd24;
    localparam [4:0] SLOT_NOT_EMPTY = 5'd25;
    localparam [4:0] TLV_NO_SLOT = 5'd26;

    // frame words 0 to 65 of each frame go to the header store, later ones to the body queue
    localparam [8:0] BANK_WORDS = 9'd66;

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
    localparam [2:0] E_EVENT = 3'd5;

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
    reg [8:0]  bank_words [0:1];
    reg [17:0] bank_bytes [0:1];
    reg [1:0]  bank_last_lanes [0:1];
    reg [4:0]  bank_code [0:1];
    reg [9:0]  bank_at [0:1];
    reg [2:0]  bank_queue [0:1];
    reg [15:0] bank_depth [0:1];
    reg [3:0]  bank_ip [0:1];
    reg [15:0] bank_payload [0:1];
    reg [16:0] bank_expected [0:1];
    reg [1:0]  bank_mtu_insert;
    reg [1:0]  bank_mtu_append;
    reg [1:0]  bank_mtu_fill;
    reg [1:0]  bank_transit;
    reg [1:0]  bank_fill;
    reg [3:0]  bank_free [0:1];
    reg [3:0]  bank_room [0:1];
    reg [1:0]  bank_delay;
    reg [1:0]  bank_counted;
    reg [1:0]  bank_arrival_valid;
    reg [23:0] bank_arrival [0:1];
    reg [1:0]  bank_full;
    reg [6:0]  bank_srh [0:1];
    reg [7:0]  bank_srh_length [0:1];
    reg [6:0]  bank_segment_end [0:1];
    reg [9:0]  bank_telemetry_at [0:1];
    reg [7:0]  bank_telemetry_length [0:1];
    reg [7:0]  bank_records [0:1];
    reg [11:0] bank_entry [0:1];
    reg [13:0] bank_profile [0:1];

    // reader and parser state

    reg [1:0]  reader_state;
    reg        read_bank;
    // The parser's word index and the frame's word count are kept apart, so that the
    // parse decisions read a short counter with few loads, and only the lengths read
    // the long one.
    reg [7:0]  word_index;
    reg [15:0] frame_words;
    reg        tag_marker_bad;
    reg        tag_skip;
    reg [2:0]  parse_state;
    reg [7:0]  target;
    reg [1:0]  vlan_count;
    reg [3:0]  ip_word;
    reg [7:0]  current_header;
    reg [6:0]  srh_length;
    reg [7:0]  segments_left;
    reg [6:0]  srh_word;
    reg [6:0]  feed_before;
    reg        feeding;
    reg [7:0]  request_word;
    reg        in_bank;
    reg [6:0]  feed_end;
    reg [9:0]  header_end;
    reg        verdict_pending;
    reg        verdict_bank;
    reg        verdict_bad;
    reg        verdict_skip;
    reg        verdict_disabled;
    reg        verdict_delay;
    reg [3:0]  payload_room;
    reg [7:0]  window_base;
    reg [3:0]  window_room;
    reg        walk_transit;

    reg          lookup_pending;
    reg          lookup_bank;
    reg          request;
    reg [127:0]  request_sid;
    reg [63:0]   request_hash;

    assign lk_req = request;

    // The lookup reads the granted port's hashes from a chain of OR stages through
    // the ports' SID logic, so that two buses of 64 bits reach it, not six. The
    // grant is registered here, two cycles after the pick, while the hashes are
    // held from the request to the response.
    reg grant;

    always @(posedge clk)
        if (rst)
            grant <= 1'b0;
        else
            grant <= lk_grant;

    assign lk_chain_out = lk_chain_in | (grant ? request_hash : 64'd0);

    // the lookup's slot sid against this port's, in eight pieces
    reg [7:0] slot_equal;
    integer   piece;

    always @(posedge clk)
        for (piece = 0; piece < 8; piece = piece + 1)
            slot_equal[piece] <= lk_slot_sid[16 * piece +: 16] == request_sid[16 * piece +: 16];

    assign lk_equal = slot_equal;

    // emitter handshake into the bank state
    wire emit_release;
    reg  emit_bank;

    wire       body_full;
    wire [9:0] word_byte = {word_index[7:0], 2'b00};

    // The tlv walk runs in stages behind the reader. Each word is decoded together with the
    // next one, the walk follows the tlv starts through the decoded words, and the pad and
    // telemetry rules are applied a cycle later, so that no rule sits in the position loop.

    reg         hold_valid;
    reg         hold_tail;
    reg  [31:0] hold_data;
    reg  [7:0]  hold_word;
    reg  [6:0]  hold_left;
    reg         hold_odd;
    reg         pair_valid;
    reg         pair_tail;
    reg  [63:0] pair_data;
    reg  [7:0]  pair_word;
    reg  [6:0]  pair_left;
    reg         pair_odd;
    reg  [3:0]  hold_telemetry;
    reg  [7:0]  pair_telemetry;
    wire [3:0]  head_telemetry;
    wire        walk_push;
    wire        pair_last = !pair_tail && (pair_left == 7'd2);
    // the feed ends with the last header word, whose pair is completed with zeros at once
    wire [6:0]  feed_left = feed_end - word_index[6:0];
    wire        feed_tail = (feed_left == 7'd1) || head_last;

    // the last word is paired with zeros, which no decision inside the header depends on
    always @(posedge clk) begin
        if (rst || port_down) begin
            hold_valid <= 1'b0;
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= 1'b0;
            if (walk_push) begin
                hold_valid <= 1'b1;
                hold_tail <= feed_tail;
                hold_data <= head_data;
                hold_word <= word_index[7:0];
                hold_left <= feed_left;
                hold_odd <= word_index[0] ^ srh_word[0];
                hold_telemetry <= head_telemetry;
                pair_valid <= hold_valid;
                pair_tail <= 1'b0;
                pair_data <= {hold_data, head_data};
                pair_word <= hold_word;
                pair_left <= hold_left;
                pair_odd <= hold_odd;
                pair_telemetry <= {hold_telemetry, head_telemetry};
            end else if (hold_valid && hold_tail) begin
                hold_valid <= 1'b0;
                pair_valid <= 1'b1;
                pair_tail <= 1'b1;
                pair_data <= {hold_data, 32'd0};
                pair_word <= hold_word;
                pair_left <= hold_left;
                pair_odd <= hold_odd;
                pair_telemetry <= {hold_telemetry, 4'd0};
            end
        end
    end

    // Local copy of the telemetry type. The configuration register is far away in the full
    // device, so it is retimed here before it fans out into the lane compares of the feed.
    reg [7:0] telemetry_type;
    reg       telemetry_enable;

    reg       transit_enable;
    reg       delay_enable;

    always @(posedge clk) begin
        telemetry_type <= cfg_tlv_type;
        telemetry_enable <= (cfg_tlv_type != 8'd0) && (cfg_tlv_type != 8'd4);
        transit_enable <= cfg_transit;
        delay_enable <= cfg_delay_en;
    end

    // telemetry type bytes of each word as it is fed, so that the decoders start from flops
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : telemetry_lane
            assign head_telemetry[3 - lane_index] = telemetry_enable &&
                                                    (head_data[31 - 8 * lane_index -: 8] == telemetry_type);
        end
    endgenerate

    // start decode at byte offsets 0 to 6 of the pair, against the header end
    wire [6:0]  start_pad1;
    wire [6:0]  start_padn;
    wire [6:0]  start_telemetry;
    wire [6:0]  start_overrun_here;
    wire [6:0]  start_overrun_after;
    wire [6:0]  start_hmac_misaligned;
    wire [6:0]  start_stays;
    wire [6:0]  start_reaches_end;
    wire [6:0]  start_before_end;
    wire [27:0] start_amount;
    wire [13:0] start_fault;
    wire [69:0] start_next;
    wire [48:0] start_skip;

    genvar start;
    generate
        for (start = 0; start < 7; start = start + 1) begin : decode
            localparam [9:0] START = start;

            wire [7:0] kind = pair_data[63 - 8 * start -: 8];
            wire [7:0] length = pair_data[55 - 8 * start -: 8];
            wire [9:0] tlv_end = START + 10'd2 + {2'd0, length};
            wire [9:0] limit = {1'b0, pair_left, 2'b00};
            wire [9:0] next_position = start_pad1[start] ? START + 10'd1 : tlv_end;

            assign start_pad1[start] = (kind == 8'd0);
            assign start_padn[start] = (kind == 8'd4);
            assign start_telemetry[start] = pair_telemetry[7 - start];
            assign start_overrun_here[start] = (START + 10'd1 >= limit);
            assign start_overrun_after[start] = (tlv_end > limit);

            // an hmac tlv must start 8n bytes into the srh, and pair_odd says the pair's
            // first word is an odd number of words past the srh start
            assign start_hmac_misaligned[start] = (kind == 8'd5) && !start_telemetry[start] &&
                                                  ((START[1:0] != 2'd0) || (pair_odd ^ START[2]));
            assign start_amount[4 * start +: 4] = (length > 8'd5) ? 4'd8 : length[3:0] + 4'd2;
            assign start_next[10 * start +: 10] = next_position;
            assign start_stays[start] = (next_position[9:2] == 8'd0);
            assign start_skip[7 * start +: 7] = next_position[8:2] - 7'd1;
            assign start_reaches_end[start] = (next_position >= limit);
            assign start_before_end[start] = (START < limit);

            // telemetry fields only fit the pair for a start in the first word
            if (start < 4) begin : fields
                wire [7:0]  version_flags = pair_data[47 - 8 * start -: 8];
                wire [7:0]  records = pair_data[39 - 8 * start -: 8];
                wire [7:0]  free = pair_data[31 - 8 * start -: 8];
                wire [12:0] expected = 13'd6 + {({1'b0, records} + {1'b0, free}), 4'b0000};

                assign start_fault[2 * start +: 2] = (length < 8'd6) ? 2'd1 :
                                                     (version_flags[7:4] != 4'd1) ? 2'd2 :
                                                     ({5'd0, length} != expected) ? 2'd3 : 2'd0;
            end else begin : no_fields
                // a telemetry tlv that starts here and ends by the pair's end is too short
                assign start_fault[2 * start +: 2] = (length < 8'd6) ? 2'd1 : 2'd0;
            end
        end
    endgenerate

    // Facts of one start, from bit 10 down (pad1, padn, telemetry, overrun at the start,
    // overrun at the length byte, padding amount, telemetry fault). A misaligned hmac tlv
    // counts as an overrun at its type byte.
    reg [76:0] pair_facts;
    integer fact_index;

    always @* begin
        for (fact_index = 0; fact_index < 7; fact_index = fact_index + 1)
            pair_facts[11 * fact_index +: 11] = {start_pad1[fact_index], start_padn[fact_index],
                                                 start_telemetry[fact_index],
                                                 start_overrun_here[fact_index] || start_hmac_misaligned[fact_index],
                                                 start_overrun_after[fact_index], start_amount[4 * fact_index +: 4],
                                                 start_fault[2 * fact_index +: 2]};
    end

    // Moves from a first start at offsets 0 to 3 (stay, offset, words to skip, end, second
    // taken, second start). A second start at offsets 1 to 6 is taken in the same cycle
    // unless it is telemetry, whose fields need the next window. On the last pair a second
    // start at offset 7 is the last byte, which is taken too and ends the walk with the
    // facts of the last-byte test.
    reg [59:0] pair_moves;
    reg [9:0]  first_position;
    reg [2:0]  second_start;
    reg        second_taken;
    reg        last_taken;
    reg [2:0]  final_start;
    integer move_index;

    always @* begin
        for (move_index = 0; move_index < 4; move_index = move_index + 1) begin
            first_position = start_next[10 * move_index +: 10];
            second_start = first_position[2:0];
            second_taken = (first_position[9:3] == 7'd0) && (second_start != 3'd0) && (second_start != 3'd7) &&
                           start_before_end[second_start] && !start_telemetry[second_start];
            last_taken = pair_last && (first_position == 10'd7);
            final_start = second_taken ? second_start : move_index[2:0];
            if (last_taken)
                pair_moves[15 * move_index +: 15] = {1'b0, 2'd0, 7'd1, 1'b1, 1'b1, 3'd7};
            else
                pair_moves[15 * move_index +: 15] = {start_stays[final_start], start_next[10 * final_start +: 2],
                                                     start_skip[7 * final_start +: 7],
                                                     start_reaches_end[final_start], second_taken, second_start};
        end
    end

    // Moves from offsets 4 and 5, used only on the last pair, where a start in the last word
    // stays on the entry (second taken, end, next offset, second start). A move from offset 6
    // takes a pad1 behind it and ends, and one from offset 7 ends.
    reg [15:0] high_moves;
    reg [3:0]  high_next [4:7];
    reg [3:0]  high_first;
    reg        high_taken;
    reg [3:0]  high_final;
    integer high_index;

    always @* begin
        for (high_index = 4; high_index < 7; high_index = high_index + 1)
            high_next[high_index] = (start_next[10 * high_index + 3 +: 7] != 7'd0) ? 4'd8 :
                                    {1'b0, start_next[10 * high_index +: 3]};
        high_next[7] = 4'd8;
        high_moves = 16'd0;
        for (high_index = 4; high_index < 6; high_index = high_index + 1) begin
            high_first = high_next[high_index];
            high_taken = !high_first[3] && !((high_first[2:0] == 3'd5) ? start_telemetry[5] :
                                             (high_first[2:0] == 3'd6) ? start_telemetry[6] : 1'b0);
            high_final = !high_taken ? high_first : (high_first[2:0] == 3'd5) ? high_next[5] :
                         (high_first[2:0] == 3'd6) ? high_next[6] : 4'd8;
            high_moves[8 * (high_index - 4) +: 8] = {high_taken, high_final, high_first[2:0]};
        end
    end

    // decoded words, held in distributed ram
    reg  [219:0] walk_memory [0:7];
    reg  [2:0]   walk_write;
    reg  [2:0]   walk_read;
    reg  [3:0]   walk_count;
    reg          walk_room;
    wire         walk_pop;
    wire [3:0]   walk_count_next = walk_count + {3'd0, pair_valid} - {3'd0, walk_pop};

    always @(posedge clk) begin
        if (pair_valid)
            walk_memory[walk_write] <= {pair_data[7:0] == 8'd0, high_moves, pair_last, pair_tail, pair_word,
                                        pair_data[55:0], pair_facts, pair_moves};
        if (rst || port_down) begin
            walk_write <= 3'd0;
            walk_read <= 3'd0;
            walk_count <= 4'd0;
            walk_room <= 1'b1;
        end else begin
            walk_write <= walk_write + {2'd0, pair_valid};
            walk_read <= walk_read + {2'd0, walk_pop};
            walk_count <= walk_count_next;
            walk_room <= (walk_count_next <= 4'd4);
        end
    end

    wire [219:0] walk_entry = walk_memory[walk_read];
    wire         last_pad1 = walk_entry[219];
    wire [15:0]  entry_high = walk_entry[218:203];
    wire         entry_last = walk_entry[202];
    wire         entry_tail = walk_entry[201];
    wire [7:0]   entry_word = walk_entry[200:193];
    wire [55:0]  entry_bytes = walk_entry[192:137];
    wire [76:0]  entry_facts = walk_entry[136:60];
    wire [59:0]  entry_moves = walk_entry[59:0];

    // walk through the decoded words
    reg  [1:0]  walk_state;
    reg         walk_bank;
    reg  [2:0]  walk_offset;
    reg  [6:0]  walk_skip;
    wire        walk_have = (walk_count != 4'd0);
    // A walk that skips into the last word steps the last pair there instead of popping it.
    wire        skip_into_last = entry_last && (walk_skip == 7'd1);
    wire        skipping = (walk_skip != 7'd0) && !skip_into_last;
    wire [2:0]  step_offset = {walk_offset[2] || skip_into_last, walk_offset[1:0]};
    wire        walk_step = (walk_state == W_WALK) && walk_have && !skipping;

    // last byte of the last pair, which no decoder covers: a pad1, or an overrun
    wire [87:0] step_facts = {last_pad1, 2'b00, 1'b1, 1'b0, 4'd1, 2'd0, entry_facts};

    // moves from offsets 0 to 3
    wire [14:0] low_move = entry_moves[15 * step_offset[1:0] +: 15];
    wire        low_stay = low_move[14];
    wire        low_end = low_move[4];
    // on the last pair a next start in the last word stays on the entry
    wire        low_into_last = entry_last && !low_stay && !low_end;

    // moves from offsets 4 to 7 of the last pair
    wire [7:0]  high_move = (step_offset[1:0] == 2'd0) ? entry_high[7:0] :
                            (step_offset[1:0] == 2'd1) ? entry_high[15:8] :
                            (step_offset[1:0] == 2'd2) ? {step_facts[76], 4'b1000, 3'd7} : 8'b0_1000_000;
    wire        high_end = high_move[6];

    wire        move_stay = step_offset[2] ? !high_end : low_stay || low_into_last;
    wire [2:0]  move_offset = step_offset[2] ? high_move[5:3] : {low_into_last, low_move[13:12]};
    wire [6:0]  move_skip = step_offset[2] ? 7'd0 : low_move[11:5];
    wire        move_end = step_offset[2] ? high_end : low_end;
    wire        move_second = step_offset[2] ? high_move[7] : low_move[3];
    wire [2:0]  move_start = step_offset[2] ? high_move[2:0] : low_move[2:0];
    wire [10:0] first_facts = step_facts[11 * step_offset +: 11];
    // telemetry fields, which only a start at offsets 0 to 3 has
    wire [7:0]  step_length = entry_bytes[55 - 8 * step_offset[1:0] -: 8];
    wire [7:0]  step_records = entry_bytes[39 - 8 * step_offset[1:0] -: 8];
    wire [7:0]  step_free = entry_bytes[31 - 8 * step_offset[1:0] -: 8];
    assign walk_pop = walk_have && ((walk_state == W_FLUSH) ||
                                    ((walk_state == W_WALK) && (skipping || !move_stay)));
    wire        walk_tail = walk_pop && entry_tail;

    // first cycle of a walk
    reg  [1:0]  walk_previous;
    wire        walk_start = (walk_state == W_WALK) && (walk_previous == W_IDLE);

    always @(posedge clk)
        walk_previous <= walk_state;

    // check stage
    reg         check_step;
    reg         check_tail;
    reg         check_end;
    reg         check_second;
    reg  [2:0]  check_first_start;
    reg  [2:0]  check_second_start;
    reg  [10:0] check_first_facts;
    reg  [10:0] check_second_facts;
    reg  [7:0]  check_word;
    reg  [7:0]  check_length;
    reg  [7:0]  check_records;
    reg  [7:0]  check_free;
    reg         check_stopped;
    reg         after_pad1;
    reg  [2:0]  padding_run;
    reg         telemetry_seen;

    // result from bit 13 down (decided, code, offset of the deciding byte, after pad1,
    // padding run, telemetry found)
    function [13:0] check_start;
        input [10:0] facts;
        input        previous_pad1;
        input [2:0]  run;
        input        seen;
        reg   [4:0]  sum;
        begin
            sum = {2'd0, run} + {1'b0, facts[5:2]};
            if (facts[10])
                check_start = {previous_pad1 || (run == 3'd7), previous_pad1 ? PAD1_RUN : PADDING_LONG, 3'd0,
                               1'b1, run + 3'd1, 1'b0};
            else if (facts[7])
                check_start = {1'b1, TLV_OVERRUN, 3'd0, 4'd0, 1'b0};
            else if (facts[8] && seen)
                check_start = {1'b1, BAD_TELEMETRY_TLV, 3'd0, 4'd0, 1'b0};
            else if (facts[6])
                check_start = {1'b1, TLV_OVERRUN, 3'd1, 4'd0, 1'b0};
            else if (facts[9])
                check_start = {sum > 5'd7, PADDING_LONG, 3'd1, 1'b0, sum[2:0], 1'b0};
            else if (facts[8])
                check_start = {facts[1:0] != 2'd0, BAD_TELEMETRY_TLV,
                               (facts[1:0] == 2'd3) ? 3'd4 : {1'b0, facts[1:0]}, 4'd0, facts[1:0] == 2'd0};
            else
                check_start = {1'b0, TLV_OVERRUN, 3'd0, 4'd0, 1'b0};
        end
    endfunction

    wire [13:0] first_check = check_start(check_first_facts, after_pad1, padding_run, telemetry_seen);
    wire [13:0] second_check = check_start(check_second_facts, first_check[4], first_check[3:1],
                                           telemetry_seen || first_check[0]);
    wire        first_decided = first_check[13];
    wire        check_decided = check_step && (first_decided || (check_second && second_check[13]));
    wire [4:0]  check_code = first_decided ? first_check[12:8] : second_check[12:8];
    wire [3:0]  check_offset = first_decided ? {1'b0, check_first_start} + {1'b0, first_check[7:5]} :
                                               {1'b0, check_second_start} + {1'b0, second_check[7:5]};
    wire        check_found = check_step && first_check[0];
    wire        check_live = !check_stopped && (check_step || check_tail);
    // A telemetry tlv with a free slot in transit mode holds back its end until the slot
    // has been seen, so that the frame is not started before a byte of the slot decides it.
    wire        check_hold = check_found && walk_transit && (check_free != 8'd0) && !check_tail;

    // free slot check, on the word behind each popped walk entry, a cycle behind the pop
    reg         pop_valid;
    reg         pop_tail;
    reg  [7:0]  pop_word;
    reg  [3:0]  pop_nonzero;
    reg         slot_wait;
    reg         slot_in;
    reg         slot_end_held;
    reg  [7:0]  slot_entry;
    reg  [1:0]  slot_lane;
    reg  [2:0]  slot_index;
    reg  [2:0]  slot_last;
    reg         slot_tail;

    // A first free slot that ends the header is its last four words, which the pair stage sees
    // 3 cycles before the pops. Their pad1 decode releases the held end there, so that the fill
    // starts no later than an append, and the pops still check the slot.
    reg  [1:0]  zero_words;
    reg         tail_clean;
    wire        high_zero = &start_pad1[3:0];
    wire        tail_pair = pair_valid && (pair_left == 7'd2);
    wire        tail_zero = tail_pair && (&zero_words) && high_zero && (&start_pad1[6:4]) &&
                            (pair_data[7:0] == 8'd0);
    wire        slot_clean_end = (slot_wait || slot_in) && slot_tail && (tail_clean || tail_zero);

    wire [3:0]  slot_upper = (slot_lane == 2'd0) ? 4'b1111 : (slot_lane == 2'd1) ? 4'b0111 :
                             (slot_lane == 2'd2) ? 4'b0011 : 4'b0001;
    wire        slot_first = slot_wait && pop_valid && (pop_word == slot_entry);
    wire        slot_look = slot_first || (slot_in && pop_valid);
    wire [3:0]  slot_mask = slot_first ? slot_upper : (slot_index == 3'd4) ? ~slot_upper : 4'b1111;
    wire [3:0]  slot_bytes = pop_nonzero & slot_mask;
    wire        slot_hit = slot_look && (slot_bytes != 4'd0);
    wire        slot_done = slot_in && pop_valid && (slot_index == slot_last);
    wire        slot_quit = pop_valid && pop_tail && (slot_wait || slot_in);
    wire [1:0]  slot_hit_lane = slot_bytes[3] ? 2'd0 : slot_bytes[2] ? 2'd1 : slot_bytes[1] ? 2'd2 : 2'd3;
    wire        slot_end = (slot_done || slot_quit) && slot_end_held;
    wire [9:0]  slot_at = {pop_word + 8'd1, slot_hit_lane};

    // A clean end, the end at the telemetry tlv included, goes into the bank state from this
    // stage. A slot check of the last word meets it in this cycle when the walk skipped into
    // that word, and a byte other than zero there must win.
    wire        check_clean_end = check_step && !check_stopped && check_end && !check_decided && !check_hold &&
                                  !slot_hit;

    // results into the bank state
    reg         result_valid;
    reg         result_decided;
    reg         result_end;
    reg         result_finish;
    reg  [4:0]  result_code;
    reg  [9:0]  result_at;

    // the slot check of the last pop and its result land after the walk has gone idle
    wire walk_idle = (walk_state == W_IDLE) && !check_step && !check_tail && !result_valid && !pop_valid;

    // frame word pop
    // A feed word needs room for three entries behind the count (the pair in flight, its
    // own pair and the tail pair). The reader waits above four of the eight, as it did with
    // a decode register in front of the walk memory.
    wire at_request = (parse_state == P_SID) && (word_index[7:0] == request_word);
    wire feed_word = (parse_state == P_TLV) && feeding;
    wire parse_allows = at_request ? !lookup_pending :
                        (parse_state == P_SRH1) ? walk_idle :
                        feed_word ? walk_room : 1'b1;
    wire frame_pop = (reader_state == R_FRAME) && head_valid && parse_allows &&
                     (in_bank || !body_full);
    wire tag0_pop = (reader_state == R_TAG0) && head_valid && !bank_busy[read_bank];
    wire tag1_pop = (reader_state == R_TAG1) && head_valid;
    wire discard_pop = (reader_state == R_DISCARD) && head_valid && !(queue0[32] && !queue0[35]);

    assign walk_push = frame_pop && feed_word;

    assign queue_pop = !port_down && (tag0_pop || tag1_pop || frame_pop || discard_pop);

    // tag check over bytes 0 to 6
    // the first four bytes are folded into the check when the first tag word is popped
    reg  [7:0] tag_crc_head;
    wire [7:0] tag_crc = crc8_byte(crc8_byte(crc8_byte(tag_crc_head, head_data[31:24]), head_data[23:16]),
                                   head_data[15:8]);
    wire tag_bad = tag_marker_bad || (tag_crc != head_data[7:0]);

    // fixed header fields of the popped word
    wire [15:0] ethertype = head_data[15:0];
    wire        is_vlan = (ethertype == 16'h8100) || (ethertype == 16'h88A8);
    wire [7:0]  field0 = head_data[31:24];
    wire [7:0]  field1 = head_data[23:16];
    wire [7:0]  field2 = head_data[15:8];
    wire [7:0]  field3 = head_data[7:0];
    // Room left in the 258-byte window behind an extension header starting at this word,
    // less its first eight bytes. It is counted down with the word index, so that the
    // header length is compared against a flop.
    reg  [11:0] extension_room;
    wire        extension_beyond = extension_room[11] || ({field1, 3'b000} > extension_room[10:0]);

    // The segment list ends past the routing header when 2 x last entry + 2 exceeds its
    // length (in 8-byte units past the first), and ends with it when they are equal.
    reg  [7:0]  segment_limit;
    reg         segment_short;
    wire        segment_beyond = segment_short || ({field0, 1'b0} > {1'b0, segment_limit});
    wire        segment_exact = !segment_short && ({field0, 1'b0} == {1'b0, segment_limit});
    wire [6:0]  segment_list_end = word_index[6:0] + 7'd5 + {field0[4:0], 2'b00};

    // Free slots that an insert leaves inside the window, floor((210 - H) / 16) with H the
    // bytes from the IPv6 header to the SRH end. window_base is 50 less the words from the
    // IPv6 header to the word popped, so the room is (window_base - 2 x Hdr Ext Len) / 4.
    wire [9:0]  window_left = {{2{window_base[7]}}, window_base} - {1'b0, field1, 1'b0};
    // payload length in 16-byte units, rounded up, for the slots that keep the MTU
    wire [11:0] payload_units = {field0, field1[7:4]} + {11'd0, field1[3:0] != 4'd0};
    // SID words and hashes, a cycle behind the reader. Every enable below is a
    // register, because the reader's pop decision fanned out to the 256 SID and
    // hash flops and set the worst clk_proc path. The request follows one cycle
    // after the last SID word, with the SID and both hashes complete.
    reg         sid_step_valid;
    reg         sid_step_last;
    reg  [1:0]  sid_step_count;
    reg  [31:0] sid_step_word;
    reg  [95:0] sid_head;
    reg  [31:0] hash_state_a;
    reg  [31:0] hash_state_b;
    wire [31:0] hash_start_a = (sid_step_count == 2'd0) ? 32'hFFFFFFFF : hash_state_a;
    wire [31:0] hash_start_b = (sid_step_count == 2'd0) ? 32'hFFFFFFFF : hash_state_b;
    wire [31:0] hash_next_a;
    wire [31:0] hash_next_b;

    sid_hash_step #(.POLY(32'h04C11DB7)) u_hash_a (
        .state (hash_start_a),
        .word  (sid_step_word),
        .next  (hash_next_a)
    );

    sid_hash_step #(.POLY(32'h1EDC6F41)) u_hash_b (
        .state (hash_start_b),
        .word  (sid_step_word),
        .next  (hash_next_b)
    );

    always @(posedge clk) begin
        sid_step_word <= head_data;
        if (rst) begin
            sid_step_valid <= 1'b0;
            sid_step_last  <= 1'b0;
            sid_step_count <= 2'd0;
            request        <= 1'b0;
        end else begin
            sid_step_valid <= frame_pop && !port_down && (parse_state == P_SID) &&
                              (at_request || word_index[7:0] == target);
            sid_step_last  <= frame_pop && !port_down && at_request;
            request        <= sid_step_last;
            if (sid_step_valid)
                sid_step_count <= sid_step_count + 2'd1;
            else if (parse_state != P_SID)
                sid_step_count <= 2'd0;
        end
        if (sid_step_valid) begin
            sid_head     <= {sid_head[63:0], sid_step_word};
            hash_state_a <= hash_next_a;
            hash_state_b <= hash_next_b;
        end
        if (sid_step_last) begin
            request_sid  <= {sid_head, sid_step_word};
            request_hash <= {hash_next_b, hash_next_a};
        end
    end

    wire [7:0]  srh_end_word = {1'b0, srh_word} + {srh_length, 1'b0} + 8'd2;

    // The word index runs round at 256 words, past the header window, where every parse
    // decision has been taken. The word count stops at 32,768 words, past every length that
    // a decision compares, and the bank's count at 511 words, past the bank and the header
    // window.
    wire [17:0] last_bytes = {frame_words, 2'b00} + {16'd0, queue0[34:33]} + 18'd1;
    wire [8:0]  words_read = ((frame_words[15:9] != 7'd0) || (&frame_words[8:0])) ? 9'h1FF :
                             frame_words[8:0] + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            reader_state <= R_DISCARD;
            read_bank <= 1'b0;
            word_index <= 8'd0;
            frame_words <= 16'd0;
            parse_state <= P_DONE;
            lookup_pending <= 1'b0;
            lookup_bank <= 1'b0;
            bank_busy <= 2'b00;
            bank_ended <= 2'b00;
            bank_abort <= 2'b00;
            bank_lookup_wait <= 2'b00;
            bank_lookup_done <= 2'b00;
            bank_walking <= 2'b00;
            walk_state <= W_IDLE;
            check_step <= 1'b0;
            check_tail <= 1'b0;
            result_valid <= 1'b0;
            verdict_pending <= 1'b0;
            pop_valid <= 1'b0;
            slot_wait <= 1'b0;
            slot_in <= 1'b0;
        end else begin

            // lookup response
            if (lk_rsp) begin
                lookup_pending <= 1'b0;
                if (bank_lookup_wait[lookup_bank]) begin
                    bank_lookup_done[lookup_bank] <= 1'b1;
                    bank_hit[lookup_bank] <= lk_hit;
                    bank_ecc[lookup_bank] <= lk_ecc;
                    bank_entry[lookup_bank] <= lk_entry;
                    bank_profile[lookup_bank] <= lk_profile[13:0];
                end
            end

            if (emit_release)
                bank_busy[emit_bank] <= 1'b0;

            verdict_pending <= 1'b0;

            // tlv walk
            // A walked header's bank_at holds its end less one from the start of the walk, so that
            // a clean end needs no write of it and its confirmation holds in the cycle of the end.
            if (walk_start)
                bank_at[walk_bank] <= header_end - 10'd1;

            if (walk_step) begin
                walk_offset <= move_offset;
                walk_skip <= move_stay ? 7'd0 : move_skip;
            end else if (walk_pop && skipping) begin
                walk_skip <= walk_skip - 7'd1;
            end
            if (walk_tail)
                walk_state <= W_IDLE;
            else if (walk_state == W_WALK && ((walk_step && move_end) || (result_valid && result_decided)))
                walk_state <= W_FLUSH;

            check_step <= walk_step;
            check_tail <= walk_tail && (walk_state == W_WALK);
            check_end <= walk_step && move_end;
            check_second <= move_second;
            check_first_start <= step_offset;
            check_second_start <= move_start;
            check_first_facts <= first_facts;
            check_second_facts <= step_facts[11 * move_start +: 11];
            check_word <= entry_word;
            check_length <= step_length;
            check_records <= step_records;
            check_free <= step_free;

            // The telemetry fields are written at the step, so that they are in place when the check
            // stage takes the end. A start that the check stage faults forwards the frame unread.
            if (walk_step && first_facts[8]) begin
                bank_telemetry[walk_bank] <= 1'b1;
                bank_telemetry_at[walk_bank] <= {entry_word, step_offset[1:0]};
                bank_telemetry_length[walk_bank] <= step_length;
                bank_records[walk_bank] <= step_records;
                bank_free[walk_bank] <= step_free[3:0];
                bank_fill[walk_bank] <= walk_transit && (step_free[3:0] != 4'd0);
                bank_full[walk_bank] <= ({1'b0, step_records} + {1'b0, step_free}) >= 9'd15;
            end

            if (check_step && !check_stopped) begin
                after_pad1 <= check_second ? second_check[4] : first_check[4];
                padding_run <= check_second ? second_check[3:1] : first_check[3:1];
                if (first_check[0])
                    telemetry_seen <= 1'b1;
            end
            if (check_live && (check_decided || check_end || check_tail))
                check_stopped <= 1'b1;

            // A slot decision meets a step's check only when the walk skipped into the last word,
            // and then the slot lies ahead of the start, so the slot's code wins.
            result_valid <= check_live || slot_hit || slot_end;
            result_decided <= check_decided || slot_hit;
            result_end <= slot_done && slot_end_held && !slot_hit;
            result_finish <= check_decided || (check_end && !check_hold) || check_tail || slot_hit || slot_end;
            result_code <= slot_hit ? SLOT_NOT_EMPTY : check_code;
            result_at <= slot_hit ? slot_at : {check_word, 2'b00} + {6'd0, check_offset};

            if (slot_clean_end || check_clean_end)
                bank_walked[walk_bank] <= 1'b1;

            if (result_valid) begin
                if (result_decided) begin
                    bank_pass[walk_bank] <= 1'b1;
                    bank_code[walk_bank] <= result_code;
                    bank_at[walk_bank] <= result_at;
                end else if (result_end) begin
                    bank_walked[walk_bank] <= 1'b1;
                end
                if (result_finish)
                    bank_walking[walk_bank] <= 1'b0;
            end

            // free slot check
            pop_valid <= walk_pop || (walk_step && skip_into_last);
            pop_tail <= walk_tail;
            pop_word <= entry_word;
            pop_nonzero <= {entry_bytes[31:24] != 8'd0, entry_bytes[23:16] != 8'd0,
                            entry_bytes[15:8] != 8'd0, entry_bytes[7:0] != 8'd0};
            if (check_live && check_hold) begin
                slot_wait <= 1'b1;
                slot_end_held <= check_end;
                slot_entry <= check_word + 8'd1 + {2'd0, check_records[3:0], 2'b00};
                slot_lane <= check_first_start[1:0];
                slot_last <= (check_first_start[1:0] == 2'd0) ? 3'd3 : 3'd4;
                slot_tail <= check_end && (check_free[3:0] == 4'd1);
            end

            // last header words, kept until a walk behind the reader finds the slot
            if (pair_valid)
                zero_words <= {zero_words[0], high_zero};
            if (tail_pair)
                tail_clean <= tail_zero;

            if (slot_first) begin
                slot_wait <= 1'b0;
                slot_in <= 1'b1;
                slot_index <= 3'd1;
            end else if (slot_in && pop_valid) begin
                slot_index <= slot_index + 3'd1;
            end
            if (slot_hit || slot_done || slot_quit) begin
                slot_wait <= 1'b0;
                slot_in <= 1'b0;
            end
            if (slot_hit)
                check_stopped <= 1'b1;

            if (port_down) begin
                // cut the frame in flight; the emitter ends or drops it
                if (reader_state == R_TAG1 || reader_state == R_FRAME) begin
                    bank_ended[read_bank] <= 1'b1;
                    bank_abort[read_bank] <= 1'b1;
                    bank_bytes[read_bank] <= (reader_state == R_FRAME) ? {frame_words, 2'b00} : 18'd0;
                    bank_last_lanes[read_bank] <= 2'd3;
                    read_bank <= ~read_bank;
                end
                reader_state <= R_DISCARD;
                parse_state <= P_DONE;
                walk_state <= W_IDLE;
                check_step <= 1'b0;
                check_tail <= 1'b0;
                result_valid <= 1'b0;
                pop_valid <= 1'b0;
                slot_wait <= 1'b0;
                slot_in <= 1'b0;
                bank_walking[walk_bank] <= 1'b0;
            end else begin
                case (reader_state)
                    R_DISCARD: begin
                        if (head_valid && queue0[32] && !queue0[35])
                            reader_state <= R_TAG0;
                    end

                    R_TAG0: begin
                        if (tag0_pop) begin
                            tag_marker_bad <= (head_data[31:24] != 8'hA1);
                            tag_skip <= head_data[20];
                            tag_crc_head <= crc8_byte(crc8_byte(crc8_byte(crc8_byte(8'd0, head_data[31:24]),
                                                      head_data[23:16]), head_data[15:8]), head_data[7:0]);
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
                            bank_words[read_bank] <= 9'd0;
                            bank_bytes[read_bank] <= 18'd0;
                            bank_last_lanes[read_bank] <= 2'd0;
                            bank_queue[read_bank] <= head_data[23:21];
                            bank_arrival_valid[read_bank] <= head_data[19];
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
                            word_index <= 8'd0;
                            frame_words <= 16'd0;
                            in_bank <= 1'b1;
                            extension_room <= 12'd250;
                            verdict_pending <= 1'b1;
                            verdict_bank <= read_bank;
                            verdict_bad <= tag_bad;
                            verdict_skip <= tag_skip;
                            verdict_disabled <= !cfg_en;
                            verdict_delay <= delay_enable;
                            bank_delay[read_bank] <= delay_enable;
                            bank_transit[read_bank] <= transit_enable;
                            bank_arrival[read_bank] <= head_data[31:8];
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
                            word_index <= word_index + 8'd1;
                            frame_words <= frame_words + {15'd0, !frame_words[15]};
                            in_bank <= in_bank && (word_index[6:0] < BANK_WORDS[6:0] - 7'd1);
                            window_base <= window_base - 8'd1;
                            if (word_index[6:0] == feed_before)
                                feeding <= 1'b1;
                            if (!extension_room[11])
                                extension_room <= extension_room - 12'd4;
                            bank_words[read_bank] <= words_read;
                            if (head_last) begin
                                bank_ended[read_bank] <= 1'b1;
                                bank_error[read_bank] <= queue0[32];
                                bank_bytes[read_bank] <= last_bytes;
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
                                            request_word <= {4'd0, target[3:0]} + 8'd10;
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
                                        bank_expected[read_bank] <= {11'd0, ip_word, 2'b00} + {1'b0, field0, field1} + 17'd44;
                                        bank_mtu_insert[read_bank] <= ({field0, field1} > 16'd1936);
                                        bank_mtu_append[read_bank] <= ({field0, field1} > 16'd1944);
                                        bank_mtu_fill[read_bank] <= ({field0, field1} > 16'd1960);
                                        payload_room <= (payload_units <= 12'd106) ? 4'd15 :
                                                        (payload_units >= 12'd121) ? 4'd0 :
                                                        4'd9 - payload_units[3:0];
                                        current_header <= field2;
                                        window_base <= 8'd48;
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
                                        lookup_pending <= 1'b1;
                                        lookup_bank <= read_bank;
                                        bank_lookup_wait[read_bank] <= 1'b1;
                                        target <= target + 8'd1;
                                        parse_state <= P_EXT;
                                    end else if (word_index[7:0] == target) begin
                                        target <= target + 8'd1;
                                    end
                                end

                                P_EXT: begin
                                    if (word_index[7:0] == target) begin
                                        if (current_header == 8'd43) begin
                                            srh_word <= word_index[6:0];
                                            srh_length <= field1[6:0];
                                            segment_limit <= field1 - 8'd2;
                                            segment_short <= (field1 < 8'd2);
                                            segments_left <= field3;
                                            bank_srh[read_bank] <= word_index[6:0];
                                            bank_srh_length[read_bank] <= field1;
                                            window_room <= window_left[9] ? 4'd0 : window_left[5:2];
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
                                        feed_before <= segment_list_end - 7'd1;
                                        feeding <= 1'b0;
                                        feed_end <= srh_end_word[6:0];
                                        header_end <= {srh_end_word[7:0], 2'b00};
                                        walk_bank <= read_bank;
                                        walk_transit <= bank_transit[read_bank];
                                        bank_room[read_bank] <= (window_room < payload_room) ? window_room : payload_room;
                                        walk_offset <= 3'd0;
                                        walk_skip <= 7'd0;
                                        check_stopped <= 1'b0;
                                        after_pad1 <= 1'b0;
                                        padding_run <= 3'd0;
                                        telemetry_seen <= 1'b0;
                                        tail_clean <= 1'b0;
                                        parse_state <= P_TLV;
                                        if (segment_beyond) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= BAD_HDR_EXT_LEN;
                                            bank_at[read_bank] <= word_byte;
                                            parse_state <= P_DONE;
                                        end else if (segments_left > field0) begin
                                            bank_pass[read_bank] <= 1'b1;
                                            bank_code[read_bank] <= BAD_SEGMENTS_LEFT;
                                            bank_at[read_bank] <= word_byte;
                                            parse_state <= P_DONE;
                                        end else if (segment_exact) begin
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

            // tag verdict, a cycle after the tag so that its check byte is off the bank state path
            if (verdict_pending)
                bank_counted[verdict_bank] <= verdict_delay && !verdict_bad;
            if (verdict_pending && (verdict_bad || verdict_skip || verdict_disabled)) begin
                bank_pass[verdict_bank] <= 1'b1;
                bank_final[verdict_bank] <= 1'b1;
                bank_code[verdict_bank] <= verdict_bad ? TAG_ERROR : verdict_skip ? CHIP_SKIP : DISABLED;
                parse_state <= P_DONE;
            end
        end
    end

    // header store

    wire        store_write = frame_pop && in_bank;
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
    wire       body_push = frame_pop && !in_bank && !port_down;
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
    wire [8:0]  emit_words = bank_words[emit_bank];
    wire [17:0] emit_bytes = bank_bytes[emit_bank];
    wire [9:0]  emit_at = bank_at[emit_bank];
    wire        emit_telemetry = bank_telemetry[emit_bank];
    wire        emit_fill = emit_telemetry && bank_fill[emit_bank];
    wire        emit_no_slot = emit_telemetry && !bank_fill[emit_bank] && bank_transit[emit_bank] &&
                               bank_profile[emit_bank][13];
    wire        emit_full = emit_telemetry && !bank_fill[emit_bank] && bank_full[emit_bank];
    wire        emit_mtu = emit_fill ? bank_mtu_fill[emit_bank] :
                           emit_telemetry ? bank_mtu_append[emit_bank] : bank_mtu_insert[emit_bank];
    wire        lookup_edit = !bank_ecc[emit_bank] && bank_hit[emit_bank] && bank_profile[emit_bank][0] &&
                              !emit_no_slot && !emit_full && !emit_mtu;
    wire [4:0]  lookup_code = bank_ecc[emit_bank] ? LOOKUP_ECC :
                              !bank_hit[emit_bank] ? LOOKUP_MISS :
                              !bank_profile[emit_bank][0] ? PROFILE_OFF :
                              emit_no_slot ? TLV_NO_SLOT :
                              emit_full ? TLV_FULL :
                              emit_mtu ? MTU :
                              emit_fill ? REWRITE_FILL :
                              emit_telemetry ? REWRITE_APPEND : REWRITE_INSERT;
    // free slots of an insert, ALLOC cut to the room of the window and the MTU
    wire [3:0]  emit_alloc = bank_transit[emit_bank] ? bank_profile[emit_bank][12:9] : 4'd0;
    wire        emit_cut = emit_alloc > bank_room[emit_bank];
    wire        emit_truncated = ({8'd0, emit_at} + 18'd4 >= emit_bytes);
    wire        emit_confirmed = emit_ended ? !emit_truncated :
                                 ({emit_words, 2'b00} >= {1'b0, emit_at} + 11'd5);
    wire        emit_lookup_ready = bank_walked[emit_bank] && bank_lookup_done[emit_bank];
    // The walk's end and fault of this cycle, which reach the bank state at the next edge. The
    // emitter takes them at once, so that a header whose last words the walk decides late
    // still starts with the best form. A fault's code reaches the bank state later, before
    // the frame's event.
    wire        walk_here = (walk_bank == emit_bank);
    wire        end_now = walk_here && (check_clean_end || slot_clean_end);
    wire        fault_now = walk_here && ((check_live && check_decided) || slot_hit);
    wire        emit_rewrite = emit_lookup_ready && lookup_edit && emit_confirmed;
    wire        emit_no_bytes = emit_ended && (emit_bytes <= 18'd2);
    wire        emit_drop = emit_ended && (emit_no_bytes || bank_abort[emit_bank]);
    wire        emit_go = (emit_words != 9'd0) &&
                          (bank_pass[emit_bank] ||
                           (bank_walked[emit_bank] ? (bank_lookup_done[emit_bank] &&
                                                      (!lookup_edit || emit_confirmed || emit_ended))
                                                   : (emit_ended && !bank_walking[emit_bank])));
    wire [4:0]  emit_code = emit_no_bytes ? TAG_ERROR :
                            bank_pass[emit_bank] ? ((bank_final[emit_bank] || !emit_truncated) ?
                                                    bank_code[emit_bank] : TRUNCATED) :
                            bank_walked[emit_bank] ? (emit_truncated ? TRUNCATED : lookup_code) :
                            TRUNCATED;
    wire        emit_hit = emit_lookup_ready && bank_hit[emit_bank] && !bank_ecc[emit_bank] &&
                           !emit_truncated;
    wire        emit_mismatch = emit_bytes != {1'b0, bank_expected[emit_bank]};

    // edit list of the frame being emitted

    reg [2:0]  emit_state;
    reg [1:0]  phase;
    reg        rewrite;
    reg        append;
    reg        fill;
    reg        cut;
    reg [3:0]  slots;
    reg [5:0]  growth_words;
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
    reg [8:0]  fetch_word;
    reg [5:0]  insert_index;
    reg [31:0] descriptor_word1;
    reg [8:0]  drain_count;
    reg [15:0] sent_bytes;

    wire [9:0]  append_point = bank_telemetry_at[emit_bank] + 10'd8 + {bank_records[emit_bank][5:0], 4'b0000};
    wire [9:0]  insert_point = emit_telemetry ? append_point : {1'b0, bank_segment_end[emit_bank], 2'b00};
    wire [9:0]  count_byte = bank_telemetry_at[emit_bank] + 10'd3;

    // A fill patches the free-slot count in place of the length, which it leaves as is.
    wire [9:0]  first_patch_byte = bank_telemetry_at[emit_bank] + (emit_fill ? 10'd4 : 10'd1);

    // inserted bytes and growth, from the edit registers of the frame
    wire [127:0] record_bytes = {cfg_node_id, PORT_FIELD, bank_queue[emit_bank], 2'b00,
                                 bank_profile[emit_bank][8:1], bank_depth[emit_bank], 8'h00, 72'd0};
    wire [7:0]   insert_length = {slots + 4'd1, 4'h6};
    wire [191:0] new_bytes = append ? {record_bytes, 64'd0} :
                             {cfg_tlv_type, insert_length, 8'h10, 8'h01, 4'h0, slots, 8'h00, cfg_domain, record_bytes};
    wire [223:0] lane_bytes = {new_bytes, 32'd0} >> {insert_lane, 3'b000};
    wire [8:0]   growth_bytes = fill ? 9'd0 : append ? 9'd16 : {1'b0, slots, 4'b0000} + 9'd24;
    wire [7:0]   growth_units = fill ? 8'd0 : append ? 8'd2 : {3'd0, slots, 1'b0} + 8'd3;

    // output queue and credit

    reg [35:0] out_queue [0:3];
    reg [1:0]  out_write;
    reg [1:0]  out_read;
    reg [2:0]  out_count;
    reg        stage_valid;
    wire       out_pop = out_valid && out_ready;

    wire space = ({1'b0, out_count} + {3'd0, stage_valid}) <= 4'd3;

    // Word sequencing. The source word is always fetch_word, which rests on the insert word
    // while the inserted words go out. Whether that word has arrived, is the last one, or
    // never comes after a cut is kept in registers, looked up one cycle ahead against
    // the bank state of that cycle. The bank word count only grows while the frame is
    // emitted, so the lagging view can only hold a word back by one cycle.
    reg         at_insert;
    reg         insert_last;
    reg         fetch_body;
    reg  [8:0]  fetch_next;
    reg  [8:0]  fetch_after;
    reg         word_ready;
    reg         word_last;
    reg         word_abort;
    wire        in_head = (phase == PH_HEAD);
    wire [7:0]  source_word = fetch_word[7:0];
    // a fill overwrites its words in place, so every word it sends takes a source word
    wire        needs_source = fill || (phase == PH_TAIL) || insert_last ||
                               (in_head && (!at_insert || insert_lane != 2'd0));
    wire        from_body = fetch_body;
    wire        source_ready = from_body ? (body_count != 3'd0) : word_ready;
    wire        source_last = from_body ? body_head[35] : word_last;
    wire        abort_now = needs_source && !source_ready && word_abort;
    wire        run_issue = (emit_state == E_RUN) && space && (!needs_source || source_ready || abort_now);
    wire        frame_last = run_issue && (abort_now || (needs_source && source_last && !at_insert));
    wire        fetch_advance = fill || (in_head && !at_insert) || insert_last || (phase == PH_TAIL);
    wire        next_at_insert = in_head && !at_insert && rewrite && (fetch_next[6:0] == insert_word);

    // arrival of the next source word, for each way fetch_word can move
    wire        ready_stay = fetch_word < emit_words;
    wire        ready_step = fetch_next < emit_words;
    // An aborted bank has no last word, so that its frame ends with the error word.
    wire        emit_whole = emit_ended && !bank_abort[emit_bank];
    wire        last_stay = emit_whole && (fetch_next == emit_words);
    wire        last_step = emit_whole && (fetch_after == emit_words);
    wire        last_first = emit_whole && (emit_words == 9'd1);

    assign body_pop = (run_issue && needs_source && from_body && !abort_now) ||
                      ((emit_state == E_DRAIN) && (drain_count != 9'd0) && (body_count != 3'd0));
    assign store_read_address = {emit_bank, source_word[6:0]};

    // lanes taken from the received word
    wire [3:0] low_lanes = (insert_lane == 2'd0) ? 4'b0000 : (insert_lane == 2'd1) ? 4'b1000 :
                           (insert_lane == 2'd2) ? 4'b1100 : 4'b1110;
    wire [3:0] source_mask = at_insert ? low_lanes : insert_last ? ~low_lanes :
                             (phase == PH_INSERT) ? 4'b0000 : 4'b1111;
    // words past the seventh are the zeros of the free slots
    wire [2:0] word_select = at_insert ? 3'd0 : (insert_index[5:3] != 3'd0) ? 3'd7 : insert_index[2:0];
    wire [255:0] insert_words = {insert_bytes, 32'd0};
    wire [31:0] insert_word_bytes = insert_words[255 - 32 * word_select -: 32];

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
    reg [3:0]  event_flags;
    reg        event_hit;
    reg [11:0] event_entry;
    reg [13:0] event_bytes;

    // The start of a frame is decided from the bank state of the cycle before, so that the
    // lookup and confirmation terms reach only a few flops. The decision is taken only if
    // the emitter was idle on the same bank in that cycle.
    reg decide_valid;
    reg decide_drop;
    reg decide_go;
    reg decide_rewrite;
    reg decide_walk_go;
    reg decide_walk_rewrite;

    // the bank terms that the walk's end or fault of this cycle completes
    wire walk_fault_ready = bank_busy[emit_bank] && (emit_words != 9'd0);
    wire walk_end_ready = walk_fault_ready && bank_lookup_done[emit_bank] &&
                          (!lookup_edit || emit_confirmed || emit_ended);
    wire walk_rewrite_ready = bank_lookup_done[emit_bank] && lookup_edit && emit_confirmed;

    wire start_drop = (emit_state == E_IDLE) && decide_valid && decide_drop;
    wire start_go = (emit_state == E_IDLE) && decide_valid && !decide_drop && (decide_go || decide_walk_go);
    wire finish_drop = start_drop && (emit_words <= BANK_WORDS);
    wire finish_drain = (emit_state == E_DRAIN) && (drain_count == 9'd0);
    assign emit_release = frame_last || finish_drop || finish_drain;

    wire [1:0]  last_lanes = abort_now ? 2'd3 : from_body ? body_head[34:33] : bank_last_lanes[emit_bank];
    wire        last_error = abort_now || (rewrite && (bank_error[emit_bank] || emit_mismatch));

    // The event leaves a cycle after the frame, from the bank state that is still held. The
    // reader can refill the bank at the earliest in that cycle, and its writes land after it.
    reg         finish_sent;
    reg  [1:0]  finish_lanes;
    wire [15:0] frame_bytes = sent_bytes + {14'd0, finish_lanes};

    always @(posedge clk) begin
        if (rst) begin
            emit_state <= E_IDLE;
            emit_bank <= 1'b0;
            stage_valid <= 1'b0;
            event_valid <= 1'b0;
            decide_valid <= 1'b0;
        end else begin
            stage_valid <= 1'b0;
            event_valid <= 1'b0;
            decide_valid <= (emit_state == E_IDLE);
            decide_drop <= bank_busy[emit_bank] && emit_drop;
            decide_go <= bank_busy[emit_bank] && emit_go;
            decide_rewrite <= emit_rewrite;
            decide_walk_go <= (fault_now && walk_fault_ready) || (end_now && walk_end_ready);
            decide_walk_rewrite <= end_now && walk_rewrite_ready;
            word_ready <= ready_stay;
            word_last <= last_stay;
            word_abort <= emit_ended && bank_abort[emit_bank];

            case (emit_state)
                E_IDLE: begin
                    append <= emit_telemetry;
                    fill <= emit_fill;
                    cut <= !emit_telemetry && emit_cut;
                    slots <= emit_cut ? bank_room[emit_bank] : emit_alloc;
                    insert_word <= insert_point[8:2];
                    insert_lane <= insert_point[1:0];
                    stamp_offset <= {2'b00, insert_point} - 12'd2 + (emit_telemetry ? 12'd7 : 12'd15);
                    payload_word <= {3'd0, bank_ip[emit_bank]} + 7'd1;
                    srh_patch_word <= bank_srh[emit_bank];
                    length_patch_word <= first_patch_byte[9:2];
                    length_patch_lane <= first_patch_byte[1:0];
                    length_patch_value <= emit_fill ? {4'd0, bank_free[emit_bank] - 4'd1} :
                                                      bank_telemetry_length[emit_bank] + 8'd16;
                    count_patch_word <= count_byte[9:2];
                    count_patch_lane <= count_byte[1:0];
                    count_patch_value <= bank_records[emit_bank] + 8'd1;
                    descriptor_word1 <= bank_delay[emit_bank] ?
                                        {3'd0, bank_arrival_valid[emit_bank], bank_counted[emit_bank],
                                         bank_queue[emit_bank], bank_arrival[emit_bank]} : 32'd0;
                    rewrite <= decide_rewrite || decide_walk_rewrite;
                    if (start_drop) begin
                        // never started, so nothing leaves
                        finish_sent <= 1'b0;
                        // a dropped frame has at most the body queue's four words past the bank
                        if (emit_words > BANK_WORDS) begin
                            drain_count <= emit_words - BANK_WORDS;
                            emit_state <= E_DRAIN;
                        end else begin
                            emit_state <= E_EVENT;
                        end
                    end else if (start_go) begin
                        emit_state <= E_DESC0;
                    end
                end

                E_DESC0: begin
                    growth_words <= append ? 6'd4 : {slots, 2'b00} + 6'd6;
                    payload_value <= bank_payload[emit_bank] + {7'd0, growth_bytes};
                    srh_patch_value <= bank_srh_length[emit_bank] + growth_units;
                    insert_bytes <= lane_bytes;
                    if (space) begin
                        stage_valid <= 1'b1;
                        stage_constant <= 1'b1;
                        stage_constant_data <= {rewrite, 3'b000, rewrite ? stamp_offset : 12'd0, 16'd0};
                        stage_flags <= 4'b0111;
                        emit_state <= E_DESC1;
                    end
                end

                E_DESC1: begin
                    word_ready <= (emit_words != 9'd0);
                    word_last <= last_first;
                    if (space) begin
                        stage_valid <= 1'b1;
                        stage_constant <= 1'b1;
                        stage_constant_data <= descriptor_word1;
                        stage_flags <= 4'b0110;
                        emit_state <= E_RUN;
                        phase <= rewrite ? PH_HEAD : PH_TAIL;
                        at_insert <= rewrite && (insert_word == 7'd0);
                        insert_last <= 1'b0;
                        fetch_word <= 9'd0;
                        fetch_next <= 9'd1;
                        fetch_after <= 9'd2;
                        fetch_body <= 1'b0;
                        insert_index <= 6'd1;
                        // five below zero, so that the sum at the event is the frame length
                        sent_bytes <= 16'hFFFB;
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
                        // the count stops past the 16,383 bytes that the event can give
                        if (sent_bytes[15:14] != 2'b01)
                            sent_bytes <= sent_bytes + 16'd4;
                        at_insert <= next_at_insert;

                        if (fetch_advance) begin
                            fetch_word <= fetch_next;
                            fetch_next <= fetch_after;
                            // the count stops at 256, in the body queue, where it is no longer read
                            fetch_after <= fetch_after + {8'd0, !fetch_after[8]};
                            fetch_body <= (fetch_word >= BANK_WORDS - 9'd1);
                            word_ready <= ready_step;
                            word_last <= last_step;
                        end

                        case (phase)
                            PH_HEAD: begin
                                if (at_insert) begin
                                    phase <= PH_INSERT;
                                    insert_index <= 6'd1;
                                    insert_last <= (growth_words == 6'd1);
                                end
                            end
                            PH_INSERT: begin
                                if (insert_last) begin
                                    phase <= PH_TAIL;
                                    insert_last <= 1'b0;
                                end else begin
                                    insert_index <= insert_index + 6'd1;
                                    insert_last <= (insert_index + 6'd1 == growth_words);
                                end
                            end
                            default: begin
                            end
                        endcase

                        if (frame_last) begin
                            finish_sent <= 1'b1;
                            finish_lanes <= last_lanes;
                            emit_state <= E_EVENT;
                        end
                    end
                end

                E_DRAIN: begin
                    if (drain_count == 9'd0)
                        emit_state <= E_EVENT;
                    else if (body_count != 3'd0)
                        drain_count <= drain_count - 9'd1;
                end

                default: begin
                    emit_state <= E_IDLE;
                    emit_bank <= ~emit_bank;
                    event_valid <= 1'b1;
                    event_code <= (finish_sent && rewrite) ? (fill ? REWRITE_FILL : append ? REWRITE_APPEND : REWRITE_INSERT) :
                                  emit_code;
                    event_flags <= {finish_sent && rewrite && cut, bank_abort[emit_bank],
                                    finish_sent && rewrite && emit_mismatch, bank_error[emit_bank]};
                    event_hit <= finish_sent && emit_hit;
                    event_entry <= bank_entry[emit_bank];
                    event_bytes <= (!finish_sent || frame_bytes[15]) ? 14'd0 :
                                   frame_bytes[14] ? 14'h3FFF : frame_bytes[13:0];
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

    // reserved profile bits, a body word's own error bit (the frame's error is taken from the
    // bank state), the found flag of a second start, which is never telemetry, and the
    // window room's bits that a negative sign or the slot size leave out
    wire unused_bits = &{1'b0, lk_profile[28:14], body_head[32], second_check[0], window_left[8:6], window_left[1:0]};

endmodule

`default_nettype wire
