Clock and reset plan
====================

The design has fifteen clocks in four kinds. Each receive clock comes from its link,
``clk_tx`` and ``clk_proc`` come from one PLL fed by the 25 MHz oscillator, and
``spi_sck`` comes from the host. Every pair of clocks is treated as asynchronous,
``clk_tx`` and ``clk_proc`` included, so no crossing relies on a phase relation
that nextpnr-ecp5 does not analyse. Every domain has its own reset, asserted
asynchronously and released synchronously in its own clock. The frequencies and the
work of each domain are those of the specification, section Clocks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 18 38

   * - Clock
     - Source
     - Frequency
     - Buffer
     - Clocks
   * - ``rx_clk[5:0]``
     - ``phy_rxc[p]``, PCLK pin
     - 125 MHz
     - primary clock network
     - IDDRX1F and output register of ``rgmii_rx_io``, ``mac_rx``, crossing FIFO write side, receive reset synchronizer, power-on shift and divider
   * - ``rx_clk[11:6]``
     - ``chip_rxc[p]``, PCLK pin
     - 125 MHz
     - primary clock network
     - the same for the chip links
   * - ``clk_tx``
     - EHXPLLL CLKOP
     - 125 MHz
     - primary clock network, also the PLL feedback
     - ODDRX1F of ``rgmii_tx_io``, ``mac_tx``, frame buffer read side, ``time_core``, ``time_dist``, ``time_arrival`` (its frame number synchronizer on the rising edge and its ``frame_toggle`` synchronizer on the falling edge), ``rst_tx`` and ``rst_time`` synchronizers
   * - ``clk_proc``
     - EHXPLLL CLKOS
     - 62.5 MHz
     - primary clock network
     - rewriters, ingress lanes, lookup, counters, register bus, frame buffer write side, crossing FIFO read side, clock monitors, soft reset stretchers
   * - ``spi_sck``
     - host, PCLKT1_1
     - 25 MHz at most
     - primary clock network
     - ``spi_slave`` shift register (rising edge) and read shift register (falling edge)
   * - ``osc_25m``
     - oscillator, ULC_GPLL1T_IN
     - 25 MHz
     - dedicated PLL input
     - PLL reference only, no logic

``rgmii_rx_io`` passes the RXC pin straight to the fabric as ``rx_clk`` and
nextpnr-ecp5 promotes it to a global, as it does ``clk_tx``, ``clk_proc`` and
``spi_sck``. The design places no DCC or clock buffer of its own. Fifteen of the
sixteen primary clocks are used, and nextpnr-ecp5 placed 15 DCCA when it packed the
synthesized working tree. ``spi_sck`` and ``spi_cs_n`` are the only clock
and reset of the SPI shift logic, so that logic works while ``clk_proc`` is
stopped or in reset.

The LPF declares every clock with a ``FREQUENCY`` statement (the receive clocks and
``spi_sck`` on their ports, ``clk_tx`` and ``clk_proc`` on their nets), so
nextpnr-ecp5 times every path inside one domain. Between two clocks it only reports
the longest path of each pair (``Max delay`` in its log) and checks none of them.

PLL
~~~

The PLL settings as implemented in ``rtl/top/olinda_top.v``:

==========================  ========  ========================================
Parameter                   Value     Result
==========================  ========  ========================================
``CLKI_DIV``                1         phase detector at 25 MHz
``CLKFB_DIV``               5         CLKOP = 25 MHz x 5 / 1 = 125 MHz
``FEEDBK_PATH``             CLKOP     feedback through ``clk_tx``
``CLKOP_DIV``               5         VCO = 125 MHz x 5 = 625 MHz
``CLKOP_CPHASE``            4         no phase offset (``CLKOP_DIV`` - 1)
``CLKOS_DIV``               10        CLKOS = 625 MHz / 10 = 62.5 MHz
``CLKOS_CPHASE``            9         no phase offset (``CLKOS_DIV`` - 1)
``CLKOP_FPHASE``            0         no fine phase
``CLKOS_FPHASE``            0         no fine phase
``ICP_CURRENT``             12        charge pump, attribute
``LPF_RESISTOR``            8         loop filter, attribute
``MFG_GMCREF_SEL``          2         attribute
``MFG_ENABLE_FILTEROPAMP``  1         attribute
``PLLRST_ENA``              DISABLED  ``RST`` tied low, the PLL is never reset
``STDBY_ENABLE``            DISABLED  ``STDBY`` tied low
``DPHASE_SOURCE``           DISABLED  no dynamic phase shift
==========================  ========  ========================================

The 625 MHz VCO lies inside the ECP5 range of 400 to 800 MHz. ``LOCK`` goes to the
reset unit, where a loss of lock resets every domain. CLKOS2, CLKOS3 and the
enable inputs are unused.

Crossings
---------

