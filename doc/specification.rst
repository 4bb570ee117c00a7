Specification
=============

olinda-ioam sits between the forwarding chip and six gigabit PHYs and adds in-situ
telemetry to SRv6 traffic at line rate. Each port has an egress direction (chip
toward network) and an ingress direction (network toward chip). Egress frames lose
the chip's metadata tag, are parsed, and where the active SID's profile asks for it,
gain a telemetry record in the SRH with the departure time written at the pin.
Ingress frames are forwarded unchanged behind a tag that carries their arrival time.
Pins, tags, the TLV format and registers are given in the interface manual.

Clocks
------

=================  ==========  ================================================================
Clock              Frequency   Logic
=================  ==========  ================================================================
``rx_clk[11:0]``   125 MHz     RGMII capture, framing, FCS check, crossing FIFO write side
``clk_tx``         125 MHz     transmit MACs, frame buffer read side, time-of-day unit,
                               every stamp point
``clk_proc``       62.5 MHz    rewriters, ingress lanes, lookup, counters, register bus
``spi_sck``        25 MHz max  SPI shift register
=================  ==========  ================================================================

``clk_tx`` and ``clk_proc`` come from one EHXPLLL fed by the 25 MHz oscillator (VCO
625 MHz). Every crossing between any two clocks is asynchronous.

Processing budget
-----------------

Each port has an egress lane and an ingress lane in ``clk_proc``, each 32 bits wide,
so a lane carries 2 Gb/s against the 1 Gb/s of its link, and the twelve lanes
carry 24 Gb/s against 12 Gb/s plus growth. The egress reader takes every received
word once from the crossing FIFO and the emitter writes every output word once into
the frame buffer. Both run at once, with a two-bank header store between them, so a
frame costs the larger of its reads and writes plus the per-frame overhead. The
lookup is started as soon as the destination address is complete and finishes
while the rest of the header arrives.

The worst egress lane carries the smallest SRv6 frame back to back: Ethernet 14,
IPv6 40, an SRH with one SID 24 and the FCS 4, 82 bytes. With its tag and the
12-byte gap it takes 102 byte times (51 cycles), and it is 2 head words plus 21
frame words (the 2 pad bytes included). The counts are:

=============================  =====  ======  ======  =========  =========
Frame                          Reads  Writes  Cycles  Overhead   Used
=============================  =====  ======  ======  =========  =========
82 bytes, lookup miss          23     23      51      8          31
82 bytes, inserted (106)       23     29      63      8          37
64 bytes, not SRv6             19     19      42      8          27
=============================  =====  ======  ======  =========  =========

A grown frame's cycle budget includes the 24 bytes of extra gap that the chip
leaves after it. The insertion limit is 24 bytes (a new TLV header and one record),
so growth never exceeds 24.

The TLV walk takes up to two TLV starts a cycle. The slowest legal walk is a Pad1
and a zero-length TLV in turn, 3 bytes a cycle, faster than the 2 bytes a cycle
that arrive. Two Pad1 in a row and padding runs over 7 bytes are malformed, so no
legal header walks slower.

Latency budget
--------------

Added latency is measured on one frame byte, from the input pins to the output
pins. On egress it is the hold-back of the header, the pipeline, the preamble and
the queueing behind earlier frames:

=====================================================  ==========
Term                                                   Budget
=====================================================  ==========
hold-back, header end at frame byte 255 (256 x 8 ns)   2,048 ns
pipeline, last header byte in to first byte written    450 ns
backlog behind earlier frames (50 bytes)               400 ns
limit                                                  3,000 ns
=====================================================  ==========

The pipeline term covers the receive MAC, the crossing FIFO, the end of the parse,
the emitter's first 32 bytes, the frame buffer crossing and the transmit start. The
preamble is not a term, because the latency is counted on the same frame byte at
both ends. The measured pipeline is given in the run records.

