Interface
=========

olinda-ioam is seen from four sides: twelve RGMII links, the timing module, the host
SPI bus and the board. This manual gives every pin, frame format, tag, telemetry
format and register as the design implements them. Byte order is network order
everywhere, and bit 7 of a byte is its most significant bit.

Ports are numbered 0 to 5. Link numbers are used by the counters: links 0 to 5 are
the PHY links of ports 0 to 5, and links 6 to 11 are the chip links of ports 0 to 5.

Pins
----

======================  =====  =========  ==========================================
Signal                  Dir    Standard   Use
======================  =====  =========  ==========================================
``phy_rxc[5:0]``        in     LVCMOS18   receive clock from PHY, on a PCLK pin
``phy_rxd[5:0][3:0]``   in     LVCMOS18   receive data
``phy_rx_ctl[5:0]``     in     LVCMOS18   RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
``phy_txc[5:0]``        out    LVCMOS18   transmit clock, delayed to centre the data
``phy_txd[5:0][3:0]``   out    LVCMOS18   transmit data
``phy_tx_ctl[5:0]``     out    LVCMOS18   TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
``chip_rxc[5:0]``       in     LVCMOS25   receive clock from the chip, on a PCLK pin
``chip_rxd[5:0][3:0]``  in     LVCMOS25   receive data (egress traffic)
``chip_rx_ctl[5:0]``    in     LVCMOS25   as ``phy_rx_ctl``
``chip_txc[5:0]``       out    LVCMOS25   transmit clock
``chip_txd[5:0][3:0]``  out    LVCMOS25   transmit data (ingress traffic)
``chip_tx_ctl[5:0]``    out    LVCMOS25   as ``phy_tx_ctl``
``osc_25m``             in     LVCMOS33   25 MHz oscillator, on a GPLL input
``ref_10m``             in     LVCMOS33   10 MHz reference from the timing module
``pps``                 in     LVCMOS33   1PPS from the timing module, rising edge on time
``tod_rxd``             in     LVCMOS33   time-of-day UART from the timing module
``spi_sck``             in     LVCMOS33   host SPI clock, up to 25 MHz
``spi_cs_n``            in     LVCMOS33   host SPI chip select, active low
``spi_mosi``            in     LVCMOS33   host SPI data in
``spi_miso``            out    LVCMOS33   host SPI data out, high impedance while deselected
``irq_n``               out    LVCMOS33   interrupt, active low, open drain
``rst_n``               in     LVCMOS33   board reset, active low
======================  =====  =========  ==========================================

The PHY links are on banks 6 and 7 (1.8 V), the chip links on banks 2 and 3 (2.5 V)
and the rest on banks 0 and 1 (3.3 V, assumed). The pin and bank plan gives every
location.

Link framing
------------

Both directions on every link use RGMII at 125 MHz with 1 Gb/s data. A PHY link
carries ordinary Ethernet frames with a preamble and SFD. A chip link carries the
same frames with an 8-byte metadata tag in place of the preamble and SFD, framed by
RX_DV or TX_EN, so a tag costs no line rate. The far ends run plain RGMII without
internal delay (assumed), and the FPGA centres both directions itself.

Every transmitter leaves at least 12 idle bytes between frames, or 11 while the next
frame is queued at or above the shortening level (see the specification, section
Inter-frame gap). A receiver accepts any gap.

Egress tag (chip to FPGA)
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip sends this tag in front of every egress frame (assumed chip behaviour).

====  ======  ==================================================================
Byte  Bits    Field
====  ======  ==================================================================
0     7:0     type and version, 0xA1
1     7:5     queue number
1     4       skip, the frame is forwarded unchanged
1     3:0     reserved, 0
2-3   15:0    queue depth, in the chip's units, copied into the record
4-6   23:0    arrival word, bits 23:0 of the nanoseconds of the ingress tag that
              the chip received with the same packet, echoed (unused in this release)
7     7:0     check byte, CRC-8 of bytes 0 to 6
====  ======  ==================================================================

The check byte uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
zero, no reflection and no final XOR. A tag whose byte 0 is not 0xA1 or whose check
byte is wrong fails its check. Its frame is forwarded unchanged and counted.

