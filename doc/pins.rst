Pin assignment
==============

The design uses 154 balls of the LFE5U-85F in the CABGA756 package: 144 for the
twelve RGMII links, PHY links on the left side and chip links on the right, and ten
for the clock, timing module, host and board signals on the top side. The rules
behind the assignment (bank voltages, clock-capable pins, pulls and the spread of a
link) are in the pin and bank plan. Every location and I/O standard comes from
``constraints/olinda.lpf``, and every ball function from the Project Trellis
database for the LFE5U-85F. ``scripts/check_pins.py`` (``make pins``) checks the LPF
against that database: one site and one standard for every top-level port, the bank
and standard of each side, no mixed VCCIO in a bank, three links a bank, and a PCLKT
or GR_PCLK pin for every receive clock. The tables below were copied from the LPF
and the database, and the LPF wins where they differ.

Banks
-----

=====  ======  ========  =============================================================
Bank   VCCIO   Standard  Placed there
=====  ======  ========  =============================================================
7      1.8 V   LVCMOS18  PHY links 0, 1 and 2 (left side)
6      1.8 V   LVCMOS18  PHY links 3, 4 and 5 (left side)
2      2.5 V   LVCMOS25  chip links 0, 1 and 2 (right side)
3      2.5 V   LVCMOS25  chip links 3, 4 and 5 (right side)
0      3.3 V   LVCMOS33  ``osc_25m``, ``ref_10m``, ``pps``, ``tod_rxd`` (top side)
1      3.3 V   LVCMOS33  ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                         ``irq_n``, ``rst_n`` (top side)
=====  ======  ========  =============================================================

The 3.3 V of banks 0 and 1 is an assumption about the board. Banks 4, 5 and 8 are
not used.

PHY links
---------

Link p of the PHY side uses ``phy_rxc[p]``, ``phy_rx_ctl[p]``, ``phy_txc[p]`` and
``phy_tx_ctl[p]``, and bits 4p to 4p+3 of ``phy_rxd`` and ``phy_txd`` (RXD0 is bit
4p). The table gives the ball of each pin.

=======  ========  ========  ==========  ==========  ==========  ========
Pin      Link 0    Link 1    Link 2      Link 3      Link 4      Link 5
=======  ========  ========  ==========  ==========  ==========  ========
Bank     7         7         7           6           6           6
RXC      N6        P6        N3          R6          U6          P5
RXC use  PCLKT7_1  PCLKT7_0  GR_PCLK7_1  GR_PCLK6_0  GR_PCLK6_1  PCLKT6_1
RX_CTL   N4        J4        E1          T6          R3          U1
RXD0     L6        K4        F1          U7          T3          V1
RXD1     K6        K2        H1          R4          N1          W1
RXD2     K7        J1        F3          T5          P1          Y7
RXD3     K5        K1        E3          T4          U2          Y6
TXC      L4        L1        C1          U5          U3          Y5
TX_CTL   H6        H2        D1          U4          R1          W5
TXD0     H5        H3        B1          V6          T2          Y4
TXD1     J6        J3        C2          V7          W3          W4
TXD2     L2        K3        D3          P2          Y3          AB7
TXD3     L3        F2        D2          P3          T1          AC6
=======  ========  ========  ==========  ==========  ==========  ========

Chip links
----------

Link p of the chip side uses the ``chip_`` ports in the same way.

=======  ========  ========  ==========  ==========  ==========  ========
Pin      Link 0    Link 1    Link 2      Link 3      Link 4      Link 5
=======  ========  ========  ==========  ==========  ==========  ========
Bank     2         2         2           3           3           3
RXC      N27       P27       N30         R27         U27         P28
RXC use  PCLKT2_1  PCLKT2_0  GR_PCLK2_1  GR_PCLK3_0  GR_PCLK3_1  PCLKT3_1
RX_CTL   N29       J29       E32         T27         R30         U32
RXD0     L27       K29       F32         U26         T30         V32
RXD1     K27       K31       H32         R29         N32         W32
RXD2     K26       J32       F30         T28         P32         Y26
RXD3     K28       K32       E30         T29         U31         Y27
TXC      L29       L32       C32         U28         U30         Y28
TX_CTL   H27       H31       D32         U29         R32         W28
TXD0     H28       H30       B32         V27         T31         Y29
TXD1     J27       J30       C31         V26         W30         W29
TXD2     L31       K30       D30         P31         Y30         AB26
TXD3     L30       F31       D31         P30         T32         AC27
=======  ========  ========  ==========  ==========  ==========  ========

The two sides mirror each other. A chip link uses the same I/O rows as the PHY
link of the same number, on the right edge (column 126) instead of the left edge
(column 0). The rows that each link spans are:

====  ============================
Link  I/O rows
====  ============================
0     32 to 44
1     23 to 44
2     17 to 41
3     50 to 59
4     50 to 68
5     47 to 74
====  ============================

Each link bank leaves one clock-capable pin free: GR_PCLK7_0 (L7) in bank 7,
PCLKT6_0 (R7) in bank 6, GR_PCLK2_0 (L26) in bank 2 and PCLKT3_0 (R26) in bank 3.

Other pins
----------

============  ====  ====  =====  ==============  =========  ====================
Port          Ball  Bank  Site   Ball function   Standard   Pull
============  ====  ====  =====  ==============  =========  ====================
``osc_25m``   B3    0     PT4A   ULC_GPLL1T_IN   LVCMOS33   default
``ref_10m``   A2    0     PT6A                   LVCMOS33   default
``pps``       A3    0     PT6B                   LVCMOS33   default
``tod_rxd``   A4    0     PT9A                   LVCMOS33   default
``spi_sck``   E17   1     PT69A  PCLKT1_1        LVCMOS33   default
``spi_cs_n``  A19   1     PT76A                  LVCMOS33   up
``spi_mosi``  B19   1     PT76B                  LVCMOS33   default
``spi_miso``  C19   1     PT78A                  LVCMOS33   default
``irq_n``     D19   1     PT78B                  LVCMOS33   none
``rst_n``     E19   1     PT80A                  LVCMOS33   up
============  ====  ====  =====  ==============  =========  ====================

"default" means that the LPF gives no ``PULLMODE``, so the default of
nextpnr-ecp5 applies. ``osc_25m`` reaches the PLL through its dedicated GPLL input
and never enters the clock network.