The backlog term bounds the time a frame waits behind earlier ones. A frame waits
when an earlier frame was held back longer, which cannot raise its latency above
that frame's, or when its source clock runs faster than ``clk_tx``. A source 200
ppm fast gains at most 0.41 byte a frame on 2,026-byte frames. Every transmitter
shortens the gap by one byte as soon as the next frame has 48 bytes (the start
level plus 16) buffered, which wins back 1 byte a frame, so the clock-offset backlog
never grows past a few bytes. 50 bytes is therefore a bound with margin, and the
window of 256 bytes follows from the limit less the pipeline and backlog terms.

Ingress frames are not held back. Their latency is the pipeline and the 32-byte
start level, under 1 us.

Egress forwarding
-----------------

Frame walk
~~~~~~~~~~

Offsets below count from the first byte after the tag (byte 0 is the first byte of
the destination MAC address). The frame's bytes exclude its last four bytes (the
FCS). The parse reads the header in byte order and stops at the first of the
outcomes below that applies. Where one byte decides two of them, the earlier in
the outcome table wins.

1. The tag is checked (outcome ``TAG_ERROR``). The skip flag gives ``CHIP_SKIP``,
   and a port whose ``CTRL`` enable bit is clear gives ``DISABLED``.
2. The EtherType is at offset 12. 0x8100 and 0x88A8 are VLAN tags of 4 bytes, and
   at most two are taken, so a third gives ``NOT_IPV6``. Any EtherType other than
   0x86DD after them gives ``NOT_IPV6``, and so does an IP version other than 6.
3. The IPv6 Next Header may name a Hop-by-Hop Options header (0), then a
   Destination Options header (60), each at most once and in that order, each
   8 x (Hdr Ext Len + 1) bytes long. The header after them must be a Routing
   header (43) with Routing Type 4, else ``NOT_SRV6``.
4. The SRH is 8 x (Hdr Ext Len + 1) bytes. Its end is the header end. A header end
   beyond offset 256 (any header byte at offset 256 or later), or an options header
   reaching beyond offset 256, gives ``BEYOND_WINDOW``.
5. A segment list (8 + 16 x (Last Entry + 1) bytes) longer than the SRH gives
   ``BAD_HDR_EXT_LEN``. Segments Left above Last Entry gives ``BAD_SEGMENTS_LEFT``.
6. The TLVs are walked from the end of the segment list to the header end. Pad1
   (type 0) is one byte. Every other TLV is a type byte, a length byte and that many
   data bytes. A TLV whose length byte or data reaches past the header end gives
   ``TLV_OVERRUN``. A Pad1 directly after a Pad1 gives ``PAD1_RUN``. A run of
   consecutive Pad1 and PadN (type 4) TLVs longer than 7 bytes gives
   ``PADDING_LONG``. The telemetry TLV (type ``TLV_CFG.type``) gives
   ``BAD_TELEMETRY_TLV`` if it is the second one, if its version is not 1, or if
   its length is not 6 + 16 x (record count + free-slot count).
7. A byte that the walk needs at or beyond the end of the frame's bytes gives
   ``TRUNCATED``, checked at the byte where it is found.
8. When the walk reaches the header end cleanly, the lookup decides: a double-bit
   table error gives ``LOOKUP_ECC``, no matching SID gives ``LOOKUP_MISS``, and a
   profile whose enable bit is clear gives ``PROFILE_OFF``.
9. With a telemetry TLV present, a record is appended (growth 16). If record count
   plus free-slot count is already 15, the outcome is ``TLV_FULL``. Without one, a
   new TLV with one record is inserted (growth 24).
10. If 40 + Payload Length + growth exceeds 2,000 (the MTU), the outcome is ``MTU``.
    Otherwise the frame is rewritten (``REWRITE_APPEND`` or ``REWRITE_INSERT``).

Note that ``TLV_FULL`` cannot occur in this release. A telemetry TLV with 15
records and slots is 248 bytes, and the shortest header in front of it is 78 bytes,
so such an SRH always ends beyond the window and gives ``BEYOND_WINDOW``. At most 10
records and slots fit inside the window. The check is kept because transit mode
reads the same counts.