Ingress tag (FPGA to chip)
~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ======  ==================================================================
Byte  Bits    Field
====  ======  ==================================================================
0     7:0     type and version, 0xB1
1     7       time valid, the arrival stamp belongs to this frame and the time
              has been set since the time unit's reset
1     6       holdover, the time has been disciplined and no longer is
              (specification, section Time)
1     5:0     reserved, 0
2     7:0     arrival time, seconds bits 7:0
3-6   31:0    arrival time, nanoseconds (0 to 999,999,999)
7     7:0     check byte, CRC-8 of bytes 0 to 6 as for the egress tag
====  ======  ==================================================================

The arrival time is the time at which the first bit of the first byte after the
SFD was at the ``phy_rxd`` pins. With time valid clear, bytes 2 to 6 are zero.

Every frame forwarded from a PHY link has a tag of its own, runts and frames with a
bad FCS included, and a tag with time valid set carries the arrival time of its own
frame, never that of another. A frame that arrives while at most 255 earlier frames
of its link wait to start on the chip link gets its stamp, and time valid is then
set whenever the time is set and ingress stamping is enabled. Every backlog that
the chip-side frame buffer can hold is within that limit. Behind more waiting
frames, which only an overload with refused frames can leave, a frame may carry
time valid clear. The specification, section Arrival stamp matching, gives the
exact rule.

Telemetry TLV
-------------

The FPGA adds a telemetry record to an SRv6 frame whose active SID has an enabled
profile. Where the SRH has no telemetry TLV, a new TLV with one record is inserted
directly after the segment list. Where it has one, a record is inserted after its
last filled record. Bytes behind the insertion point leave G byte times later than
the bytes in front of it, where G is the number of bytes inserted. The TLV header and every record are a multiple of 8 bytes, so
every TLV behind the insertion point moves by a multiple of 8 and keeps its
alignment (the HMAC TLV needs 8n), and the SRH padding never changes. A frame
whose HMAC TLV arrives off its 8n alignment is forwarded unchanged (see the
specification, section Frame walk).

TLV header (8 bytes):

====  ======  ==================================================================
Byte  Bits    Field
====  ======  ==================================================================
0     7:0     type, register ``TLV_CFG.type`` (default 0xFC, an experimental
              type whose data may change en route)
1     7:0     length, 6 + 16 x (record count + free-slot count)
2     7:4     version, 1
2     3:0     flags, 0
3     7:0     record count, filled records
4     7:0     free-slot count, empty records after the filled ones
5     7:0     reserved, 0
6-7   15:0    domain, register ``TLV_CFG.domain``
====  ======  ==================================================================

Record (16 bytes):

=====  ======  =================================================================
Byte   Bits    Field
=====  ======  =================================================================
0-1    15:0    node ID, register ``NODE_ID``
2      7:5     egress port
2      4:2     queue number from the egress tag
2      1:0     reserved, 0
3      7:0     record byte of the SID's profile
4-5    15:0    queue depth from the egress tag
6      7:0     reserved, 0
7      7       time set, the time has been set since the time unit's reset
7      6       holdover, as in the ingress tag
7      5:0     reserved, 0
8-11   31:0    departure time, seconds bits 31:0
12-15  31:0    departure time, nanoseconds
=====  ======  =================================================================

Bytes 7 to 15 form the stamp field. The departure time is the time at which the
first bit of the destination MAC address left the ``phy_txd`` pins. The FCS is
computed after the stamp is written. A TLV holds at most 15 records and free slots
together, because its length field is one byte.

Timing module
~~~~~~~~~~~~~

The timing module gives a 10 MHz square wave, a 1PPS pulse whose rising edge is on
the second, and a time-of-day message on ``tod_rxd`` (assumed format). The message is
sent between two 1PPS edges and labels the next one. It is 115,200 baud, 8 data
bits, no parity, one stop bit, and 8 bytes long: 0x7E, the 48-bit seconds most
significant byte first, and a check byte that is the sum of the six seconds bytes
modulo 256. The design compensates its own input buffers and routes of the 1PPS and
10 MHz edges, so their times are those at the FPGA's pins. The board's delay from
the timing module is not compensated.

Host SPI
--------

The host SPI is mode 0 (data sampled on the rising ``spi_sck`` edge, changed on the
falling edge), most significant bit first, at up to 25 MHz. A transaction is
framed by ``spi_cs_n`` low:

