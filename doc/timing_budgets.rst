Timing budgets
==============

The RGMII links and the host SPI are source-synchronous, each sampled by a clock
that arrives with its data. The timing module, the board reset and the interrupt are
asynchronous to every clock of the design. nextpnr-ecp5 times only paths between
registers of one clock, takes no input or output delay and gives the global clock
nets zero delay, so none of these budgets is checked by place and route. Each
figure below is marked by its source:

* RGMII, a figure of the RGMII specification, version 2.0, section Timing
  Specifics;
* spec, a figure of this project's specification or interface manual;
* RTL, a value set in the RTL as it stands;
* Trellis, a cell delay from the Project Trellis timing database for the ECP5 at
  speed grade 8, the data that nextpnr-ecp5 times with, given as the range over its
  three corners;
* routed, a delay from the SDF that nextpnr-ecp5 wrote for the routed whole design,
  the run given in the clock and reset plan, section Checked crossings (largest
  corner);
* assumed, a figure of the board or of a far end that has not been measured;
* unknown, a figure that the budget needs and that could not be found.

The pins, banks and standards are in the pin assignment, and the clocks in the clock
and reset plan.

RGMII receive
-------------

Each PHY and the forwarding chip send RGMII without internal delay (assumed, as the
interface manual states), so RXD and RX_CTL change at the RXC edges at their source.
The FPGA has to move the sampling point into the data eye itself. RXC enters on a
PCLK pin and reaches the IDDRX1F of every data pin through the primary clock
network, and each data pin passes a DELAYF with a fixed tap value before its
IDDRX1F.

=====================================================  ===============  ========
Term                                                   Value            Source
=====================================================  ===============  ========
shortest half period at 125 MHz, 45 % duty cycle       3.6 ns           RGMII
data to clock skew at the source (TskewT)              -0.5 to +0.5 ns  RGMII
data to clock skew added by the board                  -0.1 to +0.1 ns  assumed
input buffer, LVCMOS18 (PHY links)                     1.145 to 1.237   Trellis
                                                       ns
input buffer, LVCMOS25 (chip links)                    0.826 to 0.876   Trellis
                                                       ns
IDDRX1F setup of DI to CLK                             0.305 ns         Trellis
IDDRX1F hold of DI after CLK                           0.197 ns         Trellis
``DELAYF`` tap value (``DEL_VALUE``)                   40               RTL
delay of one DELAYF tap                                25 ps            assumed
RXC buffer to IDDRX1F clock, primary network           3.0 ns           assumed
data buffer to IDDRX1F input through DELAYF at tap 0   0.15 ns          routed
=====================================================  ===============  ========

At the pins, the data of each half period is valid from 0.6 ns after an RXC edge
(source and board skew) to 3.0 ns after it (the shortest half period less the same
skews), a window of 2.4 ns. The IDDRX1F needs 0.305 ns of it before its clock edge
and 0.197 ns after, so its sampling point, counted from the RXC edge at the pins,
must fall between 0.905 and 2.803 ns. Because RXC and its data pins use the same
kind of input buffer, the sampling point is the clock's path from its buffer through the
primary network less the data's path from its buffer through the DELAYF, and every
tap moves it earlier by one tap delay.

``rgmii_rx_io`` sets 40 taps (``DELAY``), 1.0 ns at the assumed 25 ps a tap, and the
simulation models give the primary network 3.0 ns (``tb/models``). With these the
sampling point falls 3.0 - 0.15 - 1.0 = 1.85 ns after the RXC edge at the pins, in
the middle of the window, with 0.95 ns to either side.

The routed SDF was read for these figures, on the data side from run G (the routed
seed) and on the clock side from release 1.1 (seed 1). nextpnr-ecp5 gives 0.25 ns
from the RXC input buffer to its DCCA on six links, 0.595 ns on four and 0.885 ns on
two (largest corner), and 0 ns through the DCCA and the primary network to every
register of the link. On the data side it gives 0.05 ns from the pad to the IOLOGIC
and 0.10 ns from the DELAYF output to the IDDRX1F. It
has no delay for the DELAYF itself. Its zero for the primary network is a gap in
its model, not a figure of the device, so the clock insertion and the tap delay
stay assumed, and the receive budget is not closed. Every nanosecond that the real
insertion differs from 3.0 ns moves the sampling point by the same amount, and
moves every arrival stamp too, because the arrival compensation counts the same
3 ns (specification, section Time). A clock insertion less than 0.905 ns longer
than the data path cannot be corrected by the DELAYF at all, because taps only
move the sampling point earlier.

RGMII transmit
--------------

Every transmit link drives TXD and TX_CTL from ODDRX1F cells clocked by ``clk_tx``,
and TXC from one more ODDRX1F (high in the first half, low in the second) through a
DELAYG. The far end runs RGMII without internal delay (assumed), so it needs the
clock delayed against the data at its own pins.