The active SID is the IPv6 destination address. Every outcome other than the two
rewrites forwards the frame unchanged, bit for bit, received FCS included. A chip
frame that ends inside its tag, or has no byte after it, is not forwarded. It
counts as ``TAG_ERROR`` and ``INPUT_ERROR``, and as a framing error of its link.

Ingress frames are forwarded unchanged in the same way, a bad FCS included. Only a
frame cut by a receive clock loss or an underrun leaves with a stomped FCS.

Forwarding outcomes
~~~~~~~~~~~~~~~~~~~

Each egress frame gets exactly one of the outcomes 0 to 19, counted per port.
Outcomes 20 to 23 are counted in addition to it.

====  ======================  ===================================================
Code  Outcome                 Cause
====  ======================  ===================================================
0     ``REWRITE_INSERT``      new telemetry TLV inserted
1     ``REWRITE_APPEND``      record appended to the telemetry TLV
2     ``TAG_ERROR``           egress tag failed its check, or the frame ended in it
3     ``CHIP_SKIP``           tag skip flag set
4     ``DISABLED``            port telemetry disabled in ``CTRL``
5     ``NOT_IPV6``            not IPv6 after at most two VLAN tags
6     ``NOT_SRV6``            no SRH in the allowed position
7     ``BEYOND_WINDOW``       header ends beyond the 256-byte window
8     ``BAD_HDR_EXT_LEN``     segment list longer than the SRH
9     ``BAD_SEGMENTS_LEFT``   Segments Left above Last Entry
10    ``TLV_OVERRUN``         TLV crosses the SRH end
11    ``PAD1_RUN``            two Pad1 in a row
12    ``PADDING_LONG``        padding run over 7 bytes
13    ``BAD_TELEMETRY_TLV``   second telemetry TLV, wrong version or length
14    ``TRUNCATED``           frame ends inside the header
15    ``LOOKUP_ECC``          double-bit error in a table word used by the lookup
16    ``LOOKUP_MISS``         active SID not in the table
17    ``PROFILE_OFF``         profile enable bit clear
18    ``TLV_FULL``            telemetry TLV holds 15 records and slots
19    ``MTU``                 grown packet would exceed 2,000 bytes
20    ``BUFFER_DROP``         frame refused by the frame buffer
21    ``INPUT_ERROR``         FCS error, RX_ER or receive truncation found at the
                              frame end (counted in addition to the outcome)
22    ``LENGTH_MISMATCH``     rewritten frame whose length disagrees with Payload
                              Length (counted in addition, FCS stomped)
23    ``PORT_ABORT``          frame cut by a receive clock loss (counted in addition)
====  ======================  ===================================================

Rewrite
~~~~~~~

A rewrite inserts G bytes (16 or 24) at one point and patches:

* Payload Length, plus G;
* SRH Hdr Ext Len, plus G / 8;
* for an append, the telemetry TLV's length, plus 16, and its record count, plus 1.

For an insert, the new TLV header is type ``TLV_CFG.type``, length 22, version 1,
record count 1, free-slot count 0, domain ``TLV_CFG.domain``, and the insertion
point is the end of the segment list. For an append, the insertion point is
16 x record count bytes after the telemetry TLV's 8-byte header, in front of any
free slots. The record is filled as the interface manual gives, with its stamp
field zero. The transmit MAC writes the stamp field and computes the FCS.

A rewritten frame whose end shows an input error, or whose length (bytes before
the FCS) differs from the Ethernet and VLAN header plus 40 plus Payload Length,
leaves with a stomped FCS (the inverse of the correct CRC).

SID table
---------

The SID's 16 bytes (s0 first on the wire) are hashed by two CRCs, each with an
initial value of 0xFFFFFFFF, bytes in order, each byte most significant bit
first, no reflection and no final XOR:

* A, polynomial 0x04C11DB7;
* B, polynomial 0x1EDC6F41.

The bucket is A[10:0]. The four slot hashes are g0 = A[23:11], g1 = B[12:0],
g2 = B[25:13] and g3 = {B[31:26], A[31:25]}. The slot is g[select] XOR
displacement, with select and displacement from the bucket word. A lookup hits if
that slot is valid and holds the full SID, and then returns the slot's entry and
that entry's profile. The table is at most half full (4,096 SIDs in 8,192 slots).

