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
lookup is started two cycles after the destination address is complete (the hash
steps run a cycle behind the reader) and answers within 27 cycles of that word,
2 to raise the request and at most 24 in the lookup with all six ports contending
(the lookup's unit testbench), or 25 where a host slot access holds the pick for a
cycle. At most one host access meets a lookup's wait, because the SPI slave's
requests are at least 32 ``spi_sck`` periods (80 cycles) apart. For
an SRH with one SID that can be up to 15 cycles after the last header word, which
delays only frames whose latency is far below the limit (section Latency budget).
A port needs a lookup at most once per frame, and the shortest frame that reaches
a lookup takes at least 31.5 cycles to arrive, so the lookup never limits the rate.

The worst egress lane carries the smallest SRv6 frame back to back: Ethernet 14,
IPv6 40, an SRH with one SID 24 and the FCS 4, 82 bytes. With its tag and the
12-byte gap it takes 102 byte times (51 cycles), and it is 2 head words plus 21
frame words (the 2 pad bytes included). The counts are:

=============================  =====  ======  ======  =========  =========
Frame                          Reads  Writes  Cycles  Overhead   Used
=============================  =====  ======  ======  =========  =========
82 bytes, lookup miss          23     23      51      5          28
82 bytes, inserted (106)       23     29      63      5          34
64 bytes, not SRv6             19     19      42      5          24
=============================  =====  ======  ======  =========  =========

The overhead is the emitter's five cycles a forwarded frame, counted in the RTL as
section Input queue gives. It replaces a budget of 8 cycles, and the rewriter's
queue bench (``tb/unit/egress``) asserts the queue growth that follows from it. No
run measures the cycles of a single frame on its own.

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
hold-back, header end at frame byte 254 (254 x 8 ns)   2,032 ns
pipeline, last header byte in to first byte written    459 ns
backlog behind earlier frames (50 bytes)               400 ns
limit                                                  3,000 ns
=====================================================  ==========

A header end is the number of frame bytes up to the end of the header, so the
first byte of a frame whose header ends at byte E is held back 8E ns. The SRH
follows 54 + 4v bytes of Ethernet, VLAN and IPv6 header, where v is the number of
VLAN tags (at most 2), and every IPv6 extension header is a multiple of 8 bytes
long, so a header ends 6 + 4v bytes past a multiple of 8. The largest header end
inside the window of 256 bytes is therefore 254, which the hold-back row takes.

The pipeline term covers the receive MAC, the crossing FIFO, the end of the parse,
the emitter's words up to the PHY start level, the frame buffer crossing and the
transmit start. It is the largest egress latency of ``rate_ppm_slow``, whose headers
end at byte 254, less their hold-back of 2,032 ns. The release run measured 2,571 ns
(``runs/release-1.0``), a term of 539 ns with the start level of 11 words of that
run. The PHY start level of 6 words (section Start level) starts a rewritten frame 5
``clk_proc`` cycles (80 ns) sooner, and ``rate_ppm_slow`` on that level measured
2,491 ns (``runs/long/start_level.md``), so the term is 459 ns. The sum is 2,891 ns,
inside the limit with 109 ns to spare. The preamble is not a term, because the
latency is counted on the same frame byte at both ends.

The term holds for headers whose end the walk decides by the cycle in which the
word behind the header is counted. The walk decides the last two header words at its
first step on the last pair (microarchitecture, section End of the TLV walk), so an
insert, append, fill or forwarded fault whose last start or fault that step takes
leaves with the best form, 9 cycles after its last header word in the rewriter unit
testbench (runs ``d_tail_sweep``, ``d_tail_sweep_transit``, ``d_end_forms`` and
``d_end_forms_transit``). The worst measured forms need a third step on the last
pair (five starts in the last two words, clean or ending in an overrun) and leave 11
cycles after it, 2 cycles (32 ns) late, so their sum is 2,923 ns, inside the limit
with 77 ns to spare.

The lookup's answer can come after the header end only where the header ends
fewer than 27 cycles after the word that completes the destination address. The
frame behind the pipeline term is not such a frame: its header ends at byte 254,
and its destination address at byte 62 at the latest, 96 cycles earlier at 2 bytes
a cycle. A header that ends L cycles after that word (L below 27) ends at byte 65 +
2L at the latest, so its hold-back is at most 528 + 16L ns, and its wait for the
answer after the header end at most (27 - L) x 16 ns. The two add to at most 960
ns whatever L is, and with the pipeline and backlog terms on top the frame leaves
within 1,819 ns. The lookup is therefore on the critical path only of frames far
inside the limit, and the pipeline term is unchanged by the lookup's bound.

The backlog term bounds the time a frame waits behind earlier ones. A frame waits
when an earlier frame was held back longer, which cannot raise its latency above
that frame's, or when its source clock runs faster than ``clk_tx``. A source 200
ppm fast gains at most 0.41 byte a frame on 2,026-byte frames. A transmitter
shortens the gap by one byte when the levels in the gap's first cycle show 15 words
of the next frame buffered (section Inter-frame gap), which wins back 1 byte a
frame. The clock-offset backlog therefore grows until the next frame holds 15 words
when its gap begins, and settles there. That level is 9 words (288 ns of chip-link
input) above the PHY start level, and the frame then starts after the gap of 11
bytes, so the settled backlog is set by the two levels and not by the offset. In the
design review's case of 400 ``CHIP_SKIP`` frames of 1,514 bytes at a 12-byte gap with
the link 250 ppm fast, every frame from about the 120th started 352 to 368 ns (44 to
46 bytes) later than a start that finds the transmitter idle, and 200 to 216 ns with
the start level at 11 words (design review, section PHY start level review). The
backlog cannot settle higher, because a larger one finds 15 words in the first
cycle of every gap and shortens every gap, and between two gaps it gains less than
one byte. It therefore stays under the 50 bytes of the term, by about 3 bytes. A
frame held back by a long header leaves the header store at one word a cycle, so it
reaches the gap level sooner and waits less. The limit less the pipeline and backlog
terms leaves 2,141 ns (267 byte times), and the window of 256 bytes fits in it.

Ingress frames are not held back. Their latency is the pipeline and the chip side's
start level of 11 words, under 1 us. The release run measured 547 ns with links 200 ppm slow and
738 ns with links 200 ppm fast, where the transmitter shortens gaps and the backlog
holds at 76 bytes (``runs/release-1.0``).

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
   ``TLV_OVERRUN``. A TLV other than Pad1 whose type byte is the last header byte
   gives ``TLV_OVERRUN``, decided at that byte. A Pad1 directly after a Pad1 gives
   ``PAD1_RUN``. A run of consecutive Pad1 and PadN (type 4) TLVs longer than 7
   bytes gives ``PADDING_LONG``, decided at the Pad1, or at the length byte of the
   PadN, that takes the run past 7 bytes. The telemetry TLV (type
   ``TLV_CFG.type``) gives
   ``BAD_TELEMETRY_TLV`` if it is the second one, if its version is not 1, or if
   its length is not 6 + 16 x (record count + free-slot count). An HMAC TLV (type
   5, RFC 8754, section 2.1.2) must start 8n bytes after the first byte of the
   SRH, and one that starts at any other SRH offset gives ``TLV_OVERRUN``,
   decided at its type byte. Every type-5 TLV that the walk reaches is checked,
   unless ``TLV_CFG.type`` is 5, which makes it the telemetry TLV.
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

The walk covers only an SRH that ends inside the window. An HMAC TLV in an SRH
that ends beyond it, and so every HMAC TLV starting at offset 256 or later, is
never examined. Its frame gives ``BEYOND_WINDOW``, decided at the Hdr Ext Len
byte that puts the header end beyond the window.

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
10    ``TLV_OVERRUN``         TLV crosses the SRH end, or an HMAC TLV is off its
                              8n alignment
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

Input queue
~~~~~~~~~~~

The rewriter reads its chip link's crossing FIFO (512 words), which is its input
queue, and holds up to three more words in its own input registers. A chip-link
frame of L bytes, tag included, enters the queue as 2 + (L - 6) / 4 words rounded
up, and at least 3. The reader takes one word a cycle. The emitter takes one cycle
for every word it writes, the two descriptor words included, and three more (two
to decide the start and one for the event), so a forwarded frame of w words costs
w + 5 cycles. A frame that is not forwarded costs 3 cycles.

The receive MAC accepts a frame after a gap of 1 byte, or of 3 to 4 bytes after a
frame that ended inside its tag. At those gaps the smallest frames arrive faster
than the rewriter serves them:

=====  ===  =====  =======  ========  ======
Frame  Gap  Words  Arrival  Rewriter  Growth
=====  ===  =====  =======  ========  ======
1      4    3      2.5      3         0.50
9      1    3      5        6         0.50
9      2    3      5.5      6         0.25
10     1    3      5.5      6         0.25
11     1    4      6        7         0.57
11     2    4      6.5      7         0.29
12     1    4      6.5      7         0.29
=====  ===  =====  =======  ========  ======

Frame and gap are in bytes on the chip link, arrival and rewriter in cycles a
frame, and growth in words a frame. Every other frame length and gap arrives no
faster than it is served, with the chip's growth gap behind every grown frame.
Some arrive exactly as fast, which a link 200 ppm fast
turns into a growth under 0.001 word a frame. A 1-byte frame every 5 byte times brings 1.2 words a
cycle, more than the one word a cycle that the FIFO delivers, so no queue size
would hold a sustained stream of them.

With every gap at least 6 bytes, each frame is served faster than it arrives, and
the queue grows only while the reader waits for the emitter. The longest wait
follows a header that ends at the window limit. From the last header word, the
walk and the start decision take at most 10 cycles, the descriptor 2, and the
emitter writes 72 words (66 from the header store and 6 inserted) before it
reaches the words behind them, 84 cycles in all. The fastest input with such gaps is a 1-byte
frame every 7 byte times, 3 words in 3.5 cycles, so at most 72 words arrive during
the wait. The queue, counted on the FIFO's write side, therefore never holds more
than 72 words.

With shorter gaps a burst of the frames in the table grows the queue by at most
4/7 word a frame, so it reaches the almost-full level of 496 words only after
about 870 such frames in a row. At that level (16 words free) the receive MAC
discards every frame that starts, whole, and counts it as a receive FIFO overflow
of the link (link statistic 6). Such a frame gets no outcome. A frame already
being received is cut at its next byte after the tag, with its error bit set, and
counted as an overflow too. The rewriter forwards it like any cut frame, with
``INPUT_ERROR``. The queue never holds more than 500 words, so the FIFO never
fills.

SID table
---------

The SID's 16 bytes (s0 first on the wire) are hashed by two CRCs, each with an
initial value of 0xFFFFFFFF, bytes in order, each byte most significant bit
first, no reflection and no final XOR:

* A, polynomial 0x04C11DB7;
* B, polynomial 0x1EDC6F41.

The bucket is A[10:0]. The four slot hashes are g0 = A[23:11], g1 = B[12:0],
g2 = B[25:13] and g3 = {B[31:26], A[31:25]}. The slot is g[select] XOR
displacement, with select and displacement from the bucket word. A slot holds a
valid bit and an entry index, and each of the 4,096 entries holds one SID and one
profile, so a SID is stored once, at its entry, however many slots name that entry.
A lookup hits if its slot is valid and the SID at the slot's entry is the full SID,
and then returns the entry and its profile. The table is at most half full (4,096
SIDs in 8,192 slots).

The host writes a slot as one word with the staged SID (interface manual, section
Tables). A slot write with valid set stores the slot's valid bit and entry, and at
the same clock edge the staged SID at that entry. A slot write with valid clear
stores the slot's valid bit and entry only and leaves the SID of every entry as it
was, so clearing a slot never changes the SID that another slot names. A slot read
returns valid and entry and copies the SID at that entry, or zero for a slot with
valid clear.

An entry holds one SID, as its profile and its per-SID counters belong to one SID,
and the host driver gives each SID an entry of its own. Every valid slot that names
an entry must hold that entry's SID, so two valid slots name one entry only while a
SID is moved, and both then hold the same SID. An entry is given to another SID
only after every slot that named it has been cleared, the slot that is written
again included. The device does not check the rule. A write that breaks it is a
host error with a defined result: the SID written last is the SID of its entry for
every slot that names it. Lookups of the earlier SID through its own slot then miss
(``LOOKUP_MISS``), so its frames leave without telemetry and its entry counts none
of them, and a slot read of either slot copies the later SID. This differs from
release 1.2, which kept a SID in every slot, so that two SIDs could share an entry,
its profile and its counters, and both hit (transit mode specification, section
Enabling).

The host driver places a bucket by choosing a select and displacement that put
each of its SIDs on a free slot. To add a SID, it places the bucket's SIDs again on
slots that are free now, writes those slots, then the bucket word, then clears the
bucket's old slots. To remove a SID, it clears that SID's slot. Every lookup thus
sees either the old or the new placement of a bucket.

A lookup reads its slot four cycles before the SID at the slot's entry, so a slot
write can fall between the two reads. Under the rule above the lookup still gets the
result of the whole old or the whole new table. A write that moves a SID leaves the
SID of its entry as it was. A write that gives an entry a new SID finds no valid slot
naming that entry, its own old word included. A lookup that reads the old word of
any slot with the new SID therefore read a slot that was not valid, and misses as
before, or a slot that named another entry, whose SID the write leaves alone.

Writing a valid slot again with the same entry and a new SID breaks the rule. There
the order of the write and the lookup's SID read decides, so a lookup of the old SID
whose slot read comes one to four cycles before the write's cycle reads the new SID
and misses. Release 1.2 wrote the slot as one word, and such a lookup hit.

Frame buffers and transmission
------------------------------

A frame enters its frame buffer whole or not at all. It is admitted when the free
space at its first word is at least 2,048 bytes; otherwise all of it is discarded
and counted (``BUFFER_DROP`` on egress). A transmit MAC starts a frame when the
frame's descriptor is buffered and either its start level or its end is buffered.
Levels count the words of the frame word stream from the descriptor on. The start
level is 6 words on the PHY side (the descriptor and frame bytes 0 to 13) and 11
words on the chip side (frame bytes 0 to 33). If the buffer runs dry inside a frame,
the frame is ended at once with a stomped FCS, the underrun is counted, and the rest
of that frame is discarded as it arrives.

Start level
~~~~~~~~~~~

Once a PHY transmit MAC has started a frame that the rewriter sends whole, its
buffer must never run dry. The transmitter sends one byte a ``clk_tx`` cycle, and the
rewriter writes at most one word (4 bytes) a ``clk_proc`` cycle, 2 bytes a byte time.
The emitter copies a received word a fixed number of cycles after the reader pops
it, so once it has caught up with its input it writes at the rate of the chip link,
4 bytes every 32 ns from a source up to 200 ppm slow against ``clk_tx``. Until it
catches up it writes faster. No word of a frame is therefore written later after an
earlier word of the same frame than the chip link delivered it, apart from the
jitter below. Inside a frame the emitter waits only for its source word, and for
buffer space only where the transmitter cannot run dry:

* A frame that the tag decides (``TAG_ERROR``, ``CHIP_SKIP``, ``DISABLED``) starts
  with its first word and follows the input from there. This form sets the level.
* A frame decided later (``NOT_IPV6``, a malformed header, a lookup outcome, a
  rewrite) starts with the words held so far and writes them at one a cycle until it
  catches up, so its later words are closer to the input than its first ones.
* An insert or an append writes its new words without a source word, and a fill
  takes one source word for each word, so a splice only moves the words behind it
  further ahead of the transmitter.
* The words behind the header store come from the body queue, a cycle sooner than
  from the store.
* The reader waits for the lookup and the walk only while its frame is undecided,
  and the emitter starts no such frame. After a walk fault it can wait up to 4
  cycles for the walk memory to drain, while the emitter still writes the held
  header.
* The receive MAC cuts no chip-link frame by length. A frame over 2,026 bytes is
  counted as oversize and forwarded, and one written with more than 2,048 bytes can
  find the buffer full inside the frame and wait for space (``in_ready``). It can wait only while
  the transmitter is behind it by the whole buffer, so the transmitter has a full
  buffer to send and cannot run dry.
* A runt, a frame cut at the crossing FIFO's almost-full level and a frame cut by a
  port abort end with a last word, which the transmitter sees as the frame's end.

A chip link whose clock stops inside a frame leaves the frame without its end, and
that frame underruns as intended.

Counted in ``clk_tx`` cycles, a word written into the buffer is in the transmitter's
word queue 9 cycles (72 ns) later at most: up to 1 to the first synchronizer flop of
the Gray level, 2 to ``wr_level``, 1 each for ``backlog`` and the read enable, 3 for
the buffer read and 1 for the word queue. The start takes up to 1 cycle to the
synchronizer, 2 to ``wr_level`` and 2 for ``buffered`` and ``start_ok``, so
``sender_start`` falls at most 40 ns after the write of the word that completes the
level. The preamble and SFD take 8 cycles. Because the transmitter looks one word
ahead for the FCS, it needs each word in its queue by the cycle in which it sends
lane 1 of the word before, 3 byte times ahead of the word's first byte.

With a level of L words, stream word m holds frame bytes 4m - 10 to 4m - 7. Counted
from the ``clk_tx`` edge that first takes the write of word L - 1, the earliest start
is 32 ns later, and word m is needed 8 (4m - 5) ns after the start. It is in the
queue 64 ns after the edge that takes its own write. A word written at most
32 (m - L + 1) ns + J after word L - 1 therefore arrives 32 L - 104 ns - J before it
is needed. The jitter J of the writes against the input's spacing is at most:

==========================================================  ========
Term                                                        Bound
==========================================================  ========
chip link crossing FIFO, one ``clk_proc`` period            16 ns
frame buffer crossing, one ``clk_tx`` period                8 ns
source 200 ppm slow, 2,026-byte frame (0.41 byte time)      3.3 ns
J                                                           27.3 ns
==========================================================  ========

The frame buffer crossing is counted although ``clk_proc`` and ``clk_tx`` come from
one PLL, because the design treats every crossing as asynchronous. At the start
level the spare time of the latest word is:

======  ===========  ================  ============
Level   Frame bytes  32 L - 104 ns     Less J
======  ===========  ================  ============
11      0 to 33      248 ns            220.7 ns
6       0 to 13      88 ns             60.7 ns
5       0 to 9       56 ns             28.7 ns
4       0 to 5       24 ns             -3.3 ns
======  ===========  ================  ============

The PHY side starts on 6 words, which leaves 60.7 ns (7.6 byte times) beyond the worst
jitter, more than twice J. Five words would leave 28.7 ns and four could underrun.
In bytes, a word that arrives with S to spare is written while the buffer still
holds 12 + S / 8 unsent frame bytes of the words in front of it. The least buffer
level over a frame is 12 + 60.7 / 8, 19 bytes, against the 12 bytes (the 9-cycle
read path and the 3-byte look-ahead) below which the transmitter underruns. J and
the 19 bytes are derived, and the rewriter unit testbench does not show them. Its
runs ``s_start``, ``s_start_phase`` and ``s_start_fast`` reach a least level of 24
bytes at their first frame only, where the derivation gives 12 + 88 / 8 = 23 without
jitter, and 209 of their 246 frames start behind an earlier frame at a higher
level. The margin also covers the drift of a frame far longer than the MTU, since
60.7 ns is the drift of 38,000 bytes at 200 ppm.

A lower level starts a rewritten frame earlier by the time that the emitter takes to
write the words in between, one ``clk_proc`` cycle a word, because such a frame
leaves the header store at one word a cycle. Six words in place of eleven start it 5
cycles (80 ns) sooner. A frame that follows the input starts 5 words (160 ns) sooner.
The chip side keeps 11 words, because the ingress lane's input has not been worked
through in the same way.

Inter-frame gap
~~~~~~~~~~~~~~~

Every transmitter leaves 12 idle bytes after a frame, or 11 if the levels in the
gap's first cycle show the next frame's descriptor and either 15 words of it (frame
bytes 0 to 49) or its end buffered. A level that is reached later in the gap does
not shorten it. Shortening by one byte wins back 1 byte a frame
against at most 0.41 byte lost to a 200 ppm clock offset on a 2,026-byte frame, and
leaves 3 bytes of allowance for gap shrinkage downstream.

Time
----

The time-of-day counter holds 48-bit seconds, 30-bit nanoseconds and a 32-bit
fraction, and advances by 8 ns plus ``TIME_INCR_ADJ`` and the loop's correction
each ``clk_tx`` cycle. ``TIME_CTRL`` bit 0 loads ``TIME_LOAD_*`` at the next rising
1PPS edge, so that the time is that of the edge at the ``pps`` pin (the counter
takes the load value plus 37 or 41 ns, which covers the synchronizer and the input
buffer and route), within the error of section Stamp points. Load now
and snapshot take effect about 0.3 us after their write. Stamps carry bits 31:0 of
the seconds in the telemetry record and bits 7:0 in the ingress tag. A stamp near a
second boundary carries into the seconds.

The unit has four states:

===========  ========================================================================
State        Behaviour
===========  ========================================================================
free-run     after the unit's reset, or with discipline disabled; the increment is
             8 ns plus ``TIME_INCR_ADJ``, or the measured rate while the holdover
             flag is set
acquiring    discipline enabled and the 10 MHz reference present; the loop steers
locked       1,024 reference edges in a row within 10 ns, a current rate and no
             pending realignment (below); back to acquiring at the first edge
             beyond 25 ns
holdover     no reference edge for 128 cycles (1.02 us) while acquiring or locked;
             the counter runs at the measured rate. The state is kept whatever the
             discipline enable does, and the return of the reference leads to
             acquiring, or to free-run if discipline is disabled.
===========  ========================================================================

The holdover flag marks a time that has been disciplined and no longer is. It is
set on entry to holdover, and when the host clears ``TIME_CTRL`` bit 2 while the
unit is acquiring or locked, which puts the unit in free-run without a loss
interrupt. Stamps taken from 0.3 us after that write carry it. The flag is cleared
only when the unit locks again or by a time unit reset. Every stamp carries it
meanwhile, in free-run too, and while it is set the counter runs at the measured
rate whenever the loop is not steering, or on the integral term if no rate has been
measured (below). A unit that has not been acquiring or locked since its reset
keeps the flag clear in free-run, because its time has never been disciplined and
the host knows that from its own settings.

At each rising edge of the 10 MHz reference the counter's nanoseconds modulo 100,
with the fraction, give the phase error. A proportional-integral loop steers the
increment with gains of 2^-(14+p) and 2^-(24+i) ns per cycle per ns of phase
error, where p and i are the signed 4-bit fields at bits 3:0 and 11:8 of
``TIME_LOOP`` (zero gives the default gains). The 1PPS edge aligns the second, and
with ``TIME_CTRL`` bit 3 set the time-of-day message labels it. A labelled edge sets
the time to the label unless the time is already set and within 64 ns of it. The
time is compared as it stood at the edge at the pin, so the synchronizer and the
input path are allowed for, and the 4 ns sampling of the edge moves the limit by
about 2 ns either way. An armed load wins over a label on the same edge.

The 8 ns sampling of the reference leaves a 4 ns dead zone, so the loop
limit-cycles and its integral term only approximates the oscillator's rate.
Holdover therefore uses a rate measured against the reference over a long window.

Rate and holdover
~~~~~~~~~~~~~~~~~

In holdover the counter must advance at the oscillator's true rate within 0.05 ppm
(50 ps of drift a millisecond) for a stable oscillator anywhere within ±100 ppm,
once lock has been declared.

The rate is measured over windows of exactly 2^26 ``clk_tx`` cycles (536.87 ms at
125 MHz), back to back. The exponent is the ``RATE_WINDOW_LOG2`` parameter of
``time_unit``, 26 in the device. The time unit's testbench sets it to 15 (2^15
cycles, 262.1 us at 125 MHz) so that lock comes within a short run, which changes
the lock time and the rate bound below (2^15 in place of 2^26). The length of a
window in nanoseconds is counted as 100 for every reference edge inside it, plus 8
for every cycle from the last edge to the end of the window, less the same count at
its start. Because the window is a power of
two of cycles, that length L is the period in units of 2^-26 ns. The rate word is L
shifted into the increment's format (2^-32 ns), and no division is needed. Every
term of L is a multiple of 4 ns, so the rate moves in steps of 2^-24 ns a cycle,
7.5 x 10^-9 of the period. The bound below counts the sampling error directly and
already covers this step.