=====================================================  ===============  ========
Term                                                   Value            Source
=====================================================  ===============  ========
clock to data skew the far end needs (TskewR)          1.0 to 2.6 ns    RGMII
data to clock skew added by the board                  -0.1 to +0.1 ns  assumed
ODDRX1F clock to output                                0.739 to 0.743   Trellis
                                                       ns
output buffer, LVCMOS18 (PHY links)                    1.441 to 1.734   Trellis
                                                       ns
output buffer, LVCMOS25 (chip links)                   1.736 to 1.766   Trellis
                                                       ns
``clk_tx`` skew between the IOLOGIC of one link        not known        unknown
``DELAYG`` tap value (``TXC_DELAY``)                   80               RTL
delay of one DELAYG tap                                25 ps            assumed
=====================================================  ===============  ========

Data and clock leave through the same cells, so they are edge-aligned at the pins
but for the clock skew between the IOLOGIC sites of one link (its pins span up to
28 I/O rows, given in the pin assignment) and the DELAYG on TXC. The corner spread of
the buffers does not count, because all pins of a link see the same corner.
``rgmii_tx_io`` sets 80 taps (``TXC_DELAY``), 2.0 ns at the assumed 25 ps a tap, in
the window of 1.1 to 2.5 ns that the far end needs less the board's 0.1 ns at each
end, with 0.9 ns early and 0.5 ns late to spare before the clock skew between the
IOLOGIC sites of a link, which nextpnr-ecp5 gives as zero and which is not known.
The transmit budget stays open until the tap delay is known.

Host SPI
--------

The host drives ``spi_sck`` at up to 25 MHz in mode 0. It changes ``spi_mosi`` on the
falling edge and samples ``spi_miso`` on the rising edge, and the FPGA does the
opposite. ``spi_sck`` enters on PCLKT1_1 and clocks the shift registers through the
primary clock network. The read shift register ``out`` in ``spi_slave`` is clocked on
the falling edge and drives ``spi_miso`` through an output buffer that is enabled
while ``spi_cs_n`` is low.

MISO is budgeted from the falling edge at the host to the host's next rising edge:

=====================================================  ===============  ========
Term                                                   Value            Source
=====================================================  ===============  ========
half period at 25 MHz                                  20.0 ns          spec
``spi_sck`` board delay, host to FPGA                  1.0 ns           assumed
input buffer, LVCMOS33                                 0.921 to 0.970   Trellis
                                                       ns
primary clock network to ``out``                       not known        unknown
flip-flop clock to output                              0.329 to 0.395   Trellis
                                                       ns
route from ``out`` to the I/O                          2.19 ns          routed
output buffer, LVCMOS33                                1.819 to 2.193   Trellis
                                                       ns
``spi_miso`` board delay, FPGA to host                 1.0 ns           assumed
host setup time                                        5.0 ns           assumed
left for the primary clock network                     7.25 ns
=====================================================  ===============  ========

The last line is the half period less every other term at its largest. A primary
clock insertion of up to 7.25 ns keeps MISO inside the host's setup. The insertion
of the ECP5 primary network is not in the Trellis database, so the margin is not
known. Should the budget fail on the board, the host can run a slower clock.

MOSI is budgeted from the host's falling edge to the FPGA's next rising edge. The
host's clock to output (assumed 10 ns at most) and the MOSI board delay bring the
data to the pin 11 ns after the falling edge, and the rising edge reaches the pin
21 ns after it, so 10 ns remain at the pins. Inside the FPGA the data takes the
input buffer (0.97 ns) and at most 4.44 ns of routing and logic to the shift
register (routed), while the clock takes the same kind of buffer and the primary
network, whose delay only adds to the margin. Setup therefore holds with at least
5.5 ns to spare. Hold is safe unless the primary network delays ``spi_sck`` by more
than about 19 ns, because the host changes MOSI half a period after the sampling
edge.

The host lowers ``spi_cs_n`` at least half a period before the first rising edge
(assumed). That gives the asynchronous reset of the shift register 20 ns to be
released before its first clock. It reaches the asynchronous resets in at most 4.18
ns (routed), and the recovery time is 0.187 to 0.287 ns (the LSR setup of a slice
flip-flop, Trellis). The crossing of each request into ``clk_proc`` and the time in
which a read word must be fetched are in the clock and reset plan, section
Crossings.

Timing module
-------------

The 10 MHz reference, 1PPS and the time-of-day line are asynchronous to every clock
of the design. Each is sampled by three flip-flops in ``clk_tx`` (``ref_sync``,
``pps_sync``, ``rxd_sync``), and its edge is taken between the second and the third,
so the resolution of the 10 MHz and time-of-day inputs is one ``clk_tx`` period.
The 1PPS input is also sampled on the falling edge (``pps_fall_sync_1``,
``pps_fall_sync_2``, then ``pps_fall`` on the rising edge), which halves its
resolution to 4 ns.

