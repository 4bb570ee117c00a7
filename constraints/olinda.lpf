# generated from the Trellis package data by: python3 scripts/make_pinout.py -o constraints/olinda.lpf

FREQUENCY PORT "osc_25m" 25.0 MHz;
FREQUENCY NET "clk_tx" 125.0 MHz;
FREQUENCY NET "clk_proc" 62.5 MHz;
FREQUENCY PORT "spi_sck" 25.0 MHz;
FREQUENCY PORT "phy_rxc[0]" 125.0 MHz;
FREQUENCY PORT "phy_rxc[1]" 125.0 MHz;
FREQUENCY PORT "phy_rxc[2]" 125.0 MHz;
FREQUENCY PORT "phy_rxc[3]" 125.0 MHz;
FREQUENCY PORT "phy_rxc[4]" 125.0 MHz;
FREQUENCY PORT "phy_rxc[5]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[0]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[1]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[2]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[3]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[4]" 125.0 MHz;
FREQUENCY PORT "chip_rxc[5]" 125.0 MHz;

# phy link 0, bank 7
LOCATE COMP "phy_rxc[0]" SITE "N6";
LOCATE COMP "phy_rx_ctl[0]" SITE "N4";
LOCATE COMP "phy_rxd[0]" SITE "L6";
LOCATE COMP "phy_rxd[1]" SITE "K6";
LOCATE COMP "phy_rxd[2]" SITE "K7";
LOCATE COMP "phy_rxd[3]" SITE "K5";
LOCATE COMP "phy_txc[0]" SITE "L4";
LOCATE COMP "phy_tx_ctl[0]" SITE "H6";
LOCATE COMP "phy_txd[0]" SITE "H5";
LOCATE COMP "phy_txd[1]" SITE "J6";
LOCATE COMP "phy_txd[2]" SITE "L2";
LOCATE COMP "phy_txd[3]" SITE "L3";
IOBUF PORT "phy_rxc[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[3]" IO_TYPE=LVCMOS18;

# phy link 1, bank 7
LOCATE COMP "phy_rxc[1]" SITE "P6";
LOCATE COMP "phy_rx_ctl[1]" SITE "J4";
LOCATE COMP "phy_rxd[4]" SITE "K4";
LOCATE COMP "phy_rxd[5]" SITE "K2";
LOCATE COMP "phy_rxd[6]" SITE "J1";
LOCATE COMP "phy_rxd[7]" SITE "K1";
LOCATE COMP "phy_txc[1]" SITE "L1";
LOCATE COMP "phy_tx_ctl[1]" SITE "H2";
LOCATE COMP "phy_txd[4]" SITE "H3";
LOCATE COMP "phy_txd[5]" SITE "J3";
LOCATE COMP "phy_txd[6]" SITE "K3";
LOCATE COMP "phy_txd[7]" SITE "F2";
IOBUF PORT "phy_rxc[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[7]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[7]" IO_TYPE=LVCMOS18;

# phy link 2, bank 7
LOCATE COMP "phy_rxc[2]" SITE "N3";
LOCATE COMP "phy_rx_ctl[2]" SITE "E1";
LOCATE COMP "phy_rxd[8]" SITE "F1";
LOCATE COMP "phy_rxd[9]" SITE "H1";
LOCATE COMP "phy_rxd[10]" SITE "F3";
LOCATE COMP "phy_rxd[11]" SITE "E3";
LOCATE COMP "phy_txc[2]" SITE "C1";
LOCATE COMP "phy_tx_ctl[2]" SITE "D1";
LOCATE COMP "phy_txd[8]" SITE "B1";
LOCATE COMP "phy_txd[9]" SITE "C2";
LOCATE COMP "phy_txd[10]" SITE "D3";
LOCATE COMP "phy_txd[11]" SITE "D2";
IOBUF PORT "phy_rxc[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[9]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[10]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[11]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[9]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[10]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[11]" IO_TYPE=LVCMOS18;

# phy link 3, bank 6
LOCATE COMP "phy_rxc[3]" SITE "R6";
LOCATE COMP "phy_rx_ctl[3]" SITE "T6";
LOCATE COMP "phy_rxd[12]" SITE "U7";
LOCATE COMP "phy_rxd[13]" SITE "R4";
LOCATE COMP "phy_rxd[14]" SITE "T5";
LOCATE COMP "phy_rxd[15]" SITE "T4";
LOCATE COMP "phy_txc[3]" SITE "U5";
LOCATE COMP "phy_tx_ctl[3]" SITE "U4";
LOCATE COMP "phy_txd[12]" SITE "V6";
LOCATE COMP "phy_txd[13]" SITE "V7";
LOCATE COMP "phy_txd[14]" SITE "P2";
LOCATE COMP "phy_txd[15]" SITE "P3";
IOBUF PORT "phy_rxc[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[12]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[13]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[14]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[15]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[12]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[13]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[14]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[15]" IO_TYPE=LVCMOS18;

