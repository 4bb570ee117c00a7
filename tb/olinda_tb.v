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

module olinda_tb #(
  // tod_settled mark of the build, which a case's settle.txt must match
  parameter integer SETTLE_LOG2 = 21
);

  string case_dir, out_dir, case_name;
  integer seed, spi_half_ps, timeout_us, osc_ppb, errors;
  reg spi_debug;

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("case=%s", case_name)) case_name = case_dir;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spi_half_ps=%d", spi_half_ps)) spi_half_ps = 20000;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 200000;
    if (!$value$plusargs("osc_ppb=%d", osc_ppb)) osc_ppb = 0;
    spi_debug = $test$plusargs("spi_debug");
    errors = 0;
  end

  // pins

  wire [5:0]  phy_rxc, phy_rx_ctl, phy_txc, phy_tx_ctl;
  wire [23:0] phy_rxd, phy_txd;
  wire [5:0]  chip_rxc, chip_rx_ctl, chip_txc, chip_tx_ctl;
  wire [23:0] chip_rxd, chip_txd;
  reg         osc_25m, ref_10m, pps, tod_rxd, rst_n;
  reg         spi_sck, spi_cs_n, spi_mosi;
  wire        spi_miso, irq_n;

  // irq_n is open drain
  pullup (irq_n);

  // The device's own input and output delays, which the cell models lack: the
  // LVCMOS33 buffer and route of ref_10m and pps, and the ODDRX1F and LVCMOS18
  // buffer of every PHY transmit pin (interface timing budgets). The links see
  // the pins after them.
  localparam integer REF_INPUT_PS = 2800;
  localparam integer PPS_INPUT_PS = 2810;
  localparam integer PHY_OUTPUT_PS = 2328;
  wire        ref_in, pps_in;
  wire [5:0]  phy_txc_pin, phy_tx_ctl_pin;
  wire [23:0] phy_txd_pin;

  assign #(REF_INPUT_PS) ref_in = ref_10m;
  assign #(PPS_INPUT_PS) pps_in = pps;
  assign #(PHY_OUTPUT_PS) phy_txc_pin = phy_txc;
  assign #(PHY_OUTPUT_PS) phy_txd_pin = phy_txd;
  assign #(PHY_OUTPUT_PS) phy_tx_ctl_pin = phy_tx_ctl;