A window is counted only if every reference interval inside it is 12 or 13
cycles, the only counts of 100 ns within ±100 ppm, and no edge is overdue at its
end. A missing, extra or shifted edge discards the window it falls in, and the
next window starts at the next good interval. The rate is current from the end of
a counted window until an interval outside 12 or 13 cycles, a loss or a reset of
the time unit.

Each end of a window is placed against a reference edge that ``clk_tx`` samples
within one cycle of its arrival. The synchronizer delay is the same at both ends
and cancels. The cycles after the last edge are counted at a nominal 8 ns rather
than at the true period T, which adds at most 13 x |8 ns - T|. The bound follows:

=======================================  ========================  ====================================
Term                                     Bound                     Cause
=======================================  ========================  ====================================
window length L against 2^26 T           T + 0.011 ns              edge sampling at each end, partial
                                                                   intervals at 8 ns (13 cycles at
                                                                   100 ppm)
rate against the true period             1.5 x 10^-8 (0.015 ppm)   (T + 0.011 ns) / (2^26 T), at any
                                                                   offset within ±100 ppm
time error at the last reference edge    e0 < 29 ns                locked, so that edge within 25 ns,
                                                                   and 4 ns of edge sampling
loop increment after the last edge       1.6 ns                    at most 20 cycles before the
                                                                   switch, correction below 0.079 ns
                                                                   a cycle
