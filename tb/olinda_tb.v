`timescale 1ps/1ps

module olinda_tb;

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

`ifdef STANDIN
  dut_standin dut (
`else
  olinda_top dut (
`endif
    .phy_rxc(phy_rxc), .phy_rxd(phy_rxd), .phy_rx_ctl(phy_rx_ctl),
    .phy_txc(phy_txc), .phy_txd(phy_txd), .phy_tx_ctl(phy_tx_ctl),
    .chip_rxc(chip_rxc), .chip_rxd(chip_rxd), .chip_rx_ctl(chip_rx_ctl),
    .chip_txc(chip_txc), .chip_txd(chip_txd), .chip_tx_ctl(chip_tx_ctl),
    .osc_25m(osc_25m), .ref_10m(ref_10m), .pps(pps), .tod_rxd(tod_rxd),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n), .rst_n(rst_n)
  );

  // links

  reg         go, report;
  reg  [11:0] clock_run;
  reg  [63:0] pps_ps;
  reg  [47:0] tod_sec;
  reg  [31:0] tod_ns;
  reg  [1:0]  holdover_expect;
  reg         time_set_relaxed;
  wire [11:0] sent_all, expect_done;
  wire [31:0] path_errors [0:11];
  wire [63:0] last_frame_ps [0:11];

  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : port
      traffic_path #(.EGRESS(1), .PORT(p)) egress (
        .go(go), .clock_run(clock_run[6 + p]), .pps_ps(pps_ps), .tod_sec(tod_sec),
        .tod_ns(tod_ns), .holdover_expect(holdover_expect),
        .time_set_relaxed(time_set_relaxed), .report(report),
        .rxc(chip_rxc[p]), .rxd(chip_rxd[4*p +: 4]), .rx_ctl(chip_rx_ctl[p]),
        .txc(phy_txc[p]), .txd(phy_txd[4*p +: 4]), .tx_ctl(phy_tx_ctl[p]),
        .sent_all(sent_all[6 + p]), .expect_done(expect_done[6 + p]),
        .error_count(path_errors[6 + p]), .last_frame_ps(last_frame_ps[6 + p])
      );
      traffic_path #(.EGRESS(0), .PORT(p)) ingress (
        .go(go), .clock_run(clock_run[p]), .pps_ps(pps_ps), .tod_sec(tod_sec),
        .tod_ns(tod_ns), .holdover_expect(holdover_expect),
        .time_set_relaxed(time_set_relaxed), .report(report),
        .rxc(phy_rxc[p]), .rxd(phy_rxd[4*p +: 4]), .rx_ctl(phy_rx_ctl[p]),
        .txc(chip_txc[p]), .txd(chip_txd[4*p +: 4]), .tx_ctl(chip_tx_ctl[p]),
        .sent_all(sent_all[p]), .expect_done(expect_done[p]),
        .error_count(path_errors[p]), .last_frame_ps(last_frame_ps[p])
      );
    end
  endgenerate

  // oscillator, offset in parts per billion
  real osc_half;

  initial begin
    osc_25m = 1'b0;
    #1;
    osc_half = 20000.0 / (1.0 + osc_ppb * 1.0e-9);
    forever begin
      #(osc_half) osc_25m = ~osc_25m;
    end
  end

  // 10 MHz reference, rising on every 100 ns of true time
  reg ref_run;

  initial begin
    ref_run = 1'b1;
    forever begin
      ref_10m = ref_run && ($time / 50000) % 2 == 0;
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

  integer reg_errors;

  task automatic run_regs(input string file_name);
    integer fd, r, line;
    reg [63:0] kind, address, data;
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
          // a domain_reset write goes in ahead of the next access
          while (spi_event_wait) #(spi_half_ps);
          spi_access(kind == 0, address[23:0], data[31:0], value);
          if (kind != 0 && value !== data[31:0]) begin
            reg_errors = reg_errors + 1;
            if (reg_errors <= 20)
              $display("ERROR %0t ns %s line %0d: read %06x returned %08x, expected %08x",
                       $time / 1000, file_name, line, address[23:0], value, data[31:0]);
          end
          if (kind > 1 || address > 24'hFFFFFF || data > 32'hFFFFFFFF) r = -1;
          else read_fields(fd, 3, 7, r);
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
  integer event_count, event_errors;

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
  reg [63:0] reset_length_ps, tod_seconds, reset_mask;
  event reset_request, ref_stop_request, tod_request, domain_request;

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
        ref_run = 1'b0;
        holdover_expect = 2'd2;
        -> ref_stop_request;
      end else if (name == "ref_start") begin
        ref_run = 1'b1;
        holdover_expect = 2'd2;
      end else if (name == "tod") begin
        tod_seconds = argument.atohex();
        -> tod_request;
      end else begin
        $display("ERROR unknown event %s", name);
        event_errors = event_errors + 1;
      end
    end
  endtask

  // Events that take time run in their own process, so that a later event is never
  // held up by an earlier one of another kind.
  initial forever begin
    @(reset_request);
    rst_n = 1'b0;
    #(reset_length_ps);
    rst_n = 1'b1;
  end

  initial forever begin : domain_reset
    reg [31:0] unused;
    @(domain_request);
    spi_event_wait = 1'b1;
    spi_access(1'b1, 24'h000044, reset_mask[31:0], unused);
    spi_event_wait = 1'b0;
  end

  initial forever begin
    @(ref_stop_request);
    #(20000000);
    if (!ref_run) holdover_expect = 2'd1;
  end

  initial forever begin
    @(tod_request);
    tod_message(tod_seconds[47:0]);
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

  // sequence
  integer id_tries, i;
  reg [31:0] id_value;
  reg [63:0] quiet_ps, last_any_ps, drain_start_ps;
  reg mid_done;

  initial begin : sequence_main
    integer fd, r;
    go = 1'b0;
    report = 1'b0;
    clock_run = 12'hFFF;
    pps = 1'b0;
    pps_ps = 64'hFFFFFFFFFFFFFFFF;
    tod_rxd = 1'b1;
    holdover_expect = 2'd0;
    time_set_relaxed = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
    spi_event_wait = 1'b0;
    reg_errors = 0;
    rst_n = 1'b0;

    tod_sec = 0;
    tod_ns = 0;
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

    report = 1'b1;
    #1;
    errors = reg_errors + event_errors;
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

endmodule
