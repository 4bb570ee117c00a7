`timescale 1ps/1ps

module link_watch #(
  parameter string LABEL = "",
  parameter integer BITS = 12
) (
  input wire          txc,
  input wire          tx_ctl,
  input wire          clk,
  input wire [BITS:0] wr_level,
  input wire [BITS:0] cons_ptr,
  input wire          go,
  input wire          report
);

  // gaps at the pins, taken as traffic_path takes them
  integer idle_bytes, frames, gap_min, gap_under, gap_11, gap_12, gap_long;
  reg enable_bit, in_frame, seen_frame;

  initial begin
    idle_bytes = 0;
    frames = 0;
    gap_min = 1 << 30;
    gap_under = 0;
    gap_11 = 0;
    gap_12 = 0;
    gap_long = 0;
    in_frame = 1'b0;
    seen_frame = 1'b0;
  end

  // transmit clock against 125 MHz, over the whole run
  real first_edge, last_edge;
  integer edges;

  initial edges = 0;

  always @(posedge txc) begin
    if (edges == 0) first_edge = $realtime;
    last_edge = $realtime;
    edges = edges + 1;
    #1;
    enable_bit = tx_ctl;
    if (enable_bit) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frames = frames + 1;
        if (seen_frame) begin
          if (idle_bytes < gap_min) gap_min = idle_bytes;
          if (idle_bytes < 11) gap_under = gap_under + 1;
          else if (idle_bytes == 11) gap_11 = gap_11 + 1;
          else if (idle_bytes == 12) gap_12 = gap_12 + 1;
          else gap_long = gap_long + 1;
        end
      end
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        seen_frame = 1'b1;
        idle_bytes = 0;
      end
      idle_bytes = idle_bytes + 1;
    end
  end

  // frame buffer words not yet taken by the transmitter, a word is 4 bytes
  reg [BITS:0] used;
  integer used_max, window_max, window;
  localparam integer WINDOW_PS = 1000000000;

  initial begin
    used_max = 0;
    window_max = 0;
    window = 0;
  end

  always @(posedge clk) begin
    used = wr_level - cons_ptr;
    if (used > used_max) used_max = used;
    if (used > window_max) window_max = used;
  end

  // one line a millisecond, so that a backlog that grows shows in the log
  initial begin
    wait (go);
    forever begin
      #(WINDOW_PS);
      window = window + 1;
      $display("backlog %s ms %0d: max %0d bytes, frames %0d", LABEL, window,
               4 * window_max, frames);
      window_max = 0;
    end
  end

  always @(posedge report) begin
    if (edges > 1)
      $display("%s clock: %0d cycles, %0.2f ppm", LABEL, edges - 1,
               (8000.0 * (edges - 1) / (last_edge - first_edge) - 1.0) * 1.0e6);
    $display("%s watch: frames %0d, min gap %0d, gaps under 11 %0d, of 11 %0d, of 12 %0d, longer %0d, max backlog %0d bytes",
             LABEL, frames, seen_frame ? gap_min : -1, gap_under, gap_11, gap_12, gap_long, 4 * used_max);
  end

endmodule