time error t after the last edge, after  30.6 ns + 1.5 x 10^-8 t   sum of the above
a loss while locked
=======================================  ========================  ====================================

The time error is within 45.6 ns after 1 s of holdover, 180.6 ns after 10 s and
0.93 us after 60 s. A change of the oscillator's frequency after the last counted
window adds to it in full. The correction limit assumes ``TIME_INCR_ADJ`` zero.

A phase step of the reference inside a counted window adds the step over the
window's length to the rate. A step of less than 4 ns passes the interval check at
every sampling phase, and one of up to 12 ns passes at some phases, while larger
steps discard the window. The worst step that passes adds 12 ns / (2^26 x 8 ns),
2.2 x 10^-8, so with the 1.5 x 10^-8 term the rate stays within 3.7 x 10^-8 and
meets the 0.05 ppm target.

The increment switches from the loop to the rate as soon as an edge is overdue (14
cycles after the last one) while acquiring or locked, and keeps the rate through
holdover and any free-run with the holdover flag set. A single missing edge thus
runs one interval on the rate and the loop continues. If no window has been counted
since the time unit's reset, holdover drops the proportional term and runs from the
integral term alone, and no bound is given. The loop restarts from its integral term
when the reference returns.

Lock is declared only while the rate is current, so never earlier than one window
(2^26 cycles) after the second of a run of evenly spaced reference edges, and again
one window after the reference returns from holdover. The loop's own condition of
1,024 edges within 10 ns is usually met well before that. After a holdover, lock
also waits for the first 1PPS edge while acquiring (below), which comes within 1 s
of the return, and for 1,024 more edges if that edge steps the time.

