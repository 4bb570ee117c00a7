`default_nettype none

module mac_tx #(
    parameter integer CHIP_LINK = 0,
    parameter integer ADDR_BITS = 12
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 flush,

    output wire                 rd_en,
    output wire [ADDR_BITS-1:0] rd_addr,
    input  wire [35:0]          rd_data,
    input  wire                 rd_valid,
    input  wire [ADDR_BITS:0]   wr_level,
    input  wire [ADDR_BITS:0]   wr_frames,
    output wire [ADDR_BITS:0]   rd_release,

    input  wire [47:0]          tod_sec,
    input  wire [29:0]          tod_ns,
    input  wire                 tod_synced,
    input  wire                 tod_settled,
    input  wire                 tod_holdover,
    input  wire                 arr_valid,
    input  wire [11:0]          arr_frame,
    input  wire [7:0]           arr_sec,
    input  wire [29:0]          arr_ns,
    input  wire [1:0]           arr_flags,
    output reg                  arr_pop,
    input  wire                 cfg_stamp_en,

    output reg  [7:0]           tx_data,
    output reg                  tx_en,
    output wire                 tx_er,
    output reg                  stat_toggle,
    output reg  [31:0]          stat_word,
    output reg  [31:0]          delay_word
);

    localparam [1:0] T_IDLE  = 2'd0;
    localparam [1:0] T_PRE   = 2'd1;
    localparam [1:0] T_DATA  = 2'd2;
    localparam [1:0] T_STOMP = 2'd3;

    localparam [1:0] P_W0    = 2'd0;
    localparam [1:0] P_W1    = 2'd1;
    localparam [1:0] P_MATCH = 2'd2;
    localparam [1:0] P_READY = 2'd3;

    assign tx_er = 1'b0;

    // stamp enable from clk_proc
    reg [1:0] stamp_en_sync;

    always @(posedge clk or posedge rst)
        if (rst)
            stamp_en_sync <= 2'b00;
        else
            stamp_en_sync <= {stamp_en_sync[0], cfg_stamp_en};

    // Word queue behind the three-cycle buffer read. Slot 0 is being sent and slot 1
    // is the lookahead that finds the last four bytes. occ marks the full slots from
    // slot 0 up, and an empty slot simply follows rd_data.
    reg [ADDR_BITS:0] fetch_ptr;
    reg [ADDR_BITS:0] fetch_plus;
    reg [ADDR_BITS:0] backlog;
    reg               fetch;
    reg [2:0]         credit;
    reg               consume;
    reg               consume_data;
    reg               consumed;
    reg [ADDR_BITS:0] cons_ptr;
    reg [ADDR_BITS:0] cons_plus;
    reg [ADDR_BITS:0] frame_start;
    reg [ADDR_BITS:0] frames_done;
    reg [35:0]        slot [0:3];
    reg [3:0]         occ;
    reg               at_head;
    reg               skipping;
    reg               stale;
    reg               sending;
    reg [1:0]         prep;
    reg [1:0]         match_wait;
    reg               arr_valid_q;
    reg [11:0]        arr_frame_q;
    reg [7:0]         arr_sec_q;
    reg [29:0]        arr_ns_q;
    reg [1:0]         arr_flags_q;
    reg               arr_valid_m;
    reg               arr_match_m;
    reg               arr_behind_m;
    reg [7:0]         arr_sec_m;
    reg [29:0]        arr_ns_m;
    reg [1:0]         arr_flags_m;

    reg               desc_rewritten;
    reg [11:0]        desc_offset;
    reg [11:0]        desc_frame;
    reg [28:0]        desc_delay;
    reg               tag_valid;
    reg               tag_holdover;
    reg [7:0]         tag_sec;
    reg [29:0]        tag_ns;

    // sender byte flags for the current lane and slot 0, made one cycle ahead
    reg               p_last;
    reg               p_none;

    reg  [1:0]   state;
    wire         sender_start;
    wire         data_next;

    wire [35:0]  q0       = slot[0];
    wire [35:32] q1       = slot[1][35:32];
    wire         q0_last  = q0[35];
    wire [1:0]   q0_lanes = q0[34:33];
    wire [1:0]   q1_lanes = q1[34:33];

    reg  send_ok;
    wire prep_head = prep == P_W0 && occ[0] && at_head && !skipping;

    assign rd_en      = fetch;
    assign rd_release = cons_ptr;

    // Reads are issued from registered state only. A consumed slot is returned to
    // the credit one cycle late, and backlog uses the wr_level of the cycle before,
    // so both can only hold a read back, never issue one too many.
    wire [2:0]         credit_now     = credit - {2'b00, fetch} + {2'b00, consumed};
    wire [ADDR_BITS:0] fetch_ptr_next = fetch ? fetch_plus : fetch_ptr;
    wire               backlog_two    = backlog[ADDR_BITS:1] != 0;
    wire               fetch_ok       = (backlog_two || (backlog[0] && !fetch)) && credit_now != 3'd0;

    // the buffer takes the address one cycle ahead of rd_en
    assign rd_addr = fetch_ptr_next[ADDR_BITS-1:0];

    // Start and gap levels of the frame at frame_start, in two register stages for
    // timing. The gap decision is taken one cycle later to match, so it still uses
    // the levels of the gap's first cycle. Levels count words from the descriptor on.
    // The PHY side starts on 6 words, frame bytes 0 to 13, which the rewriter's output
    // can never fall behind once started, and the chip side keeps 11.
    localparam [ADDR_BITS:0] START_WORDS = (CHIP_LINK != 0) ? 11 : 6;

    reg [ADDR_BITS:0]  buffered;
    reg                has_end;
    reg                was_skipping;
    reg                start_ok;
    reg                short_ok;

    // Arrival queue match on binary frame numbers. An entry up to 2,047 frames
    // behind the frame belongs to a frame that never reached this port, and one
    // ahead of it means that the frame's own stamp was not queued. The compare is
    // registered with the head's other fields, because its carry chain into the
    // enables of the match state set the worst clk_tx path. desc_frame is loaded
    // in P_W0 and holds through P_W1, so the registered compare in P_MATCH is of
    // the frame's own number.
    wire [11:0] distance = desc_frame - arr_frame_q;
    wire        behind   = distance != 12'd0 && !distance[11];

    // byte flags of a word at a lane: {end, need, last, none}
    function [3:0] lane_flags;
        input [1:0] at;
        input [2:0] word;
        begin
            lane_flags[3] = at == 2'd3 || (word[2] && at >= word[1:0]);
            lane_flags[2] = !word[2] && at != 2'd0;
            lane_flags[1] = word[2] && at == word[1:0];
            lane_flags[0] = word[2] && at > word[1:0];
        end
    endfunction

    // the queue head is registered here because it comes from the time unit's block RAM
    // across the device, so a pop is seen two cycles later
    always @(posedge clk) begin
        arr_valid_q <= arr_valid;
        arr_frame_q <= arr_frame;
        arr_sec_q   <= arr_sec;
        arr_ns_q    <= arr_ns;
        arr_flags_q <= arr_flags;
        arr_valid_m  <= arr_valid_q;
        arr_match_m  <= desc_frame == arr_frame_q;
        arr_behind_m <= behind;
        arr_sec_m    <= arr_sec_q;
        arr_ns_m     <= arr_ns_q;
        arr_flags_m  <= arr_flags_q;
    end

    // queue occupancy after a consume and without one
    wire [3:0] occ_shift = {1'b0, occ[3:1]};
    wire [3:0] occ_taken = occ_shift | (rd_valid ? ~occ_shift & {occ_shift[2:0], 1'b1} : 4'b0000);
    wire [3:0] occ_kept  = occ | (rd_valid ? ~occ & {occ[2:0], 1'b1} : 4'b0000);
    wire [3:0] occ_next  = consume ? occ_taken : occ_kept;
    wire       head_next = consume ? q0_last : at_head;

    // while skipping nothing else consumes, so the end needs no consume term
    wire skipping_next = (state == T_DATA && !send_ok && !stale) ||
                         (skipping && !(occ[0] && q0_last));

    always @(posedge clk or posedge flush)
        if (flush) begin
            fetch_ptr      <= {(ADDR_BITS + 1){1'b0}};
            fetch_plus     <= {{ADDR_BITS{1'b0}}, 1'b1};
            backlog        <= {(ADDR_BITS + 1){1'b0}};
            fetch          <= 1'b0;
            credit         <= 3'd4;
            consumed       <= 1'b0;
            cons_ptr       <= {(ADDR_BITS + 1){1'b0}};
            cons_plus      <= {{ADDR_BITS{1'b0}}, 1'b1};
            frame_start    <= {(ADDR_BITS + 1){1'b0}};
            frames_done    <= {(ADDR_BITS + 1){1'b0}};
            slot[0]        <= 36'h0;
            slot[1]        <= 36'h0;
            slot[2]        <= 36'h0;
            slot[3]        <= 36'h0;
            occ            <= 4'b0000;
            at_head        <= 1'b1;
            skipping       <= 1'b0;
            stale          <= 1'b1;
            sending        <= 1'b0;
            prep           <= P_W0;
            match_wait     <= 2'd0;
            buffered       <= {(ADDR_BITS + 1){1'b0}};
            has_end        <= 1'b0;
            was_skipping   <= 1'b0;
            start_ok       <= 1'b0;
            short_ok       <= 1'b0;
            arr_pop        <= 1'b0;
            desc_rewritten <= 1'b0;
            desc_offset    <= 12'h0;
            desc_frame     <= 12'h0;
            desc_delay     <= 29'h0;
            tag_valid      <= 1'b0;
            tag_holdover   <= 1'b0;
            tag_sec        <= 8'h0;
            tag_ns         <= 30'h0;
        end else begin
            arr_pop      <= 1'b0;
            buffered     <= wr_level - frame_start;
            has_end      <= wr_frames != frames_done;
            was_skipping <= skipping;
            start_ok     <= buffered >= START_WORDS || has_end;
            short_ok     <= (buffered >= 15 || has_end) && !was_skipping;

            // refill
            credit   <= credit_now;
            consumed <= consume_data;
            fetch    <= fetch_ok;
            backlog  <= wr_level - fetch_ptr_next;
            if (fetch) begin
                fetch_ptr  <= fetch_plus;
                fetch_plus <= fetch_plus + 1'b1;
            end

            // queue, the new word lands in the lowest empty slot
            occ <= occ_next;
            slot[0] <= consume_data ? (occ[1] ? slot[1] : rd_data) : (occ[0] ? slot[0] : rd_data);
            slot[1] <= consume_data ? (occ[2] ? slot[2] : rd_data) : (occ[1] ? slot[1] : rd_data);
            slot[2] <= consume_data ? (occ[3] ? slot[3] : rd_data) : (occ[2] ? slot[2] : rd_data);
            slot[3] <= (!consume_data && occ[3]) ? slot[3] : rd_data;

            at_head <= head_next;
            if (consume_data) begin
                cons_ptr  <= cons_plus;
                cons_plus <= cons_plus + 1'b1;
                if (q0_last) begin
                    frames_done <= frames_done + 1'b1;
                    frame_start <= cons_plus;
                end
            end

            skipping <= skipping_next;

            // a flush in mid-frame leaves the sender nothing to read
            if (sender_start)
                sending <= 1'b1;

            // The stamp is copied on every cycle of P_MATCH, so that its 38 enables
            // come from the state alone. Only the matched copy is sent, because
            // tag_word takes it under tag_valid.
            if (prep == P_MATCH) begin
                tag_sec <= arr_sec_m;
                tag_ns  <= arr_ns_m;
            end

            // descriptor and arrival stamp of the next frame
            case (prep)
                P_W0:
                    if (prep_head) begin
                        desc_rewritten <= q0[31];
                        desc_offset    <= q0[27:16];
                        desc_frame     <= q0[11:0];
                        stale          <= 1'b0;
                        prep           <= P_W1;
                    end

                P_W1:
                    if (occ[0]) begin
                        desc_delay   <= (CHIP_LINK != 0) ? 29'h0 : q0[28:0];
                        tag_valid    <= 1'b0;
                        tag_holdover <= 1'b0;
                        prep         <= (CHIP_LINK != 0) ? P_MATCH : P_READY;
                    end

                P_MATCH:
                    // match only once the frame is startable, so its stamp is queued by then
                    if (match_wait != 2'd0) begin
                        match_wait <= match_wait - 2'd1;
                    end else if (start_ok) begin
                        if (arr_valid_m && arr_match_m) begin
                            tag_valid    <= stamp_en_sync[1] && arr_flags_m[1];
                            tag_holdover <= stamp_en_sync[1] && arr_flags_m[1] && arr_flags_m[0];
                            arr_pop      <= 1'b1;
                            prep         <= P_READY;
                        end else if (arr_valid_m && arr_behind_m) begin
                            // older entry, drop it and look again after the queue moves
                            arr_pop    <= 1'b1;
                            match_wait <= 2'd3;
                        end else begin
                            prep <= P_READY;
                        end
                    end

                default:
                    if (sender_start)
                        prep <= P_W0;
            endcase
        end

    // sender, stage A picks each byte and its treatment
    reg  [3:0]  gap_count;
    reg  [3:0]  gap_need;
    reg         gap_ok;
    reg  [2:0]  pre_index;
    reg  [1:0]  lane;
    reg  [1:0]  lane_next;
    reg  [13:0] frame_byte;
    reg         frame_full;
    reg         first_byte;
    reg  [1:0]  stomp_index;
    reg         finishing;
    reg  [23:0] fcs_rest;
    reg         fcs_made;
    reg         fcs_bad;
    reg  [11:0] to_stamp;
    reg         stamp_armed;
    reg         stamp_due;
    reg         stamp_on;
    reg  [3:0]  stamp_index;
    reg         frame_stomped;
    reg  [47:0] tag_word;

    reg         a_en;
    reg  [7:0]  a_byte;
    reg         a_crc;
    reg         a_fcs;
    reg         a_inv;
    reg  [1:0]  a_index;
    reg         a_tag;
    reg         a_tag_check;
    reg         a_first;

    // departure stamp, phy side
    reg         stamp_holdover;
    reg  [71:0] stamp_word;

    // end of frame, kept to 1-bit flags so that the status word is formed a cycle
    // later from registers only
    reg         done;
    reg         done_empty;
    reg         done_cut;

    wire in_pre  = state == T_PRE;
    wire in_data = state == T_DATA;

    wire [7:0] q0_byte  = q0[31 - 8 * lane -: 8];

    // last four bytes of the frame, found from the lookahead word
    wire       q1_last   = occ[1] && q1[35];
    wire       fcs_here  = q0_last || (q1_last && lane > q1_lanes);
    wire [1:0] fcs_index = q0_last ? lane - q0_lanes + 2'd3 : lane - q1_lanes - 2'd1;
    wire       frame_err = q0_last ? q0[32] : q1[32];

    // the three bytes after this one as the buffer holds them, taken at the first FCS byte
    wire [63:0] fcs_window = {q0[31:0], slot[1][31:0]};
    wire [23:0] fcs_buffered = fcs_window[55 - 8 * lane -: 24];

    // once the FCS has begun, stomp_index is the index of the next FCS byte
    wire       fcs_begun = stomp_index != 2'd0;

    wire       stamp_now = stamp_on || stamp_due;

    assign sender_start = state == T_IDLE && gap_ok && prep == P_READY && start_ok;
    assign data_next    = (in_pre && pre_index == 3'd7) || (in_data && send_ok && !p_last && !p_none);

    wire        pre_next        = (state == T_IDLE && sender_start) || (in_pre && pre_index != 3'd7);
    wire [13:0] byte_count_next = frame_full ? frame_byte : frame_byte + 14'd1;
    wire        frame_end       = in_data && send_ok && (p_last || p_none);
    wire        gap_end         = frame_end ||
                                  (stomp_index == 2'd3 && (state == T_STOMP || (in_data && !send_ok)));

    // flags of the next cycle: after a consume in T_DATA slot 1 is next at lane 0
    wire [3:0] flags_taken = lane_flags(2'd0, slot[1][35:33]);
    wire [3:0] flags_kept  = lane_flags(lane_next, occ[0] ? q0[35:33] : rd_data[35:33]);
    wire [3:0] flags_next  = consume ? flags_taken : flags_kept;

    // consume and send_ok are registers, loaded from the next values of the
    // registers they depend on. Each next value is a choice between the results
    // with and without a consume in this cycle. The two results of consume are
    // kept as nets, so that the loop through consume is the final multiplexer
    // alone. consume_data is a copy for the slot shifts and read pointers, which
    // holds the same value in every cycle. It selects with its own output so that
    // it stays a one-LUT loop beside its loads and is not merged with consume.
    // Only flush clears these registers, which is enough because tx_buffer
    // asserts flush with every rst.
    wire live_next = data_next && sending;
    wire w0_next   = (prep == P_W0) ? !prep_head : prep == P_READY && sender_start;
    wire w1_next   = (prep == P_W0) ? prep_head : prep == P_W1 && !occ[0];

    wire send_taken = live_next && occ_taken[0] && !(flags_taken[2] && !occ_taken[1]);
    wire send_kept  = live_next && occ_kept[0] && !(flags_kept[2] && !occ_kept[1]);

    (* keep *) wire consume_taken = occ_taken[0] &&
        ((w0_next && q0_last && !skipping_next) || w1_next || skipping_next || (send_taken && flags_taken[3]));
    (* keep *) wire consume_kept  = occ_kept[0] &&
        ((w0_next && at_head && !skipping_next) || w1_next || skipping_next || (send_kept && flags_kept[3]));

    wire send_next    = consume ? send_taken : send_kept;
    wire consume_next = consume ? consume_taken : consume_kept;

    always @(posedge clk or posedge flush)
        if (flush) begin
            consume      <= 1'b0;
            consume_data <= 1'b0;
            send_ok      <= 1'b0;
        end else begin
            consume      <= consume_next;
            consume_data <= consume_data ? consume_taken : consume_kept;
            send_ok      <= send_next;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            p_last <= 1'b0;
            p_none <= 1'b0;
        end else begin
            {p_last, p_none} <= flags_next[1:0];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= T_IDLE;
            gap_count      <= 4'd15;
            gap_need       <= 4'd12;
            gap_ok         <= 1'b1;
            pre_index      <= 3'd0;
            lane           <= 2'd0;
            lane_next      <= 2'd1;
            frame_byte     <= 14'd0;
            frame_full     <= 1'b0;
            first_byte     <= 1'b0;
            stomp_index    <= 2'd0;
            finishing      <= 1'b0;
            fcs_rest       <= 24'h0;
            fcs_made       <= 1'b0;
            fcs_bad        <= 1'b0;
            to_stamp       <= 12'd0;
            stamp_armed    <= 1'b0;
            stamp_due      <= 1'b0;
            stamp_on       <= 1'b0;
            stamp_index    <= 4'd0;
            frame_stomped  <= 1'b0;
            tag_word       <= 48'h0;
            a_en           <= 1'b0;
            a_byte         <= 8'h00;
            a_crc          <= 1'b0;
            a_fcs          <= 1'b0;
            a_inv          <= 1'b0;
            a_index        <= 2'd0;
            a_tag          <= 1'b0;
            a_tag_check    <= 1'b0;
            a_first        <= 1'b0;
            done           <= 1'b0;
            done_empty     <= 1'b0;
            done_cut       <= 1'b0;
        end else begin
            a_en        <= 1'b0;
            a_byte      <= 8'h00;
            a_crc       <= 1'b0;
            a_fcs       <= 1'b0;
            a_inv       <= 1'b0;
            a_index     <= 2'd0;
            a_tag       <= 1'b0;
            a_tag_check <= 1'b0;
            a_first     <= 1'b0;
            done        <= 1'b0;
            done_empty  <= 1'b0;
            done_cut    <= 1'b0;
            // lane_next is a register because the byte flags of the consume cone start from it
            lane        <= lane_next;
            lane_next   <= pre_next ? 2'd2 : lane_next + 2'd1;

            // The gap is fixed by the levels seen in its first cycle, which reach
            // short_ok two cycles later. gap_ok is gap_count >= gap_need, kept one
            // cycle ahead.
            if (gap_end) begin
                gap_count <= 4'd0;
                gap_ok    <= 1'b0;
            end else if (state == T_IDLE) begin
                if (gap_count != 4'd15)
                    gap_count <= gap_count + 4'd1;
                if (gap_count == 4'd2)
                    gap_need <= short_ok ? 4'd11 : 4'd12;
                gap_ok <= gap_count == 4'd15 || (gap_count != 4'd2 && gap_count + 4'd1 >= gap_need);
            end

            // the frame byte count saturates at 16,383
            if (in_data || state == T_STOMP) begin
                frame_byte <= byte_count_next;
                if (frame_byte == 14'h3FFE)
                    frame_full <= 1'b1;
            end

            // stamp position, counted down over the data bytes
            if (in_data) begin
                to_stamp  <= to_stamp - 12'd1;
                stamp_due <= stamp_armed && !stamp_due && to_stamp == 12'd1;
                if (stamp_due)
                    stamp_armed <= 1'b0;
            end else begin
                stamp_due <= stamp_armed && to_stamp == 12'd0;
            end

            case (state)
                T_IDLE:
                    if (sender_start) begin
                        a_en          <= 1'b1;
                        a_byte        <= (CHIP_LINK != 0) ? 8'hB1 : 8'h55;
                        a_tag         <= CHIP_LINK != 0;
                        pre_index     <= 3'd1;
                        frame_byte    <= 14'd0;
                        frame_full    <= 1'b0;
                        stomp_index   <= 2'd0;
                        to_stamp      <= desc_offset;
                        stamp_armed   <= desc_rewritten && (CHIP_LINK == 0);
                        stamp_on      <= 1'b0;
                        frame_stomped <= 1'b0;
                        tag_word      <= {tag_valid, tag_holdover, 6'b000000,
                                          tag_valid ? {tag_sec, 2'b00, tag_ns} : 40'h0};
                        state         <= T_PRE;
                    end

                T_PRE: begin
                    a_en      <= 1'b1;
                    pre_index <= pre_index + 3'd1;
                    if (CHIP_LINK != 0) begin
                        a_byte      <= tag_word[47:40];
                        tag_word    <= {tag_word[39:0], 8'h00};
                        a_tag       <= pre_index != 3'd7;
                        a_tag_check <= pre_index == 3'd7;
                    end else begin
                        a_byte <= (pre_index == 3'd7) ? 8'hD5 : 8'h55;
                    end
                    first_byte <= 1'b1;
                    if (pre_index == 3'd7)
                        state <= T_DATA;
                end

                T_DATA: begin
                    first_byte <= 1'b0;
                    if (!send_ok) begin
                        // Buffer ran dry or was flushed. Before the FCS the frame is closed at
                        // once with the inverted crc. Inside the FCS the rest is sent as it would
                        // have been, because a stomp there would make the frame longer.
                        a_en        <= 1'b1;
                        a_byte      <= fcs_rest[23:16];
                        a_fcs       <= !fcs_begun || fcs_made;
                        a_inv       <= !fcs_begun || fcs_bad;
                        a_index     <= stomp_index;
                        fcs_rest    <= {fcs_rest[15:0], 8'h00};
                        stomp_index <= stomp_index + 2'd1;
                        finishing   <= fcs_begun;
                        if (!fcs_begun)
                            frame_stomped <= 1'b1;
                        if (stomp_index == 2'd3) begin
                            done  <= 1'b1;
                            state <= T_IDLE;
                        end else begin
                            state <= T_STOMP;
                        end
                    end else if (p_none) begin
                        done       <= 1'b1;
                        done_empty <= 1'b1;
                        state      <= T_IDLE;
                    end else begin
                        a_en    <= 1'b1;
                        a_byte  <= stamp_now ? stamp_word[71:64] : q0_byte;
                        a_crc   <= !fcs_here;
                        a_fcs   <= fcs_here && (desc_rewritten || frame_err);
                        a_inv   <= frame_err;
                        a_index <= fcs_index;
                        a_first <= first_byte;

                        if (fcs_here && frame_err)
                            frame_stomped <= 1'b1;

                        // remaining FCS bytes and their treatment, kept for a flush
                        if (fcs_here) begin
                            stomp_index <= fcs_index + 2'd1;
                            if (!fcs_begun) begin
                                fcs_rest <= fcs_buffered;
                                fcs_made <= desc_rewritten || frame_err;
                                fcs_bad  <= frame_err;
                            end else begin
                                fcs_rest <= {fcs_rest[15:0], 8'h00};
                            end
                        end

                        if (stamp_due) begin
                            stamp_on    <= 1'b1;
                            stamp_index <= 4'd1;
                        end else if (stamp_on) begin
                            stamp_index <= stamp_index + 4'd1;
                            if (stamp_index == 4'd8)
                                stamp_on <= 1'b0;
                        end

                        if (p_last) begin
                            done  <= 1'b1;
                            state <= T_IDLE;
                        end
                    end
                end

                default: begin
                    a_en        <= 1'b1;
                    a_byte      <= fcs_rest[23:16];
                    a_fcs       <= !finishing || fcs_made;
                    a_inv       <= !finishing || fcs_bad;
                    a_index     <= stomp_index;
                    fcs_rest    <= {fcs_rest[15:0], 8'h00};
                    stomp_index <= stomp_index + 2'd1;
                    if (stomp_index == 2'd3) begin
                        done     <= 1'b1;
                        done_cut <= !finishing;
                        state    <= T_IDLE;
                    end
                end
            endcase
        end

    // stage B, crc and output register
    reg  [31:0] crc;
    reg  [7:0]  check;
    wire [31:0] crc_next;
    wire [7:0]  check_next;

    crc32_byte crc_unit (
        .crc(crc),
        .data(a_byte),
        .next(crc_next)
    );

    crc8_byte check_unit (
        .crc(check),
        .data(a_byte),
        .next(check_next)
    );

    wire [31:0] fcs_value = a_inv ? crc : ~crc;

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc     <= 32'hFFFFFFFF;
            check   <= 8'h00;
            tx_data <= 8'h00;
            tx_en   <= 1'b0;
        end else begin
            tx_en <= a_en;

            if (a_fcs)
                tx_data <= fcs_value[8 * a_index +: 8];
            else if (a_tag_check)
                tx_data <= check;
            else
                tx_data <= a_byte;

            if (!a_en)
                crc <= 32'hFFFFFFFF;
            else if (a_crc)
                crc <= crc_next;

            if (!a_en)
                check <= 8'h00;
            else if (a_tag)
                check <= check_next;
        end

    // Departure stamp. DA byte 0 is in stage A in cycle n, in tx_data in n+1, in the
    // rgmii_tx_io register in n+2, and the ODDRX1F drives its low nibble from the
    // edge that starts n+3. The bus holds that edge's time during n+3, so it is
    // registered at the end of n+3. The record bytes are then shifted out from the
    // top, which assumes the record starts at frame byte 3 or later.
    reg [2:0] first_delay;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first_delay    <= 3'b000;
            stamp_holdover <= 1'b0;
            stamp_word     <= 72'h0;
        end else begin
            first_delay <= {first_delay[1:0], a_first};
            if (first_delay[2]) begin
                stamp_holdover <= tod_holdover;
                stamp_word     <= {tod_synced, tod_holdover, 6'b000000, tod_sec[31:0], 2'b00, tod_ns};
            end else if (in_data && stamp_now) begin
                stamp_word <= {stamp_word[63:0], 8'h00};
            end
        end

    // Hop delay, phy side. Word 1 of the descriptor is copied at the start, because
    // the next frame's descriptor is read while this one is sent, and the arrival is
    // negated there so that the stamp edge needs only adders. With D below 2^24, the
    // arrival lies in the second before when it is above D.
    localparam [23:0] SECOND_WRAP = 24'd10144256;

    reg        frame_counted;
    reg        frame_echo;
    reg [2:0]  frame_queue;
    reg [23:0] frame_arrival;
    reg [23:0] frame_minus;
    reg [23:0] frame_wrap;
    reg [23:0] delay_same;
    reg [23:0] delay_wrap;
    reg        delay_back;
    reg        delay_time;

    wire [23:0] departure = tod_ns[23:0];
    wire        departure_late = tod_ns[29:24] != 6'd0;
    wire [23:0] delay_pick = delay_back ? delay_wrap : delay_same;
    wire [1:0]  delay_class = !frame_echo ? 2'd2 : !delay_time ? 2'd3 : delay_pick[23] ? 2'd1 : 2'd0;

    always @(posedge clk) begin
        if (sender_start) begin
            frame_counted <= desc_delay[27];
            frame_echo    <= desc_delay[28];
            frame_queue   <= desc_delay[26:24];
            frame_arrival <= desc_delay[23:0];
            frame_minus   <= 24'd0 - desc_delay[23:0];
            frame_wrap    <= SECOND_WRAP - desc_delay[23:0];
        end

        if (first_delay[2]) begin
            delay_same <= departure + frame_minus;
            delay_wrap <= departure + frame_wrap;
            delay_back <= !departure_late && frame_arrival > departure;
            delay_time <= tod_synced && tod_settled;
        end
    end

    // Status word. The frame's flags are copied every cycle, so in the cycle after
    // done the copies still hold the values of the frame's last cycle, while
    // frame_byte and frame_stomped already include that cycle. A frame without a byte
    // ends in its first data cycle, so its count is zero.
    reg        flag_invalid;
    reg        flag_holdover;
    reg [17:0] done_word;
    reg        done_armed;
    reg        done_ready;
    reg        done_counted;

    always @(posedge clk) begin
        flag_invalid  <= (CHIP_LINK != 0) && !tag_valid;
        flag_holdover <= (CHIP_LINK != 0) ? tag_holdover : desc_rewritten && stamp_holdover;
        // a PHY link holds the word for its report, which can come later
        if (done || CHIP_LINK != 0) begin
            done_word    <= done_empty ? 18'h0
                                       : {flag_invalid, flag_holdover, frame_stomped || done_cut, done_cut, frame_byte};
            done_counted <= (CHIP_LINK == 0) && frame_counted && !done_empty && !done_cut;
        end
    end

    // Report of a PHY link. Its hop delay is formed in the fifth cycle after the
    // first data cycle, and a frame of up to three bytes ends before that, so its
    // report waits there. Every frame waits as long, a frame without a byte too, so
    // reports stay a frame apart.
    reg [3:0] lead;
    reg       delay_wait;
    reg       report_due;

    wire report_load = (CHIP_LINK != 0) ? done_armed : (done_armed || report_due) && !delay_wait;

    always @(posedge clk or posedge rst)
        if (rst) begin
            done_armed <= 1'b0;
            done_ready <= 1'b0;
            lead       <= 4'b0000;
            delay_wait <= 1'b0;
            report_due <= 1'b0;
        end else begin
            done_armed <= done;
            lead       <= {lead[2:0], in_data && first_byte};
            if (sender_start)
                delay_wait <= CHIP_LINK == 0;
            else if (lead[3])
                delay_wait <= 1'b0;
            report_due <= (done_armed || report_due) && delay_wait;
            done_ready <= report_load;
        end

    // The toggle and its word keep their values through a reset of this domain,
    // because the counters would count a toggle that falls back to zero as a frame.
    initial begin
        stat_toggle = 1'b0;
        stat_word   = 32'h0;
        delay_word  = 32'h0;
    end

    always @(posedge clk) begin
        if (report_load && !rst)
            stat_word <= {14'h0, done_word};
        if (report_load && !rst)
            delay_word <= (CHIP_LINK != 0) ? 32'h0
                                           : {3'h0, done_counted, frame_queue, delay_class, delay_pick[22:0]};
        if (done_ready && !rst)
            stat_toggle <= ~stat_toggle;
    end

endmodule

`default_nettype wire
