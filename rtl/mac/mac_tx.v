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
    input  wire                 tod_holdover,
    input  wire                 arr_valid,
    input  wire [3:0]           arr_frame,
    input  wire [7:0]           arr_sec,
    input  wire [29:0]          arr_ns,
    input  wire [1:0]           arr_flags,
    output reg                  arr_pop,
    input  wire                 cfg_stamp_en,

    output reg  [7:0]           tx_data,
    output reg                  tx_en,
    output wire                 tx_er,
    output reg                  stat_toggle,
    output reg  [31:0]          stat_word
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
    // is the lookahead that finds the last four bytes.
    reg [ADDR_BITS:0] fetch_ptr;
    reg [ADDR_BITS:0] cons_ptr;
    reg [ADDR_BITS:0] frame_start;
    reg [ADDR_BITS:0] frames_done;
    reg [35:0]        slot [0:3];
    reg [2:0]         count;
    reg [1:0]         in_flight;
    reg [1:0]         q0_index;
    reg               skipping;
    reg               stale;
    reg [1:0]         prep;
    reg  [1:0]        match_wait;
    reg               arr_valid_q;
    reg  [3:0]        arr_frame_q;
    reg  [7:0]        arr_sec_q;
    reg  [29:0]       arr_ns_q;
    reg  [1:0]        arr_flags_q;
    reg               sending;

    reg               desc_rewritten;
    reg [11:0]        desc_offset;
    reg [3:0]         desc_frame;
    reg               tag_valid;
    reg               tag_holdover;
    reg [7:0]         tag_sec;
    reg [29:0]        tag_ns;

    wire consume_send;
    wire sender_start;
    wire skip_request;

    wire [35:0] q0       = slot[0];
    wire [35:32] q1      = slot[1][35:32];
    wire        q0_valid = count != 3'd0;
    wire        q1_valid = count[2] || count[1];

    wire consume_prep = (prep == P_W0 && q0_index == 2'd0 && !skipping) || prep == P_W1;
    wire consume      = q0_valid && (consume_prep || consume_send || skipping);
    wire [2:0] kept   = count - {2'b00, consume};

    assign rd_en      = fetch_ptr != wr_level && {1'b0, count} + {2'b00, in_flight} < 4'd4;
    assign rd_addr    = fetch_ptr[ADDR_BITS-1:0];
    assign rd_release = cons_ptr;

    // start and gap levels of the frame at frame_start, registered for timing
    wire [ADDR_BITS:0] buffered = wr_level - frame_start;
    wire               has_end  = wr_frames != frames_done;
    reg                start_ok;
    reg                short_ok;

    // arrival queue match, gray numbers compared as binary
    function [3:0] gray_to_bin;
        input [3:0] gray;
        gray_to_bin = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    wire [3:0] distance = gray_to_bin(desc_frame) - gray_to_bin(arr_frame_q);

    // the queue head is registered here because it comes from the time unit's LUT RAM
    // across the device, so a pop is seen two cycles later
    always @(posedge clk) begin
        arr_valid_q <= arr_valid;
        arr_frame_q <= arr_frame;
        arr_sec_q   <= arr_sec;
        arr_ns_q    <= arr_ns;
        arr_flags_q <= arr_flags;
    end

    always @(posedge clk or posedge flush)
        if (flush) begin
            fetch_ptr      <= {(ADDR_BITS + 1){1'b0}};
            cons_ptr       <= {(ADDR_BITS + 1){1'b0}};
            frame_start    <= {(ADDR_BITS + 1){1'b0}};
            frames_done    <= {(ADDR_BITS + 1){1'b0}};
            slot[0]        <= 36'h0;
            slot[1]        <= 36'h0;
            slot[2]        <= 36'h0;
            slot[3]        <= 36'h0;
            count          <= 3'd0;
            in_flight      <= 2'd0;
            q0_index       <= 2'd0;
            skipping       <= 1'b0;
            stale          <= 1'b1;
            prep           <= P_W0;
            match_wait     <= 2'd0;
            sending        <= 1'b0;
            start_ok       <= 1'b0;
            short_ok       <= 1'b0;
            arr_pop        <= 1'b0;
            desc_rewritten <= 1'b0;
            desc_offset    <= 12'h0;
            desc_frame     <= 4'h0;
            tag_valid      <= 1'b0;
            tag_holdover   <= 1'b0;
            tag_sec        <= 8'h0;
            tag_ns         <= 30'h0;
        end else begin
            arr_pop  <= 1'b0;
            start_ok <= buffered >= 11 || has_end;
            short_ok <= (buffered >= 15 || has_end) && !skipping;

            // queue refill, reads in flight count against free slots
            if (rd_en)
                fetch_ptr <= fetch_ptr + 1'b1;
            in_flight <= in_flight + {1'b0, rd_en} - {1'b0, rd_valid};
            count     <= kept + {2'b00, rd_valid};

            if (consume) begin
                slot[0] <= slot[1];
                slot[1] <= slot[2];
                slot[2] <= slot[3];
            end
            if (rd_valid)
                slot[kept[1:0]] <= rd_data;

            if (consume) begin
                cons_ptr <= cons_ptr + 1'b1;
                if (q0[35]) begin
                    frames_done <= frames_done + 1'b1;
                    frame_start <= cons_ptr + 1'b1;
                    q0_index    <= 2'd0;
                    skipping    <= 1'b0;
                end else if (q0_index != 2'd3) begin
                    q0_index <= q0_index + 2'd1;
                end
            end

            if (skip_request && !stale)
                skipping <= 1'b1;

            // a flush in mid-frame leaves the sender nothing to read
            if (sender_start)
                sending <= 1'b1;

            // descriptor and arrival stamp of the next frame
            case (prep)
                P_W0:
                    if (q0_valid && q0_index == 2'd0 && !skipping) begin
                        desc_rewritten <= q0[31];
                        desc_offset    <= q0[27:16];
                        desc_frame     <= q0[3:0];
                        stale          <= 1'b0;
                        prep           <= P_W1;
                    end

                P_W1:
                    if (q0_valid) begin
                        tag_valid    <= 1'b0;
                        tag_holdover <= 1'b0;
                        tag_sec      <= 8'h0;
                        tag_ns       <= 30'h0;
                        prep         <= (CHIP_LINK != 0) ? P_MATCH : P_READY;
                    end

                P_MATCH:
                    // match only once the frame is startable, so its stamp is queued by then
                    if (match_wait != 2'd0) begin
                        match_wait <= match_wait - 2'd1;
                    end else if (start_ok) begin
                        if (arr_valid_q && distance == 4'd0) begin
                            tag_valid    <= stamp_en_sync[1] && arr_flags_q[1];
                            tag_holdover <= stamp_en_sync[1] && arr_flags_q[1] && arr_flags_q[0];
                            tag_sec      <= arr_sec_q;
                            tag_ns       <= arr_ns_q;
                            arr_pop      <= 1'b1;
                            prep         <= P_READY;
                        end else if (arr_valid_q && distance != 4'd0 && !distance[3]) begin
                            // older entry, drop it and look again after the queue moves
                            arr_pop    <= 1'b1;
                            match_wait <= 2'd2;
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
    reg  [1:0]  state;
    reg  [3:0]  gap_count;
    reg  [3:0]  gap_need;
    reg  [2:0]  pre_index;
    reg  [1:0]  lane;
    reg  [13:0] frame_byte;
    reg  [1:0]  stomp_index;
    reg         stamp_on;
    reg  [3:0]  stamp_index;
    reg         frame_stomped;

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
    reg         stamp_synced;
    reg         stamp_holdover;
    reg  [31:0] stamp_sec;
    reg  [29:0] stamp_ns;

    // status report
    reg         done;
    reg  [17:0] done_word;

    wire [7:0] q0_byte  = q0[31 - 8 * lane -: 8];
    wire [1:0] q0_lanes = q0[34:33];
    wire [1:0] q1_lanes = q1[34:33];
    wire       q0_last  = q0[35];
    wire       dry      = !sending || !q0_valid || (!q0_last && lane != 2'd0 && !q1_valid);

    // last four bytes of the frame, found from the lookahead word
    wire       q1_last   = q1_valid && q1[35];
    wire       fcs_here  = q0_last || (q1_last && lane > q1_lanes);
    wire [1:0] fcs_index = q0_last ? lane - q0_lanes + 2'd3 : lane - q1_lanes - 2'd1;
    wire       frame_err = q0_last ? q0[32] : q1[32];
    wire       last_byte = q0_last && lane == q0_lanes;
    wire       no_byte   = q0_last && lane > q0_lanes;

    wire       stamp_start = desc_rewritten && (CHIP_LINK == 0) && !stamp_on && frame_byte == {2'b00, desc_offset};
    wire       stamp_now   = stamp_on || stamp_start;
    wire [3:0] stamp_pick  = stamp_on ? stamp_index : 4'd0;
    reg  [7:0] stamp_byte;

    always @* begin
        case (stamp_pick)
            4'd0:    stamp_byte = {stamp_synced, stamp_holdover, 6'b000000};
            4'd1:    stamp_byte = stamp_sec[31:24];
            4'd2:    stamp_byte = stamp_sec[23:16];
            4'd3:    stamp_byte = stamp_sec[15:8];
            4'd4:    stamp_byte = stamp_sec[7:0];
            4'd5:    stamp_byte = {2'b00, stamp_ns[29:24]};
            4'd6:    stamp_byte = stamp_ns[23:16];
            4'd7:    stamp_byte = stamp_ns[15:8];
            default: stamp_byte = stamp_ns[7:0];
        endcase
    end

    reg [7:0] tag_byte;

    always @* begin
        case (pre_index)
            3'd1:    tag_byte = {tag_valid, tag_holdover, 6'b000000};
            3'd2:    tag_byte = tag_valid ? tag_sec : 8'h00;
            3'd3:    tag_byte = tag_valid ? {2'b00, tag_ns[29:24]} : 8'h00;
            3'd4:    tag_byte = tag_valid ? tag_ns[23:16] : 8'h00;
            3'd5:    tag_byte = tag_valid ? tag_ns[15:8] : 8'h00;
            3'd6:    tag_byte = tag_valid ? tag_ns[7:0] : 8'h00;
            default: tag_byte = 8'h00;
        endcase
    end

    wire in_data_state = state == T_DATA;

    assign sender_start = state == T_IDLE && gap_count >= gap_need && prep == P_READY && start_ok;
    assign consume_send = in_data_state && !dry && (lane == 2'd3 || last_byte || no_byte);
    assign skip_request = in_data_state && dry;

    wire [13:0] byte_count_next = (frame_byte == 14'h3FFF) ? frame_byte : frame_byte + 14'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= T_IDLE;
            gap_count      <= 4'd15;
            gap_need       <= 4'd12;
            pre_index      <= 3'd0;
            lane           <= 2'd0;
            frame_byte     <= 14'd0;
            stomp_index    <= 2'd0;
            stamp_on       <= 1'b0;
            stamp_index    <= 4'd0;
            frame_stomped  <= 1'b0;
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
            done_word      <= 18'h0;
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

            case (state)
                T_IDLE: begin
                    if (gap_count != 4'd15)
                        gap_count <= gap_count + 4'd1;

                    // The gap is fixed by the levels seen in its first cycle, which
                    // reach short_ok one cycle later.
                    if (gap_count == 4'd1)
                        gap_need <= short_ok ? 4'd11 : 4'd12;

                    if (sender_start) begin
                        a_en           <= 1'b1;
                        a_byte         <= (CHIP_LINK != 0) ? 8'hB1 : 8'h55;
                        a_tag          <= CHIP_LINK != 0;
                        pre_index      <= 3'd1;
                        frame_byte     <= 14'd0;
                        stamp_on       <= 1'b0;
                                    frame_stomped  <= 1'b0;
                        state          <= T_PRE;
                    end
                end

                T_PRE: begin
                    a_en      <= 1'b1;
                    pre_index <= pre_index + 3'd1;
                    if (CHIP_LINK != 0) begin
                        a_byte      <= tag_byte;
                        a_tag       <= pre_index != 3'd7;
                        a_tag_check <= pre_index == 3'd7;
                    end else begin
                        a_byte <= (pre_index == 3'd7) ? 8'hD5 : 8'h55;
                    end
                    if (pre_index == 3'd7) begin
                        lane  <= 2'd2;
                        state <= T_DATA;
                    end
                end

                T_DATA:
                    if (dry) begin
                        // buffer ran dry: close at once with the inverted crc
                        a_en           <= 1'b1;
                        a_fcs          <= 1'b1;
                        a_inv          <= 1'b1;
                        a_index        <= 2'd0;
                        stomp_index    <= 2'd1;
                        frame_byte     <= byte_count_next;
                        frame_stomped  <= 1'b1;
                        state          <= T_STOMP;
                    end else if (no_byte) begin
                        done      <= 1'b1;
                        done_word <= {4'b0000, frame_byte};
                        gap_count <= 4'd0;
                        state     <= T_IDLE;
                    end else begin
                        a_en       <= 1'b1;
                        a_byte     <= stamp_now ? stamp_byte : q0_byte;
                        a_crc      <= !fcs_here;
                        a_fcs      <= fcs_here && (desc_rewritten || frame_err);
                        a_inv      <= frame_err;
                        a_index    <= fcs_index;
                        a_first    <= frame_byte == 14'd0;
                        frame_byte <= byte_count_next;
                        lane       <= lane + 2'd1;

                        if (fcs_here && frame_err)
                            frame_stomped <= 1'b1;

                        if (stamp_start) begin
                            stamp_on    <= 1'b1;
                            stamp_index <= 4'd1;
                        end else if (stamp_on) begin
                            stamp_index <= stamp_index + 4'd1;
                            if (stamp_index == 4'd8)
                                stamp_on <= 1'b0;
                        end

                        if (last_byte) begin
                            done      <= 1'b1;
                            done_word <= {(CHIP_LINK != 0) && !tag_valid,
                                          (CHIP_LINK != 0) ? tag_holdover : desc_rewritten && stamp_holdover,
                                          frame_stomped || frame_err, 1'b0, byte_count_next};
                            gap_count <= 4'd0;
                            state     <= T_IDLE;
                        end
                    end

                default: begin
                    a_en        <= 1'b1;
                    a_fcs       <= 1'b1;
                    a_inv       <= 1'b1;
                    a_index     <= stomp_index;
                    stomp_index <= stomp_index + 2'd1;
                    frame_byte  <= byte_count_next;
                    if (stomp_index == 2'd3) begin
                        done      <= 1'b1;
                        done_word <= {(CHIP_LINK != 0) && !tag_valid,
                                      (CHIP_LINK != 0) ? tag_holdover : desc_rewritten && stamp_holdover,
                                      1'b1, 1'b1, byte_count_next};
                        gap_count <= 4'd0;
                        state     <= T_IDLE;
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
    // registered at the end of n+3.
    reg [2:0] first_delay;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first_delay    <= 3'b000;
            stamp_synced   <= 1'b0;
            stamp_holdover <= 1'b0;
            stamp_sec      <= 32'h0;
            stamp_ns       <= 30'h0;
        end else begin
            first_delay <= {first_delay[1:0], a_first};
            if (first_delay[2]) begin
                stamp_synced   <= tod_synced;
                stamp_holdover <= tod_holdover;
                stamp_sec      <= tod_sec[31:0];
                stamp_ns       <= tod_ns;
            end
        end

    // status word and toggle
    reg done_armed;

    always @(posedge clk or posedge rst)
        if (rst) begin
            stat_toggle <= 1'b0;
            stat_word   <= 32'h0;
            done_armed  <= 1'b0;
        end else begin
            done_armed <= done;
            if (done)
                stat_word <= {14'h0, done_word};
            if (done_armed)
                stat_toggle <= ~stat_toggle;
        end

endmodule

`default_nettype wire