=========  =========================================================================
Command    Sequence after the command byte
=========  =========================================================================
0x02       write: 24-bit byte address, then one or more 32-bit data words
0x0B       read: 24-bit byte address, 8 dummy bits, then one or more 32-bit words
=========  =========================================================================

Addresses are byte addresses of 32-bit registers, so bits 1:0 are zero. Each further
word in one transaction goes to the next address (address plus 4). A write takes
effect when its last bit has been received. ``spi_miso`` is driven only while
``spi_cs_n`` is low. Other command bytes are ignored until ``spi_cs_n`` rises. Two
writes to the tables are at least 64 ``spi_sck`` periods apart, because every write
carries a command, an address and a word.

Each read word is fetched 8 ``spi_sck`` periods before its first bit is sent, so a
read transaction also fetches the word after its last one. A fetch only takes the
word's value. The read takes effect on the rising ``spi_sck`` edge on which the host
samples the word's first bit (bit 31). Some reads have effects, and these happen
only then, from the value fetched:

* a counter's low word or a per-SID frame count latches the rest of its counter
  (section Counters);
* a slot read copies the SID at the slot's entry into ``SID_STAGE``, or zero for a
  slot with valid clear (section Tables);
* a table word with an error is counted and reported (section Table errors).

A word whose first bit is never sampled has no effect. This is the case for the
word fetched after the last one of a transaction, and for a word cut off by
``spi_cs_n`` rising in the dummy bits or before the word's first rising edge.

Registers
---------

Unlisted addresses read as zero and ignore writes. The global registers take their
reset values after a ``clk_proc`` reset and the time unit's registers after a time
unit reset. Each keeps its value through the other reset, and the board reset
asserts both.

Global
~~~~~~

========  ================  ====  ==========  ========================================
Address   Name              Acc.  Reset       Content
========  ================  ====  ==========  ========================================
0x000000  ``ID``            RO    0x4F494F41  design identifier
0x000004  ``VERSION``       RO    0x00010002  major 16 bits, minor 16 bits (release 1.2)
0x000008  ``SCRATCH``       RW    0           free for the host
0x000010  ``CTRL``          RW    0           bits 5:0 egress telemetry enable per
                                              port, bit 8 ingress stamp enable,
                                              bit 16 clear counters (self-clearing)
0x000014  ``NODE_ID``       RW    0           bits 15:0 node ID
0x000018  ``TLV_CFG``       RW    0x000000FC  bits 7:0 TLV type, bits 31:16 domain
0x000020  ``IRQ_STATUS``    W1C   0           see below
0x000024  ``IRQ_ENABLE``    RW    0           same bits as ``IRQ_STATUS``
0x000030  ``ECC_COUNT``     RO    0           table words found with an error,
                                              saturating (section Table errors)
0x000034  ``ECC_ADDR``      RO    0           bits 23:0 byte address of a word found
                                              with an error (section Table errors)
0x000038  ``ECC_INJECT``    RW    0           bit 0 flip data bit 0, bit 1 flip data
                                              bits 0 and 1, on the next table write,
                                              cleared by the table write that it acts
                                              on
0x000040  ``PORT_STATUS``   RO    0xFFF       bits 11:0 receive clock present per
                                              link. A link reads present from a board
                                              reset until 8 us pass without a toggle
0x000044  ``RESET_CTRL``    WO    0           pulses a domain reset: bit 0 ``clk_proc``
                                              (after the write completes), bit 1
                                              ``clk_tx``, bit 2 time unit, bits 27:16
                                              receive link 0 to 11
========  ================  ====  ==========  ========================================

``IRQ_STATUS`` bits: 0 double-bit table error, 1 single-bit table error corrected,
2 10 MHz reference lost, 3 time locked, 4 a receive clock was lost, 5 a receive
clock returned.

Time unit
~~~~~~~~~

========  ===================  ====  =====  =========================================
Address   Name                 Acc.  Reset  Content
========  ===================  ====  =====  =========================================
0x000100  ``TIME_CTRL``        RW    0      bit 0 load at next 1PPS (self-clearing),
                                            bit 1 load now (self-clearing),
                                            bit 2 discipline enable,
                                            bit 3 time-of-day UART enable,
                                            bit 4 snapshot (self-clearing)