`ifdef STANDIN
  dut_standin dut (
`elsif NETLIST
  // the synthesized netlist keeps the default mark and has no parameters
  olinda_top dut (
`else
  olinda_top #(.SETTLE_LOG2(SETTLE_LOG2)) dut (
`endif
    .phy_rxc(phy_rxc), .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
    .phy_txc(phy_txc), .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl),
    .chip_rxc(chip_rxc), .chip_rxd(chip_rxd), .chip_rx_ctl(chip_rx_ctl),
    .chip_txc(chip_txc), .chip_txd(chip_txd), .chip_tx_ctl(chip_tx_ctl),
    .osc_25m(osc_25m), .ref_10m(ref_in), .pps(pps_in), .tod_rxd(tod_rxd),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n), .rst_n(rst_n)
  );

  // links

  reg         go, report;
  reg  [11:0] clock_run;
  reg  [63:0] pps_ps;
  reg  [47:0] tod_sec;
  reg  [31:0] tod_ns;
  reg  [63:0] line_ps;
  reg  [47:0] line_sec;
  reg  [31:0] line_ns;
  reg  [63:0] ref_stop_ps, ref_lost_ps, ref_back_ps, relock_ps;
  localparam [63:0] NEVER = 64'hFFFFFFFFFFFFFFFF;
  reg         time_set_relaxed;
  wire [11:0] sent_all, expect_done;
  wire [31:0] path_errors [0:11];
  wire [63:0] last_frame_ps [0:11];

  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : port
      traffic_path #(.EGRESS(1), .PORT(p)) egress (
        .go(go), .clock_run(clock_run[6 + p]), .pps_ps(pps_ps), .tod_sec(tod_sec),
        .tod_ns(tod_ns), .line_ps(line_ps), .line_sec(line_sec),
        .line_ns(line_ns), .ref_stop_ps(ref_stop_ps), .ref_lost_ps(ref_lost_ps),
        .ref_back_ps(ref_back_ps), .relock_ps(relock_ps),
        .time_set_relaxed(time_set_relaxed), .report(report),
        .rxc(chip_rxc[p]), .rxd(chip_rxd[4*p +: 4]), .rx_ctl(chip_rx_ctl[p]),
        .txc(phy_txc_pin[p]), .txd(phy_txd_pin[4*p +: 4]), .tx_ctl(phy_tx_ctl_pin[p]),
        .sent_all(sent_all[6 + p]), .expect_done(expect_done[6 + p]),
        .error_count(path_errors[6 + p]), .last_frame_ps(last_frame_ps[6 + p])
      );
      traffic_path #(.EGRESS(0), .PORT(p)) ingress (
        .go(go), .clock_run(clock_run[p]), .pps_ps(pps_ps), .tod_sec(tod_sec),
        .tod_ns(tod_ns), .line_ps(line_ps), .line_sec(line_sec),
        .line_ns(line_ns), .ref_stop_ps(ref_stop_ps), .ref_lost_ps(ref_lost_ps),
        .ref_back_ps(ref_back_ps), .relock_ps(relock_ps),
        .time_set_relaxed(time_set_relaxed), .report(report),
        .rxc(phy_rxc[p]), .rxd(phy_rxd[4*p +: 4]), .rx_ctl(phy_rx_ctl[p]),
        .txc(chip_txc[p]), .txd(chip_txd[4*p +: 4]), .tx_ctl(chip_tx_ctl[p]),
        .sent_all(sent_all[p]), .expect_done(expect_done[p]),
        .error_count(path_errors[p]), .last_frame_ps(last_frame_ps[p])
      );
    end
  endgenerate

  // event counts, declared ahead of every block that counts errors into them
  integer event_count, event_errors;

  // oscillator, offset in parts per billion from +osc_ppb or else osc.txt
  real osc_half;
  longint osc_edges;
  reg osc_given;

  initial begin : oscillator
    integer fd, r;
    osc_25m = 1'b0;
    osc_given = 1'b0;
    #1;
    if ($value$plusargs("osc_ppb=%d", osc_ppb)) begin
      osc_given = 1'b1;
    end else begin
      fd = $fopen({case_dir, "/osc.txt"}, "r");
      if (fd != 0) begin
        r = $fscanf(fd, "%d", osc_ppb);
        if (r != 1 || osc_ppb < -200000 || osc_ppb > 200000) begin
          $display("ERROR osc.txt unparsed or beyond 200 ppm");
          event_errors = event_errors + 1;
        end
        osc_given = 1'b1;
        $fclose(fd);
      end
    end
    osc_half = 20000.0 / (1.0 + osc_ppb * 1.0e-9);

    // edges on absolute times, so that rounding to 1 ps does not take out the offset
    osc_edges = 0;
    forever begin
      osc_edges = osc_edges + 1;
      #(1 + osc_edges * osc_half - $realtime) osc_25m = ~osc_25m;
    end
  end

  // TXC period of port 0 while the traffic runs
  reg [63:0] txc_first_ps, txc_last_ps;
  longint txc_edges;

  initial begin
    txc_edges = -1;
    wait (go);
    while (!report) begin
      @(posedge phy_txc[0]);
      if (txc_edges < 0) txc_first_ps = $time;
      txc_last_ps = $time;
      txc_edges = txc_edges + 1;
    end
  end

  task automatic txc_summary;
    real period, offset;
    begin
      if (txc_edges < 1000) begin
        $display("txc period not measured, %0d edges", txc_edges);
        if (osc_given) begin
          $display("ERROR TXC period not measured with an oscillator offset given");
          event_errors = event_errors + 1;
        end
      end else begin
        period = (txc_last_ps - txc_first_ps) * 1.0 / txc_edges;
        offset = (8000.0 / period - 1.0) * 1.0e6;
        $display("txc period %0.6f ps over %0d cycles, %0.4f ppm against 125 MHz, oscillator %0.4f ppm",
                 period, txc_edges, offset, osc_ppb / 1000.0);
        if (osc_given && (offset - osc_ppb / 1000.0 > 0.01 || osc_ppb / 1000.0 - offset > 0.01)) begin
          $display("ERROR TXC does not follow the oscillator offset");
          event_errors = event_errors + 1;
        end
      end
    end
  endtask

  // 10 MHz reference, rising on every 100 ns of true time
  reg ref_run;
  reg [63:0] ref_last_rise_ps;

  initial begin
    ref_run = 1'b1;
    ref_last_rise_ps = 0;
    forever begin
      ref_10m = ref_run && ($time / 50000) % 2 == 0;
      if (ref_10m) ref_last_rise_ps = $time;
      #50000;
    end
  end

  // time-of-day uart, 115200 baud
  localparam UART_BIT_PS = 8680556;

  task automatic uart_byte(input [7:0] data);
    integer i;
    begin
      tod_rxd = 1'b0;
      #(UART_BIT_PS);
      for (i = 0; i < 8; i = i + 1) begin
        tod_rxd = data[i];
        #(UART_BIT_PS);
      end
      tod_rxd = 1'b1;
      #(UART_BIT_PS);
    end
  endtask

  task automatic tod_message(input [47:0] seconds);
    integer i;
    reg [7:0] sum;
    begin
      sum = 8'd0;
      uart_byte(8'h7E);
      for (i = 5; i >= 0; i = i - 1) begin
        uart_byte(seconds[8*i +: 8]);
        sum = sum + seconds[8*i +: 8];
      end
      uart_byte(sum);
    end
  endtask

  `include "case_tokens.vh"

  // host spi, mode 0
  reg spi_busy, spi_event_wait;

  task automatic spi_bits(input integer count, input [63:0] out_bits, output [63:0] in_bits);
    integer i;
    begin
      in_bits = 0;
      for (i = count - 1; i >= 0; i = i - 1) begin
        spi_mosi = out_bits[i];
        #(spi_half_ps);
        spi_sck = 1'b1;
        in_bits = {in_bits[62:0], spi_miso === 1'b1};
        if (spi_debug) $display("%0t ns: spi bit mosi %b miso %b", $time / 1000, spi_mosi, spi_miso);
        #(spi_half_ps);
        spi_sck = 1'b0;
      end
    end
  endtask

  task automatic spi_access(input write, input [23:0] address, input [31:0] wdata,
                            output [31:0] rdata);
    reg [63:0] unused, word;
    begin
      while (spi_busy) #(spi_half_ps);
      spi_busy = 1'b1;
      spi_cs_n = 1'b0;
      #(spi_half_ps);
      spi_bits(32, {32'd0, write ? 8'h02 : 8'h0B, address}, unused);
      if (write) begin
        spi_bits(32, {32'd0, wdata}, unused);
        rdata = 0;
      end else begin
        spi_bits(8, 64'd0, unused);
        spi_bits(32, 64'd0, word);
        rdata = word[31:0];
      end
      #(spi_half_ps);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(4 * spi_half_ps);
      spi_busy = 1'b0;
    end
  endtask

  // one read transaction of several words, into words_read
  localparam MAX_READ_WORDS = 16;
  reg [31:0] words_read [0:MAX_READ_WORDS-1];
  reg [31:0] words_expected [0:MAX_READ_WORDS-1];

  task automatic spi_read_words(input [23:0] address, input integer count);
    reg [63:0] unused, word;
    integer k;
    begin
      while (spi_busy) #(spi_half_ps);
      spi_busy = 1'b1;
      spi_cs_n = 1'b0;
      #(spi_half_ps);
      spi_bits(32, {32'd0, 8'h0B, address}, unused);
      spi_bits(8, 64'd0, unused);
      for (k = 0; k < count; k = k + 1) begin
        spi_bits(32, 64'd0, word);
        words_read[k] = word[31:0];
      end
      #(spi_half_ps);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(4 * spi_half_ps);
      spi_busy = 1'b0;
    end
  endtask

  integer reg_errors;

  task automatic run_regs(input string file_name);
    integer fd, r, line, words, k, high_status;
    reg [63:0] kind, address, data, high;
    reg [31:0] value;
    begin
      fd = $fopen({case_dir, "/", file_name}, "r");
      if (fd == 0) begin
        $display("ERROR %s missing", file_name);
        reg_errors = reg_errors + 1;
      end else begin
        line = 0;
        read_fields(fd, 3, 7, r);
        while (r == 1) begin
          kind = field[0];
          address = field[1];
          data = field[2];
          line = line + 1;

          // a read of kind 3 must return a value from data to a fourth field
          high = data;
          high_status = 1;
          if (kind == 3) read_number(fd, 1, high, high_status);

          // kind 2 lines continue the read transaction of the line before
          words = 1;
          words_expected[0] = data[31:0];
          read_fields(fd, 3, 7, r);
          while (kind == 1 && r == 1 && field[0] == 2 && field[1] == address + 4 * words &&
                 field[2] <= 32'hFFFFFFFF && words < MAX_READ_WORDS) begin
            words_expected[words] = field[2];
            words = words + 1;
            line = line + 1;
            read_fields(fd, 3, 7, r);
          end

          // a domain_reset write goes in ahead of the next access
          while (spi_event_wait) #(spi_half_ps);
          if (kind == 0) spi_access(1'b1, address[23:0], data[31:0], value);
          else spi_read_words(address[23:0], words);
          for (k = 0; kind != 0 && k < words; k = k + 1)
            if (kind == 3 ? ^words_read[k] === 1'bx || words_read[k] < data[31:0] ||
                            words_read[k] > high[31:0]
                          : words_read[k] !== words_expected[k]) begin
              reg_errors = reg_errors + 1;
              if (reg_errors <= 20)
                $display("ERROR %0t ns %s line %0d: read %06x returned %08x, expected %08x%s",
                         $time / 1000, file_name, line - words + 1 + k, address[23:0] + 4 * k,
                         words_read[k], words_expected[k],
                         kind == 3 ? $sformatf(" to %08x", high[31:0]) : "");
            end
          if ((kind > 1 && kind != 3) || address > 24'hFFFFFF || data > 32'hFFFFFFFF ||
              high_status != 1 || high > 32'hFFFFFFFF || high < data) r = -1;
        end
        if (r != 0) begin
          $display("ERROR %s line %0d unparsed", file_name, line + 1);
          reg_errors = reg_errors + 1;
        end
        $fclose(fd);
        $display("%0t ns: %s done, %0d accesses", $time / 1000, file_name, line);
        $fflush;
      end
    end
  endtask

  // events, times in ns after the 1PPS edge
  localparam MAX_EVENTS = 256;
  reg [63:0] event_ns [0:MAX_EVENTS-1];
  string event_name [0:MAX_EVENTS-1];
  string event_argument [0:MAX_EVENTS-1];

  initial begin : read_events
    integer fd, r, s1, s2;
    reg [63:0] at;
    string name, argument;
    event_count = 0;
    event_errors = 0;
    #1;
    fd = $fopen({case_dir, "/events.txt"}, "r");
    if (fd != 0) begin
      read_number(fd, 0, at, r);
      if (r == 1) begin
        read_word(fd, name, s1);
        read_word(fd, argument, s2);
        if (!s1 || !s2) r = -1;
      end
      while (r == 1 && event_count < MAX_EVENTS) begin
        event_ns[event_count] = at;
        event_name[event_count] = name;
        event_argument[event_count] = argument;
        event_count = event_count + 1;
        read_number(fd, 0, at, r);
        if (r == 1) begin
          read_word(fd, name, s1);
          read_word(fd, argument, s2);
          if (!s1 || !s2) r = -1;
        end
      end
      if (r != 0) begin
        $display("ERROR events.txt line %0d unparsed", event_count + 1);
        event_errors = event_errors + 1;
      end
      $fclose(fd);
    end
  end

  integer events_done;
  reg [63:0] reset_length_ps, tod_seconds, reset_mask, line_value;
  event reset_request, ref_start_request, tod_request, domain_request, pps_request;

  function automatic integer is_number(input string text, input integer hex);
    integer i, c;
    begin
      is_number = text.len() > 0;
      for (i = 0; i < text.len(); i = i + 1) begin
        c = text[i];
        if (!(c >= 48 && c <= 57) && !(hex && (c >= 97 && c <= 102 || c >= 65 && c <= 70)))
          is_number = 0;
      end
    end
  endfunction

  task automatic apply_event(input string name, input string argument);
    integer value;
    begin
      $display("%0t ns: event %s %s", $time / 1000, name, argument);
      $fflush;
      if (!is_number(argument, name == "domain_reset" || name == "tod")) begin
        $display("ERROR event %s: argument %s is not a number", name, argument);
        event_errors = event_errors + 1;
      end else if (name == "clock_stop" || name == "clock_start") begin
        value = argument.atoi();
        if (value < 0 || value > 11) begin
          $display("ERROR event %s: link %s out of range", name, argument);
          event_errors = event_errors + 1;
        end else begin
          clock_run[value] = name == "clock_start";
        end
      end else if (name == "board_reset") begin
        time_set_relaxed = 1'b1;
        reset_length_ps = argument.atoi() * 64'd1000;
        -> reset_request;
      end else if (name == "domain_reset") begin
        reset_mask = argument.atohex();
        if (reset_mask[2:1] != 0) time_set_relaxed = 1'b1;
        -> domain_request;
      end else if (name == "ref_stop") begin
        if (ref_lost_ps != NEVER) begin
          $display("ERROR a second ref_stop, the holdover rules take one loss a case");
          event_errors = event_errors + 1;
        end
        ref_run = 1'b0;
        ref_stop_ps = $time;
        ref_lost_ps = ref_last_rise_ps;
      end else if (name == "ref_start") begin
        ref_run = 1'b1;
        ref_back_ps = $time;
        -> ref_start_request;
      end else if (name == "tod") begin
        tod_seconds = argument.atohex();
        -> tod_request;
      end else if (name == "pps") begin
        if (pps) begin
          $display("ERROR event pps while the 1PPS pin is still high");
          event_errors = event_errors + 1;
        end
        line_value = 0;
        for (value = 0; value < argument.len(); value = value + 1)
          line_value = line_value * 10 + (argument[value] - 48);
        line_sec = line_value / 64'd1000000000;
        line_ns = line_value % 64'd1000000000;
        line_ps = $time;
        pps = 1'b1;
        -> pps_request;
      end else begin
        $display("ERROR unknown event %s", name);
        event_errors = event_errors + 1;
      end
    end
  endtask

  // first accesses of first.txt, made after board resets
  localparam MAX_FIRST = 16;
  reg [63:0] first_kind [0:MAX_FIRST-1];
  reg [63:0] first_address [0:MAX_FIRST-1];
  reg [63:0] first_data [0:MAX_FIRST-1];
  integer first_count, first_next, release_edges;
  event first_request;

  // Events that take time run in their own process, so that a later event is never
  // held up by an earlier one of another kind.
  initial forever begin
    @(reset_request);
    rst_n = 1'b0;
    if (first_next < first_count) -> first_request;
    #(reset_length_ps);
`ifndef NO_PROBES
    @(posedge dut.clk_proc);
    #1000;
`endif
    rst_n = 1'b1;
  end

  // Register accesses for the first clk_proc cycle after a board reset, from the proc
  // lines of first.txt, one for each board_reset event in turn. rst_n rises 1 ns after a
  // clk_proc edge, and the register bus leaves reset release_edges edges later, as
  // measured when the power-on reset ended. The access is shifted in during the reset
  // and its last request edge is held until just after edge release_edges - 2, so that
  // the two-flop synchronizer hands the request over at the first edge out of reset.
  initial begin : read_first
    integer fd, s1, r, k;
    reg [63:0] value [0:2];
    string kind;
    first_count = 0;
    first_next = 0;
    release_edges = 0;
    #1;
    fd = $fopen({case_dir, "/first.txt"}, "r");
    if (fd != 0) begin
      read_word(fd, kind, s1);
      while (s1) begin
        r = 1;
        for (k = 0; k < ((kind == "rx" || kind == "time") ? 2 : 3); k = k + 1)
          if (r == 1) read_number(fd, kind == "proc" && k > 0, value[k], r);
        if (r != 1) begin
          $display("ERROR first.txt line unparsed");
          event_errors = event_errors + 1;
          s1 = 0;
        end else begin
          if (kind == "proc" && first_count < MAX_FIRST) begin
            first_kind[first_count] = value[0];
            first_address[first_count] = value[1];
            first_data[first_count] = value[2];
            first_count = first_count + 1;
          end
          read_word(fd, kind, s1);
        end
      end
      $fclose(fd);
    end
  end

`ifndef NO_PROBES
  // domain reset edges, for reading the reset windows of a case against the log
  always @(dut.rst_proc) if (go) $display("%0t ns: rst_proc %0d", $time / 1000, dut.rst_proc);
  always @(dut.rst_tx) if (go) $display("%0t ns: rst_tx %0d", $time / 1000, dut.rst_tx);
  always @(dut.rst_time) if (go) $display("%0t ns: rst_time %0d", $time / 1000, dut.rst_time);

  initial forever begin : measure_release
    integer count;
    @(posedge rst_n);
    count = 0;
    do begin
      @(posedge dut.clk_proc);
      #1;
      count = count + 1;
    end while (dut.u_spi.rst === 1'b1 && count < 64);
    release_edges = count;
  end
`endif

  initial forever begin : first_access
    reg [63:0] unused, word;
    reg [63:0] hold_until;
    integer index, bits, arrived;
    @(first_request);
    index = first_next;
    first_next = first_next + 1;
    hold_until = $time + reset_length_ps + 64'd2000000;
`ifdef NO_PROBES
    $display("ERROR first access needs the design");
    event_errors = event_errors + 1;
`else
    spi_event_wait = 1'b1;
    while (spi_busy) #(spi_half_ps);
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
    #(spi_half_ps);
    word = first_kind[index] == 0 ? {8'h02, first_address[index][23:0], first_data[index][31:0]}
                                  : {32'd0, 8'h0B, first_address[index][23:0]};
    bits = first_kind[index] == 0 ? 64 : 32;
    spi_bits(bits - 1, word >> 1, unused);
    spi_mosi = word[0];
    #(spi_half_ps);

    // the last rising edge, after edge release_edges - 2
    if (release_edges < 3) begin
      $display("ERROR first access: register bus released %0d edges after rst_n", release_edges);
      event_errors = event_errors + 1;
    end
    wait (rst_n === 1'b1);
    repeat (release_edges - 2) @(posedge dut.clk_proc);
    #2000;
    fork
      begin : watch_arrival
        integer edges;
        arrived = 0;
        @(negedge dut.u_spi.rst);
        edges = 0;
        while (arrived == 0 && edges < 16) begin
          @(posedge dut.clk_proc);
          #1;
          edges = edges + 1;
          if (dut.rb_req === 1'b1) arrived = edges;
        end
      end
    join_none
    spi_sck = 1'b1;
    #(spi_half_ps);
    spi_sck = 1'b0;
    if (first_kind[index] != 0) begin
      spi_bits(8, 64'd0, unused);
      spi_bits(32, 64'd0, word);
      if (word[31:0] !== first_data[index][31:0]) begin
        $display("ERROR first access: read %06x returned %08x, expected %08x",
                 first_address[index][23:0], word[31:0], first_data[index][31:0]);
        reg_errors = reg_errors + 1;
      end
    end
    #(spi_half_ps);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * spi_half_ps);
    if ($time < hold_until) #(hold_until - $time);
    if (arrived != 1) begin
      if (arrived == 0)
        $display("ERROR first access %s %06x: request reached the register bus in none of the 16 edges after the reset, expected at edge 1",
                 first_kind[index] == 0 ? "write" : "read", first_address[index][23:0]);
      else
        $display("ERROR first access %s %06x: request reached the register bus at edge %0d after the reset, expected at edge 1",
                 first_kind[index] == 0 ? "write" : "read", first_address[index][23:0], arrived);
      event_errors = event_errors + 1;
    end else begin
      $display("%0t ns: first access %s %06x, request on the register bus at clk_proc edge 1 after the reset",
               $time / 1000, first_kind[index] == 0 ? "write" : "read", first_address[index][23:0]);
    end
    spi_busy = 1'b0;
    spi_event_wait = 1'b0;
`endif
  end

  initial forever begin : domain_reset
    reg [31:0] unused;
    @(domain_request);
    spi_event_wait = 1'b1;
    spi_access(1'b1, 24'h000044, reset_mask[31:0], unused);
    spi_event_wait = 1'b0;
  end

  // Lock after a reference loss is seen on irq_n, so a case with ref_start must enable
  // the lock interrupt and clear it before the loss.
  initial forever begin
    @(ref_start_request);
    if (irq_n === 1'b0) begin
      $display("ERROR irq_n asserted at ref_start, the lock interrupt was not cleared");
      event_errors = event_errors + 1;
    end
    wait (irq_n === 1'b0);
    relock_ps = $time;
    $display("%0t ns: lock interrupt, %0d ns after ref_start", $time / 1000,
             (relock_ps - ref_back_ps) / 1000);
  end

  initial forever begin
    @(tod_request);
    tod_message(tod_seconds[47:0]);
  end

  initial forever begin
    @(pps_request);
    #(10000000);
    pps = 1'b0;
  end

  initial begin : events
    integer i;
    events_done = 0;
    wait (go);
    for (i = 0; i < event_count; i = i + 1) begin
      if (pps_ps + event_ns[i] * 1000 > $time)
        #(pps_ps + event_ns[i] * 1000 - $time);
      apply_event(event_name[i], event_argument[i]);
      events_done = events_done + 1;
    end
  end

  // watchdog
  initial begin
    #1;
    #(timeout_us * 64'd1000000);
    $display("ERROR time-out after %0d us", timeout_us);
    $display("FAIL %s", case_name);
    $fatal(1, "time-out");
  end

  // rewriter input queue, the write-side fill of each chip link's crossing fifo,
  // against the port's bound from queue.txt or else 72 words
  integer queue_errors, queue_bound [0:5], queue_max [0:5];

  initial begin : read_queue_bounds
    integer fd, r, q;
    reg [63:0] port_number, words;
    queue_errors = 0;
    for (q = 0; q < 6; q = q + 1) begin
      queue_bound[q] = 72;
      queue_max[q] = 0;
    end
    #1;
    fd = $fopen({case_dir, "/queue.txt"}, "r");
    if (fd != 0) begin
      read_number(fd, 0, port_number, r);
      while (r == 1) begin
        read_number(fd, 0, words, r);
        if (r != 1 || port_number > 5 || words > 512) r = -1;
        else begin
          queue_bound[port_number] = words;
          read_number(fd, 0, port_number, r);
        end
      end
      if (r != 0) begin
        $display("ERROR queue.txt unparsed");
        queue_errors = queue_errors + 1;
      end
      $fclose(fd);
    end
  end

`ifndef NO_PROBES
`define QUEUE_FILL(link) dut.g_rx[link].u_port.fifo.used
  generate
    for (p = 0; p < 6; p = p + 1) begin : queue_watch
      always @(posedge chip_rxc[p])
        if (`QUEUE_FILL(6 + p) > queue_max[p]) begin
          if (queue_max[p] <= queue_bound[p] && `QUEUE_FILL(6 + p) > queue_bound[p]) begin
            $display("ERROR %0t ns port %0d input queue holds %0d words, bound %0d", $time / 1000,
                     p, `QUEUE_FILL(6 + p), queue_bound[p]);
            queue_errors = queue_errors + 1;
          end
          queue_max[p] = `QUEUE_FILL(6 + p);
        end
    end
  endgenerate
`undef QUEUE_FILL
`endif

  always @(posedge report) begin : queue_summary
    integer q;
    for (q = 0; q < 6; q = q + 1)
      $display("port %0d input queue: at most %0d words, bound %0d", q, queue_max[q], queue_bound[q]);
  end

  // sequence
  integer id_tries, i;
  reg [31:0] id_value;
  reg [63:0] quiet_ps, last_any_ps, drain_start_ps;
  reg mid_done;

  initial begin : sequence_main
    integer fd, r, settle_case;
    go = 1'b0;
    report = 1'b0;
    clock_run = 12'hFFF;
    pps = 1'b0;
    pps_ps = 64'hFFFFFFFFFFFFFFFF;
    tod_rxd = 1'b1;
    ref_stop_ps = NEVER;
    ref_lost_ps = NEVER;
    ref_back_ps = NEVER;
    relock_ps = NEVER;
    time_set_relaxed = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
    spi_event_wait = 1'b0;
    reg_errors = 0;
    rst_n = 1'b0;

    fd = $fopen({case_dir, "/settle.txt"}, "r");
    settle_case = 21;
    if (fd != 0) begin
      r = $fscanf(fd, "%d", settle_case);
      if (r != 1) settle_case = -1;
      $fclose(fd);
    end
    if (settle_case != SETTLE_LOG2) begin
      $display("ERROR case asks for a settle mark of 2^%0d cycles, the build has 2^%0d", settle_case,
               SETTLE_LOG2);
      reg_errors = reg_errors + 1;
    end

    tod_sec = 0;
    tod_ns = 0;
    line_ps = NEVER;
    line_sec = 0;
    line_ns = 0;
    fd = $fopen({case_dir, "/time.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR time.txt missing");
      reg_errors = reg_errors + 1;
    end else begin
      read_fields(fd, 2, 1, r);
      tod_sec = field[0];
      tod_ns = field[1];
      if (r != 1 || field[1] > 999999999) begin
        $display("ERROR time.txt unparsed");
        reg_errors = reg_errors + 1;
      end
      $fclose(fd);
    end

    #(2000000);
`ifndef NO_PROBES
    @(posedge dut.clk_proc);
    #1000;
`endif
    rst_n = 1'b1;

    // wait for the design to answer
    id_tries = 0;
    id_value = 0;
    while (id_value != 32'h4F494F41 && id_tries < 100) begin
      #(2000000);
      spi_access(1'b0, 24'h000000, 0, id_value);
      id_tries = id_tries + 1;
    end
    if (id_value != 32'h4F494F41) begin
      $display("ERROR ID register never read 4f494f41 (last %08x)", id_value);
      reg_errors = reg_errors + 1;
    end
    $display("%0t ns: design answers", $time / 1000);
    $fflush;

    run_regs("regs_pre.txt");

    // pps on a 10 MHz edge, about 1 us later
    #(1000000);
    #(100000 - $time % 100000);
    pps = 1'b1;
    pps_ps = $time;
    $display("%0t ns: 1PPS", $time / 1000);
    $fflush;
    fork
      begin
        #(10000000);
        pps = 1'b0;
      end
    join_none

    #(1000000);
    go = 1'b1;

    // table updates while the traffic flows
    mid_done = 1'b1;
    fd = $fopen({case_dir, "/regs_mid.txt"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      mid_done = 1'b0;
      fork
        begin
          run_regs("regs_mid.txt");
          mid_done = 1'b1;
        end
      join_none
    end

    // traffic and drain
    // a link whose clock is left stopped has sent all it can
    wait (&(sent_all | ~clock_run));
    $display("%0t ns: inputs sent", $time / 1000);
    $fflush;
    drain_start_ps = $time;
    quiet_ps = 0;
    while (!(&expect_done && quiet_ps >= 20000000) && quiet_ps < 200000000) begin
      #(1000000);
      last_any_ps = drain_start_ps;
      for (i = 0; i < 12; i = i + 1)
        if (last_frame_ps[i] > last_any_ps) last_any_ps = last_frame_ps[i];
      quiet_ps = $time - last_any_ps;
    end
    wait (events_done == event_count && mid_done);
    $display("%0t ns: drained", $time / 1000);
    $fflush;

    run_regs("regs_post.txt");

    txc_summary;
    if (ref_back_ps != NEVER && relock_ps == NEVER)
      $display("no lock interrupt after ref_start, the holdover flag is expected to the end");

    report = 1'b1;
    #1;
    errors = reg_errors + event_errors + queue_errors;
    for (i = 0; i < 12; i = i + 1) errors = errors + path_errors[i];
    $display("case %s: register errors %0d, event errors %0d, total errors %0d", case_name,
             reg_errors, event_errors, errors);
    if (errors == 0) begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $display("FAIL %s", case_name);
      $fatal(1, "case failed");
    end
  end

`ifndef NO_PROBES
  // hop delay words of the PHY transmit MACs that the counters take (bit 28), one a
  // line in obs_delay<p>.txt, each read at its status toggle
  genvar delay_port;
  generate
    for (delay_port = 0; delay_port < 6; delay_port = delay_port + 1) begin : g_delay_words
      integer fd;
      reg seen;
      reg [31:0] word;

      initial begin
        seen = 1'b0;
        #1;
        fd = $fopen($sformatf("%0s/obs_delay%0d.txt", out_dir, delay_port), "w");
      end

      always @(dut.tx_stat_toggle[delay_port])
        if (dut.tx_stat_toggle[delay_port] !== seen) begin
          seen = dut.tx_stat_toggle[delay_port];
          word = dut.tx_delay_word[32 * delay_port +: 32];
          if (word[28]) begin
            $fdisplay(fd, "%0d %0d %0d", word[27:25], word[24:23], word[22:0]);
            $fflush(fd);
          end
        end
    end
  endgenerate
`endif

endmodule