Realignment
~~~~~~~~~~~

The loop sees the phase modulo 100 ns, so once the time has run without the
reference it cannot tell an error of 70 ns from one of -30 ns, and would steer a
large holdover error onto the wrong reference edge. The unit therefore marks the
time for realignment when it enters holdover, when the loop stops because the
discipline is disabled, and when a 1PPS edge in free-run finds the set time more
than 36 ns from a second boundary. Lock is not declared while the mark is set.
After the unit's reset the mark is clear, so the first lock needs no 1PPS edge.

While the unit is acquiring or locked, every 1PPS edge that is neither an armed
load nor a label that sets the time is checked against the set time. The edge
clears the mark if the time is within 36 ns of a second boundary. Otherwise it
steps the time to the boundary, as a 1PPS load does, and clears the mark. The
second is the current one if the nanoseconds are below 2^29 (0.537 s) and the
next one otherwise. An armed load or a label that sets the time while the loop
steers also clears the mark. Every load restarts the count of 1,024 edges, so lock
comes 102 us after a step at the earliest. The check holds only if the 1PPS edge
coincides with a rising edge of the 10 MHz reference within 10 ns, because 36 ns
of window and 2 ns of sampling must stay inside the loop's capture range of 50
ns. 1PPS edges are not checked before the time is set.

