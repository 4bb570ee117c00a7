`timescale 1ps/1ps

module long_tb;

  olinda_tb tb ();

  // egress transmitters on the phy links, ingress on the chip links
  link_watch #(.LABEL("port 0 egress"), .BITS(12)) watch_phy0 (
    .txc(tb.phy_txc[0]), .tx_ctl(tb.phy_tx_ctl[0]), .clk(tb.dut.g_port[0].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[0].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[0].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 1 egress"), .BITS(12)) watch_phy1 (
    .txc(tb.phy_txc[1]), .tx_ctl(tb.phy_tx_ctl[1]), .clk(tb.dut.g_port[1].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[1].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[1].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 2 egress"), .BITS(12)) watch_phy2 (
    .txc(tb.phy_txc[2]), .tx_ctl(tb.phy_tx_ctl[2]), .clk(tb.dut.g_port[2].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[2].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[2].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 3 egress"), .BITS(12)) watch_phy3 (
    .txc(tb.phy_txc[3]), .tx_ctl(tb.phy_tx_ctl[3]), .clk(tb.dut.g_port[3].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[3].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[3].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 4 egress"), .BITS(12)) watch_phy4 (
    .txc(tb.phy_txc[4]), .tx_ctl(tb.phy_tx_ctl[4]), .clk(tb.dut.g_port[4].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[4].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[4].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 5 egress"), .BITS(12)) watch_phy5 (
    .txc(tb.phy_txc[5]), .tx_ctl(tb.phy_tx_ctl[5]), .clk(tb.dut.g_port[5].u_phy_tx.mac.clk),
    .wr_level(tb.dut.g_port[5].u_phy_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[5].u_phy_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));

  link_watch #(.LABEL("port 0 ingress"), .BITS(10)) watch_chip0 (
    .txc(tb.chip_txc[0]), .tx_ctl(tb.chip_tx_ctl[0]), .clk(tb.dut.g_port[0].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[0].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[0].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 1 ingress"), .BITS(10)) watch_chip1 (
    .txc(tb.chip_txc[1]), .tx_ctl(tb.chip_tx_ctl[1]), .clk(tb.dut.g_port[1].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[1].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[1].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 2 ingress"), .BITS(10)) watch_chip2 (
    .txc(tb.chip_txc[2]), .tx_ctl(tb.chip_tx_ctl[2]), .clk(tb.dut.g_port[2].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[2].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[2].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 3 ingress"), .BITS(10)) watch_chip3 (
    .txc(tb.chip_txc[3]), .tx_ctl(tb.chip_tx_ctl[3]), .clk(tb.dut.g_port[3].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[3].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[3].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 4 ingress"), .BITS(10)) watch_chip4 (
    .txc(tb.chip_txc[4]), .tx_ctl(tb.chip_tx_ctl[4]), .clk(tb.dut.g_port[4].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[4].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[4].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));
  link_watch #(.LABEL("port 5 ingress"), .BITS(10)) watch_chip5 (
    .txc(tb.chip_txc[5]), .tx_ctl(tb.chip_tx_ctl[5]), .clk(tb.dut.g_port[5].u_chip_tx.mac.clk),
    .wr_level(tb.dut.g_port[5].u_chip_tx.mac.wr_level),
    .cons_ptr(tb.dut.g_port[5].u_chip_tx.mac.cons_ptr), .go(tb.go), .report(tb.report));

endmodule