The host driver places a bucket by choosing a select and displacement that put
each of its SIDs on a free slot. To add a SID, it places the bucket's SIDs again on
slots that are free now, writes those slots, then the bucket word, then clears the
bucket's old slots. To remove a SID, it clears that SID's slot. Every lookup thus
sees either the old or the new placement of a bucket.

Frame buffers and transmission
------------------------------

A frame enters its frame buffer whole or not at all. It is admitted when the free
space at its first word is at least 2,048 bytes; otherwise all of it is discarded
and counted (``BUFFER_DROP`` on egress). A transmit MAC starts a frame when the
frame's descriptor is buffered and either 32 bytes of the frame or its end are
buffered. If the buffer runs dry inside a frame, the frame is ended at once with a
stomped FCS, the underrun is counted, and the rest of that frame is discarded as it
arrives.

Inter-frame gap
~~~~~~~~~~~~~~~

Every transmitter leaves 12 idle bytes after a frame, or 11 if, when the gap
begins, the next frame's descriptor and either 48 bytes of it (the start level plus
16) or its end are already buffered. Shortening by one byte wins back 1 byte a frame
against at most 0.41 byte lost to a 200 ppm clock offset on a 2,026-byte frame, and
leaves 3 bytes of allowance for gap shrinkage downstream.

Time
----

The time-of-day counter holds 48-bit seconds, 30-bit nanoseconds and a 32-bit
fraction, and advances by 8 ns plus ``TIME_INCR_ADJ`` and the loop's correction
each ``clk_tx`` cycle. ``TIME_CTRL`` bit 0 loads ``TIME_LOAD_*`` at the next rising
1PPS edge, so that the time is within 4 ns of the edge at the ``pps`` pin (the
counter takes the load value plus 36 ns, which covers the synchronizer). Load now
and snapshot take effect about 0.3 us after their write. Stamps carry bits 31:0 of
the seconds in the telemetry record and bits 7:0 in the ingress tag. A stamp near a
second boundary carries into the seconds.

The unit has four states:

===========  ========================================================================
State        Behaviour
===========  ========================================================================
free-run     after the unit's reset, or with discipline disabled; the increment is
             8 ns plus ``TIME_INCR_ADJ``
acquiring    discipline enabled and the 10 MHz reference present; the loop steers
locked       1,024 reference edges in a row within 10 ns; back to acquiring after 8
             edges beyond 25 ns
holdover     no reference edge for 128 cycles (1.02 us) while acquiring or locked;
             every stamp carries the holdover flag until lock returns
===========  ========================================================================

At each rising edge of the 10 MHz reference the counter's nanoseconds modulo 100,
with the fraction, give the phase error. A proportional-integral loop steers the
increment with gains of 2^-(14+p) and 2^-(24+i) ns per cycle per ns of phase
error, where p and i are the signed 4-bit fields at bits 3:0 and 11:8 of
``TIME_LOOP`` (zero gives the default gains). The 1PPS edge aligns the second, and
with ``TIME_CTRL`` bit 3 set the time-of-day message labels it. A labelled edge sets
the time to the label unless the time is already set and within 64 ns of it. An
armed load wins over a label on the same edge.

When the reference is lost, the proportional term is dropped and the counter runs
from the mean of the integral term over 1,024 edges, taken from a copy made 1.6 to
3.2 us before the last good edge, so the missing edges cannot disturb it. Freezing
the increment with the proportional term in it would turn a momentary 8 ns phase
error into an 8 ppm frequency error. The loop restarts from the saved value when
the reference returns. The 8 ns sampling of the reference leaves a 4 ns dead zone,
so the loop limit-cycles and the integral's mean settles within about 1 ppm after
1.2 ms.

Stamp points
~~~~~~~~~~~~

Every stamp is taken from a time bus that holds, in each ``clk_tx`` cycle, the time
of that cycle's rising edge. The time unit runs its distribution pipeline ahead by
its own latency, so no stamp point adds a correction that could carry into the
seconds.