Time registers and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The time registers belong to the time unit and are reset with it by ``rst_time``
(``RESET_CTRL`` bit 2, or the board reset), never by ``rst_proc``. This holds for
their copies in ``clk_proc`` (the settings of ``TIME_CTRL``, ``TIME_LOAD_*``,
``TIME_INCR_ADJ`` and ``TIME_LOOP``, and the self-clearing commands not yet sent),
for the status that ``TIME_STATUS``, ``TIME_SNAP_*`` and ``TIME_PHASE`` read, and
for both sides of the configuration and status handshakes. A ``clk_proc`` reset
therefore leaves the time unit exactly as it was:

* the counter, the state, the holdover flag, time set, the realignment mark, the
  loop terms and the measured rate run on as without the reset, so a locked unit
  stays locked and keeps disciplining, and a unit in holdover stays in holdover;
* every time register keeps its value, and an access in the first cycle after the
  reset reads it;
* a configuration transfer in progress completes, a command written before the
  reset (load at the next 1PPS, load now or snapshot) takes effect as it would
  without the reset, and the reset itself sends no configuration.

Only the bus response and the interrupt edge detection restart. An event of the
10 MHz reference that reaches the register side during the reset, or in the first
``clk_proc`` cycle after it, raises no interrupt. Every stamp taken after a
``clk_proc`` reset carries the same time and flags as it would have without the
reset.

A time unit reset returns every time register to zero on both sides, so the
counter restarts from zero in free-run with the discipline, the time-of-day UART
and ``TIME_INCR_ADJ`` off until the host writes them again. The holdover flag,
time set and the realignment mark are cleared, and the measured rate is discarded.
While the time unit is in reset, and for two ``clk_proc`` cycles after ``rst_time``
ends, an access to a time register is acknowledged, a write has no effect and a
read returns zero.

Stamp points
~~~~~~~~~~~~

A departure stamp is taken from a time bus that holds, in each ``clk_tx`` cycle, the
time of that cycle's rising edge plus 3 ns (``DEPARTURE_OUTPUT_NS``), the output path
of a departure. The time unit runs its distribution pipeline ahead by its own
latency and that path, so no stamp point adds a correction that could carry into
the seconds. An arrival stamp is formed from the counter itself.

===========  ==========================================================================
Stamp        Point and compensation
===========  ==========================================================================
departure    The transmit MAC takes the bus in the cycle whose edge puts the first
             nibble of the destination MAC address into the ODDRX1F, which drives it
             on ``phy_txd`` at that edge. The bus's 3 ns cover the ODDRX1F clock to
             output and the LVCMOS18 output buffer (2.18 to 2.48 ns) and half a
             nanosecond for the fraction that the bus drops.
arrival      The receive MAC advances the frame number 4 receive clock edges after
             the edge that samples the first nibble after the SFD, and that edge
             follows RXC at the pin by the insertion delay of the receive clock
             buffer. The time unit samples the frame number on the rising edge of
             ``clk_tx`` and its lowest binary bit (``frame_toggle``), which
             changes with it, on the falling edge, each through a synchronizer of
             its own. It takes the
             counter's time at the edge where the second flop of the rising-edge
             synchronizer takes the change, 8 to 16 ns after it. A change that the
             falling edge caught before the rising edge is 12 to 16 ns old at that
             point, and any other change 8 to 12 ns. The unit subtracts 35 ns
             (``ARRIVAL_LATENCY_NS``, four receive cycles and a 3 ns insertion
             delay) and the middle of the change's range, 14 or 10 ns, borrowing
             from the seconds, and 1 ns more (``FRAME_ROUTE_NS``) for the route of
             the frame number to the first flops. The stamp is thus spread over half
             a ``clk_tx`` cycle, within 2 ns either side of the pin time plus the
             route less 1 ns.
1PPS load    The time unit samples ``pps`` on the rising edge of ``clk_tx`` and, in
             a synchronizer of its own, on the falling edge. The rising-edge
             synchronizer alone decides that an edge came, and the falling-edge flop
             tells whether the pin was already high half a cycle before the rising
             edge on which ``pps_sync[0]`` first saw it. The counter takes the load
             value plus 37 ns (``PPS_DELAY_NS``), 2.25 cycles of synchronizer, two
             registered cycles and 3 ns for the input buffer and the route to
             ``pps_sync[0]`` (``PPS_INPUT_NS``), and 4 ns more (``PPS_EARLY_NS``) for
             an edge that the falling-edge flop saw. The 10 MHz edges that steer the
             loop carry the same kind of input path, 2.8 ns (``REF_INPUT_PS``).
===========  ==========================================================================

The insertion delay of 3 ns is the figure of the simulation model, because
neither the Trellis data nor nextpnr give it. ``ARRIVAL_LATENCY_NS`` must follow
the device's own figure, because every nanosecond of difference moves each arrival
stamp by the same amount.

A stamp may differ from the true pin time by at most one ``clk_tx`` cycle (8 ns) on
the device. The error budget of each stamp point, with its Trellis, routed and
assumed terms, is in the interface timing budgets, section Stamp error. Before
routing it gives these worst errors (``make budget`` on commit e4362a0):

==========================  ==================  ==================
Stamp point                 Discipline off      Discipline on
==========================  ==================  ==================
counter after a 1PPS load   -2.87 to +3.28 ns   -2.87 to +2.88 ns
departure                   -3.65 to +4.40 ns   -3.65 to +4.00 ns
arrival                     -7.58 to +8.00 ns   -7.58 to +7.60 ns
==========================  ==================  ==================

The arrival budget leaves 3.01 ns for the clock to output and route of the frame
number from ``frame_gray`` and ``frame_bin[0]`` to the first flops of the arrival
front (``flow/stamp_budget.py --frame-route-bound``). The 1 ns of ``FRAME_ROUTE_NS``
centres the arrival error over the routes from 0 to that bound, so that the early
side (-7.58 ns with no route) and the late side (+8.00 ns at the bound) are about
equal. The half cycles of the 1PPS and arrival sampling and the 10 MHz dead zone
take most of the limit, so the arrival stamp has the least room of the three.

A falling-edge flop that has not settled can only move a stamp by 4 ns, because
the rising-edge synchronizer alone decides that a frame has arrived. The first
falling-edge flop has a whole ``clk_tx`` cycle to settle before the second
falling-edge flop takes it, as the first rising-edge flop has, and the second has
half a cycle before the rising-edge flop takes it. In the out-of-context place and
route of the time unit (``flow/ooc_time.sh``, seed 1, slow corner of the routed
SDF), that left at least 7.19 ns to the first falling-edge flop, 3.06 ns to the
second and 6.89 ns to the first rising-edge flop. Those figures are from the
4-bit frame number on both edges, before ``frame_toggle``. In the full device the
second falling-edge flop's path is bounded on every routed seed at 3.3 ns, half a
cycle less the duty cycle and clock skew (clock and reset plan, section Falling-edge
arrival path). The settling time of the first falling-edge flop has not been taken
in the full device.