Every crossing in the RTL is listed below. Bits of one bus and the copies for each
port or link are one row. The synchronizer kinds are:

* two-flop: a single-bit level or toggle passes two flip-flops in the destination
  clock, and a third where an edge is detected;
* Gray pointer: a counter crosses in Gray code through two flip-flops per bit, and
  the RAM words behind it are read only after their pointer has crossed;
* held data: a bus is written in the source clock together with a toggle or a
  request, stays unchanged until the destination has taken it, and is sampled in
  the destination clock when the synchronized toggle or request changes;
* reset synchronizer: the reset is asserted asynchronously on every stage of a
  short shift register and released through it.

The first stage of every synchronizer is named ``*_meta``, ``*_sync1``,
``*_sync_1`` or bit 0 of a ``*_sync`` shift register. ``scripts/list_crossings.py``
relies on this convention.

.. list-table::
   :header-rows: 1
   :widths: 11 11 24 10 16 28

   * - From
     - To
     - Signal
     - Kind
     - File in ``rtl/``
     - Bound that makes it safe
   * - ``rx_clk[l]``
     - ``clk_proc``
     - ``wr_gray`` to ``wr_gray_meta``, 10 bits
     - Gray pointer
     - ``mac/async_fifo.v``
     - one bit changes per write, at most once per 8 ns
   * - ``clk_proc``
     - ``rx_clk[l]``
     - ``rd_gray`` to ``rd_gray_meta``, 10 bits
     - Gray pointer
     - ``mac/async_fifo.v``
     - one bit changes per read, at most once per 16 ns
   * - ``rx_clk[l]``
     - ``clk_proc``
     - ``mem``, 512 x 36 RAM
     - Gray pointer
     - ``mac/async_fifo.v``
     - a word is read only after its write pointer has crossed, at least two ``clk_proc`` cycles after the write
   * - ``clk_proc``
     - ``clk_tx``
     - ``wr_gray`` and ``frames_gray`` to ``wr_gray_meta`` and ``frames_gray_meta``
     - Gray pointer
     - ``mac/tx_buffer.v``
     - one bit changes per word or frame, at most once per 16 ns. The frame count moves two cycles after the last word of its frame
   * - ``clk_tx``
     - ``clk_proc``
     - ``rel_gray`` to ``rel_gray_meta``
     - Gray pointer
     - ``mac/tx_buffer.v``
     - ``rd_release`` advances by at most one word a cycle
   * - ``clk_proc``
     - ``clk_tx``
     - bank RAMs, 16 KB on the PHY side, 4 KB on the chip side
     - Gray pointer
     - ``mac/tx_buffer.v``
     - a word is read only below the synchronized ``wr_level``, two ``clk_tx`` cycles after its pointer crossed
   * - ``rx_clk[p]``, PHY links
     - ``clk_tx``
     - ``frame_gray`` to ``frame_sync_1``, 12 bits
     - Gray pointer
     - ``mac/mac_rx.v``, ``time/time_arrival_front.v``
     - one step per frame number, steps at least 4 ``rx_clk`` cycles (32 ns) apart, so each step is sampled alone
   * - ``rx_clk[p]``, PHY links
     - ``clk_tx``, falling edge
     - ``frame_toggle`` (``frame_bin[0]``) to ``frame_fall_sync_1``
     - two-flop
     - ``mac/mac_rx.v``, ``time/time_arrival_front.v``
     - toggles with the frame number, at least 4 ``rx_clk`` cycles apart. ``frame_fall_sync_1`` has a whole cycle to settle before ``frame_fall_sync_2`` (falling edge) takes it, and ``frame_fall_sync_2`` half a cycle before ``frame_fall`` (rising edge). The value only chooses between two arrival stamps 4 ns apart
   * - ``rx_clk[l]``
     - ``clk_proc``
     - ``stat_toggle`` to ``rx_sync1``, with ``stat_word`` (20 bits)
     - held data
     - ``mac/mac_rx.v``, ``regs/counters.v``
     - toggles at least 9 ``rx_clk`` cycles (72 ns) apart. The word is written one cycle after its toggle and holds until one cycle after the next, from 8 to 80 ns after the toggle, and is taken 32 to 64 ns after the toggle arrives
   * - ``clk_tx``
     - ``clk_proc``
     - ``stat_toggle`` to ``tx_sync1``, with ``stat_word`` (18 bits)
     - held data
     - ``mac/mac_tx.v``, ``regs/counters.v``
     - word written one cycle before the toggle and held until the next frame ends, at least 20 cycles later
   * - ``clk_tx``
     - ``clk_proc``
     - ``stat_toggle`` to ``tx_sync1``, with ``delay_word`` (28 bits) of the PHY links
     - held data
     - ``mac/mac_tx.v``, ``regs/counter_delay.v``
     - written with ``stat_word`` and held as long; the sample register takes it a cycle after the change is seen (``late``), 48 to 80 ns after the toggle arrives
   * - ``spi_sck``
     - ``clk_proc``
     - ``req_toggle`` to ``toggle_sync1``, with ``req_write``, ``req_addr`` and ``req_wdata``
     - held data
     - ``regs/spi_slave.v``
     - requests at least 32 ``spi_sck`` periods (1.28 us at 25 MHz) apart
   * - ``spi_sck``
     - ``clk_proc``
     - ``commit_toggle`` to ``commit_sync1``
     - two-flop
     - ``regs/spi_slave.v``
     - toggles at least 32 ``spi_sck`` periods (1.28 us at 25 MHz) apart, 9 periods after the request of the same word
   * - ``clk_proc``
     - ``spi_sck``, falling edge
     - ``read_data`` to ``out``, 32 bits
     - held data
     - ``regs/spi_slave.v``
     - fetched 8.5 ``spi_sck`` periods (340 ns) before it is loaded, written at most 18 ``clk_proc`` cycles (288 ns) after the request
   * - ``clk_proc``
     - ``clk_tx``
     - time configuration, 123 bits, with ``req`` to ``req_sync[0]`` and ``ack`` to ``ack_sync[0]``
     - held data
     - ``time/time_xfer.v``
     - four-phase handshake, ``hold`` unchanged from ``req`` rising until ``ack`` has been seen
   * - ``clk_tx``
     - ``clk_proc``
     - time status, 99 bits, the same handshake
     - held data
     - ``time/time_xfer.v``
     - as above
   * - ``clk_tx``
     - ``clk_proc``
     - ``lost_toggle`` and ``locked_toggle`` to ``lost_sync[0]`` and ``locked_sync[0]``
     - two-flop
     - ``time/time_regs.v``
     - toggles, one change per reference event
   * - ``clk_proc``
     - ``clk_tx``
     - ``port_down[p]`` to ``flush_sync[0]``
     - two-flop
     - ``time/time_arrival_front.v``
     - level, held for at least 15 ``clk_proc`` cycles
   * - ``clk_proc``
     - ``clk_tx``
     - ``cfg_ingress_en`` to ``stamp_en_sync[0]`` of the chip links (unused on the PHY links)
     - two-flop
     - ``mac/mac_tx.v``
     - quasi-static, each bit alone
   * - ``rx_clk[l]``
     - ``clk_proc``
     - ``divider[3]`` to ``toggle_sync[0]``
     - two-flop
     - ``top/reset_ctrl.v``
     - toggles every 64 ns, four ``clk_proc`` cycles
   * - ``rx_clk[l]``
     - ``clk_proc``
     - ``rx_sync[2]`` to ``rx_rst_seen``
     - reset synchronizer
     - ``top/reset_ctrl.v``
     - released by two ``clk_proc`` edges
   * - ``clk_proc``
     - ``rx_clk[l]``
     - ``read_down`` to ``read_down_sync[0]``
     - two-flop
     - ``top/reset_ctrl.v``
     - level. It rises only while ``rx_sync[2]`` holds both stages set and falls once per receive reset
   * - ``clk_proc``
     - ``rx_clk[l]``, ``clk_tx``
     - ``lost`` and ``soft_hold`` to ``rx_sync``, ``tx_sync`` and ``time_sync``
     - reset synchronizer
     - ``top/reset_ctrl.v``
     - released by three edges of the destination
   * - ``rx_clk[l]``, ``clk_proc``
     - ``clk_proc``, ``rx_clk[l]``
     - ``either_rst`` to ``wr_hold``, ``rd_hold`` and ``wr_busy_flag``
     - reset synchronizer
     - ``mac/async_fifo.v``
     - released by two edges of each side
   * - ``clk_proc``, ``clk_tx``
     - ``clk_tx``, ``clk_proc``
     - ``either_rst`` to ``wr_hold`` and ``rd_hold``
     - reset synchronizer
     - ``mac/tx_buffer.v``
     - released by two edges of each side
   * - ``clk_tx``
     - ``clk_proc``
     - ``rst_time`` to ``time_reset_sync``
     - reset synchronizer
     - ``time/time_regs.v``
     - released by two ``clk_proc`` edges