0x000104  ``TIME_STATUS``      RO    0      bits 1:0 state (0 free-run, 1 acquiring,
                                            2 locked, 3 holdover), bit 4 reference
                                            present, bit 5 1PPS seen, bit 6 time set
0x000108  ``TIME_LOAD_SEC_H``  RW    0      bits 15:0 seconds 47:32 to load
0x00010C  ``TIME_LOAD_SEC_L``  RW    0      seconds 31:0 to load
0x000110  ``TIME_LOAD_NS``     RW    0      nanoseconds to load
0x000114  ``TIME_INCR_ADJ``    RW    0      signed increment offset, 2^-32 ns units
0x000118  ``TIME_SNAP_SEC_H``  RO    0      snapshot seconds 47:32
0x00011C  ``TIME_SNAP_SEC_L``  RO    0      snapshot seconds 31:0
0x000120  ``TIME_SNAP_NS``     RO    0      snapshot nanoseconds
0x000124  ``TIME_PHASE``       RO    0      signed last 10 MHz phase error, 2^-8 ns
0x000128  ``TIME_LOOP``        RW    0      loop gains, defined in the specification
========  ===================  ====  =====  =========================================

Every register in this table is cleared by the time unit reset (``RESET_CTRL`` bit 2
or the board reset) and keeps its value through a ``clk_proc`` reset, so the
discipline runs on through it. While the time unit is in reset, and for two
``clk_proc`` cycles after, an access is acknowledged, a write has no effect and a
read returns zero (the specification, section Time registers and resets).

Counters
~~~~~~~~

Port and link counters are 48 bits wide and wrap. They are cleared only by
``CTRL`` bit 16. Reading the low word at offset 0 returns bits 31:0 and latches bits
47:32 of the same counter from the same read of its RAM. One latch serves every
port and link counter, and the high word at offset 4 of any of them returns it. The
latch therefore holds bits 47:32 of the counter whose low word was the last to take
effect (section Host SPI), and it reads zero after a ``clk_proc`` reset. Reading a
high word changes nothing. For example, a transaction that reads a counter's low
and high words also fetches the next counter's low word, which latches nothing. A
later transaction that reads only the first counter's high word returns the same
bits 47:32, provided that no other low word has taken effect in between.

Events reach the counter RAMs through accumulators that are flushed in a sweep, so a
count includes an event only after a bound given in the specification (section
Counter service), at most 177 ``clk_proc`` cycles. A low word and the high part
that it latches come from one RAM read, so a flush between the reads of the low
and high words never tears the value.

Per-SID entries have a latch of their own. Reading the frame count at 16 x entry
latches the entry's byte count from the same read, and the words at offsets 4 and 8
of any entry return that latch. The word at offset 12 reads zero.

==========================================  =========================================
Address                                     Counter
==========================================  =========================================
0x010000 + 0x100 x link + 8 x index         link statistics, index below
0x011000 + 0x100 x port + 8 x code          egress outcomes, code below
0x012000 + 0x100 x port + 8 x index         ingress stamps, index below
0x400000 + 16 x entry                       per-SID frames, bits 31:0 (latches the
                                            bytes)
0x400004 + 16 x entry                       per-SID bytes, bits 31:0 of the latch,
                                            bytes of each frame as it leaves, from
                                            the first byte after the SFD to the FCS,
                                            growth included, at most 16,383 a frame
0x400008 + 16 x entry                       per-SID bytes, bits 39:32 of the latch
==========================================  =========================================

Link statistics: 0 frames received, 1 bytes received, 2 FCS errors, 3 RX_ER seen,
4 runts (under 64 bytes), 5 oversize (over 2,026 bytes), 6 receive FIFO
overflows, 7 framing errors (no SFD, or a frame ending inside the tag), 8 frames
sent, 9 bytes sent, 10 underruns, 11 stomped FCS sent. Bytes count from the first
byte after the SFD or tag up to and including the FCS, at most 16,383 a frame. Counters 0 and 1 count every
frame with a byte after its SFD or tag, runts and frames with errors included. A
frame discarded at the receive FIFO's almost-full level adds no bytes, and one cut
there adds the bytes before the cut.

On a chip link, receive FIFO overflows count the frames that the receive MAC
discards or cuts because the rewriter's input queue has reached its almost-full
level (see the specification, section Input queue).