# phy link 4, bank 6
LOCATE COMP "phy_rxc[4]" SITE "U6";
LOCATE COMP "phy_rx_ctl[4]" SITE "R3";
LOCATE COMP "phy_rxd[16]" SITE "T3";
LOCATE COMP "phy_rxd[17]" SITE "N1";
LOCATE COMP "phy_rxd[18]" SITE "P1";
LOCATE COMP "phy_rxd[19]" SITE "U2";
LOCATE COMP "phy_txc[4]" SITE "U3";
LOCATE COMP "phy_tx_ctl[4]" SITE "R1";
LOCATE COMP "phy_txd[16]" SITE "T2";
LOCATE COMP "phy_txd[17]" SITE "W3";
LOCATE COMP "phy_txd[18]" SITE "Y3";
LOCATE COMP "phy_txd[19]" SITE "T1";
IOBUF PORT "phy_rxc[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[16]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[17]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[18]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[19]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[16]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[17]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[18]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[19]" IO_TYPE=LVCMOS18;

# phy link 5, bank 6
LOCATE COMP "phy_rxc[5]" SITE "P5";
LOCATE COMP "phy_rx_ctl[5]" SITE "U1";
LOCATE COMP "phy_rxd[20]" SITE "V1";
LOCATE COMP "phy_rxd[21]" SITE "W1";
LOCATE COMP "phy_rxd[22]" SITE "Y7";
LOCATE COMP "phy_rxd[23]" SITE "Y6";
LOCATE COMP "phy_txc[5]" SITE "Y5";
LOCATE COMP "phy_tx_ctl[5]" SITE "W5";
LOCATE COMP "phy_txd[20]" SITE "Y4";
LOCATE COMP "phy_txd[21]" SITE "W4";
LOCATE COMP "phy_txd[22]" SITE "AB7";
LOCATE COMP "phy_txd[23]" SITE "AC6";
IOBUF PORT "phy_rxc[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rx_ctl[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[20]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[21]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[22]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_rxd[23]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txc[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_tx_ctl[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[20]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[21]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[22]" IO_TYPE=LVCMOS18;
IOBUF PORT "phy_txd[23]" IO_TYPE=LVCMOS18;

# chip link 0, bank 2
LOCATE COMP "chip_rxc[0]" SITE "N27";
LOCATE COMP "chip_rx_ctl[0]" SITE "N29";
LOCATE COMP "chip_rxd[0]" SITE "L27";
LOCATE COMP "chip_rxd[1]" SITE "K27";
LOCATE COMP "chip_rxd[2]" SITE "K26";
LOCATE COMP "chip_rxd[3]" SITE "K28";
LOCATE COMP "chip_txc[0]" SITE "L29";
LOCATE COMP "chip_tx_ctl[0]" SITE "H27";
LOCATE COMP "chip_txd[0]" SITE "H28";
LOCATE COMP "chip_txd[1]" SITE "J27";
LOCATE COMP "chip_txd[2]" SITE "L31";
LOCATE COMP "chip_txd[3]" SITE "L30";
IOBUF PORT "chip_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[3]" IO_TYPE=LVCMOS25;

# chip link 1, bank 2
LOCATE COMP "chip_rxc[1]" SITE "P27";
LOCATE COMP "chip_rx_ctl[1]" SITE "J29";
LOCATE COMP "chip_rxd[4]" SITE "K29";
LOCATE COMP "chip_rxd[5]" SITE "K31";
LOCATE COMP "chip_rxd[6]" SITE "J32";
LOCATE COMP "chip_rxd[7]" SITE "K32";
LOCATE COMP "chip_txc[1]" SITE "L32";
LOCATE COMP "chip_tx_ctl[1]" SITE "H31";
LOCATE COMP "chip_txd[4]" SITE "H30";
LOCATE COMP "chip_txd[5]" SITE "J30";
LOCATE COMP "chip_txd[6]" SITE "K30";
LOCATE COMP "chip_txd[7]" SITE "F31";
IOBUF PORT "chip_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[7]" IO_TYPE=LVCMOS25;