The asynchronous inputs are sampled in the same way: ``ref_10m`` by ``ref_sync``,
``pps`` by ``pps_sync`` and ``tod_rxd`` by ``rxd_sync``, each three flip-flops in
``clk_tx``, ``pps`` also by ``pps_fall_sync_1`` and ``pps_fall_sync_2`` on the
falling edge of ``clk_tx`` (section Falling-edge arrival path), and ``rst_n`` and the PLL ``LOCK`` by the reset synchronizers below.
``spi_mosi`` and ``spi_cs_n`` belong to ``spi_sck``, and the RGMII inputs are
captured by their IDDRX1F in their own receive clock. Their timing is in the timing
budgets.

``wr_busy_flag`` in the crossing FIFO takes ``either_rst`` on its asynchronous reset
without being a synchronizer stage. Its input is ``wr_hold[0]``, which is reset by
the same net to the same value, so the flip-flop cannot change as the reset is
released.

Routed delay bounds
~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 does not constrain a path between two unrelated clocks, and its
``set_false_path`` has no effect, so a crossing's delay is neither checked nor
limited by place and route. The bound is checked after routing instead, by
``scripts/list_crossings.py``. The script reads a flattened JSON netlist, finds the
clock of every flip-flop, RAM port and I/O register by tracing its clock pin back
through clock buffers to a pin or a PLL output, and walks back from every
flip-flop input through the combinational cells to the registers that start the
path. It lists every pair whose start and end are in different clocks, and it fails
when a crossing ends on a flip-flop that is not one of these:

* the first stage of a synchronizer by the naming convention above, fed straight
  from the other clock's flip-flop or pin with no logic between;
* for held data, a flip-flop whose inputs include the second stage of a
  synchronizer of its own clock (``*_sync2``, ``*_sync_2`` or bit 1 of a ``*_sync``
  register), or one flip-flop of its own clock whose inputs include it, so that
  the data is taken a cycle after the change is seen;
* on an asynchronous reset pin, a stage of a ``*_sync``, ``*_hold`` or ``*_seen``
  register, or a flip-flop whose input is a flip-flop with the same clock, reset
  and reset value.

A dual-clock RAM passes when a Gray pointer synchronizer sits in the same instance,
and an IDDRX1F or ODDRX1F is left to the timing budgets. yosys gives about a third
of the flip-flops names that it makes up from the surrounding cells, and the
register's own name is then lost. For such a flip-flop the script accepts the shape
of a first stage instead (fed straight from another clock, feeding only flip-flops
of its own clock) and marks the row "by structure". One crossing is accepted by its
clocks, with its reason printed: any path from ``clk_proc`` to a falling-edge
``spi_sck`` flip-flop, which is ``read_data`` to ``out`` in ``spi_slave``. No
structure in the netlist shows it to be safe, and its bound is the protocol's,
given in the table above.

Given an SDF of the routed netlist, the script adds each crossing's delay from the
source clock edge to the target pin (clock to output, routing and the delay of any
logic on the worst path), and fails when a data crossing exceeds the bound
(``--bound``, 8 ns by default, the period of the fastest clock). The bound keeps the
bits of a Gray pointer in order (each pointer changes at most once per 8 ns) and
keeps a held word ahead of the sample that takes it (the word is written at least
one source cycle before its toggle and taken at least one destination cycle after
the toggle arrives).

The routes of the frame number into each arrival front, from ``frame_gray`` to
``frame_sync_1`` and from ``frame_bin[0]`` to ``frame_fall_sync_1``, have a tighter
bound of their own (``--frame-route-bound``). The arrival stamp does not compensate
these routes, so every nanosecond of them moves the stamp of that link's frames
away from the pin time. Their bound is what the arrival stamp's error budget leaves
of the 8 ns limit once its other terms are taken at their worst (specification,
section Stamp points). ``flow/pnr.sh`` takes it from ``flow/stamp_budget.py
--frame-route-bound``. With the bound given, each of the 78 routes (six PHY links,
12 Gray bits and the falling-edge bit) must be found by its register names with a
routed delay, and a missing name, route or delay fails the check as a route over the
bound does. The other crossings keep the 8 ns bound.

``flow/pnr.sh`` writes ``routed.json`` and its SDF ``olinda.sdf`` under
``build/pnr/seed-N/`` and runs the check on them. For a routed netlist without an
SDF, nextpnr-ecp5 writes one without placing or routing again:

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json routed.json \
       --no-pack --no-place --no-route --sdf routed.sdf
   python3 scripts/list_crossings.py routed.json --sdf routed.sdf \
       --names build/synth/olinda.json

nextpnr renames nets in the routed netlist, so the script names its flip-flops after
the same cells of the synthesized netlist given with ``--names``. Without an SDF the
script still lists and checks the crossings and says that no delays were checked.
With ``--require-delays``, as a release run must give it, a missing SDF or a
crossing from a flip-flop without a delay fails. ``scripts/test_list_crossings.py``
runs the script on small netlists written in the test, among them an unsynchronized
crossing, logic ahead of a first stage, a reset into a plain flip-flop, a
crossing over the bound, and a frame number route over its own bound, without a
delay, without its register name or from another link's register, each of which
must fail. The per-net figures of nextpnr's
``--detailed-timing-report`` are not used, because they are arrival times rather
than net delays and leave out some nets that only cross between clocks.