Egress outcome codes are listed in the specification, section Forwarding
outcomes. A frame with an HMAC TLV off its 8n alignment counts as ``TLV_OVERRUN``
(code 10). Ingress stamp indexes: 0 stamps valid, 1 stamps invalid, 2 stamps with
holdover, 3 frames refused by the chip-side frame buffer.

Tables
~~~~~~

==========================  ====  ====================================================
Address                     Acc.  Content
==========================  ====  ====================================================
0x040000 to 0x04000C        RW    ``SID_STAGE[0..3]``, SID bits 127:96 at 0x040000
0x100000 + 4 x bucket       RW    bucket word: bits 14:13 hash select, bits 12:0
                                  displacement (2,048 buckets)
0x200000 + 4 x slot         RW    slot: bit 31 valid, bits 11:0 entry. A write
                                  with valid set also stores ``SID_STAGE`` as the
                                  SID of the entry. A read returns valid and entry,
                                  and when it takes effect it copies the SID of the
                                  entry, or zero with valid clear, into
                                  ``SID_STAGE`` (8,192 slots)
0x300000 + 4 x entry        RW    profile: bit 0 enable, bits 8:1 record byte
                                  (4,096 entries)
==========================  ====  ====================================================

A table write takes effect in one ``clk_proc`` cycle across the whole word, so a
lookup sees the whole old word or the whole new word, never a mix. A slot write
with valid set writes the slot and the SID at its entry in the same cycle.

A SID is stored once, at its entry, and every valid slot that names an entry uses
the SID stored there (the specification, section SID table). A slot write with
valid set stores ``SID_STAGE`` as the SID of its entry, and one with valid clear
leaves every entry's SID as it was. A slot read copies the SID of its entry into
``SID_STAGE``, or zero when the slot's valid bit is clear. The host driver must
therefore give each SID an entry of its own: two valid slots may name one entry
only while they hold the same SID, as in a move, and an entry is given to another
SID only after every slot that named it has been cleared. If two valid slots name
one entry with different SIDs, the SID written last serves both, and lookups of the
other SID miss. A lookup reads a slot's valid and entry four cycles before the SID
at that entry, so a slot write can fall between the two reads, and under this rule
the lookup's result is still that of the whole old or the whole new table. A valid
slot is given a new SID by clearing it first, because a slot written again with the
same entry and a new SID makes a lookup of the old SID that read the slot up to four
cycles before the write miss.

Table errors
~~~~~~~~~~~~

Every bucket, slot and profile word is stored with a SECDED code and is checked
when a lookup uses it or when a host read of it takes effect. A lookup is started
for every frame that the walk has not decided when its destination address is
complete, and its words are checked and counted whatever the walk decides after.
A slot word is kept
in two parts, each with a code of its own: the valid bit and entry in the slot, and
the SID at its entry. A lookup always uses its bucket word. It uses its slot word
unless the bucket word has a double-bit error, and the SID part only if the valid
bit is set and the valid and entry part has no double-bit error. It uses its
profile word only if the slot is valid, holds the SID and has no double-bit error.
A single-bit error is corrected in the data used or returned. A double-bit error
makes the lookup a miss with ``LOOKUP_ECC``, and a host read then returns the
stored data bits unchanged. A committed slot read with a double-bit error in its
SID part loads ``SID_STAGE`` with the stored SID bits as they are, and a slot read
whose valid and entry part has a double-bit error loads ``SID_STAGE`` with zero.
After a double-bit error in either part the host writes the slot again from its own
records of valid, entry and SID, never from the read. The stored entry bits can name
another SID's entry, and writing them back with this SID would give that entry to
this SID, so that lookups of the other SID miss (specification, section SID table).

Both parts are counted and reported as the one slot word, at the slot's address. A
slot word has an error when either part has one, and the error is double-bit when
either part has a double-bit error. A lookup counts and reports its slot word once,
with the flags of both parts, 14 ``clk_proc`` cycles after its grant
(microarchitecture manual, section Lookup port). A slot with valid clear is counted
in the same cycle from its valid and entry part alone, because its SID part is read
and not used. A host slot read is counted when it takes effect. Because every valid
slot that names an entry uses the SID stored there, an error in that SID is found,
and reported at the slot's address, through whichever of those slots a lookup or
host read uses.