# chip link 2, bank 2
LOCATE COMP "chip_rxc[2]" SITE "N30";
LOCATE COMP "chip_rx_ctl[2]" SITE "E32";
LOCATE COMP "chip_rxd[8]" SITE "F32";
LOCATE COMP "chip_rxd[9]" SITE "H32";
LOCATE COMP "chip_rxd[10]" SITE "F30";
LOCATE COMP "chip_rxd[11]" SITE "E30";
LOCATE COMP "chip_txc[2]" SITE "C32";
LOCATE COMP "chip_tx_ctl[2]" SITE "D32";
LOCATE COMP "chip_txd[8]" SITE "B32";
LOCATE COMP "chip_txd[9]" SITE "C31";
LOCATE COMP "chip_txd[10]" SITE "D30";
LOCATE COMP "chip_txd[11]" SITE "D31";
IOBUF PORT "chip_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[11]" IO_TYPE=LVCMOS25;

# chip link 3, bank 3
LOCATE COMP "chip_rxc[3]" SITE "R27";
LOCATE COMP "chip_rx_ctl[3]" SITE "T27";
LOCATE COMP "chip_rxd[12]" SITE "U26";
LOCATE COMP "chip_rxd[13]" SITE "R29";
LOCATE COMP "chip_rxd[14]" SITE "T28";
LOCATE COMP "chip_rxd[15]" SITE "T29";
LOCATE COMP "chip_txc[3]" SITE "U28";
LOCATE COMP "chip_tx_ctl[3]" SITE "U29";
LOCATE COMP "chip_txd[12]" SITE "V27";
LOCATE COMP "chip_txd[13]" SITE "V26";
LOCATE COMP "chip_txd[14]" SITE "P31";
LOCATE COMP "chip_txd[15]" SITE "P30";
IOBUF PORT "chip_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[15]" IO_TYPE=LVCMOS25;

# chip link 4, bank 3
LOCATE COMP "chip_rxc[4]" SITE "U27";
LOCATE COMP "chip_rx_ctl[4]" SITE "R30";
LOCATE COMP "chip_rxd[16]" SITE "T30";
LOCATE COMP "chip_rxd[17]" SITE "N32";
LOCATE COMP "chip_rxd[18]" SITE "P32";
LOCATE COMP "chip_rxd[19]" SITE "U31";
LOCATE COMP "chip_txc[4]" SITE "U30";
LOCATE COMP "chip_tx_ctl[4]" SITE "R32";
LOCATE COMP "chip_txd[16]" SITE "T31";
LOCATE COMP "chip_txd[17]" SITE "W30";
LOCATE COMP "chip_txd[18]" SITE "Y30";
LOCATE COMP "chip_txd[19]" SITE "T32";
IOBUF PORT "chip_rxc[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[19]" IO_TYPE=LVCMOS25;

# chip link 5, bank 3
LOCATE COMP "chip_rxc[5]" SITE "P28";
LOCATE COMP "chip_rx_ctl[5]" SITE "U32";
LOCATE COMP "chip_rxd[20]" SITE "V32";
LOCATE COMP "chip_rxd[21]" SITE "W32";
LOCATE COMP "chip_rxd[22]" SITE "Y26";
LOCATE COMP "chip_rxd[23]" SITE "Y27";
LOCATE COMP "chip_txc[5]" SITE "Y28";
LOCATE COMP "chip_tx_ctl[5]" SITE "W28";
LOCATE COMP "chip_txd[20]" SITE "Y29";
LOCATE COMP "chip_txd[21]" SITE "W29";
LOCATE COMP "chip_txd[22]" SITE "AB26";
LOCATE COMP "chip_txd[23]" SITE "AC27";
IOBUF PORT "chip_rxc[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rx_ctl[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_rxd[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txc[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_tx_ctl[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "chip_txd[23]" IO_TYPE=LVCMOS25;

# oscillator and timing module, bank 0
LOCATE COMP "osc_25m" SITE "B3";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
LOCATE COMP "ref_10m" SITE "A2";
IOBUF PORT "ref_10m" IO_TYPE=LVCMOS33;
LOCATE COMP "pps" SITE "A3";
IOBUF PORT "pps" IO_TYPE=LVCMOS33;
LOCATE COMP "tod_rxd" SITE "A4";
IOBUF PORT "tod_rxd" IO_TYPE=LVCMOS33;

# host spi, interrupt and reset, bank 1
LOCATE COMP "spi_sck" SITE "E17";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "A19";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "B19";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "C19";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "D19";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "rst_n" SITE "E19";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