Checked crossings
~~~~~~~~~~~~~~~~~

On the routed netlists and SDF of release 1.1 (commit df8e55c, seeds 1 and 11, the
seeds that meet timing) ``flow/pnr.sh`` runs the check with ``--require-delays``,
and it passes on both: 1,980 crossings, 1,948 synchronized, 32 waived (the 32 bits
of the SPI read word, taken by ``spi_sck`` 8.5 periods after the fetch), none
unsynchronized, and every one of the 1,549 timed data crossings has a routed delay
within the bound. The worst on seed 1:

==============================  =========  =================================================
Kind                            Worst      Path
==============================  =========  =================================================
two-flop                        3.14 ns    ``cfg_ingress_en`` to ``stamp_en_sync`` of a chip
                                           transmit MAC
held data                       2.84 ns    ``tx_stat_word`` to ``u_counters.tx_word``
Gray pointer                    2.39 ns    ``rd_gray`` to ``rd_gray_meta``, PHY link 2
                                           crossing FIFO
reset assertion, not bounded    11.06 ns   PLL ``LOCK`` to ``rx_sync`` of chip link 5
==============================  =========  =================================================

Seed 11 gives a worst data crossing of 3.08 ns. The record of the release run has the
report lines. The figures below are those of the first check.

The netlist that ``flow/synth.sh`` (yosys 0.69) made from the working tree over
commit e7fb132, with the RTL changes then in progress, passes the check with every
crossing synchronized. An earlier netlist, over commit d6da1d3, gave the same counts.

=================================================  =========
Crossing bits, by kind                             Count
=================================================  =========
Gray pointer bits                                  672
two-flop synchronizers                             78
held data bits                                     803
dual-clock RAMs                                    72
RGMII inputs to IDDRX1F                            60
reset synchronizer stages                          168
reset synchronizer stages renamed by synthesis,    84
``wr_busy_flag`` and ``flush``
accepted by clocks (``read_data`` to ``out``)      32
unsynchronized                                     0
=================================================  =========

No row needed the structural fallback, although 32 % of the flip-flops (9,821 of
30,355) carry made-up names. Of the twelve ``stamp_en_sync`` registers in the RTL,
synthesis keeps one: the six of the PHY links are unused and removed, and the six of
the chip links sample the same ``cfg_ingress_en`` and are merged.

That netlist was then placed and routed whole by nextpnr-ecp5 0.11.1 (seed 1,
static placer, router2, ``constraints/olinda.lpf``, with ``--timing-allow-fail``
because the design does not meet its clocks yet: ``clk_tx`` reached 86.16 MHz,
``clk_proc`` 57.25 MHz and ``phy_rxc[2]`` 122.43 MHz). It used 15 DCCA and 175
DP16KD. On its routed netlist and SDF the check passes with ``--require-delays``:
every one of the 1,581 data crossings that start at a flip-flop has a routed delay,
and none exceeds the bound.

==============================  =========  =================================================
Kind                            Worst      Path
==============================  =========  =================================================
Gray pointer                    2.04 ns    ``wr_gray[4]`` to ``wr_gray_meta[4]``, chip link
                                           4 crossing FIFO
two-flop                        2.17 ns    ``port_down[5]`` to ``flush_sync[0]``
held data                       2.66 ns    ``req_write`` to a ``clk_proc`` register of
                                           ``spi_slave``
reset assertion, not bounded    9.77 ns    PLL ``LOCK`` to ``rx_sync[0]`` of PHY link 5
==============================  =========  =================================================

The delays agree with nextpnr's own report. Its longest path from ``clk_proc`` to
``clk_tx`` (``rst_proc`` through ``either_rst`` to the asynchronous reset of
``rd_hold``, 8.65 ns before setup) is the delay that the script gives for the same
path. For 41 of the 53 pairs of clocks in the nextpnr log, the longest path is such
a reset assertion, which the synchronizer then releases in the destination clock. The
RGMII inputs to their IDDRX1F and the 72 dual-clock RAMs have no delay bound of
their own.

The check was run again on the routed seed of place and route G (the netlist of
commit 3c5ebb0 with two hash instances, seed 1, no floorplan, routed without any
allow-fail option, ``clk_tx`` 103.97 MHz): 2,018 crossings, 1,986 synchronized and
32 accepted by clocks, none unsynchronized, and 1,586 data crossings from a
flip-flop with a routed delay, the worst 3.39 ns. The crossings added since, the
receive reset's ``read_down_sync`` and the arrival stamp's ``frame_fall_sync_1``
(now fed by ``frame_toggle``), and the frame number's widening to 12 bits, have
had no routed check, because no later seed routed.

Falling-edge arrival path
~~~~~~~~~~~~~~~~~~~~~~~~~