``ECC_COUNT`` adds one each time a word is checked and found with an error, whether
the error is single-bit (corrected) or double-bit (uncorrectable). It counts words,
so a word with a double-bit error adds one. Up to four words can be found in one
``clk_proc`` cycle (a host read, the bucket word of one lookup, the slot word of a
second and the profile word of a third), and each of them is counted. ``ECC_COUNT``
stops at 0xFFFFFFFF and is cleared only by a ``clk_proc`` reset. Corrected words are
not written back, so a stored error is counted again at every read of its word. A
look-ahead fetch that does not take effect is neither counted nor reported.

In a cycle in which any word is found with a single-bit error, ``IRQ_STATUS`` bit 1
is set, and with a double-bit error, bit 0. ``ECC_ADDR`` then takes the byte address
of one of that cycle's words. A double-bit error is taken before a single-bit one,
and within each the host read comes first, then the bucket, slot and profile checks.

``ECC_INJECT`` flips data bits of the next table word written, data bit 0 with bit
0 set and data bits 0 and 1 with bit 1 set, bit 1 taken where both are set. A slot
write with valid set flips them in the SID that it stores at its entry (SID bits 0
and 1), and a slot write with valid clear in its own valid and entry (entry bits 0
and 1), because it stores no SID. An error injected into a SID is found through
every valid slot that names its entry, also through slots that were not written.
For a SID moved from slot 100 to slot 300 at one entry, with ``ECC_INJECT`` bit 1
set before the write of slot 300, every lookup through slot 100, which the bucket
word selects until it is written, gives ``LOOKUP_ECC`` from that write on, and
``ECC_ADDR`` gives slot 100.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - host bucket or profile write and a lookup read of the same word in one
       cycle
     - the lookup sees the new word (the written word is forwarded over the RAM
       output)
   * - host bucket or profile access and lookups
     - host accesses use the RAMs' second port and never delay a lookup
   * - host slot access and lookups
     - the slot table has one port. A host slot access enters a five-cycle queue,
       and no lookup is issued in the cycle after it enters, so the access takes
       the port in the cycle that lookup's slot read would have had. A lookup
       waiting then is issued a cycle later. A lookup whose slot read comes after
       a slot write's cycle sees the new word, one before it the old word
   * - host slot write with valid set and a lookup read of the SID at the same
       entry in one cycle
     - the lookup sees the new SID (the written word is forwarded over the RAM
       output). Under the rule of one entry per SID its result is that of the old
       or the new table (the specification, section SID table)
   * - every host table access
     - acknowledged 11 cycles after its request, the five queue cycles included
   * - a lookup's bucket read and profile read
     - 11 cycles apart, against at least 160 cycles between two host table
       writes, so one lookup never sees two writes (asserted in the lookup unit
       testbench)
   * - host counter read and a flush or per-SID update of the same counter
     - ordered by issue at the RAM: a read issued in the cycle of the flush or
       update returns the value before it; no event is lost and no read is torn
   * - port or link counter clear and events
     - events before the clear pulse are discarded and every event from its cycle
       on is counted; for at most 177 cycles after it a counter can read its value
       from before the clear
   * - per-SID clear and hits
     - a hit that lands on an entry not yet swept is cleared with it, one that
       lands on a swept entry stays; the sweep takes at least 4,096 cycles
   * - SPI access while ``clk_proc`` is in reset
     - a write has no effect and a read returns zero; a request made during the
       reset is dropped, not served later
   * - ``clk_proc`` reset while a host table write is queued
     - the write is dropped if the reset asserts up to seven cycles after the
       request, before the write reaches its RAM, and made if later; the same on
       the bucket, slot and profile tables. A slot write with valid set stores the
       SID at its entry exactly when it stores the slot, because both write
       enables are reset with the lookup, so a dropped slot write leaves the SID
       as it was
   * - ``clk_proc`` reset between a read's fetch and its first bit
     - the word reads as zero and has no effect
   * - first access after a reset ends
     - served normally

Two reads never meet, because the SPI slave makes one access at a time. A read's
effects follow the order in which the host receives the words, so ``SID_STAGE``
holds what the last slot read whose first bit the host sampled copied into it (the
SID at that slot's entry, or zero for a slot with valid clear), unless the host has
written it since.