=====================================================  ===============  ========
Term                                                   Value            Source
=====================================================  ===============  ========
sampling period, ``clk_tx``                            8 ns             spec
1PPS sampling, both ``clk_tx`` edges                   4 ns             RTL
edge seen, after the pin edge                          2 to 3 cycles    RTL
1PPS load compensation (``PPS_DELAY_NS``)              37 ns            RTL
for an early edge (``PPS_EARLY_NS``)                   4 ns more        RTL
of which the input path (``PPS_INPUT_NS``)             3 ns             RTL
input buffer, LVCMOS33                                 0.921 to 0.970   Trellis
                                                       ns
route from the buffer to ``pps_sync[0]``               1.84 ns          routed
10 MHz input path compensation (``REF_INPUT_PS``)      2.8 ns           RTL
lag of the loaded time behind the 1PPS pin edge        -2.2 to +1.8 ns
10 MHz period                                          12.5 cycles      spec
shortest 1PPS or 10 MHz level that is always seen      16 ns
=====================================================  ===============  ========

A rising 1PPS edge is seen 2 to 3 cycles after it passes the first flip-flop. The
falling-edge flop tells in which half of the cycle before the first rising-edge
sample the edge came, and the load adds the middle of that half (2.25 or 2.75
cycles) plus two registered cycles and the input path to the loaded time. The
buffer and the route to the first flip-flop take 2.81 ns, which the compensation
counts as 3 ns because the load clears the fraction, so the loaded time runs
2.2 ns ahead of to 1.8 ns behind the time of the pin edge, with no duty-cycle
error. The routes of ``ref_10m`` (1.83 ns) and ``tod_rxd`` (0.98 ns) are of the
same size (routed), and the loop takes the 2.8 ns of ``ref_10m`` off each phase
error. The 10 MHz reference has 12.5 ``clk_tx`` cycles a period, so its sampled
edge alternates between two phases 8 ns apart, and the loop of ``time_discipline``
averages them. A level shorter than two cycles can fall
between two samples and be missed.

The time-of-day UART runs at 115,200 baud with 1,085 ``clk_tx`` cycles a bit
(8.680 us against 8.681 us, 0.006 % slow). It samples each bit in its middle from
the start edge. The stop bit is sampled 9.5 bit times after the start edge, so the
sender's rate can differ from the receiver's by up to 5 % before the last sample
leaves its bit, less two cycles of synchronizer uncertainty, which is negligible.

Stamp error
-----------

Each stamp point's error is the sum of the terms below, from the RTL's
compensation constants, the Trellis figures and the routed figures.
``flow/stamp_budget.py`` adds them up and fails when a stamp can leave 8 ns. Before
routing (``make budget``, part of ``make test``) it takes each routed term at its
bound, and the bound of the input routes is assumed. With ``--routed
build/pnr/seed-N`` it reads that seed's ``routed.json`` and ``olinda.sdf``, with the
register names of ``build/synth/olinda_flat.json``, and takes the routed figures
instead, each frame number route at its slow corner with the clock to output of its
source. A missing file, name or route, or an SDF delay line that it cannot read,
fails it. The resulting worst errors are given in the specification, section Stamp
points.

The counter after a 1PPS load, discipline off:

=====================================================  ===============  ==============
Term                                                   Value            Source
=====================================================  ===============  ==============
load compensation (``PPS_DELAY_NS``)                   +37 ns           RTL
four edges from the first sampling edge to the load    -32 ns           RTL
1PPS sampling phase, half a ``clk_tx`` cycle           -4 to 0 ns       RTL
falling edge off mid-cycle, duty cycle and skew        -0.7 to +0.7 ns  assumed
input buffer, LVCMOS33                                 -0.970 to        Trellis
                                                       -0.921 ns
routes from the buffer to ``pps_sync[0]`` and          -2.2 to -1.5 ns  routed, bound
``pps_fall_sync_1``                                                     assumed
=====================================================  ===============  ==============

An edge that the falling-edge flop saw is sampled half a cycle further from the
load and carries 4 ns more (``PPS_EARLY_NS``), so both halves give the same terms.
As in the arrival front, the late side takes the shorter of the two routes and the
early side the longer, and the duty cycle and skew widen each side.

The counter with the discipline on:

=====================================================  ===============  ==============
Term                                                   Value            Source
=====================================================  ===============  ==============
10 MHz sampling dead zone, two phases 4 ns apart       -2 to +2 ns      RTL
loop ripple inside the dead zone                       -0.5 to +0.5 ns  assumed
compensation (``REF_INPUT_PS`` in ``SYNC_DELAY``)      +2.801 ns        RTL
input buffer, LVCMOS33                                 -0.970 to        Trellis
                                                       -0.921 ns
