`default_nettype none

module counters (
    input  wire         clk,
    input  wire         rst,

    input  wire [5:0]   eg_evt,
    input  wire [29:0]  eg_evt_code,
    input  wire [23:0]  eg_evt_flags,
    input  wire [5:0]   eg_evt_hit,
    input  wire [71:0]  eg_evt_entry,
    input  wire [83:0]  eg_evt_bytes,
    input  wire [11:0]  fb_drop,

    input  wire [11:0]  rx_stat_toggle,
    input  wire [383:0] rx_stat_word,
    input  wire [11:0]  tx_stat_toggle,
    input  wire [383:0] tx_stat_word,
    input  wire [191:0] delay_word,

    input  wire         clear,

    input  wire         rb_req,
    input  wire         rb_commit,
    input  wire         rb_we,
    input  wire [23:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata
);

    localparam [1:0] TARGET_NONE   = 2'd0;
    localparam [1:0] TARGET_RX     = 2'd1;
    localparam [1:0] TARGET_TX     = 2'd2;
    localparam [1:0] TARGET_EGRESS = 2'd3;

    integer sid_scan, link_index, rx_index, tx_index, port_index;

    // status toggles, two flops then an edge detect; the word has been stable
    // for 64 byte times when the change is seen, so it is taken as is. the
    // synchronizers run through reset, so a change during reset is dropped
    (* async_reg = "true" *) reg [11:0] rx_sync1, rx_sync2;
    (* async_reg = "true" *) reg [11:0] tx_sync1, tx_sync2;
    reg [11:0] rx_seen, tx_seen;

    initial begin
        rx_sync1 = 12'd0;
        rx_sync2 = 12'd0;
        rx_seen  = 12'd0;
        tx_sync1 = 12'd0;
        tx_sync2 = 12'd0;
        tx_seen  = 12'd0;
    end

    always @(posedge clk) begin
        rx_sync1 <= rx_stat_toggle;
        rx_sync2 <= rx_sync1;
        rx_seen  <= rx_sync2;
        tx_sync1 <= tx_stat_toggle;
        tx_sync2 <= tx_sync1;
        tx_seen  <= tx_sync2;
    end

    wire [11:0] rx_change = rx_sync2 ^ rx_seen;
    wire [11:0] tx_change = tx_sync2 ^ tx_seen;

    // host decode
    reg        h_valid;
    reg        h_read;
    reg [1:0]  h_target;
    reg        h_sid;
    reg        h_high;
    reg [1:0]  h_sid_word;
    reg [3:0]  h_row;
    reg [3:0]  h_index;
    reg [7:0]  h_egress;
    reg [11:0] h_entry;
    reg        h_delay, h_snap, h_status;
    reg [8:0]  h_delay_addr;
    reg [9:0]  h_snap_value;

    wire [3:0] addr_link  = rb_addr[11:8];
    wire [4:0] addr_index = rb_addr[7:3];
    wire [2:0] addr_port  = rb_addr[10:8];
    wire       in_link    = rb_addr[23:12] == 12'h010 && addr_link < 4'd12 && addr_index < 5'd12;
    wire       in_egress  = rb_addr[23:12] == 12'h011 && !rb_addr[11] && addr_port < 3'd6 &&
                            addr_index < 5'd28;
    wire       in_stamp   = rb_addr[23:12] == 12'h012 && !rb_addr[11] && addr_port < 3'd6 &&
                            addr_index < 5'd4;
    wire       in_sid     = rb_addr[23:16] == 8'h40;
    wire       in_delay   = rb_addr[23:12] == 12'h013;

    always @(posedge clk or posedge rst)
        if (rst)
            h_valid <= 1'b0;
        else
            h_valid <= rb_req;

    always @(posedge clk)
        if (rb_req) begin
            h_read     <= !rb_we;
            h_high     <= rb_addr[2];
            h_sid      <= in_sid;
            h_sid_word <= rb_addr[3:2];
            h_entry    <= rb_addr[15:4];
            h_egress   <= {addr_port, (in_stamp ? 5'd24 : addr_index + {4'd0, addr_index[4:3] == 2'b11})};
            h_delay    <= in_delay && !rb_addr[11];
            h_snap     <= in_delay && rb_addr[11:2] == 10'h200;
            h_status   <= in_delay && rb_addr[11:2] == 10'h201;
            h_delay_addr <= rb_addr[10:2];
            h_snap_value <= rb_wdata[9:0];
            if (in_link) begin
                h_target <= addr_index < 5'd8 ? TARGET_RX : TARGET_TX;
                h_row    <= addr_link;
                h_index  <= addr_index < 5'd8 ? addr_index[3:0] : addr_index[3:0] - 4'd8;
            end else if (in_stamp && addr_index < 5'd3) begin
                h_target <= TARGET_TX;
                h_row    <= {1'b0, addr_port} + 4'd6;
                h_index  <= addr_index[3:0] + 4'd4;
            end else begin
                h_target <= (in_egress || in_stamp) ? TARGET_EGRESS : TARGET_NONE;
                h_row    <= 4'd0;
                h_index  <= 4'd0;
            end
        end

    // a high word or per-sid latched word is answered from the latch
    wire h_counter = h_valid && h_read && !h_high && !h_sid && h_target != TARGET_NONE;
    wire h_sid_ram = h_valid && h_read && h_sid && h_sid_word == 2'd0;
    wire h_block   = h_valid && h_read && h_delay;
    wire h_direct  = h_valid && !h_counter && !h_sid_ram && !h_block;

    // Each source adds into small accumulators of its own, and a sweep flushes one
    // accumulator into its RAM every cycle that the host does not take, so the RAMs
    // never see more than one update a cycle. Accumulators have no reset, so what
    // they hold survives a clk_proc reset and is flushed after it.
    reg running;

    initial running = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    genvar row, port, slot;

    // Narrow event counts are xnor shift registers (4, 5 or 6 bits), which need no
    // carry chain. A count of zero is state zero, a register would wrap when its next
    // state is zero again, and counter_ram turns a flushed state back into a number.
    function [5:0] step;
        input [5:0] state;
        input integer width;
        case (width)
            4:       step = {2'd0, state[2:0], ~(state[3] ^ state[2])};
            5:       step = {1'd0, state[3:0], ~(state[4] ^ state[2])};
            default: step = {state[4:0], ~(state[5] ^ state[4])};
        endcase
    endfunction

    // receive statistics at {link, index}: frames, bytes, fcs, rx_er, runt,
    // oversize, overflow, framing
    reg  [11:0] rx_take;
    reg  [11:0] rx_link_ring;
    reg  [7:0]  rx_index_ring;
    reg  [3:0]  rx_flush_link;
    reg  [2:0]  rx_flush_index;
    reg  [6:0]  rx_clearing;
    reg  [11:0] rx_late;
    reg  [7:0]  rx_index_last;
    reg  [19:0] rx_word [0:11];
    wire [18:0] rx_link_value [0:11];
    wire [95:0] rx_overflow;

    wire rx_host  = h_counter && h_target == TARGET_RX;
    wire rx_flush = running && !rx_host;

    generate
        for (row = 0; row < 12; row = row + 1) begin : g_rx
            wire [19:0] status  = rx_word[row];
            wire        framing = status[19];
            wire        take    = rx_take[row];
            wire [18:0] held [0:7];

            // A report taken in the cycle that flushes one of its counters is added to
            // that counter in the next cycle, so a flush is a plain synchronous reset.
            // The status word holds until the next change, which is taken at least 3
            // cycles later.
            wire       late = rx_late[row];
            wire [7:0] add_one = {framing, status[18:14] & {5{!framing}}, !framing, !framing};

            for (slot = 0; slot < 8; slot = slot + 1) begin : g_count
                wire flush = rx_flush && rx_link_ring[row] && rx_index_ring[slot];
                wire add   = (take || (late && rx_index_last[slot])) && add_one[slot];

                if (slot == 1) begin : g_bytes
                    // a frame with a framing error counts only there, its length is not known
                    reg  [18:0] count;
                    wire [19:0] sum = {1'b0, count} + {6'd0, status[13:0]};

                    initial count = 19'd0;

                    always @(posedge clk)
                        if (clear || flush)
                            count <= 19'd0;
                        else if (add)
                            count <= sum[18:0];

                    assign held[slot] = count & {19{rx_index_ring[slot]}};
                    assign rx_overflow[8 * row + slot] = !clear && !flush && add && sum[19];
                end else begin : g_events
                    reg  [4:0] state;
                    wire [5:0] next = step({1'd0, state}, 5);

                    initial state = 5'd0;

                    always @(posedge clk)
                        if (clear || flush)
                            state <= 5'd0;
                        else if (add)
                            state <= next[4:0];

                    assign held[slot] = {14'd0, state} & {19{rx_index_ring[slot]}};
                    assign rx_overflow[8 * row + slot] = !clear && !flush && add && next[4:0] == 5'd0;
                end
            end

            assign rx_link_value[row] = held[0] | held[1] | held[2] | held[3] |
                                        held[4] | held[5] | held[6] | held[7];
        end
    endgenerate

    // flush multiplexers are and-or over the one-hot rings
    reg [18:0] rx_flush_value;

    always @(*) begin
        rx_flush_value = 19'd0;
        for (rx_index = 0; rx_index < 12; rx_index = rx_index + 1)
            rx_flush_value = rx_flush_value | (rx_link_value[rx_index] & {19{rx_link_ring[rx_index]}});
    end

    wire        rx_read_valid;
    wire [47:0] rx_read_value;

    counter_ram #(.ADDR_BITS(7), .WIDTH(48), .SPLIT(0), .CODED(5)) u_rx_ram (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (rx_host || rx_flush),
        .op_read    (rx_host),
        .op_clear   (rx_flush && rx_clearing != 7'd0),
        .op_addr    (rx_host ? {h_row, h_index[2:0]} : {rx_flush_link, rx_flush_index}),
        .op_coded   (!rx_index_ring[1]),
        .op_inc     ({29'd0, rx_flush_value}),
        .read_valid (rx_read_valid),
        .read_value (rx_read_value)
    );

    // transmit statistics at {link, index}: frames, bytes, underrun, stomped, then
    // the stamps of the chip links (valid, invalid, holdover). the PHY links have
    // no stamp counters
    reg  [11:0] tx_take;
    reg  [11:0] tx_link_ring;
    reg  [6:0]  tx_index_ring;
    reg  [3:0]  tx_flush_link;
    reg  [2:0]  tx_flush_index;
    reg  [6:0]  tx_clearing;
    reg  [11:0] tx_late;
    reg  [6:0]  tx_index_last;
    reg  [17:0] tx_word [0:11];
    wire [16:0] tx_link_value [0:11];
    wire [83:0] tx_overflow;

    wire tx_host  = h_counter && h_target == TARGET_TX;
    wire tx_flush = running && !tx_host;

    generate
        for (row = 0; row < 12; row = row + 1) begin : g_tx
            localparam integer SLOTS = row < 6 ? 4 : 7;

            wire [17:0] status = tx_word[row];
            wire        take   = tx_take[row];
            wire [16:0] held [0:6];
            wire        late   = tx_late[row];
            wire [6:0]  add_one = {status[16], status[17], !status[17], status[15], status[14], 1'b1, 1'b1};

            for (slot = 0; slot < 7; slot = slot + 1) begin : g_count
                wire flush = tx_flush && tx_link_ring[row] && tx_index_ring[slot];
                wire add   = (take || (late && tx_index_last[slot])) && add_one[slot];

                if (slot == 1) begin : g_bytes
                    reg  [16:0] count;
                    wire [17:0] sum = {1'b0, count} + {4'd0, status[13:0]};

                    initial count = 17'd0;

                    always @(posedge clk)
                        if (clear || flush)
                            count <= 17'd0;
                        else if (add)
                            count <= sum[16:0];

                    assign held[slot] = count & {17{tx_index_ring[slot]}};
                    assign tx_overflow[7 * row + slot] = !clear && !flush && add && sum[17];
                end else if (slot < SLOTS) begin : g_events
                    reg  [3:0] state;
                    wire [5:0] next = step({2'd0, state}, 4);

                    initial state = 4'd0;

                    always @(posedge clk)
                        if (clear || flush)
                            state <= 4'd0;
                        else if (add)
                            state <= next[3:0];

                    assign held[slot] = {13'd0, state} & {17{tx_index_ring[slot]}};
                    assign tx_overflow[7 * row + slot] = !clear && !flush && add && next[3:0] == 4'd0;
                end else begin : g_none
                    assign held[slot] = 17'd0;
                    assign tx_overflow[7 * row + slot] = 1'b0;
                end
            end

            assign tx_link_value[row] = held[0] | held[1] | held[2] | held[3] | held[4] | held[5] | held[6];
        end
    endgenerate

    reg [16:0] tx_flush_value;

    always @(*) begin
        tx_flush_value = 17'd0;
        for (tx_index = 0; tx_index < 12; tx_index = tx_index + 1)
            tx_flush_value = tx_flush_value | (tx_link_value[tx_index] & {17{tx_link_ring[tx_index]}});
    end

    wire        tx_read_valid;
    wire [47:0] tx_read_value;

    counter_ram #(.ADDR_BITS(7), .WIDTH(48), .SPLIT(0), .CODED(4)) u_tx_ram (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (tx_host || tx_flush),
        .op_read    (tx_host),
        .op_clear   (tx_flush && tx_clearing != 7'd0),
        .op_addr    (tx_host ? {h_row, h_index[2:0]} : {tx_flush_link, tx_flush_index}),
        .op_coded   (!tx_index_ring[1]),
        .op_inc     ({31'd0, tx_flush_value}),
        .read_valid (tx_read_valid),
        .read_value (tx_read_value)
    );

    // egress outcomes per port at {port, slot}. slots 0 to 23 hold the codes of
    // the same number, 24 the refused frames of the chip-side buffer and 25 to 28
    // the codes 24 to 27. slots 20 and 24 count refused frames, 21 to 23 the flags
    reg  [5:0]  egress_evt;
    reg  [29:0] egress_code;
    reg  [17:0] egress_flags;
    reg  [5:0]  egress_cut;
    reg  [11:0] egress_drop;
    reg  [5:0]  egress_pending;
    reg  [5:0]  egress_cut_pending;
    reg  [1:0]  egress_epoch;
    reg  [5:0]  egress_port_ring;
    reg  [28:0] egress_slot_ring;
    reg  [2:0]  egress_flush_port;
    reg  [4:0]  egress_flush_slot;
    reg  [7:0]  egress_clearing;
    wire [7:0]  egress_port_held [0:5];
    wire [41:0] egress_overflow;

    wire egress_host  = h_counter && h_target == TARGET_EGRESS;
    wire egress_flush = running && !egress_host;
    // the code entries of 24 to 27 are flushed in slots 25 to 28
    wire slot_code    = egress_flush_slot < 5'd20 || egress_flush_slot > 5'd24;
    wire flush_code   = egress_flush && slot_code;
    wire [4:0] flush_entry = egress_flush_slot - {4'd0, egress_flush_slot > 5'd24};

    initial begin
        egress_evt     = 6'd0;
        egress_drop    = 12'd0;
        egress_pending = 6'd0;
        egress_cut_pending = 6'd0;
        egress_epoch   = 2'd0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            egress_evt  <= 6'd0;
            egress_drop <= 12'd0;
        end else begin
            egress_evt  <= eg_evt;
            egress_drop <= fb_drop;
        end

    always @(posedge clk) begin
        egress_flags <= eg_evt_flags[17:0];
        egress_cut   <= eg_evt_flags[23:18];
        for (link_index = 0; link_index < 6; link_index = link_index + 1)
            if (eg_evt[link_index])
                egress_code[5 * link_index +: 5] <= eg_evt_code[5 * link_index +: 5];
    end

    // A clear moves the epoch on, and a code entry written in an older epoch reads
    // as zero. Every entry is written at least once a round and at most two clears
    // fit in a round, so two bits never wrap onto a live entry.
    always @(posedge clk)
        if (clear)
            egress_epoch <= egress_epoch + 2'd1;

    generate
        for (port = 0; port < 6; port = port + 1) begin : g_port
            // codes 0 to 19 and 24 to 27, one read-modify-write a cycle in distributed
            // ram, {epoch, count}
            reg [7:0] codes [0:31];

            integer code_index;
            initial
                for (code_index = 0; code_index < 32; code_index = code_index + 1)
                    codes[code_index] = 8'd0;

            // The flush of this port's code entries takes the ram, and an outcome
            // that meets it is written in the next cycle, which never flushes this
            // port. The code register holds until the next outcome, 3 cycles later.
            wire       code_flush = flush_code && egress_port_ring[port];
            wire       outcome    = egress_evt[port] || egress_pending[port];
            wire       cut        = egress_cut_pending[port] && !code_flush && !outcome;
            wire [4:0] code_addr  = code_flush ? flush_entry : outcome ? egress_code[5 * port +: 5] : 5'd27;
            wire [7:0] code_word  = codes[code_addr];
            wire [5:0] code_count = code_word[7:6] == egress_epoch ? code_word[5:0] : 6'd0;
            wire [5:0] code_next  = step(code_count, 6);

            always @(posedge clk)
                if (code_flush)
                    codes[code_addr] <= {egress_epoch, 6'd0};
                else if (outcome || cut)
                    codes[code_addr] <= {egress_epoch, code_next};

            // a deferred outcome from the cycle of a clear is dropped, as the
            // register accumulators drop theirs
            always @(posedge clk)
                egress_pending[port] <= code_flush && egress_evt[port] && !clear;

            // An ALLOC_CUT is counted in its own entry in the first cycle after its
            // outcome that neither a flush nor that outcome takes, at most two
            // cycles after the outcome, so it is written before the next outcome.
            always @(posedge clk)
                egress_cut_pending[port] <= ((egress_cut_pending[port] && !cut) ||
                                             (egress_evt[port] && egress_cut[port])) && !clear;

            // flags and refused frames
            wire [7:0] held [20:24];

            for (slot = 20; slot < 25; slot = slot + 1) begin : g_slot
                wire flush = egress_flush && egress_port_ring[port] && egress_slot_ring[slot];

                // An event in the cycle of its counter's flush is added in the next
                // cycle, as on the links. A drop can come every cycle, so it may then
                // add two, and an outcome comes at most every third cycle.
                reg late;

                initial late = 1'b0;

                if (slot == 20 || slot == 24) begin : g_drop
                    wire       add = egress_drop[slot == 20 ? port : 6 + port];
                    reg  [7:0] count;
                    wire [8:0] sum = {1'b0, count} + {7'd0, add && late, add ^ late};

                    initial count = 8'd0;

                    always @(posedge clk) begin
                        late <= flush && add && !clear;
                        if (clear || flush)
                            count <= 8'd0;
                        else if (add || late)
                            count <= sum[7:0];
                    end

                    assign held[slot] = count;
                    assign egress_overflow[7 * port + slot - 20] = !clear && !flush && sum[8];
                end else begin : g_flag
                    wire       add = egress_evt[port] && egress_flags[3 * port + slot - 21];
                    reg  [5:0] state;
                    wire [5:0] next = step(state, 6);

                    initial state = 6'd0;

                    always @(posedge clk) begin
                        late <= flush && add && !clear;
                        if (clear || flush)
                            state <= 6'd0;
                        else if (add || late)
                            state <= next;
                    end

                    assign held[slot] = {2'd0, state};
                    assign egress_overflow[7 * port + slot - 20] = !clear && !flush &&
                        ((add && late) || ((add || late) && next == 6'd0));
                end
            end

            assign egress_port_held[port] = (slot_code ? {2'd0, code_count} : 8'd0) |
                                            ({8{egress_slot_ring[20]}} & held[20]) |
                                            ({8{egress_slot_ring[21]}} & held[21]) |
                                            ({8{egress_slot_ring[22]}} & held[22]) |
                                            ({8{egress_slot_ring[23]}} & held[23]) |
                                            ({8{egress_slot_ring[24]}} & held[24]);
            assign egress_overflow[7 * port + 5] = (!code_flush && (outcome || cut) && code_next == 6'd0) ||
                                                   (egress_pending[port] && (egress_evt[port] || code_flush));
            assign egress_overflow[7 * port + 6] = egress_cut_pending[port] && !cut && egress_evt[port] &&
                                                   egress_cut[port];
        end
    endgenerate

    reg [7:0] egress_flush_value;

    always @(*) begin
        egress_flush_value = 8'd0;
        for (port_index = 0; port_index < 6; port_index = port_index + 1)
            egress_flush_value = egress_flush_value |
                                 (egress_port_held[port_index] & {8{egress_port_ring[port_index]}});
    end

    wire        egress_drop_slot    = egress_slot_ring[20] || egress_slot_ring[24];
    wire        egress_read_valid;
    wire [47:0] egress_read_value;

    counter_ram #(.ADDR_BITS(8), .WIDTH(48), .SPLIT(0), .CODED(6)) u_egress_ram (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (egress_host || egress_flush),
        .op_read    (egress_host),
        .op_clear   (egress_flush && egress_clearing != 8'd0),
        .op_addr    (egress_host ? h_egress : {egress_flush_port, egress_flush_slot}),
        .op_coded   (!egress_drop_slot),
        .op_inc     ({40'd0, egress_flush_value}),
        .read_valid (egress_read_valid),
        .read_value (egress_read_value)
    );

    initial begin
        rx_take           = 12'd0;
        tx_take           = 12'd0;
        rx_late           = 12'd0;
        tx_late           = 12'd0;
        rx_link_ring      = 12'd1;
        rx_index_ring     = 8'd1;
        rx_flush_link     = 4'd0;
        rx_flush_index    = 3'd0;
        tx_link_ring      = 12'd1;
        tx_index_ring     = 7'd1;
        tx_flush_link     = 4'd0;
        tx_flush_index    = 3'd0;
        egress_port_ring  = 6'd1;
        egress_slot_ring  = 29'd1;
        egress_flush_port = 3'd0;
        egress_flush_slot = 5'd0;
    end

    // Takes, late adds and the sweep positions have no reset. A reset would send the
    // sweeps back to their first counter while the accumulators keep their counts,
    // so one could collect for almost two rounds and wrap. The sweeps pause while
    // running is low instead, and a report taken before the reset is still added.
    always @(posedge clk) begin
        rx_take <= rx_change & {12{running}};
        tx_take <= tx_change & {12{running}};
        rx_late <= rx_take & rx_link_ring & {12{rx_flush && !clear}};
        tx_late <= tx_take & tx_link_ring & {12{tx_flush && !clear}};

        if (rx_flush) begin
            rx_link_ring  <= {rx_link_ring[10:0], rx_link_ring[11]};
            rx_flush_link <= rx_flush_link == 4'd11 ? 4'd0 : rx_flush_link + 4'd1;
            if (rx_link_ring[11]) begin
                rx_index_ring  <= {rx_index_ring[6:0], rx_index_ring[7]};
                rx_flush_index <= rx_flush_index + 3'd1;
            end
        end

        // the stamp indexes 4 to 6 are visited on the chip links 6 to 11 only
        if (tx_flush) begin
            tx_link_ring  <= {tx_link_ring[10:0], tx_link_ring[11]};
            tx_flush_link <= tx_flush_link + 4'd1;
            if (tx_link_ring[11]) begin
                tx_index_ring  <= {tx_index_ring[5:0], tx_index_ring[6]};
                tx_flush_index <= tx_index_ring[6] ? 3'd0 : tx_flush_index + 3'd1;
                if (tx_index_ring[3] || tx_index_ring[4] || tx_index_ring[5]) begin
                    tx_link_ring  <= 12'h040;
                    tx_flush_link <= 4'd6;
                end else begin
                    tx_link_ring  <= 12'h001;
                    tx_flush_link <= 4'd0;
                end
            end
        end

        if (egress_flush) begin
            egress_port_ring  <= {egress_port_ring[4:0], egress_port_ring[5]};
            egress_flush_port <= egress_flush_port == 3'd5 ? 3'd0 : egress_flush_port + 3'd1;
            if (egress_flush_port == 3'd5) begin
                egress_slot_ring  <= {egress_slot_ring[27:0], egress_slot_ring[28]};
                egress_flush_slot <= egress_flush_slot == 5'd28 ? 5'd0 : egress_flush_slot + 5'd1;
            end
        end
    end

    // a clear zeroes every accumulator, and the next full round of a sweep writes
    // its counters in place of adding to them
    always @(posedge clk or posedge rst)
        if (rst) begin
            rx_clearing     <= 7'd0;
            tx_clearing     <= 7'd0;
            egress_clearing <= 8'd0;
        end else begin
            if (clear)
                rx_clearing <= 7'd96;
            else if (rx_flush && rx_clearing != 7'd0)
                rx_clearing <= rx_clearing - 7'd1;
            if (clear)
                tx_clearing <= 7'd66;
            else if (tx_flush && tx_clearing != 7'd0)
                tx_clearing <= tx_clearing - 7'd1;
            if (clear)
                egress_clearing <= 8'd174;
            else if (egress_flush && egress_clearing != 8'd0)
                egress_clearing <= egress_clearing - 8'd1;
        end

    always @(posedge clk) begin
        rx_index_last <= rx_index_ring;
        tx_index_last <= tx_index_ring;
    end

    always @(posedge clk)
        for (link_index = 0; link_index < 12; link_index = link_index + 1) begin
            if (rx_change[link_index])
                rx_word[link_index] <= rx_stat_word[32 * link_index +: 20];
            if (tx_change[link_index])
                tx_word[link_index] <= tx_stat_word[32 * link_index +: 18];
        end

    // per-sid frames (bits 71:40) and bytes (bits 39:0). a hit comes at most every
    // eighth cycle on a port, and a pending one waits at most six cycles, so one
    // capture register a port is enough
    reg        sweep_sid;
    reg [11:0] sweep_entry;
    reg [5:0]  sid_pending;
    reg [11:0] sid_entry [0:5];
    reg [13:0] sid_bytes [0:5];
    reg [2:0]  sid_pick;
    reg        sid_pick_valid;

    always @(*) begin
        sid_pick = 3'd0;
        sid_pick_valid = 1'b0;
        for (sid_scan = 5; sid_scan >= 0; sid_scan = sid_scan - 1)
            if (sid_pending[sid_scan]) begin
                sid_pick = sid_scan[2:0];
                sid_pick_valid = 1'b1;
            end
    end

    wire        sid_host  = h_sid_ram;
    wire        sid_event = !sid_host && sid_pick_valid;
    wire        sid_sweep = !sid_host && !sid_pick_valid && sweep_sid;

    wire        sid_read_valid;
    wire [71:0] sid_read_value;

    counter_ram #(.ADDR_BITS(12), .WIDTH(72), .SPLIT(40), .CODED(0)) u_sid_ram (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (sid_host || sid_event || sid_sweep),
        .op_read    (sid_host),
        .op_clear   (sid_sweep),
        .op_addr    (sid_host ? h_entry : sid_event ? sid_entry[sid_pick] : sweep_entry),
        .op_coded   (1'b0),
        .op_inc     (sid_event ? {32'd1, 26'd0, sid_bytes[sid_pick]} : 72'd0),
        .read_valid (sid_read_valid),
        .read_value (sid_read_value)
    );

    wire [5:0] sid_new = eg_evt & eg_evt_hit;

    always @(posedge clk)
        for (link_index = 0; link_index < 6; link_index = link_index + 1)
            if (sid_new[link_index]) begin
                sid_entry[link_index] <= eg_evt_entry[12 * link_index +: 12];
                sid_bytes[link_index] <= eg_evt_bytes[14 * link_index +: 14];
            end

    // the per-sid sweep takes the cycles that no host read or hit uses
    always @(posedge clk or posedge rst)
        if (rst) begin
            sid_pending <= 6'd0;
            sweep_sid   <= 1'b0;
            sweep_entry <= 12'd0;
        end else begin
            sid_pending <= (sid_pending & ~({5'd0, sid_event} << sid_pick)) | sid_new;
            if (clear) begin
                sweep_sid   <= 1'b1;
                sweep_entry <= 12'd0;
            end else if (sid_sweep) begin
                sweep_entry <= sweep_entry + 12'd1;
                if (sweep_entry == 12'd4095)
                    sweep_sid <= 1'b0;
            end
        end

    // hop delay blocks of the PHY ports, rows 0 to 5 of the transmit toggles
    wire        delay_read_valid;
    wire [31:0] delay_read_data;
    wire        delay_busy;
    wire        delay_lost;

    counter_delay u_delay (
        .clk        (clk),
        .rst        (rst),
        .change     (tx_change[5:0]),
        .delay_word (delay_word),
        .clear      (clear),
        .snap_write (h_valid && !h_read && h_snap),
        .snap_value (h_snap_value),
        .read       (h_block),
        .read_addr  (h_delay_addr),
        .read_valid (delay_read_valid),
        .read_data  (delay_read_data),
        .busy       (delay_busy),
        .lost       (delay_lost)
    );

    // an accumulator that would wrap, an outcome meeting a deferred one, a hit
    // landing on one still pending, or a delay sample meeting a waiting one, loses
    // an event; the flag is for the testbench and drives no logic
    reg event_lost;

    always @(posedge clk or posedge rst)
        if (rst)
            event_lost <= 1'b0;
        else if (rx_overflow != 96'd0 || tx_overflow != 84'd0 || (rx_take & rx_late) != 12'd0 ||
                 (tx_take & tx_late) != 12'd0 || egress_overflow != 42'd0 ||
                 (sid_pending & sid_new) != 6'd0 || delay_lost)
            event_lost <= 1'b1;

    // host reply. a low word read holds the rest of its counter aside, and the
    // commit of that read moves it into the latch, so a look-ahead read that is
    // never sent latches nothing; any other read cancels what is held
    reg        ack;
    reg [31:0] rdata;
    reg        high_held, sid_held;
    reg [15:0] high_hold, high_latch;
    reg [39:0] sid_hold, sid_latch;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ack        <= 1'b0;
            rdata      <= 32'd0;
            high_held  <= 1'b0;
            sid_held   <= 1'b0;
            high_hold  <= 16'd0;
            sid_hold   <= 40'd0;
            high_latch <= 16'd0;
            sid_latch  <= 40'd0;
        end else begin
            ack <= h_direct || rx_read_valid || tx_read_valid || egress_read_valid || sid_read_valid ||
                   delay_read_valid;

            if (rb_commit && high_held)
                high_latch <= high_hold;
            if (rb_commit && sid_held)
                sid_latch <= sid_hold;
            if (rb_commit) begin
                high_held <= 1'b0;
                sid_held  <= 1'b0;
            end

            if (rx_read_valid || tx_read_valid || egress_read_valid) begin
                high_held <= 1'b1;
                sid_held  <= 1'b0;
            end else if (sid_read_valid) begin
                high_held <= 1'b0;
                sid_held  <= 1'b1;
            end else if (h_direct || delay_read_valid) begin
                high_held <= 1'b0;
                sid_held  <= 1'b0;
            end

            if (rx_read_valid) begin
                rdata     <= rx_read_value[31:0];
                high_hold <= rx_read_value[47:32];
            end else if (tx_read_valid) begin
                rdata     <= tx_read_value[31:0];
                high_hold <= tx_read_value[47:32];
            end else if (egress_read_valid) begin
                rdata     <= egress_read_value[31:0];
                high_hold <= egress_read_value[47:32];
            end else if (sid_read_valid) begin
                rdata    <= sid_read_value[71:40];
                sid_hold <= sid_read_value[39:0];
            end else if (delay_read_valid) begin
                rdata <= delay_read_data;
            end else if (h_direct) begin
                if (!h_read)
                    rdata <= 32'd0;
                else if (h_sid)
                    rdata <= h_sid_word == 2'd1 ? sid_latch[31:0] :
                             h_sid_word == 2'd2 ? {24'd0, sid_latch[39:32]} : 32'd0;
                else if (h_high && h_target != TARGET_NONE)
                    rdata <= {16'd0, high_latch};
                else if (h_status)
                    rdata <= {31'd0, delay_busy};
                else
                    rdata <= 32'd0;
            end
        end

    assign rb_ack   = ack;
    assign rb_rdata = rdata;

    // unused bits of the buses; event_lost is watched by the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, rb_wdata, rb_addr[1:0], rx_stat_word, tx_stat_word, event_lost};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