Each arrival front has one path inside ``clk_tx`` that must settle in half a cycle:
``frame_fall_sync_2``, clocked on the falling edge, to ``frame_fall``, clocked on
the rising edge. The 1PPS input has the same path from ``pps_fall_sync_2`` to
``pps_fall`` in ``time_core``. nextpnr-ecp5 reports no path from the falling to the
rising edge of a clock, so ``scripts/check_half_cycle.py`` bounds these paths in
the routed SDF. ``flow/pnr.sh`` runs it on every seed after the crossing check,
writes its report to ``half_cycle.txt`` beside ``crossings.txt``, and fails the seed
when a path is over the bound, when either ``frame_fall_sync_2`` or
``pps_fall_sync_2`` is missing from the netlist, when no rising-edge path is found
from one of their bits, or when the SDF is missing or cannot be read.

A path is counted from the falling edge at the source to the rising edge at the
target: clock to output, routing, any logic and the target's setup, each at the slow
corner of the SDF. nextpnr-ecp5 writes a setup of zero and a hold of 0.20 to
0.23 ns for the M input of a flip-flop, so the larger of the two is taken as the
setup. The bound is half the period less the two terms that bring the edges closer:

=============================================================  ========  ========
Term                                                           Value     Source
=============================================================  ========  ========
half period of ``clk_tx`` at 125 MHz                           4.0 ns    spec
falling edge late against mid-cycle, CLKOP duty cycle of       0.4 ns    assumed
45 to 55 %
clock skew between two flip-flops on the primary clock         0.3 ns    assumed
network
bound on the path                                              3.3 ns
=============================================================  ========  ========

Neither the Trellis database nor nextpnr-ecp5 gives the duty cycle of a PLL output
or the skew of the primary clock network (the SDF gives every primary clock route as
zero), so both terms are assumed. The same duty-cycle figure moves the falling edge
at the first falling-edge flops of the arrival fronts and of the 1PPS input, a term
of the stamp error budgets in the interface timing budgets (section Stamp error),
and the difference between the two routes of the frame number or of ``pps`` adds to
it.

The check was run by hand on the stored routed netlists and SDF of two earlier runs,
and through ``flow/pnr.sh`` on seed 23 of run P with a stand-in for nextpnr-ecp5
that handed back that run's products, before the 1PPS path was added. Every one of
the 24 paths (four bits on each of the six PHY links) passed:

===========================  ======  ===========================================
Run                          Seed    Worst path
===========================  ======  ===========================================
release 1.1 (df8e55c)        1       1.68 ns, ``g_port[5]`` bit 0 and
                                     ``g_port[2]`` bit 3
release 1.1 (df8e55c)        11      1.58 ns
release 1.1 (df8e55c)        23      1.54 ns
P (cbfae36)                  23      1.42 ns, ``g_port[0]`` bit 2
P (cbfae36)                  57      1.57 ns
===========================  ======  ===========================================

With the route of ``g_port[0]`` bit 2 raised from 0.79 to 2.99 ns in a copy of the
seed 23 SDF of run P, ``flow/pnr.sh`` failed the seed on that path (3.62 ns) and
packed no bitstream. ``scripts/test_check_half_cycle.py`` runs the script on a small
netlist and SDF written in the test, with one arrival front path and the 1PPS path:
a path over the bound on either, a missing SDF, a missing route or setup check, an
unreadable SDF, a rising-edge source and a netlist without either falling-edge stage
must each fail. The 1PPS path has not been checked on a routed seed.

Resets
------

``reset_ctrl`` builds every reset from three kinds of source: the board reset
(``rst_n`` low or PLL ``LOCK`` low, combined as ``board_rst``), the soft resets
that ``RESET_CTRL`` pulses, and the loss of a receive clock. Each reset is asserted
asynchronously by its sources and released by a shift register in its own clock.

==============  =============  ====================================  ===================  =====================================
Reset           Clock          Sources                               Release              Resets
==============  =============  ====================================  ===================  =====================================
``base_rst``    ``clk_proc``   board                                 3 edges              clock monitors, soft reset
                                                                                          stretchers, ``port_down``
``rst_proc``    ``clk_proc``   board, ``RESET_CTRL`` bit 0           3 edges              rewriters, lanes, lookup, counters,
                                                                                          register bus, FIFO read and buffer
                                                                                          write sides
``rst_tx``      ``clk_tx``     board, ``RESET_CTRL`` bit 1           3 edges              ``mac_tx``, ``rgmii_tx_io``, frame
                                                                                          buffer read sides
``rst_time``    ``clk_tx``     board, ``RESET_CTRL`` bit 2           3 edges              the time unit, its ``clk_proc`` side
                                                                                          through ``time_reset_sync``
``rst_rx[l]``   ``rx_clk[l]``  board, clock loss of link l,          2 edges after the    ``mac_rx`` and the crossing FIFO
                               ``RESET_CTRL`` bit 16 + l, held by    FIFO read reset      write side of link l
                               ``port_down``                         ends
