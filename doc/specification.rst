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

==============  ==========  ================================================================
Clock           Frequency   Logic
==============  ==========  ================================================================
``rx_clk[11:0]`` 125 MHz    RGMII capture, framing, FCS check, crossing FIFO write side
``clk_tx``      125 MHz     transmit MACs, frame buffer read side, time-of-day unit,
                            every stamp point
``clk_proc``    62.5 MHz    rewriters, ingress lanes, lookup, counters, register bus
``spi_sck``     25 MHz max  SPI shift register
==============  ==========  ================================================================

``clk_tx`` and ``clk_proc`` come from one EHXPLLL fed by the 25 MHz oscillator (VCO
625 MHz). Every crossing between any two clocks is asynchronous.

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

The active SID is the IPv6 destination address. Every outcome other than the two
rewrites forwards the frame unchanged, bit for bit, received FCS included.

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
fraction, and advances by 8 ns plus ``TIME_INCR_ADJ`` and the loop's correction each
``clk_tx`` cycle. ``TIME_CTRL`` bit 0 loads ``TIME_LOAD_*`` at the next rising
1PPS edge, exactly as the edge passes the ``pps`` pin within one ``clk_tx`` cycle.
Stamps carry bits 31:0 of the seconds in the telemetry record and bits 7:0 in the
ingress tag. In holdover the loop's proportional term is dropped and the counter
runs from the integral term saved before the reference was lost.