===========  ==========================================================================
Stamp        Point and compensation
===========  ==========================================================================
departure    The transmit MAC takes the bus in the cycle whose edge puts the first
             nibble of the destination MAC address into the ODDRX1F, which drives it
             on ``phy_txd`` at that edge. The output buffer's delay is not
             compensated. The stamp is exact to the cycle.
arrival      The receive MAC advances the frame number 4 receive clock edges after
             the edge that samples the first nibble after the SFD. The time unit
             takes the time when the change has passed its two-flop synchronizer and
             subtracts 40 ns (``ARRIVAL_LATENCY_NS``, five receive cycles) and its own
             12 ns, borrowing from the seconds. The synchronizer leaves up to one
             ``clk_tx`` cycle of uncertainty.
1PPS load    The counter takes the load value plus 36 ns, which covers the
             synchronizer, so the time is within 4 ns of the edge at the pin.
===========  ==========================================================================

In simulation the receive clock buffer's insertion delay is taken as 3 ns
(assumed), and the top-level runs measured departure and arrival stamps within 5 ns
of the true pin time (run records in ``runs/long/``).

Counters
--------

Link and port counters are 48 bits wide. At 125 MB/s a byte counter wraps after
26 days, so the host needs no particular read rate. Per-SID entries hold 32-bit
frame and 40-bit byte counts. All six ports can send the smallest SRv6 frame to one
SID, 7.35 million frames a second, which wraps the frame count after 584 s, and at
750 MB/s the byte count wraps after 1,466 s. The host must therefore read every
active per-SID entry at least once every 9 minutes. Reading the frame count latches
the whole entry, so frames and bytes are read as one.

Resets
------

Every domain has its own reset, asserted asynchronously and released synchronously.
The board reset and a loss of PLL lock reset every domain. ``RESET_CTRL`` and a
receive clock loss reset one domain alone, with these effects:

==============================  =================================================================
Reset                           Effect
==============================  =================================================================
receive link (``rst_rx``)       The link's receive MAC and crossing FIFO are emptied and the
                                rewriter or ingress lane ends a frame in flight with a stomped
                                FCS (``PORT_ABORT``). The port's arrival stamp queue is
                                emptied. The frame number keeps its value. After release the
                                MAC waits for RX_DV low before it takes a frame. The other
                                links do not notice.
``clk_proc`` (``rst_proc``)     Rewriters, ingress lanes, lookup pipeline, counter logic,
                                register bus and global registers return to their reset
                                values, so telemetry is disabled until the host writes
                                ``CTRL`` again. Table and counter RAMs keep their contents.
                                Every crossing FIFO and frame buffer is emptied on both
                                sides, and a transmitter inside a frame ends it with a
                                stomped FCS.
``clk_tx`` (``rst_tx``)         Every transmit MAC drops TX_EN at once, so a frame on the
                                wire is cut short and fails its FCS at the far end. Every
                                frame buffer is emptied on both sides. The time unit keeps
                                running, because it has its own reset.
time unit (``rst_time``)        The counter restarts from zero in free-run with time set
                                clear, so records carry a clear time-set flag and ingress
                                tags a clear time-valid flag until the time is loaded again.
                                The arrival stamp queues are emptied.
SPI (``spi_cs_n`` high)         The SPI shift state returns to idle. An access cut short by
                                ``spi_cs_n`` is not made.
==============================  =================================================================

No FIFO, frame buffer, register or table port accepts a transfer while the logic
behind it is in reset. A register access that reaches the register bus while
``clk_proc`` is in reset is dropped: a write has no effect and a read returns zero.
The first access after a reset ends is served normally.

Receive clock loss
~~~~~~~~~~~~~~~~~~

A monitor in ``clk_proc`` watches a divide-by-16 toggle of each receive clock. The
divider is reset only at power-on, because it must keep running while its own
domain is held in reset. After 8 us without a toggle the link's receive reset and
``port_down`` are asserted. Once the clock has toggled steadily for 100 us, both are
released, so a port resumes well within 1 ms of link-up.