route from the buffer to ``ref_sync[0]``               -2.2 to -1.5 ns  routed, bound
                                                                        assumed
=====================================================  ===============  ==============

A departure adds to the counter's error:

=====================================================  ===============  ==============
Term                                                   Value            Source
=====================================================  ===============  ==============
output path compensation (``DEPARTURE_OUTPUT_NS``)     +3 ns            RTL
ODDRX1F clock to output                                -0.743 to        Trellis
                                                       -0.739 ns
output buffer, LVCMOS18                                -1.734 to        Trellis
                                                       -1.441 ns
fraction dropped by the time bus                       -1 to 0 ns       RTL
``clk_tx`` skew, IOLOGIC against the counter side      -0.3 to +0.3 ns  assumed
=====================================================  ===============  ==============

An arrival adds to the counter's error:

=====================================================  ===============  ==============
Term                                                   Value            Source
=====================================================  ===============  ==============
arrival synchronizer, centred by ``LATE_DELAY_NS``     -2 to +2 ns      RTL
falling edge off mid-cycle, duty cycle and skew        -0.7 to +0.7 ns  assumed
frame number clock to output and route                 0 to 3.01 ns     routed, bound
route compensation (``FRAME_ROUTE_NS``)                -1 ns            RTL
receive clock insertion less its 3 ns compensation     0 ns             assumed
four receive cycles, link 200 ppm off                  -6.4 to +6.4 ps  spec
fraction dropped by the counter                        -1 to 0 ns       RTL
=====================================================  ===============  ==============

The duty cycle and skew are the figures of the clock and reset plan, section
Falling-edge arrival path. A difference between the routes to the rising-edge and
the falling-edge flops moves the falling edge against the change, so the late side
takes the longer of the two routes and the early side the shorter. The receive clock
insertion is the assumed 3.0 ns of section RGMII receive, which
``ARRIVAL_LATENCY_NS`` counts. The frame number route is the only term that
placement decides, and its bound is what the arrival stamp leaves after every other
term at its worst, 3.01 ns with the clock to output of its source. ``FRAME_ROUTE_NS``
takes 1 ns of it off every arrival stamp, so that the early and the late side of the
arrival error are about equal over the routes that the bound allows.

Oscillator
----------

The 25 MHz oscillator drives the EHXPLLL on ``osc_25m``. The PLL multiplies by 5
through its CLKOP feedback (VCO 625 MHz) and divides by 5 for ``clk_tx`` (CLKOP,
125 MHz) and by 10 for ``clk_proc`` (CLKOS, 62.5 MHz), so both clocks keep the
oscillator's offset and are in phase at every second ``clk_tx`` edge.

=====================================================  ===============  ========
Term                                                   Value            Source
=====================================================  ===============  ========
frequency                                              25 MHz           spec
offset, lifetime                                       -100 to +100     spec
                                                       ppm
offset between ``clk_tx`` and a link partner           up to 200 ppm    spec
VCO frequency                                          625 MHz          RTL
PLL input, VCO and output ranges of the EHXPLLL        not known        unknown
oscillator period jitter                               not known        assumed
PLL output jitter on ``clk_tx``                        not known        unknown
=====================================================  ===============  ========

The offset terms are what the design's buffers and gap rules are sized for, and
the long runs put the whole 200 ppm between the links and ``clk_tx`` in both
directions (``runs/long/``). ``ref_loss`` runs the oscillator itself 37.3 ppm off
and asserts that the TXC period follows it within 0.01 ppm. The PLL's frequency
ranges and jitter are in the vendor's data sheet, which this project does not
hold, so the 625 MHz VCO is not checked against them. Jitter on ``clk_tx`` adds
directly to the RGMII transmit skew above, and nextpnr-ecp5 times every
``clk_tx`` path without it.

Reset and interrupt
-------------------

``rst_n`` is asynchronous. It asserts every reset at once through the asynchronous
set of the reset synchronizers and is released in each domain by three edges of
that domain's clock, as the clock and reset plan gives. It has no glitch filter, so
a pulse that the flip-flops' asynchronous set can see resets the design. At power-up
the PLL ``LOCK`` holds every reset until ``clk_tx`` and ``clk_proc`` are stable, so
``rst_n`` need not be held low for any time after the oscillator starts.

``irq_n`` is an open-drain level, driven low while any enabled bit of
``IRQ_STATUS`` is set and released when the host clears it. It is driven from a
``clk_proc`` register, so it falls within a few cycles of the event. Its release is
set by the board pull-up and the line capacitance (assumed 4.7 kOhm and 20 pF, about
0.1 us to 63 %). The host takes the low level as the interrupt, so the slow release
needs no budget.