The top-level testbench adds the device's input and output delays of the interface
timing budgets to its pins (2.81 ns on ``pps``, 2.80 ns on ``ref_10m`` and 2.328 ns
on every PHY transmit pin). In ``tb/run_ci.sh`` on commit 60efd87 (55 of 55 cases),
the largest arrival stamp error outside ``ref_loss`` was 2.00 ns (``runt_counters``)
and the largest departure stamp error 2.67 ns (``tod_label_set``). In ``ref_loss``
(oscillator +37.3 ppm, the reference lost and back, holdover included) arrival stamps
reached 5.56 ns and departure stamps 1.94 ns of the pin time, both in holdover.

Arrival stamp matching
~~~~~~~~~~~~~~~~~~~~~~

Each PHY link's receive MAC counts its frames with a 12-bit frame number, reset only
at power-on, and advances it at the frame's first byte after the SFD. The number
goes into the frame's first buffer word in binary and to the time unit in Gray
code. The time unit queues one stamp for every step it sees, with the number, in a
queue of 256 entries for the port, and drops a stamp that finds the queue full.
When the chip-side transmitter builds a frame's tag, it compares the frame's number
with the head of that queue:

==========================================  ============================================
Head of the queue                           Tag
==========================================  ============================================
the frame's own number                      arrival time, time valid set if the time
                                            was set when the stamp was taken and ingress
                                            stamping is enabled. The entry is removed
1 to 2,047 numbers behind the frame         the entry is removed and the next one
                                            compared, because its frame never reached
                                            the transmitter
ahead of the frame, or no entry             time valid clear, the entry is kept
==========================================  ============================================

Every frame that the receive MAC takes with at least one byte after the SFD is
numbered, so runts and frames with a bad FCS are stamped and forwarded like any
other frame, each with its own tag. These events get no number and are not
forwarded: a carrier without an SFD, an SFD with no byte after it, a frame that
starts less than 3 bytes after a frame of one byte, and a frame discarded at the
receive FIFO's almost-full level. The link statistics of a frame that starts less
than 3 bytes after a frame of one byte are not defined.
A numbered frame that the frame buffer refuses is
not forwarded, and the tag of the link's next forwarded frame removes its stamp.

Two numbers are at least 4 receive cycles apart (a 2-byte frame with no preamble
and a 1-byte gap). At the 8-byte gap, the shortest that a receiver must accept,
they are at least 10 cycles apart (an SFD, one byte and the gap). Four cycles are
31.99 ns with the link 200 ppm fast. Less the 8 ns bound on the routed delay of
the crossing, that is still more than three ``clk_tx`` cycles, so the synchronizer
takes every step alone, and the time unit sees every numbered frame while its
arrival logic is out of reset and not flushed.

The comparison covers 2,047 numbers either way, and no head entry is that far from
the frame. A frame is admitted to the frame buffer with at most 512 words ahead of
it, which hold at most 171 frames. Sending them takes at most 2,048 byte times and
a 12-byte gap for each frame, 4,100 byte times (32.8 us) in all. With the crossing
FIFO and the start rule, a frame's tag is built less than 35 us after its arrival,
so an entry ahead of the frame is fewer than 1,100 numbers ahead. An entry behind
the frame belongs to a refused frame or to one that a reset of the frame buffer
emptied. Frames are refused only while the buffer is above its admission level,
and it falls back below within the same 32.8 us, so the next forwarded frame is
fewer than 1,100 numbers later. While the frame buffer is in reset, the ingress
lane is held and the receive FIFO fills, after which the receive MAC numbers no
frame, so a reset adds at most the frames that the receive FIFO holds. Every ingress tag therefore carries the arrival time
of its own frame or time valid clear, never the time of another frame.

A stamp waits in the queue from its frame's arrival until that frame's tag is
built, which is before the frame starts on the chip link. Outside the resets of
section Frames in flight, a frame is therefore stamped when, at its arrival, at most 255 earlier frames of its link have arrived
and not yet started on the chip link, counting a refused frame until a later frame
of the link starts. A frame that arrives behind more waiting frames may carry time
valid clear.

Frames with a 7-byte preamble and gaps of 12 bytes or more leave on
the chip link at least as fast as they arrive, because the tag takes the place of
the preamble and SFD, so few frames wait. Shorter gaps or preambles build a
backlog. A 1-byte runt with no preamble every 10 byte times leaves every 20 or 21,
so a burst of them leaves about half of its frames waiting, and the backlog shrinks
only by the amount that later frames' preamble and gap exceed the transmitter's 19
or 20 bytes of tag and gap.

The depth is set by the frame buffer. A frame is admitted with at most 171 frames
ahead of it, and 256 entries, the next power of two, leave 84 for the frames still
in the receive FIFO and the ingress lane and for refused frames. A backlog that the
frame buffer holds therefore costs no stamp. The queue fills only in an overload
that keeps the buffer above its admission level until refused frames and frames
not yet admitted take those 84 entries, and frames that arrive while it is full
carry time valid clear.

Counters
--------

Link and port counters are 48 bits wide. At 125 MB/s a byte counter wraps after
26 days, so the host needs no particular read rate. Per-SID entries hold 32-bit
frame and 40-bit byte counts. All six ports can send the smallest SRv6 frame to one
SID, 7.35 million frames a second, which wraps the frame count after 584 s, and at
750 MB/s the byte count wraps after 1,466 s. The host must therefore read every
active per-SID entry at least once every 9 minutes. Reading the frame count latches
the byte count, so frames and bytes are read as one. A counter's low word latches
its high part in the same way, and the interface manual (section Counters) gives the
rule for both latches.

Counter service
~~~~~~~~~~~~~~~

Each counter RAM takes one update a ``clk_proc`` cycle, fewer than its sources can
deliver at once, so every source adds into a small accumulator of its own. A sweep
flushes one accumulator a cycle into its RAM, adding its count to the counter and
restarting it from the event of that cycle, so no event is lost. A host read of a
RAM takes that cycle from its sweep. Every sweep goes counter by counter, the link
or port changing at every flush: the receive statistics (8 counters of 12 links,
96 flushes a round), the transmit statistics and ingress stamps 0 to 2 (4 counters
of 12 links and 3 of the 6 chip links, 66 flushes) and the egress outcomes (25
counters of 6 ports, 150 flushes). Host requests are at least 80 cycles apart, so
a round takes at most 98, 67 and 152 cycles.

An egress outcome adds to exactly one of the codes 0 to 19, so the code
accumulators of a port are entries of a small RAM that takes one read-modify-write
a cycle. The flush of an entry reads it and writes it back as zero, and it is
never delayed by an outcome. An outcome whose port has a code entry flushed in its
cycle is written in the next cycle instead. That cycle never flushes the same
port, because the sweep has moved to the next port or the host has taken the
cycle, and the next outcome of the port comes at least 3 cycles later, so one
deferred outcome a port is enough. The flush of an entry therefore carries every
outcome of the cycles before it and none of its own cycle, as a register
accumulator does, and the round and the bounds below are unchanged. The flag
counters (codes 21 to 23) and the refused-frame counters (codes 20 and 24) are
registers.

The widths follow from the fastest event spacing of each source:

==============================  ===========================  ======================  ==================
Source                          Fastest events               Most in one round       Accumulator bits
==============================  ===========================  ======================  ==================
receive report, each link       one every 9 receive cycles   23                      frames and flags 5,
                                (71.99 ns at 200 ppm fast)                           bytes 19
transmit report, each link      one every 20 ``clk_tx``      7                       frames and flags 4,
                                cycles (160 ns)                                      bytes 17
egress outcome, each port       one every 3 cycles           51                      6 (codes 0 to 19 and
                                                                                     21 to 23)
refused frame, each buffer      one a cycle                  152                     8 (codes 20 and 24)
per-SID hit, each port          one every 26 cycles          one waiting             none
==============================  ===========================  ======================  ==================

A receive or transmit toggle is seen 2 or 3 cycles after it changes, so the reports
that one round collects changed within 98 cycles plus 32 ns (1,600 ns) on a
receive link and 67 cycles plus 32 ns (1,104 ns) on a transmit link. At most 23
receive reports fit in 1,600 ns, and at most 7 transmit reports in 1,104 ns,
each of which starts, sends 7 preamble or tag bytes, an empty frame and 11 gap
bytes. The byte counts of a report saturate at 16,383, so 23 of them need 19 bits
(376,809) and 7 of them 17 (114,681). The frame and flag counts are held in shift
registers of 2^n - 1 states (microarchitecture, section Counter events),
so 23 needs 5 bits and 7 needs 4. An egress
outcome comes one cycle after the emitter's event state, which is at least 3 cycles
after the previous one, so one round holds at most 51 and each flag counts at most
once an outcome. A refused frame is counted as if one could come every cycle. A
hit needs a forwarded frame whose header walk ended cleanly, at least 82 bytes and
26 cycles long, so the per-SID counters keep one waiting hit a port, which waits at
most 6 cycles (five other ports and a host read).

A ``clk_proc`` reset pauses every sweep at the counter it has reached, and the sweep
goes on from there after the reset. No report is taken while the reset is asserted,
so the reports of one accumulator still come from one round of cycles outside the
reset and the widths above hold. The flushes in flight when the reset is asserted
are written to their RAM during the reset.

A read returns the RAM's counter, which includes every flush issued before the
read. In ``clk_proc`` edges, counted from the edge that samples the read's
request:

==========================================  =========================================
Counter                                     Includes every event that reached the
                                            counters at least
==========================================  =========================================
receive statistics (link indexes 0 to 7)    102 cycles (1,632 ns) before it
transmit statistics (link indexes 8 to      71 cycles (1,136 ns) before it
11), ingress stamps 0 to 2
egress outcomes, ingress stamp 3            152 cycles (2,432 ns) before it
per-SID frames and bytes                    8 cycles before it
==========================================  =========================================

A receive or transmit report reaches the counters when its toggle changes, an
egress outcome, hit or refused frame when its one-cycle pulse is sampled. No read
includes an event that reaches the counters at or after the edge that samples its
request. An egress event reaches the counters before its frame's last byte leaves
the pins, a transmit report within 3 ``clk_tx`` cycles of that byte, and a receive
report within 5 reports (360 ns) of its frame's end. A read whose request comes
3 us after the last frame on every link has ended at its receive or transmit pins
therefore returns exact counts.

A counter's value can change between the read of its low word and the read of its
high word, because flushes go on. The high word is latched from the same RAM read
as the low word, so the two always form one 48-bit value.

A clear (``CTRL`` bit 16) zeroes every accumulator, and the next full round of each
sweep writes the accumulators over the counters in place of adding to them. The
code entries are zeroed by an epoch number, which the clear advances. An entry
written in an older epoch reads as zero. Every entry is written at least once a
round and at most two clears come within a round, so a 2-bit epoch never matches
a stale entry. A port or link counter then counts exactly the events that reach
the counters in the cycle of the clear pulse or later. Until its round has passed
it, at most 152 cycles, a counter can still read its value from before the clear.
Per-SID entries are cleared by a sweep of all 4,096 entries in the cycles that no
hit or host read takes, and a hit on an entry not yet swept is cleared with it.

Receive statistics
~~~~~~~~~~~~~~~~~~

Each receive MAC gives the link statistics one report for every carrier event on
its link. An event is a frame, a runt, or a framing error, which is a carrier with
no SFD, an SFD with no byte after it, or a chip frame that ends inside its tag. The
report holds the byte count and the flags that the link statistics count. RX_ER
with RX_DV low (false carrier) is ignored: no frame, no number and no count.

The MAC sends at most one report every 9 receive clock cycles, which is one byte of
carrier and an 8-byte gap, the shortest gap that a gigabit receiver must accept, and
up to four reports can wait. The counters take every report that the MACs send, on
all twelve links at once. Every event is therefore counted, whatever its length, as
long as each gap on the link is at least 8 bytes. Events closer together than that
are counted as long as no more than four reports wait, and a report that finds
four waiting is dropped in the MAC. A receive reset discards no report that is
waiting. A frame cut by the reset gives no report, and after the reset the MAC
reports nothing until RX_DV has been low. A report whose toggle changes while
``clk_proc`` is in reset is not counted.

Dual-port RAMs
--------------

The device leaves a block RAM read undefined when the other port writes the same
word at that edge, or, with two clocks, close to it. The design never uses such a
read. In simulation the RTL and the block RAM models make it unknown (inverted on
Verilator), or stop the run where the design keeps the two ports apart, as the table
gives.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - RAM
     - Clocks
     - Collision
     - Why the result is not used, and the simulation check
   * - bucket and profile tables (``table_ram``)
     - ``clk_proc``
     - yes
     - A host write and a lookup read of one word in one cycle. The written word is
       forwarded over the RAM output. The read is unknown in simulation.
   * - slot table (``table_ram_rw``)
     - ``clk_proc``
     - no
     - One port, given each cycle to either the lookup or the host.
   * - SID table (``table_ram_split``)
     - ``clk_proc``
     - yes
     - A slot write with valid set and a lookup read of the same entry in one
       cycle. The written word is forwarded over the RAM output. The read is
       unknown in simulation.
   * - per-SID, link and egress counters (``counter_ram``)
     - ``clk_proc``
     - yes
     - A read of a counter whose update is written at that edge. The two writes in
       flight are forwarded over the RAM output. The read is unknown in simulation.
   * - header store of each rewriter (``egress_header_store``)
     - ``clk_proc``
     - yes
     - The reader fills a bank only while the emitter does not hold it, and the
       emitter reads the idle bank's words without using them. The read is unknown
       in simulation.
   * - receive crossing FIFOs (``async_fifo``)
     - receive clock, ``clk_proc``
     - no
     - A word is read only after its write pointer has passed two synchronizer
       edges, and written again only after the read pointer has. A read and a write
       of one word closer than the shorter clock period stop the simulation.
   * - frame buffers (``tx_buffer``, ``ebr_512x36``)
     - ``clk_proc``, ``clk_tx``
     - yes
     - Every bank reads on every cycle. A word is asked for only once ``wr_level``
       counts it, at least four ``clk_tx`` edges after its write, and only words
       marked by ``rd_valid`` are used. The DP16KD model makes the read unknown.
   * - arrival stamp queues (``time_arrival_queue``, ``ebr_512x36``)
     - ``clk_tx``
     - no
     - A word is fetched only below ``written_ptr``, which trails the entry's
       write into the RAM by one edge, so no word is read at the edge that writes
       it or at the next. A word waiting in the read latch is not written before
       it is popped, because a push needs fewer than 256 entries in the queue.
       The DP16KD model makes such a read unknown.
   * - distributed RAMs (receive statistics queue, rewriter bank fields, walk,
       body and output queues, egress code counts)
     - one clock each
     - write and read of one word in one cycle
     - The write is synchronous and the read asynchronous. Before the write edge
       the read gives the old word, which the read-modify-writes of the egress code
       counts and the queues (head read while empty, not
       marked valid) expect, and the new word is used only in a later cycle. The design relies on the path from the
       write clock to the read output meeting the cycle, as for any register.