``port_down``   ``clk_proc``   clock loss, the receive reset         3 edges after the    rewriter or ingress lane abort,
                               request seen in ``clk_proc``          request ends         FIFO read side, arrival queue flush
==============  =============  ====================================  ===================  =====================================

``reg_bus`` pulses ``soft_rst_proc`` for 16 ``clk_proc`` cycles, starting after the
write to ``RESET_CTRL`` has been acknowledged, and the other soft resets for 15
cycles. ``reset_ctrl`` stretches each pulse by eight more cycles. The
stretchers are reset by ``base_rst`` alone and the ``clk_proc`` pulse counter in
``reg_bus`` by nothing, because a ``clk_proc`` soft reset would otherwise clear the
logic that issued it.

Every unit instance takes ``rst_proc`` or ``rst_tx`` through a ``reset_stage`` of
its own in ``olinda_top`` (two flops, asserted at once, released two edges later),
and each ``tx_port`` adds a local two-flop stage (``tx_rst_hold``) on its transmit
side. ``rst_tx`` first passes one stage for each side of the device
(``u_rst_tx_phy`` and ``u_rst_tx_chip``), and each transmit I/O block has its own
stage (``g_tx[l].u_rst_io``), which the floorplan keeps beside its pins. From
``reset_ctrl`` straight to a stage beside the PHY pins the route alone was 7.9 to
8.8 ns in the release run's placement (seed 1). Counted from the release of
``rst_tx``, the transmit I/O block and the input of ``tx_port`` are now released
four ``clk_tx`` edges later, ``mac_tx`` six and the frame buffer's read side eight,
so the I/O block still leaves reset before the MAC that drives it. The synchronous uses of a reset inside a unit therefore load a local flop.
A single source flop for the whole device gave 8.8 to 15.6 ns of route in the full
place and route, run C. A unit is released two edges after ``reset_ctrl`` releases
its domain, or later for the ``clk_tx`` units above, and every unit of a kind in
the same edge. Inside ``time_unit`` each
``clk_tx`` block takes ``rst_time`` through a ``reset_stage`` of its own in the same
way (the microarchitecture manual, section Time unit).

The time unit's registers, its status word and the ``clk_proc`` side of both
``time_xfer`` handshakes are reset by ``time_reset_sync`` (``rst_time`` released by
two ``clk_proc`` edges) and not by ``rst_proc``, so both ends of each handshake
belong to one reset. A ``clk_proc`` reset then neither clears the time settings nor
cuts a transfer. Cut in flight, a transfer's ``hold`` register would return to zero
while the ``clk_tx`` side could still take it, and that all-zero word would turn
the discipline off. ``rst_proc`` reaches only the bus response and the interrupt
edge detection of ``time_regs``.

The MAC status toggles and their words are not reset with their domain. They start
at zero from the configuration and keep their level through a domain reset,
because the counters' synchronizer would count a toggle that falls back to zero as
a frame.

A crossing FIFO or frame buffer is emptied by a reset of either side. Its
``either_rst`` asserts the reset of both sides at once, and each side releases
through its own two-flop ``*_hold`` register, so the pointers are never left apart.
The read side of a receive crossing FIFO is held in reset while ``port_down`` is
high (``rx_read_rst`` in ``olinda_top``). The receive reset of the link therefore
has two parts. The request (``rx_sync``, released by three receive edges) drives
``port_down``, and ``rst_rx`` is held until a copy of ``rx_read_rst`` without its
``rst_proc`` term (``read_down``) has crossed back through ``read_down_sync``. The
FIFO write side then leaves reset two receive edges after ``rst_rx``, before the
first byte of a frame that starts at receive edge 1 has passed the input registers
of ``rgmii_rx_io`` and ``mac_rx``. Released on the request alone, ``rst_rx`` ended
about 11 receive cycles before the FIFO was free, and such a frame was discarded
as an overflow. In ``tb/unit/top`` on the working tree, ``rst_rx`` ended 29 ns after
``port_down`` when a lost link came back.

Frames in flight
~~~~~~~~~~~~~~~~

A ``RESET_CTRL`` pulse holds its domain in reset for about 0.4 us. In the top-level
runs of ``reset_proc``, ``reset_tx`` and ``reset_time`` on the working tree over
commit 3c5ebb0, ``rst_proc`` rose 80 ns after the write's last ``spi_sck`` edge and
stayed high for 416 ns, and ``rst_tx`` and ``rst_time`` rose after 64 ns and stayed
high for 376 ns. With the local stages every unit of the domain had left reset
about 0.53 us after that edge. The
outcomes that the specification (section Resets) allows for a frame in flight come
from these paths:

* ``rst_proc`` resets ``rx_read_rst``, so every receive crossing FIFO is emptied on
  both sides. A receive MAC whose FIFO turns busy inside a frame discards the rest
  of it, and one that finds it busy at the start of a frame discards the frame, so
  a frame that is being received is absent. The rewriters, lanes and frame buffer
  write sides lose what they hold. Each frame buffer's ``either_rst`` raises
  ``flush`` in its transmit MAC, whose sender finds its queue empty and ends the
  frame on the wire with the inverted CRC, so the frame being sent is cut and
  stomped. A flush that comes after the first FCS byte has left stage A does not
  cut the frame. The sender sends the remaining FCS bytes as it would have, from
  the CRC for a frame whose FCS it makes and from ``fcs_rest`` otherwise, which
  holds the three bytes after the first FCS byte. A stomp at that point would make
  the frame up to three bytes longer than the uncut one.
* ``rst_tx`` resets ``mac_tx`` and ``rgmii_tx_io`` asynchronously, so TX_EN falls
  at the next ``clk_tx`` edge. Both ODDRX1F data inputs come from one register, so
  the frame ends on a byte and never with a TX_ER nibble. A frame buffer write side
  held in reset drops ``in_ready``, which stalls the rewriter or lane, and when it
  opens it discards the words of a frame whose first word it did not take.
* ``rst_time`` resets the counter, the time bus and the arrival queues. The
  transmit MACs keep running, so every frame leaves whole. A stamp taken while the
  bus is in reset reads zero with time set clear, and an ingress frame whose
  arrival entry was emptied gets time valid clear.

Every reset ends on a release edge of its own clock (edge 0 in the specification,
section First access after a reset). The release edge of each port is that of the
logic behind it:

=======================  ==========================================================
Port                     Reset released at edge 0
=======================  ==========================================================
receive link             ``rst_rx[l]`` at ``mac_rx``
register bus             ``rst`` of ``spi_slave``, the first unit on the register path
frame buffer write side  ``wr_side_rst`` of ``tx_buffer``
arrival stamp            ``rst`` of ``time_arrival_front`` and ``time_arrival_queue``, one edge
=======================  ==========================================================

A read request takes 32 ``spi_sck`` periods (1.28 us at 25 MHz), more than a
``RESET_CTRL`` pulse of ``clk_proc`` lasts, so no SPI access can reach the register
bus in the first cycle after such a reset. The shift register runs on ``spi_sck``
and ``spi_cs_n`` only, so an access can be shifted in while a board reset holds
``clk_proc`` in reset, and its request reaches the register bus in the first cycle
after the board reset when its last request edge falls between edges -2 and -1.

Receive clock loss
~~~~~~~~~~~~~~~~~~

Each receive clock drives a 4-bit divider whose top bit toggles every 64 ns. The
toggle is synchronized into ``clk_proc`` by ``toggle_sync``. A link is declared lost
after 502 ``clk_proc`` cycles without a toggle, which is 8.0 to 8.1 us after its last
clock edge, and found again after 6,250 cycles (100 us) in which no gap between
toggles exceeded 16 cycles. Loss asserts ``rst_rx`` of the link at once (the
assertion is asynchronous, so it does not need the stopped clock) and
``port_down`` one ``clk_proc`` edge later. When the link is found again, the
request is released by three edges of the returned clock, ``port_down`` three
``clk_proc`` edges after that, and ``rst_rx`` once the FIFO read reset has ended
(section Resets). The ``PORT_STATUS`` bit and the two interrupts follow the lost
state.

Exceptions
~~~~~~~~~~

Three registers per receive link are not reset by ``rst_rx``, because they must
keep running while the link is held in reset:

================  ========================  ===============================================
Register          File                      Reset
================  ========================  ===============================================
``por_shift``     ``top/reset_ctrl.v``      none, starts at zero from the configuration
                                            and fills with ones in four ``rx_clk`` cycles
``divider``       ``top/reset_ctrl.v``      ``por_rx`` only, the power-on reset made by
                                            ``por_shift``
``frame_gray``    ``mac/mac_rx.v``          ``por_rx`` only, so that a receive reset can
                                            neither create nor lose an arrival event
================  ========================  ===============================================

The falling-edge synchronizer of each arrival front (``frame_fall_sync_1`` and
``frame_fall_sync_2`` in ``time/time_arrival_front.v``) has no reset, because a reset
released on the rising edge would reach it in half a cycle. Its value is read only
after the front's settle count has run, at least three edges after the release.

The synchronizers of ``counters`` and the ``clk_proc`` side of ``spi_slave`` have no
reset and start from their configuration values, so that a toggle that changed
during a reset is dropped rather than seen when the reset ends. The SPI shift
register is reset by ``spi_cs_n`` high. The time unit has its own reset,
``rst_time``, and is reset by neither ``rst_tx`` nor ``rst_proc``.
