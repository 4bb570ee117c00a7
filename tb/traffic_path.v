`timescale 1ps/1ps

// testbench code that reaches into the design's hierarchy is left out for the
// stand-in and for the flat netlist, which have no such hierarchy
`ifdef STANDIN
`ifndef NO_PROBES
`define NO_PROBES
`endif
`endif
`ifdef NETLIST
`ifndef NO_PROBES
`define NO_PROBES
`endif
`endif

module traffic_path #(
  // 1: chip link in, PHY link out; 0: PHY link in, chip link out
  parameter EGRESS = 1,
  parameter PORT = 0
) (
  input  wire        go,
  input  wire        clock_run,
  input  wire [63:0] pps_ps,
  input  wire [47:0] tod_sec,
  input  wire [31:0] tod_ns,
  input  wire [63:0] line_ps,
  input  wire [47:0] line_sec,
  input  wire [31:0] line_ns,
  input  wire [63:0] ref_stop_ps,
  input  wire [63:0] ref_lost_ps,
  input  wire [63:0] ref_back_ps,
  input  wire [63:0] relock_ps,
  input  wire        time_set_relaxed,
  input  wire        report,
  output reg         rxc,
  output reg  [3:0]  rxd,
  output reg         rx_ctl,
  input  wire        txc,
  input  wire [3:0]  txd,
  input  wire        tx_ctl,
  output reg         sent_all,
  output reg         expect_done,
  output reg  [31:0] error_count,
  output reg  [63:0] last_frame_ps
);

  localparam LINK = EGRESS ? 6 + PORT : PORT;
  localparam HEAD = 8;
  localparam RECORDS = 1024;
  localparam MAX_BYTES = 16384;
  localparam PREFIX = 32;
  localparam LATENCY_LIMIT_PS = 64'd3000000;
  localparam STAMP_LIMIT_PS = 8000;
  localparam MESSAGE_LIMIT = 8;

  string case_dir, out_dir, label, in_kind, out_kind;
  integer seed;

  initial begin
    if (EGRESS) begin
      label = $sformatf("port %0d egress", PORT);
      in_kind = "chip";
      out_kind = "phy";
    end else begin
      label = $sformatf("port %0d ingress", PORT);
      in_kind = "phy";
      out_kind = "chip";
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  // errors

  integer messages;

  initial begin
    error_count = 0;
    messages = 0;
  end

  task automatic fail(input string text);
    begin
      error_count = error_count + 1;
      if (messages < MESSAGE_LIMIT)
        $display("ERROR %0t ns %s: %s", $time / 1000, label, text);
      else if (messages == MESSAGE_LIMIT)
        $display("ERROR %s: further messages suppressed", label);
      messages = messages + 1;
      $fflush;
    end
  endtask

  // checksums

  function automatic [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
    integer i;
    reg [31:0] c;
    begin
      c = crc ^ {24'd0, data};
      for (i = 0; i < 8; i = i + 1)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc32_byte = c;
    end
  endfunction

  function automatic [7:0] crc8_byte(input [7:0] crc, input [7:0] data);
    integer i;
    reg [7:0] c;
    begin
      c = crc ^ data;
      for (i = 0; i < 8; i = i + 1)
        c = c[7] ? (c << 1) ^ 8'h07 : c << 1;
      crc8_byte = c;
    end
  endfunction

  // link clock and drift

  reg [31:0] rng;
  real ppm;
  real next_edge;
  reg drift;
  integer half_count;
  integer stop_count;

  task automatic rng_step;
    begin
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
    end
  endtask

  `include "case_tokens.vh"

  initial begin : clock_setup
    integer fd, r;
    rng = (seed * 32'h9E3779B1) ^ ((LINK + 1) * 32'h85EBCA6B);
    if (rng == 0) rng = 32'h1234567;
    repeat (4) rng_step;
    ppm = ($signed({1'b0, rng % 32'd20001}) - 10000) / 100.0;
    drift = 1;
    fd = $fopen({case_dir, "/links.txt"}, "r");
    if (fd != 0) begin
      read_fields(fd, 2, 0, r);
      while (r == 1) begin
        if (field[0] == LINK) begin
          ppm = $signed(field[1]);
          drift = 0;
        end
        read_fields(fd, 2, 0, r);
      end
      if (r != 0) fail("links.txt has an unparsed line");
      $fclose(fd);
    end
    rng_step;
    next_edge = 1000.0 + (rng % 8000);
    half_count = 0;
    stop_count = 0;
  end

  // The clock stops at its next edge and the pins hold. The nibble due at the edge
  // that resumes the clock is idle, and the frame in flight ends there.
  reg cut;

  task automatic half_cycle(input level, input [3:0] nibble, input ctl);
    begin
      #(next_edge - $realtime);
      if (!clock_run) begin
        stop_count = stop_count + 1;
        wait (clock_run);
        next_edge = $realtime;
        cut = 1'b1;
      end
      rxc = level;
      if (cut) begin
        rxd = 4'd0;
        rx_ctl = 1'b0;
      end else begin
        rxd = nibble;
        rx_ctl = ctl;
      end
      half_count = half_count + 1;
      if (drift && half_count % 2048 == 0) begin
        rng_step;
        ppm = ppm + ($signed({1'b0, rng % 32'd1001}) - 500) / 1000.0;
        if (ppm > 100.0) ppm = 200.0 - ppm;
        if (ppm < -100.0) ppm = -200.0 - ppm;
      end
      next_edge = next_edge + 4000.0 / (1.0 + ppm * 1.0e-6);
    end
  endtask

  task automatic idle_byte;
    begin
      half_cycle(1'b1, 4'd0, 1'b0);
      half_cycle(1'b0, 4'd0, 1'b0);
    end
  endtask

  // frames sent, kept for pairing with the output

  reg [63:0] in_time [0:RECORDS-1];
  integer in_length [0:RECORDS-1];
  reg [8*PREFIX-1:0] in_prefix [0:RECORDS-1];
  integer in_count;

  reg [7:0] send_bytes [0:MAX_BYTES-1];

  // Frames held for a first access after a reset, from first.txt. rx: the first nibble
  // goes out at the first receive edge after the link's reset ends. tx: the frame starts
  // hold_delay_ns after the transmit reset is asserted, so that its first word waits at
  // the frame buffer. time: the frame starts when the time unit's reset is asserted, and
  // the clock stays low before the edge that advances the frame number (4 edges after
  // the first nibble after the SFD) until the arrival queue leaves reset.
  localparam HOLD_BYTE = 12;
  string hold_kind;
  integer hold_frame, hold_delay_ns;
  event tx_watch_start, time_watch_start;
  reg [11:0] time_before;

  initial begin : read_first
    integer fd, s1, r, count;
    reg [63:0] value [0:2];
    string kind;
    hold_kind = "";
    hold_frame = 0;
    hold_delay_ns = 0;
    #1;
    fd = $fopen({case_dir, "/first.txt"}, "r");
    if (fd != 0) begin
      read_word(fd, kind, s1);
      while (s1) begin
        count = (kind == "rx" || kind == "time") ? 2 : (kind == "tx" || kind == "proc") ? 3 : 0;
        if (count == 0) fail($sformatf("first.txt: unknown access %s", kind));
        r = 1;
        for (int k = 0; k < count; k = k + 1)
          if (r == 1) read_number(fd, kind == "proc" && k > 0, value[k], r);
        if (r != 1) begin
          fail("first.txt has an unparsed line");
          s1 = 0;
        end else begin
          if (kind != "proc" && value[0] == LINK) begin
            hold_kind = kind;
            hold_frame = value[1];
            hold_delay_ns = kind == "tx" ? value[2] : 0;
            if (kind == "time" && EGRESS) fail("first.txt: a time access needs a PHY link");
          end
          read_word(fd, kind, s1);
        end
      end
      $fclose(fd);
    end
  end

`ifndef NO_PROBES
  wire       hold_rx_reset    = dut.rst_rx[LINK];
  wire       hold_rx_clock    = dut.rx_clk[LINK];
  wire       hold_tx_reset    = dut.rst_tx;
  wire       hold_time_reset  = dut.rst_time;
  wire       hold_queue_reset = dut.u_time.u_arrival.g_port[PORT].u_queue.rst;
  wire [4:0] hold_queue_ptr   = dut.u_time.u_arrival.g_port[PORT].u_queue.write_ptr;
  wire [11:0] hold_frame_no   = dut.frame_no[12*PORT +: 12];
  wire       hold_clk_tx      = dut.clk_tx;
  wire       hold_clk_proc    = dut.clk_proc;
  wire       buffer_wr_rst, buffer_valid, buffer_ready, buffer_first, buffer_read;

  // frame buffer of the transmit link of this path
  if (EGRESS) begin : out_buffer
    assign buffer_wr_rst = dut.g_port[PORT].u_phy_tx.buffer.wr_side_rst;
    assign buffer_valid  = dut.g_port[PORT].u_phy_tx.buffer.in_valid;
    assign buffer_ready  = dut.g_port[PORT].u_phy_tx.buffer.in_ready;
    assign buffer_first  = dut.g_port[PORT].u_phy_tx.buffer.in_data[32] &&
                           !dut.g_port[PORT].u_phy_tx.buffer.in_data[35];
    assign buffer_read   = dut.g_port[PORT].u_phy_tx.buffer.rd_en;
  end else begin : out_buffer
    assign buffer_wr_rst = dut.g_port[PORT].u_chip_tx.buffer.wr_side_rst;
    assign buffer_valid  = dut.g_port[PORT].u_chip_tx.buffer.in_valid;
    assign buffer_ready  = dut.g_port[PORT].u_chip_tx.buffer.in_ready;
    assign buffer_first  = dut.g_port[PORT].u_chip_tx.buffer.in_data[32] &&
                           !dut.g_port[PORT].u_chip_tx.buffer.in_data[35];
    assign buffer_read   = dut.g_port[PORT].u_chip_tx.buffer.rd_en;
  end

  // receive edges since the link's reset ended; the edge that releases it is edge 0
  integer rx_edges_after;

  initial rx_edges_after = 0;

  always @(posedge hold_rx_clock) rx_edges_after = rx_edges_after + 1;
  always @(negedge hold_rx_reset) rx_edges_after = 0;
`endif

  task automatic hold_start;
    reg [63:0] start_ps;
    begin
`ifdef NO_PROBES
      fail("a frame held for a first access needs the design");
`else
      if (hold_kind == "rx") begin
        while (!hold_rx_reset) idle_byte;
        begin : find_edge
          forever begin
            #(next_edge - $realtime - 1.0);
            if (!hold_rx_reset) disable find_edge;
            idle_byte;
          end
        end
        if (rx_edges_after + 1 != 1)
          fail($sformatf("first access rx: first nibble at receive edge %0d after the reset",
                         rx_edges_after + 1));
        else
          $display("%0t ns %s: first access rx, first nibble at receive edge 1 after the reset",
                   $time / 1000, label);
      end else if (hold_kind == "tx") begin
        while (!hold_tx_reset) idle_byte;
        start_ps = $time;
        while ($time < start_ps + hold_delay_ns * 64'd1000) idle_byte;
        -> tx_watch_start;
      end else if (hold_kind == "time") begin
        while (!hold_time_reset) idle_byte;
      end
`endif
    end
  endtask

  // the clock stays low until the arrival queue leaves reset, then rises at once
  task automatic hold_edge;
    begin
`ifndef NO_PROBES
      #(next_edge - $realtime - 1.0);
      if (!hold_queue_reset)
        fail("first access time: the arrival queue left reset before the frame number advanced");
      wait (!hold_queue_reset);
      time_before = hold_frame_no;
      #100;
      next_edge = $realtime;
      -> time_watch_start;
`endif
    end
  endtask

`ifndef NO_PROBES
  // the first word waits at the frame buffer when its write side leaves reset
  initial forever begin : tx_watch
    integer cycle, taken, read;
    reg waiting;
    @(tx_watch_start);
    if (buffer_wr_rst !== 1'b1) fail("first access tx: frame buffer write side not in reset");
    @(negedge buffer_wr_rst);
    cycle = 0;
    taken = 0;
    waiting = 1'b0;
    while (taken == 0 && cycle < 64) begin
      @(negedge hold_clk_proc);
      cycle = cycle + 1;
      if (cycle == 1) waiting = buffer_valid && buffer_first;
      if (buffer_valid && buffer_ready) taken = cycle;
    end
    read = 0;
    while (!buffer_read && read < 64) begin
      @(negedge hold_clk_tx);
      read = read + 1;
    end
    $display("%0t ns %s: first access tx, first word waiting in cycle 1 %0d, written in clk_proc cycle %0d, first read %0d clk_tx cycles later",
             $time / 1000, label, waiting, taken, read);
    if (!waiting || taken == 0 || taken > 2)
      fail($sformatf("first access tx: first word waiting %0d, written in cycle %0d, expected waiting and cycle 1 or 2",
                     waiting, taken));
    if (read > 8)
      fail($sformatf("first access tx: first read %0d clk_tx cycles after the write, expected 8 at most",
                     read));
  end

  // the frame number changes between edge 0 and edge 1 of the queue's clock
  initial forever begin : time_watch
    reg [4:0] pointer;
    @(time_watch_start);
    pointer = hold_queue_ptr;
    @(negedge hold_clk_tx);
    if (hold_frame_no === time_before)
      fail("first access time: frame number unchanged in the first clk_tx cycle after the reset");
    repeat (8) @(posedge hold_clk_tx);
    $display("%0t ns %s: first access time, frame number sampled at clk_tx edge 1 after the reset, %0s",
             $time / 1000, label, hold_queue_ptr != pointer ? "queued" : "not queued");
  end
`endif

  initial begin : source
    integer fd, r, gap, length, error_byte, i, number, frame_start;
    reg [63:0] value;
    reg [8*PREFIX-1:0] prefix;
    rxc = 1'b0;
    rxd = 4'd0;
    rx_ctl = 1'b0;
    cut = 1'b0;
    sent_all = 1'b0;
    in_count = 0;
    number = 0;
    #1;
    fd = $fopen($sformatf("%s/in_%s%0d.txt", case_dir, in_kind, PORT), "r");
    if (fd == 0) fail("input file missing");

    while (!go) idle_byte;

    if (fd != 0) begin
      read_fields(fd, 3, 0, r);
      while (r == 1) begin
        gap = field[0];
        length = field[1];
        error_byte = field[2];
        if (length > MAX_BYTES) begin
          fail($sformatf("input frame of %0d bytes too long", length));
          length = MAX_BYTES;
        end
        for (i = 0; i < length; i = i + 1) begin
          read_number(fd, 1, value, r);
          if (r != 1 || value > 255) fail("input file has a bad or missing byte");
          send_bytes[i] = value;
        end

        repeat (gap) idle_byte;
        number = number + 1;
        if (number == hold_frame) hold_start;

        // the frame starts after the tag, or after the sfd, which may follow a preamble
        // of any length
        frame_start = HEAD;
        if (!EGRESS) begin
          frame_start = 0;
          while (frame_start < length && send_bytes[frame_start] == 8'h55)
            frame_start = frame_start + 1;
          if (frame_start < length && send_bytes[frame_start] == 8'hD5)
            frame_start = frame_start + 1;
          else
            frame_start = length;
        end

        prefix = 0;
        for (i = 0; i < PREFIX && frame_start + i < length; i = i + 1)
          prefix[8*(PREFIX-1-i) +: 8] = send_bytes[frame_start + i];
        cut = 1'b0;
        for (i = 0; i < length && !cut; i = i + 1) begin
          if (number == hold_frame && hold_kind == "time" && i == HOLD_BYTE) hold_edge;
          half_cycle(1'b1, send_bytes[i][3:0], 1'b1);
          if (i == frame_start && !cut) begin
            in_time[in_count % RECORDS] = $time;
            in_length[in_count % RECORDS] = length - frame_start;
            in_prefix[in_count % RECORDS] = prefix;
            in_count = in_count + 1;
          end
          if (!cut) half_cycle(1'b0, send_bytes[i][7:4], i != error_byte);
        end
        if (cut) idle_byte;
        cut = 1'b0;

        read_fields(fd, 3, 0, r);
      end
      if (r != 0) fail("input file has an unparsed line");
      $fclose(fd);
    end

    sent_all = 1'b1;
    forever idle_byte;
  end

  // expected frames

  integer expect_fd;
  reg expect_valid;
  integer expect_length, expect_stamp, expect_fcs, expect_outcome, expect_time_valid;
  reg expect_cut;
  reg [7:0] expect_bytes [0:MAX_BYTES-1];
  integer expect_count;

  // Frames that overlap a domain reset, from overlap_<kind><p>.txt: the frame number in
  // the expected file and the input frame, both from 1, and the outcomes that the frame
  // may have. e exactly as expected, a absent, s cut and stomped, t cut short at any byte
  // and failing its FCS, u with time set or time valid clear.
  integer overlap_fd, overlap_next, overlap_source, overlap_input;
  string overlap_letters, overlap_now;

  task automatic next_overlap;
    integer r, s1, i;
    reg [63:0] number, source;
    begin
      overlap_next = 0;
      if (overlap_fd != 0) begin
        read_number(overlap_fd, 0, number, r);
        if (r == 1) read_number(overlap_fd, 0, source, r);
        if (r == 1) begin
          read_word(overlap_fd, overlap_letters, s1);
          if (!s1) r = -1;
          for (i = 0; i < overlap_letters.len(); i = i + 1)
            if (!allows("eastu", overlap_letters[i])) r = -1;
          if (number <= expect_count || number > 32'h7FFFFFFF || source == 0) r = -1;
        end
        if (r == 1) begin
          overlap_next = number;
          overlap_source = source;
        end
        if (r == -1) fail("overlap list has a bad or unordered line");
        if (r != 1) begin
          $fclose(overlap_fd);
          overlap_fd = 0;
        end
      end
    end
  endtask

  function automatic integer allows(input string letters, input byte letter);
    integer i;
    begin
      allows = 0;
      for (i = 0; i < letters.len(); i = i + 1)
        if (letters[i] == letter) allows = 1;
    end
  endfunction

  // expect_bytes holds the frame after the preamble (PHY link) or the tag and frame
  // (chip link), as the output files give them
  task automatic load_expected;
    integer r, i;
    reg [63:0] value;
    begin
      expect_valid = 1'b0;
      if (expect_fd != 0) begin
        read_fields(expect_fd, EGRESS ? 4 : 2, EGRESS ? 0 : 2, r);
        expect_length = field[0];
        // a negative length marks a frame cut at an unknown byte, given uncut
        expect_cut = expect_length < 0;
        if (expect_cut) expect_length = -expect_length;
        if (EGRESS) begin
          expect_stamp = field[1];
          expect_fcs = field[2];
          expect_outcome = field[3];
        end else begin
          expect_time_valid = field[1];
        end
        if (r == 1) begin
          if (expect_length > MAX_BYTES || expect_length < 0) begin
            fail($sformatf("expected frame of %0d bytes out of range", expect_length));
            expect_length = 0;
          end
          for (i = 0; i < expect_length; i = i + 1) begin
            read_number(expect_fd, 1, value, r);
            if (r != 1 || value > 255) fail("expected file has a bad or missing byte");
            expect_bytes[i] = value;
          end
          expect_valid = 1'b1;
        end else if (r != 0) begin
          fail("expected file has an unparsed line");
        end
      end
      expect_done = !expect_valid;
      overlap_now = "";
      if (expect_valid && overlap_next == expect_count + 1) begin
        overlap_now = overlap_letters;
        overlap_input = overlap_source;
        next_overlap;
      end
    end
  endtask

  // frames whose stamp must show time set clear, numbered from 1 in out_phy<p>.txt
  integer unset_fd, unset_next;
  reg expect_unset;

  task automatic next_unset;
    integer r;
    reg [63:0] value;
    begin
      unset_next = 0;
      if (unset_fd != 0) begin
        read_number(unset_fd, 0, value, r);
        if (r == 1 && (value <= expect_count || value > 32'h7FFFFFFF)) r = -1;
        if (r == 1) unset_next = value;
        if (r == -1) fail("unset list has a bad or unordered number");
        if (r != 1) begin
          $fclose(unset_fd);
          unset_fd = 0;
        end
      end
    end
  endtask

  integer obs_fd, dropped_fd;

  initial begin
    unset_fd = 0;
    unset_next = 0;
    expect_unset = 1'b0;
    #1;
    if (EGRESS) begin
      unset_fd = $fopen($sformatf("%s/unset_phy%0d.txt", case_dir, PORT), "r");
      next_unset;
    end
  end

  initial begin
    expect_count = 0;
    expect_valid = 1'b0;
    expect_done = 1'b0;
    #1;
    expect_fd = $fopen($sformatf("%s/out_%s%0d.txt", case_dir, out_kind, PORT), "r");
    if (expect_fd == 0) fail("expected file missing");
    obs_fd = $fopen($sformatf("%s/obs_%s%0d.txt", out_dir, out_kind, PORT), "w");
    if (obs_fd == 0) fail("cannot write the observed frame file");
    // input frames without an output frame in the dump, numbered from 0 for the decoder
    dropped_fd = 0;
    if (EGRESS) begin
      dropped_fd = $fopen($sformatf("%s/dropped_phy%0d.txt", out_dir, PORT), "w");
      if (dropped_fd == 0) fail("cannot write the dropped frame file");
    end
    overlap_next = 0;
    overlap_fd = $fopen($sformatf("%s/overlap_%s%0d.txt", case_dir, out_kind, PORT), "r");
    next_overlap;
    load_expected;
  end

  // receiver

  reg [63:0] rise_ps, change_ps, last_edge_ps, txc_delay_ps;
  reg [3:0] low_nibble;
  reg enable_bit;

  initial begin
    change_ps = 0;
    last_edge_ps = 0;
    txc_delay_ps = 0;
  end

  // setup and hold at the far-end receiver
  localparam SETUP_PS = 1000;
  localparam HOLD_PS = 1000;
  reg [63:0] any_edge_ps, min_setup_ps, min_hold_ps;
  integer timing_violations;

  initial begin
    any_edge_ps = 0;
    min_setup_ps = 64'hFFFFFFFF;
    min_hold_ps = 64'hFFFFFFFF;
    timing_violations = 0;
  end

  task automatic timing_violation(input string text);
    begin
      if (timing_violations == 0) fail(text);
      timing_violations = timing_violations + 1;
    end
  endtask

  // Event waits rather than always @(...) so that Verilator keeps the times.
  initial forever begin
    @(txd or tx_ctl);
    change_ps = $time;
    if (any_edge_ps != 0) begin
      if (change_ps - any_edge_ps < min_hold_ps) min_hold_ps = change_ps - any_edge_ps;
      if (change_ps - any_edge_ps < HOLD_PS)
        timing_violation($sformatf("TXD or TX_CTL changes %0d ps after a TXC edge",
                                   change_ps - any_edge_ps));
    end
  end

  // A TXC step out of an unknown level is no edge. With the pin delays the first
  // known levels of TXC and TXD arrive together, after time zero.
  reg txc_known = 1'b0;

  initial forever begin
    @(txc);
    if (!txc_known || $isunknown(txc)) begin
      txc_known = !$isunknown(txc);
      continue;
    end
    if (change_ps > any_edge_ps && any_edge_ps != 0) begin
      if ($time - change_ps < min_setup_ps) min_setup_ps = $time - change_ps;
      if ($time - change_ps < SETUP_PS)
        timing_violation($sformatf("TXD or TX_CTL changes %0d ps before a TXC edge",
                                   $time - change_ps));
    end
    any_edge_ps = $time;
  end

  // The pin time of a nibble is when it was driven, not when TXC samples it. The
  // TXC delay is measured from the last data change before each rising edge.
  // Data is taken 1 ps after the edge, so that data changing on the edge itself
  // (already a setup failure) is read the same way by every simulator.
  always @(posedge txc) begin
    rise_ps = $time;
    if (change_ps > last_edge_ps && rise_ps - change_ps < 4000)
      txc_delay_ps = rise_ps - change_ps;
    last_edge_ps = rise_ps;
    #1;
    low_nibble = txd;
    enable_bit = tx_ctl;
  end

  reg [7:0] obs_bytes [0:MAX_BYTES-1];
  integer obs_length, idle_bytes, frames, mismatched;
  reg in_frame, seen_frame, obs_error;
  reg [63:0] obs_first_ps;
  reg [63:0] max_latency_ps, max_stamp_ps;
  integer paired_next, unset_stamps, invalid_stamps;

  initial begin
    in_frame = 1'b0;
    seen_frame = 1'b0;
    obs_length = 0;
    idle_bytes = 0;
    frames = 0;
    mismatched = 0;
    max_latency_ps = 0;
    max_stamp_ps = 0;
    paired_next = 0;
    unset_stamps = 0;
    invalid_stamps = 0;
    last_frame_ps = 0;
  end

  always @(negedge txc) begin : receive
    reg [7:0] data;
    reg error_bit;
    #1;
    data = {txd, low_nibble};
    error_bit = enable_bit ^ tx_ctl;
    if (enable_bit) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        obs_length = 0;
        obs_error = 1'b0;
        if (seen_frame && idle_bytes < 11)
          fail($sformatf("inter-frame gap of %0d bytes", idle_bytes));
      end
      if (obs_length == HEAD) obs_first_ps = rise_ps - txc_delay_ps;
      if (obs_length < MAX_BYTES) obs_bytes[obs_length] = data;
      obs_length = obs_length + 1;
      if (error_bit) obs_error = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        seen_frame = 1'b1;
        idle_bytes = 0;
        frame_end;
      end
      if (error_bit) fail("TX_ER asserted outside a frame");
      idle_bytes = idle_bytes + 1;
    end
  end

  // pairing: the expected frame is matched to the earliest unpaired input frame with
  // the same leading bytes, so that frames the design is expected to drop are skipped

  function automatic integer find_input(input integer length, input integer strict);
    integer j, i, compare, ok, growth;
    reg [8*PREFIX-1:0] prefix;
    begin
      find_input = -1;
      compare = EGRESS ? 12 : PREFIX;
      if (compare > length) compare = length;
      j = paired_next;
      if (in_count - j > RECORDS) j = in_count - RECORDS;
      for (; j < in_count && find_input < 0; j = j + 1) begin
        prefix = in_prefix[j % RECORDS];
        ok = 1;
        for (i = 0; i < compare; i = i + 1)
          if (prefix[8*(PREFIX-1-i) +: 8] !== expect_bytes[(EGRESS ? 0 : HEAD) + i]) ok = 0;
        if (strict) begin
          // growth of a fill, an append, or an insert with 0 to 15 free slots
          if (EGRESS) begin
            growth = length - in_length[j % RECORDS];
            if (growth != 0 && growth != 16 &&
                (growth < 24 || growth > 24 + 16 * 15 || (growth - 24) % 16 != 0)) ok = 0;
          end else if (length != in_length[j % RECORDS]) begin
            ok = 0;
          end
        end
        if (ok) find_input = j;
      end
    end
  endfunction

  // Holdover flag expected at a pin time: 0 clear, 1 set, 2 either. The flag is set 128
  // clk_tx cycles after the last reference edge and clears at lock, which the testbench
  // sees on irq_n. The windows of either value cover the synchronizers, the time bus
  // pipeline and the interrupt path.
  localparam [63:0] DETECT_PS = 64'd1024000;
  localparam [63:0] DETECT_LEAD_PS = 64'd128000;
  localparam [63:0] DETECT_LAG_PS = 64'd256000;
  localparam [63:0] RELOCK_LEAD_PS = 64'd400000;
  localparam [63:0] RELOCK_LAG_PS = 64'd100000;
  localparam [63:0] NEVER = 64'hFFFFFFFFFFFFFFFF;

  function automatic integer holdover_rule(input [63:0] at_ps);
    begin
      if (ref_lost_ps == NEVER || at_ps < ref_lost_ps + DETECT_PS - DETECT_LEAD_PS)
        holdover_rule = 0;
      else if (at_ps < ref_lost_ps + DETECT_PS + DETECT_LAG_PS)
        holdover_rule = 2;
      else if (relock_ps == NEVER || at_ps + RELOCK_LEAD_PS < relock_ps)
        holdover_rule = 1;
      else if (at_ps < relock_ps + RELOCK_LAG_PS)
        holdover_rule = 2;
      else
        holdover_rule = 0;
    end
  endfunction

  integer holdover_stamps;
  string plant;
  reg signed [63:0] least_error_ps, most_error_ps;

  initial begin
    holdover_stamps = 0;
    least_error_ps = 64'sd1000000000;
    most_error_ps = -64'sd1000000000;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
  end

  // A planted fault changes the flag as read, to show that the rules catch a flag held
  // clear, one set from the reference stop on, and one cleared when the reference returns.
  task automatic check_holdover(input [63:0] at_ps, input seen, input string what,
                                output wrong);
    integer rule;
    reg flag;
    begin
      flag = seen;
      if (plant == "holdover_stuck") flag = 1'b0;
      if (plant == "holdover_early" && ref_stop_ps != NEVER && at_ps >= ref_stop_ps) flag = 1'b1;
      if (plant == "holdover_clear" && ref_back_ps != NEVER && at_ps >= ref_back_ps) flag = 1'b0;
      rule = holdover_rule(at_ps);
      if (flag) holdover_stamps = holdover_stamps + 1;
      wrong = rule != 2 && flag != rule[0];
      if (wrong)
        fail($sformatf("frame %0d %s holdover flag %0d, expected %0d, pin time %0d ns after the last reference edge",
                       frames, what, flag, rule, $signed(at_ps - ref_lost_ps) / 1000));
    end
  endtask

  // true time at a pin, seconds and picoseconds into the second, from the later 1PPS
  // event once its edge has passed
  task automatic true_time(input [63:0] at_ps, output [47:0] seconds, output [63:0] rem_ps);
    reg [63:0] total;
    begin
      if (at_ps >= line_ps) begin
        total = line_ns * 64'd1000 + (at_ps - line_ps);
        seconds = line_sec + total / 64'd1000000000000;
      end else begin
        total = tod_ns * 64'd1000 + (at_ps - pps_ps);
        seconds = tod_sec + total / 64'd1000000000000;
      end
      rem_ps = total % 64'd1000000000000;
    end
  endtask

  task automatic check_stamp(input [63:0] at_ps, input [31:0] seconds, input integer second_bits,
                             input [31:0] nanoseconds);
    reg [47:0] true_seconds;
    reg [63:0] rem_ps, error_abs;
    reg signed [63:0] second_diff, error_ps;
    begin
      true_time(at_ps, true_seconds, rem_ps);
      if (second_bits == 8) begin
        second_diff = $signed(seconds[7:0] - true_seconds[7:0]);
        if (second_diff > 127) second_diff = second_diff - 256;
      end else begin
        second_diff = $signed({{32{1'b0}}, seconds - true_seconds[31:0]});
        if (second_diff > 64'sd2147483647) second_diff = second_diff - 64'sd4294967296;
      end
      if (nanoseconds > 999999999)
        fail($sformatf("frame %0d stamp nanoseconds %0d out of range", frames, nanoseconds));
      error_ps = second_diff * 64'sd1000000000000 + $signed({32'd0, nanoseconds}) * 1000 -
                 $signed(rem_ps);
      error_abs = error_ps < 0 ? -error_ps : error_ps;
      if (error_abs > max_stamp_ps) max_stamp_ps = error_abs;
      if (error_ps < least_error_ps) least_error_ps = error_ps;
      if (error_ps > most_error_ps) most_error_ps = error_ps;
      if (error_abs > STAMP_LIMIT_PS)
        fail($sformatf("frame %0d stamp %0d.%09d is %0d ps from the pin time %0d.%012d",
                       frames, seconds, nanoseconds, error_ps, true_seconds, rem_ps));
    end
  endtask

  // Whether the frame seen can be the expected one: kind 0 exactly, 1 cut and stomped,
  // 2 cut short at any byte with a wrong FCS. A stomped cut is the bytes written before the
  // cut, up to 3 bytes of the received FCS among them, then four bytes of stomp.
  function automatic integer fits(input integer kind);
    integer offset, full, length, stamp_at, limit, i;
    reg [31:0] crc, fcs;
    begin
      offset = EGRESS ? 0 : HEAD;
      full = expect_length - offset;
      length = obs_length - HEAD;
      stamp_at = EGRESS ? expect_stamp : -1;
      fits = 1;
      for (i = 0; i < HEAD && i < obs_length; i = i + 1)
        if (EGRESS ? obs_bytes[i] !== (i == HEAD - 1 ? 8'hD5 : 8'h55)
                   : i == 0 && obs_bytes[0] !== 8'hB1)
          fits = 0;
      if (kind == 0 && length != full) fits = 0;
      if (kind == 1 && (length < 4 || length > full + 3)) fits = 0;
      if (kind == 2 && length >= full) fits = 0;
      if (kind == 0) limit = (EGRESS && expect_fcs != 0) ? full - 4 : full;
      else if (kind == 1) limit = length < full ? length - 4 : full - 4;
      else limit = length < full - 4 ? length : full - 4;
      for (i = 0; i < limit && fits; i = i + 1)
        if (!(stamp_at >= 0 && i >= stamp_at && i < stamp_at + 9) &&
            obs_bytes[HEAD + i] !== expect_bytes[offset + i])
          fits = 0;
      if (fits && length >= 4) begin
        crc = 32'hFFFFFFFF;
        for (i = 0; i < length - 4; i = i + 1) crc = crc32_byte(crc, obs_bytes[HEAD + i]);
        fcs = {obs_bytes[HEAD + length - 1], obs_bytes[HEAD + length - 2],
               obs_bytes[HEAD + length - 3], obs_bytes[HEAD + length - 4]};
        if (kind == 0 && EGRESS && expect_fcs == 1 && fcs !== ~crc) fits = 0;
        if (kind == 0 && EGRESS && expect_fcs == 2 && fcs !== crc) fits = 0;
        if (kind == 1 && fcs !== crc) fits = 0;
        if (kind == 2 && fcs === ~crc) fits = 0;
      end
    end
  endfunction

  integer absent_frames, overlap_seen, cut_frames, stomped_cuts;

  initial begin
    absent_frames = 0;
    overlap_seen = 0;
    cut_frames = 0;
    stomped_cuts = 0;
  end

  task automatic note_dropped(input integer source);
    begin
      if (dropped_fd != 0) $fdisplay(dropped_fd, "%0d", source - 1);
    end
  endtask

  task automatic frame_end;
    integer length, offset, i, j, bad, first_bad, mode, stamp, fcs_start;
    reg [31:0] crc, fcs;
    reg [7:0] tag_crc;
    reg [31:0] stamp_seconds, stamp_ns;
    reg [63:0] in_ps, latency;
    reg header_ok, holdover_wrong, cut_short, stomp_cut, chosen, either_time, in_overlap;
    begin
      frames = frames + 1;
      last_frame_ps = $time;
      length = obs_length - HEAD;
      bad = 0;
      header_ok = 1'b1;

      // A frame that overlaps a reset takes the first of its outcomes that fits, and an
      // expected frame that may be absent and fits none is passed over.
      cut_short = 1'b0;
      stomp_cut = 1'b0;
      chosen = 1'b0;
      while (expect_valid && overlap_now != "" && !chosen) begin
        if (allows(overlap_now, "e") && fits(0)) begin
          chosen = 1'b1;
        end else if (allows(overlap_now, "s") && fits(1)) begin
          expect_cut = 1'b1;
          stomp_cut = 1'b1;
          stomped_cuts = stomped_cuts + 1;
          chosen = 1'b1;
        end else if (allows(overlap_now, "t") && fits(2)) begin
          cut_short = 1'b1;
          chosen = 1'b1;
        end else if (allows(overlap_now, "a")) begin
          $display("%0t ns %s: expected frame %0d taken as absent", $time / 1000, label,
                   expect_count + 1);
          expect_count = expect_count + 1;
          absent_frames = absent_frames + 1;
          note_dropped(overlap_input);
          load_expected;
        end else begin
          chosen = 1'b1;
        end
      end
      in_overlap = expect_valid && overlap_now != "";
      either_time = in_overlap && allows(overlap_now, "u");
      if (obs_length > MAX_BYTES) begin
        fail($sformatf("frame %0d of %0d bytes too long", frames, obs_length));
        obs_length = MAX_BYTES;
        length = obs_length - HEAD;
        bad = 1;
      end
      if (obs_error) begin
        fail($sformatf("frame %0d sent with TX_ER", frames));
        bad = 1;
      end
      if (length < 0) begin
        if (!cut_short)
          fail($sformatf("frame %0d ends after %0d bytes, inside the preamble or tag", frames,
                         obs_length));
        length = 0;
        header_ok = 1'b0;
        bad = !cut_short;
      end

      // preamble or tag framing
      if (EGRESS && header_ok) begin
        for (i = 0; i < HEAD; i = i + 1)
          if (obs_bytes[i] !== (i == HEAD - 1 ? 8'hD5 : 8'h55)) header_ok = 1'b0;
        if (!header_ok) begin
          fail($sformatf("frame %0d preamble or SFD wrong", frames));
          bad = 1;
        end
      end

      mode = 0;
      stamp = -1;
      if (!expect_valid) begin
        fail($sformatf("frame %0d of %0d bytes not expected", frames, length));
        bad = 1;
      end else begin
        expect_count = expect_count + 1;
        offset = EGRESS ? 0 : HEAD;
        mode = cut_short ? 3 : stomp_cut ? 2 : EGRESS ? expect_fcs : expect_cut ? 2 : 0;
        stamp = EGRESS ? expect_stamp : -1;
        expect_unset = 1'b0;
        if (EGRESS && unset_next == expect_count) begin
          expect_unset = 1'b1;
          next_unset;
          if (stamp < 0)
            fail($sformatf("unset list names frame %0d, which has no stamp", expect_count));
        end

        // length and bytes, a cut frame no longer than the uncut one
        if (expect_cut && (length > expect_length - offset || length < 4)) begin
          fail($sformatf("cut frame %0d length %0d, expected 4 to %0d", frames, length,
                         expect_length - offset));
          bad = 1;
        end else if (!expect_cut && !cut_short && length != expect_length - offset) begin
          fail($sformatf("frame %0d length %0d, expected %0d", frames, length,
                         expect_length - offset));
          bad = 1;
        end
        fcs_start = (mode == 1 || mode == 2) && length >= 4 ? length - 4 : length;
        if (cut_short && fcs_start > expect_length - offset - 4)
          fcs_start = expect_length - offset - 4;
        first_bad = -1;
        for (i = 0; i < length && i < expect_length - offset; i = i + 1)
          if (!(stamp >= 0 && i >= stamp && i < stamp + 9) && i < fcs_start &&
              obs_bytes[HEAD + i] !== expect_bytes[offset + i] && first_bad < 0)
            first_bad = i;
        if (first_bad >= 0) begin
          fail($sformatf("frame %0d byte %0d is %02x, expected %02x", frames, first_bad,
                         obs_bytes[HEAD + first_bad], expect_bytes[offset + first_bad]));
          bad = 1;
        end

        // fcs by mode
        if (mode != 0 && length >= 4) begin
          crc = 32'hFFFFFFFF;
          for (i = 0; i < length - 4; i = i + 1) crc = crc32_byte(crc, obs_bytes[HEAD + i]);
          crc = ~crc;
          fcs = {obs_bytes[HEAD + length - 1], obs_bytes[HEAD + length - 2],
                 obs_bytes[HEAD + length - 3], obs_bytes[HEAD + length - 4]};
          if (mode == 1 && fcs !== crc) begin
            fail($sformatf("frame %0d FCS %08x, computed %08x", frames, fcs, crc));
            bad = 1;
          end
          if (mode == 2 && fcs !== ~crc) begin
            fail($sformatf("frame %0d FCS %08x, expected stomped %08x", frames, fcs, ~crc));
            bad = 1;
          end
          if (mode == 3 && fcs === crc) begin
            fail($sformatf("frame %0d cut short but its FCS %08x is right", frames, fcs));
            bad = 1;
          end
        end

        // pairing and latency
        j = find_input(expect_length - offset, 1);
        if (j < 0) j = find_input(expect_length - offset, 0);
        in_ps = 0;
        if (j < 0) begin
          fail($sformatf("frame %0d matches no input frame", frames));
          bad = 1;
        end else begin
          paired_next = j + 1;
          in_ps = in_time[j % RECORDS];
          if (length > 0 && !in_overlap) begin
            latency = obs_first_ps - in_ps;
            if (latency > max_latency_ps) max_latency_ps = latency;
            if (latency >= LATENCY_LIMIT_PS) begin
              fail($sformatf("frame %0d latency %0d ns", frames, latency / 1000));
              bad = 1;
            end
          end
        end

        // departure stamp
        if (EGRESS && stamp >= 0 && stamp + 9 <= fcs_start) begin
          stamp_seconds = {obs_bytes[HEAD + stamp + 1], obs_bytes[HEAD + stamp + 2],
                           obs_bytes[HEAD + stamp + 3], obs_bytes[HEAD + stamp + 4]};
          stamp_ns = {obs_bytes[HEAD + stamp + 5], obs_bytes[HEAD + stamp + 6],
                      obs_bytes[HEAD + stamp + 7], obs_bytes[HEAD + stamp + 8]};
          if (obs_bytes[HEAD + stamp][5:0] != 0) begin
            fail($sformatf("frame %0d stamp flags %02x", frames, obs_bytes[HEAD + stamp]));
            bad = 1;
          end
          check_holdover(obs_first_ps, obs_bytes[HEAD + stamp][6], "stamp", holdover_wrong);
          if (holdover_wrong) bad = 1;
          if (expect_unset) begin
            if (obs_bytes[HEAD + stamp][7]) begin
              fail($sformatf("frame %0d stamp with time set, expected clear", frames));
              bad = 1;
            end else begin
              unset_stamps = unset_stamps + 1;
            end
          end else if (!obs_bytes[HEAD + stamp][7]) begin
            unset_stamps = unset_stamps + 1;
            if (!time_set_relaxed && !either_time) begin
              fail($sformatf("frame %0d stamp without time set", frames));
              bad = 1;
            end
          end else begin
            check_stamp(obs_first_ps, stamp_seconds, 32, stamp_ns);
          end
        end

        // arrival tag
        if (!EGRESS && header_ok) begin
          tag_crc = 8'd0;
          for (i = 0; i < 7; i = i + 1) tag_crc = crc8_byte(tag_crc, obs_bytes[i]);
          if (obs_bytes[0] !== 8'hB1 || obs_bytes[0] !== expect_bytes[0]) begin
            fail($sformatf("frame %0d tag type %02x", frames, obs_bytes[0]));
            bad = 1;
          end
          if (obs_bytes[7] !== tag_crc) begin
            fail($sformatf("frame %0d tag check byte %02x, computed %02x", frames,
                           obs_bytes[7], tag_crc));
            bad = 1;
          end
          if ((!either_time && obs_bytes[1][7] != (expect_time_valid != 0)) ||
              obs_bytes[1][5:0] != 0) begin
            fail($sformatf("frame %0d tag flags %02x, time valid expected %0d", frames,
                           obs_bytes[1], expect_time_valid));
            bad = 1;
          end
          if (j >= 0) begin
            check_holdover(in_ps, obs_bytes[1][6], "tag", holdover_wrong);
            if (holdover_wrong) bad = 1;
          end
          if (obs_bytes[1][7]) begin
            if (j >= 0)
              check_stamp(in_ps, {24'd0, obs_bytes[2]}, 8,
                          {obs_bytes[3], obs_bytes[4], obs_bytes[5], obs_bytes[6]});
          end else begin
            invalid_stamps = invalid_stamps + 1;
            if ({obs_bytes[2], obs_bytes[3], obs_bytes[4], obs_bytes[5], obs_bytes[6]} != 0) begin
              fail($sformatf("frame %0d tag time not zero with time valid clear", frames));
              bad = 1;
            end
          end
        end
      end

      if (bad) mismatched = mismatched + 1;

      // observed dump, in the expected file's format; a frame cut short has no FCS to
      // decode and goes to the dropped list instead
      if (in_overlap) overlap_seen = overlap_seen + 1;
      if (cut_short) cut_frames = cut_frames + 1;
      if (cut_short && EGRESS) note_dropped(overlap_input);
      if (obs_fd != 0 && !(cut_short && EGRESS)) begin
        if (EGRESS)
          $fdisplay(obs_fd, "%0d %0d %0d %0d", expect_cut ? -length : length, stamp, mode,
                    expect_valid ? expect_outcome : -1);
        else
          $fdisplay(obs_fd, "%0d %0d", expect_cut || cut_short ? -obs_length : obs_length,
                    obs_bytes[1][7]);
        for (i = EGRESS ? HEAD : 0; i < obs_length; i = i + 1)
          if (i == obs_length - 1) $fwrite(obs_fd, "%02x", obs_bytes[i]);
          else $fwrite(obs_fd, "%02x ", obs_bytes[i]);
        $fwrite(obs_fd, "\n");
      end

      if (expect_valid) load_expected;
    end
  endtask

  // summary

  always @(posedge report) begin : summary
    integer missing, r, i, value, length;
    missing = 0;
    while (expect_valid) begin
      if (allows(overlap_now, "a")) begin
        absent_frames = absent_frames + 1;
        note_dropped(overlap_input);
      end else begin
        if (missing == 0)
          fail($sformatf("expected frame %0d never arrived", expect_count + 1));
        missing = missing + 1;
      end
      expect_count = expect_count + 1;
      load_expected;
    end
    if (unset_next != 0) fail($sformatf("unset list names frame %0d, not checked", unset_next));
    if (in_frame) fail("frame still in progress at the end");
    if (timing_violations > 0)
      fail($sformatf("%0d setup or hold violations, least setup %0d ps, least hold %0d ps",
                     timing_violations, min_setup_ps, min_hold_ps));
    $display("%s: frames %0d, missing %0d, mismatches %0d, max latency %0d ns, max stamp error %0d ps, stamps unset %0d, txc delay %0d ps, errors %0d",
             label, frames, missing, mismatched, max_latency_ps / 1000, max_stamp_ps,
             EGRESS ? unset_stamps : invalid_stamps, txc_delay_ps, error_count);
    if (ref_lost_ps != NEVER)
      $display("%s holdover: %0d of %0d frames flagged, stamp errors %0d to %0d ps", label,
               holdover_stamps, frames, least_error_ps, most_error_ps);
    if (overlap_seen + absent_frames > 0)
      $display("%s overlap: %0d frames seen across a reset, %0d of them cut, %0d absent", label,
               overlap_seen, cut_frames + stomped_cuts, absent_frames);
    if (obs_fd != 0) $fclose(obs_fd);
    obs_fd = 0;
    if (dropped_fd != 0) $fclose(dropped_fd);
    dropped_fd = 0;
  end

endmodule