The frame buffers' and FIFOs' window of one clock period is the models' own,
because the device data gives no collision window for two clocks.

Resets
------

Every domain has its own reset, asserted asynchronously and released synchronously.
The board reset and a loss of PLL lock reset every domain. ``RESET_CTRL`` and a
receive clock loss reset one domain alone, with these effects:

==============================  =================================================================
Reset                           Effect
==============================  =================================================================
receive link (``rst_rx``)       The link's receive MAC and crossing FIFO are emptied and the
                                rewriter or ingress lane ends a frame in flight as section
                                Frames in flight gives, a cut one with a stomped FCS
                                (``PORT_ABORT``). The port's arrival stamp queue is
                                emptied. The frame number keeps its value. The reset ends
                                only after ``port_down`` has been released and the read side
                                of the crossing FIFO is free, so the link can take a frame
                                from the first cycle after it. After release the MAC waits
                                for RX_DV low before it takes a frame. The other links do
                                not notice.
``clk_proc`` (``rst_proc``)     Rewriters, ingress lanes, lookup pipeline, counter logic,
                                register bus and global registers return to their reset
                                values, so telemetry is disabled until the host writes
                                ``CTRL`` again. Table and counter RAMs keep their contents.
                                Every crossing FIFO and frame buffer is emptied on both
                                sides, and a transmitter inside a frame ends it with a
                                stomped FCS. The time unit and its registers are not
                                reset (section Time registers and resets).
``clk_tx`` (``rst_tx``)         Every transmit MAC drops TX_EN at once, so a frame on the
                                wire is cut short and fails its FCS at the far end. Every
                                frame buffer is emptied on both sides. The time unit keeps
                                running, because it has its own reset.
time unit (``rst_time``)        The counter restarts from zero in free-run with time set
                                clear, so records carry a clear time-set flag and ingress
                                tags a clear time-valid flag until the time is loaded again.
                                The arrival stamp queues are emptied. The measured rate is
                                cleared, so the next lock waits for a full rate window. The
                                holdover flag and the realignment mark are cleared, and the
                                time registers return to zero.
SPI (``spi_cs_n`` high)         The SPI shift state returns to idle. A write cut short by
                                ``spi_cs_n`` is not made. A read word whose first bit the
                                host has not sampled has no effect (interface manual,
                                section Host SPI).
==============================  =================================================================

Frames in flight
~~~~~~~~~~~~~~~~

A frame is in flight from its first byte at the receive pins until its last byte at
the transmit pins. A frame that is not in flight while a domain is in reset leaves
as it would without the reset, on every link, and a frame that reaches the receive
pins after every unit of the domain has left reset is forwarded as in normal
operation, with the configuration that the reset left. A frame in flight while the
domain is in reset has one of these outcomes and no other:

========================  ===============================================================
Reset                     Outcome of a frame in flight
========================  ===============================================================
``rst_rx``                on the reset link, delivered exactly if its last word had left
                          the crossing FIFO of an ingress lane or the input registers of
                          a rewriter, but forwarded unchanged as ``TRUNCATED`` if the
                          rewriter had not ended its TLV walk. Otherwise it is cut with a
                          stomped FCS if it has begun to leave the rewriter or ingress
                          lane and absent otherwise. On every other link, unchanged
``rst_proc``              absent, cut with a stomped FCS when its transmitter was
                          sending it as the frame buffer was emptied, or delivered
                          exactly, as the configuration before the reset or the one
                          that it left forwards it. A frame whose FCS had begun to
                          leave is delivered exactly. An ingress tag made after the
                          reset carries time valid clear
``rst_tx``                delivered exactly, absent, or cut short at any byte, the
                          preamble or tag included, with no stomped FCS
``rst_time``              delivered exactly; its departure stamp carries time set with the
                          time before the reset, or time set clear, and its ingress tag
                          time valid with the arrival time, or time valid clear
========================  ===============================================================

A cut frame keeps the leading bytes of the frame it came from, stamp aside. A stomped
FCS is the inverse of the right CRC of the bytes sent before it. A frame cut by
``rst_tx`` ends where TX_EN falls, because no logic of the domain is left to end it,
so its last four bytes fail the FCS check at the far end. After a ``clk_proc`` reset
every egress frame is forwarded unchanged as ``DISABLED`` and every ingress tag
carries time valid clear until the host writes ``CTRL`` again.

The counters keep their values through every reset and count every other frame
exactly. The counts of a frame in flight, and of a frame whose receive or transmit
report reaches the counters while ``clk_proc`` is in reset, are not defined, with
one exception: a ``clk_tx`` or time unit reset leaves the receive statistics, the
egress outcomes and the per-SID counters exact, because they are counted in
``clk_proc``.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

No FIFO, frame buffer, register or table port accepts a transfer while the logic
behind it is in reset. A register access that reaches the register bus while
``clk_proc`` is in reset is dropped: a write has no effect and a read returns zero.
The first access after a reset ends is served normally. Edges of the port's clock
are counted from the edge that releases the logic behind the port (edge 0), and the
first cycle after the reset is the one that ends at edge 1:

=======================  ================================================================
Port and reset           Access in the first cycle and its service
=======================  ================================================================
receive link,            a frame whose first nibble is sampled at receive edge 1 is taken
``rst_rx``               whole and forwarded as in normal operation
register bus,            an SPI access whose request the SPI slave takes at ``clk_proc``
``rst_proc``             edge 1 is served, so a write takes effect and a read returns the
                         word at its address
frame buffer write and   a first word offered at ``clk_proc`` edge 1 after the write side
read, ``rst_tx``         leaves reset is written by edge 2, and the transmitter reads it
                         within 8 ``clk_tx`` cycles of the write and sends the frame whole
arrival stamp,           a frame whose frame number change is sampled at ``clk_tx`` edge 1
``rst_time``             after the arrival queue leaves reset is forwarded whole, with the
                         time valid clear that every tag carries until the time is loaded
=======================  ================================================================

Receive clock loss
~~~~~~~~~~~~~~~~~~

A monitor in ``clk_proc`` watches a divide-by-16 toggle of each receive clock. The
divider is reset only at power-on, because it must keep running while its own
domain is held in reset. After 8 us without a toggle the link's receive reset and
``port_down`` are asserted. Once the clock has toggled steadily for 100 us,
``port_down`` is released and the receive reset ends after it, as for a
``RESET_CTRL`` reset, so a port resumes well within 1 ms of link-up.
