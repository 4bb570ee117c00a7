Transit mode specification (field upgrade, release 2.0)
=======================================================

The image of this repository is release 2.0. The specification and the interface
manual describe release 1, and this chapter gives what release 2.0 changes. The one
exception is the lookup's SID table, which keeps each SID once at its entry. Those
manuals give it as this tree builds it, and section Enabling lists where a host can
tell it from the golden image.

Transit mode is the field upgrade that release 2.0 builds on release 1.2, which
stays in flash as the golden image. A hop that finds the telemetry TLV with a free
slot writes its record into that slot instead of growing the header, and the
counters gain the least and the greatest hop delay for each port and queue. Release
2.0 keeps the pins, the clocks, the TLV and record formats and the meaning of every
release-1 register. This chapter gives what changes, in the terms of the
specification and the interface manual, and it is written to be merged into them.
Whatever it does not mention stays as those manuals give it.

Enabling
--------

``TRANSIT_CTRL`` is zero after reset. With its bit 0 clear the rewriter ignores the
new profile fields, appends in front of free slots and checks no free slot, so a
release-1 configuration that gives each SID an entry of its own forwards every frame
as the golden image does and the new outcome counters stay at zero. With its bits
13:8 clear no hop delay is measured and the hop delay blocks keep their values. A
``clk_proc`` reset returns ``TRANSIT_CTRL`` to zero, as it returns ``CTRL``, and the
per-port enable bits of ``CTRL`` still gate all telemetry.

Transit mode is enabled for the whole device by bit 0, and each profile chooses how
many slots an inserting hop allocates and what a hop does with a TLV that has no
free slot. One switch is used because filling a free slot is never worse than
appending in front of it, and because the host can then write the new profile
fields before any of them takes effect. Hop delay has an enable for each port, as
telemetry has in ``CTRL``.

The release-1 cases must give the same frames and counters on the release 2.0
image with ``TRANSIT_CTRL`` at zero.

Release 2.0 keeps each SID once, at its entry, where release 1.2 kept a SID in every
slot (specification, section SID table). With ``TRANSIT_CTRL`` at zero a host sees
the two images differ only in the table accesses below. Every case of the project
keeps one entry per SID, and the host driver must too.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Host access
     - Golden image (release 1.2)
     - Release 2.0
   * - two valid slots that name one entry with different SIDs
     - both SIDs hit and share the entry's profile and per-SID counters
     - the SID written last serves both slots, so lookups of the earlier SID
       miss (``LOOKUP_MISS``), its frames leave without telemetry and the entry
       counts none of them
   * - a valid slot written again with the same entry and a new SID while lookups
       of the old SID are in flight
     - each lookup gets the old or the new word by its slot read's order on the
       port
     - a lookup whose slot read comes one to four cycles before the write misses
   * - read of a slot written with valid clear
     - returns valid and entry and copies the SID that was staged at the write
       into ``SID_STAGE``
     - returns valid and entry and loads ``SID_STAGE`` with zero
   * - ``ECC_INJECT`` on a slot write with valid set
     - flips SID bits 0 (bit 0) or 0 and 1 (bit 1) in the written slot's word,
       found only through that slot
     - flips the same SID bits in the SID at the slot's entry, found and
       reported through every valid slot that names the entry
   * - ``ECC_INJECT`` bit 1 on a slot write with valid clear, then a read of the
       slot
     - returns the entry as written and loads ``SID_STAGE`` with the staged SID,
       bits 0 and 1 flipped
     - returns the entry with bits 0 and 1 flipped and loads ``SID_STAGE`` with
       zero
   * - read of a slot whose valid and entry have a double-bit error
     - loads the stored SID bits into ``SID_STAGE``
     - loads ``SID_STAGE`` with zero

``ECC_INJECT`` bit 0 on a slot write with valid clear gives a single-bit error on
both images, which is corrected and reported at the slot's address. The lookup's
response also comes up to 25 cycles after its request, where the golden image's came
within 21, which the latency budget holds (specification, section Latency budget).

Fill
----

With transit mode on, a frame that reaches the rewrite (step 9 of the frame walk)
with a telemetry TLV whose free-slot count is not zero has its first free slot
filled, with the outcome ``REWRITE_FILL``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Field
     - Change
   * - first free slot, the 16 bytes that start 8 + 16 x record count bytes after
       the TLV's type byte
     - the record, as the interface manual gives it, with the stamp field written
       by the transmit MAC
   * - record count
     - plus 1
   * - free-slot count
     - minus 1
   * - TLV length, Hdr Ext Len, Payload Length
     - unchanged
   * - FCS
     - computed after the stamp is written

The first free slot starts where an append would insert its record, so the emitter
writes the record's bytes over the slot's bytes in the same byte lanes, patches the
two count bytes and copies every other word with a shift of zero, an overwrite at an
offset that the rewriter already computes. The PHY transmit descriptor marks the
frame rewritten with the stamp offset of the slot's byte 7, so the transmit MAC
writes the stamp and the FCS as for an append.

A filled frame keeps its length. The
MTU check is made with a growth of zero, which forwards a frame already above the
MTU unchanged as ``MTU``. A filled frame with an input error or a length mismatch
leaves with a stomped FCS, as any rewritten frame does, and the per-SID counters
count it as any frame whose lookup hit. The HMAC of RFC 8754 does not cover the
TLVs, so a fill leaves it valid.

Slot allocation
---------------

A free slot is 16 zero bytes. Any node that builds the SRH can allocate slots by
writing a telemetry TLV with record count 0 and free-slot count N, whose length is
6 + 16N. Release 1 accepts such a TLV and appends in front of its slots.

A hop of this design allocates when it inserts a new TLV. The profile's ``ALLOC``
field gives the free slots that the inserted TLV carries behind the hop's own
record, and transit mode cuts that number so that later hops find the whole SRH
inside their window with up to two VLAN tags in front of the IPv6 header. Let H be
the bytes from the first byte of the IPv6 header to the header end before the insert
(40, the options headers and the SRH). The hop inserts N free slots::

    N = min(ALLOC, floor((210 - H) / 16)), or 0 when H is above 210

This keeps 22 + H + 24 + 16N within 256 (22 is the Ethernet header with two VLAN
tags). N is then reduced until 40 + Payload Length + 24 + 16N is at most 2,000, and
a frame that exceeds the MTU with N = 0 gives ``MTU`` as in release 1. A frame
whose N is below ``ALLOC`` also counts ``ALLOC_CUT``. The inserted TLV is:

==========================  ====================================================
Field                       Value
==========================  ====================================================
length                      22 + 16N
record count                1
free-slot count             N
free slots                  16N zero bytes behind the record
growth G                    24 + 16N bytes at the end of the segment list
Hdr Ext Len                 plus 3 + 2N
Payload Length              plus G
==========================  ====================================================

The cut is made at this hop because a frame whose SRH ends beyond the next hop's
window would pass every later hop unchanged, which no operator asking for slots
wants. In release 1 the chip leaves 24 bytes of extra gap after every frame that
the FPGA grows. An inserting hop with ``ALLOC`` set grows a frame by up to 24 + 16 x
``ALLOC`` bytes, and the chip must leave that gap after such frames on that port
(assumed chip behaviour). A transit hop grows nothing when it fills a slot, but
with ``FIXED`` clear it appends 16 bytes to a frame whose TLV has no free slot left,
so its chip must leave the release-1 gap after every frame that carries the
telemetry TLV unless the profile's ``FIXED`` bit is set. Without that gap a path
allocated too short overfills the PHY buffer at line rate (138-byte frames take 158
byte times in and 173 out, 15 bytes a frame).

A hop that finds the telemetry TLV with a free-slot count of zero appends a record
as in release 1 (growth 16, with the ``TLV_FULL`` and ``MTU`` checks), unless the
profile's ``FIXED`` bit is set, which forwards the frame unchanged as
``TLV_NO_SLOT``. Appending is the default because turning transit mode on then
changes only frames that carry free slots, so a network can move to release 2.0 one
hop at a time, and a path whose allocation was too short keeps its telemetry.
``FIXED`` is for paths whose chips leave no gap for growth at transit hops. A
release-1 hop in the path appends in front of the free slots, and the next release
2.0 hop fills the first slot behind that record, so the TLV stays well formed in any
mix of releases. Note that such an append, or one by a hop with transit mode off,
grows the SRH by 16 bytes that the cut did not reserve. A frame allocated up to the
cut then ends beyond the window of every later hop (2 SIDs, no VLAN tag and 8 slots
give a header end of 246, and 262 after the append), so a path with k appending hops
needs ``ALLOC`` at least k below the cut.

Frame walk
----------

Transit mode changes three steps of the frame walk (specification, section Frame
walk). With ``TRANSIT_CTRL`` bit 0 clear they are as in release 1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - In transit mode
   * - 6
     - The telemetry TLV is checked as in release 1. In addition, where its
       free-slot count is not zero, every byte of its first free slot must be zero,
       and the first byte that is not gives ``SLOT_NOT_EMPTY``, decided at that
       byte.
   * - 9
     - With a telemetry TLV present, a free-slot count other than zero gives a fill
       (growth 0). A count of zero gives ``TLV_NO_SLOT`` where the profile's
       ``FIXED`` bit is set, and an append as in release 1 otherwise. Without a
       telemetry TLV, a new TLV with one record and N free slots is inserted
       (growth 24 + 16N).
   * - 10
     - The MTU check uses the growth of step 9, with N reduced as section Slot
       allocation gives. The frame is rewritten as ``REWRITE_INSERT``,
       ``REWRITE_APPEND`` or ``REWRITE_FILL``.

The malformed forms of an allocated TLV and their outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Form
     - Outcome
     - Decided at
   * - length other than 6 + 16 x (record count + free-slot count), computed
       without truncation
     - ``BAD_TELEMETRY_TLV`` (13)
     - free-slot count byte
   * - length below 6
     - ``BAD_TELEMETRY_TLV`` (13)
     - length byte
   * - version other than 1, or a second telemetry TLV
     - ``BAD_TELEMETRY_TLV`` (13)
     - version byte, type byte
   * - TLV reaching past the header end
     - ``TLV_OVERRUN`` (10)
     - length byte
   * - first free slot with a byte other than zero (transit mode on)
     - ``SLOT_NOT_EMPTY`` (25)
     - that byte
   * - slot reaching the end of the frame's bytes
     - ``TRUNCATED`` (14)
     - first missing byte
   * - any SRH byte at offset 256 or later
     - ``BEYOND_WINDOW`` (7)
     - Hdr Ext Len byte

Counts that disagree with the length are the same fault as in release 1 and keep
its code. A slot that is not empty is an error because the hop would overwrite a
record that an earlier hop wrote without counting it, and an operator would rather
see the frame counted than lose that record. Only the first free slot is checked,
because it is the only one that the hop writes. The flags, the reserved byte, the
domain and the filled records are not checked, as in release 1.

Window
------

The first byte that a fill changes is the record count, and every byte in front of
it leaves unchanged. The rewriter starts a frame only after its outcome is decided,
however, and the outcome of a fill rests on every header byte, because a malformed
TLV behind the slot must still leave the frame unchanged. The first byte of a frame
whose header ends at byte E therefore waits 8E ns. With the pipeline term (459 ns)
and the backlog term (400 ns) of the latency budget, the 3,000 ns limit allows E up
to 267. The largest header end inside the window of 256 bytes, 254, meets it with
109 ns to spare.

A fill therefore keeps the release-1 rule. The whole SRH must end inside the
window, so no header byte lies at offset 256 or later, and the filled slot lies
inside it. A slot inside the window in an SRH that ends beyond it is not filled, and
its frame gives ``BEYOND_WINDOW``. Filling such a slot would need a decision before
the header end, so a malformed TLV behind it could no longer keep the frame
unchanged, and it would need a start rule of its own and a deeper header store,
more than the upgrade may add.

The largest telemetry TLV that fits, with no options header and no TLV other than
the telemetry TLV, holds:

======  ==========================  ====================
SIDs    Records and free slots      Header end
======  ==========================  ====================
1       10                          246 to 254
2       9                           246 to 254
3       8                           246 to 254
4       7                           246 to 254
5       6                           246 to 254
6       5                           246 to 254
======  ==========================  ====================

The header end ranges from no VLAN tag to two. SIDs plus records and free slots are
at most 11, and the cut of section Slot allocation gives the same limit, so an
inserting hop never allocates more than the table allows. ``TLV_FULL`` stays
unreachable, because 15 records and slots still end beyond the window.

Processing and latency
----------------------

A fill reads and writes the same number of words as a frame forwarded unchanged.
The processing budget (specification, section Processing budget) gains these rows:

=================================  =====  =======  =======  ========  =======
Frame                              Reads  Writes   Cycles   Overhead  Used
=================================  =====  =======  =======  ========  =======
106 bytes, filled                  29     29       63       5         34
82 bytes, inserted with N slots    23     29 + 4N  63 + 8N  5         34 + 4N
=================================  =====  =======  =======  ========  =======

The filled frame is the 82-byte frame of the release-1 rows with a telemetry TLV of
no record and one free slot, as a source allocates it.

The cycles of an inserted frame include the extra gap of 24 + 16N bytes that the
chip leaves after it. The fill and the hop delay must add no cycle to the pipeline
term of the latency budget, because its margin was 29 ns, less than two
``clk_proc`` cycles, with the PHY start level of 11 words. A fill of the last free slot is decided at the pair stage, in
the cycle in which an append at the same header end would be, and a fill of any
other slot earlier. The release 2.0 run measured the largest egress latency of
``rate_ppm_slow`` at 2,571 ns and of ``rate_transit`` (inserts, appends and fills at
full rate on all six ports) at 2,570 ns, both with headers that end at byte 254, so
the pipeline term stayed at 2,571 - 2,032 = 539 ns and the budget at 2,971 ns. The
PHY start level of 6 words takes 80 ns off the term (specification, section Latency
budget). A header whose last TLV starts in its last two words is decided with the
best form when the first step on the last pair takes its last start, and up to 2
cycles later when the walk needs a third step there (specification, section Latency
budget, 2,923 ns). ``rate_tail`` sends such headers.

The 3 us limit is taken on a frame's first byte, as in release 1 (specification,
section Latency budget), and a fill leaves that byte's latency unchanged. The
latency of a byte behind an insertion point exceeds that of the frame's first byte
by G byte times, up to 1,344 ns (G = 168). With N above zero the emitter
writes at most 65 words before it reaches the words behind the header, so the input
queue's bound of 72 words holds.

Hop delay
---------

The hop delay of a frame is its departure stamp less its arrival time, the time
from the ``phy_rxd`` pins of the port where the packet entered to the ``phy_txd``
pins of the port where it leaves. Both stamps come from the one time unit, and the
delay carries the arrival stamp's error, within 8 ns.

Egress tag
~~~~~~~~~~

The egress tag already carries the arrival word in bytes 4 to 6, bits 23:0 of the
nanoseconds of the ingress tag that came with the same packet (bytes 4 to 6 of that
tag). It does not say whether the word is valid, and an ingress tag with time valid
clear carries zero there, which is also a valid time. Transit mode therefore gives
a reserved bit a meaning:

====  ======  ==================================================================
Byte  Bits    Field
====  ======  ==================================================================
0     7:0     type and version, 0xA1
1     7:5     queue number
1     4       skip, the frame is forwarded unchanged
1     3       arrival valid, a copy of the time valid bit of the ingress tag that
              came with the packet (new)
1     2:0     reserved, 0
2-3   15:0    queue depth, in the chip's units, copied into the record
4-6   23:0    arrival word, bits 23:0 of the nanoseconds of that ingress tag
7     7:0     check byte, CRC-8 of bytes 0 to 6
====  ======  ==================================================================

This is a change of the tag format that the forwarding chip must make (assumed chip
behaviour). The chip sets arrival valid only for a packet that entered through one
of this device's PHY links, and clears it for a packet from the control CPU or any
other interface. Byte 0 stays 0xA1, and the check byte covers bit 3 as it covers
the reserved bits today. The golden image checks only byte 0 and the check byte,
so it forwards frames with the new tag as before. A chip without the change sends
bit 3 clear, and every frame counts as ``DELAY_NO_ECHO``.

Frames that count
~~~~~~~~~~~~~~~~~

A frame is measured when its port's bit in ``TRANSIT_CTRL`` bits 13:8 is set as the
rewriter decides the frame, its tag passed its check, and the PHY transmit MAC sends
it to its end without an underrun. Each such frame counts in exactly one word of the
hop delay block of its port and queue, taking the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Frame
     - Counted in
   * - arrival valid clear
     - ``DELAY_NO_ECHO``
   * - departure stamp with time set clear, or taken within 2^21 ``clk_tx`` cycles
       (16.8 ms) after a load, a label that sets the time, a realignment step or a
       time unit reset
     - ``DELAY_NO_TIME``
   * - delay of 2^23 ns (8,388,608 ns) or more
     - ``DELAY_RANGE``
   * - any other
     - ``DELAY_SAMPLES``, ``DELAY_MIN`` and ``DELAY_MAX``

A frame with ``TAG_ERROR``, a frame refused by the frame buffer and a frame cut by an
underrun are not counted. A frame received with a bad FCS or cut by a port abort is
counted, because it crossed the node all the same. ``CHIP_SKIP`` and ``DISABLED``
frames are counted, because the measurement does not depend on telemetry.

A step of the time between the two stamps would turn one frame's delay into any
value and hold the pair there until it is cleared. The time unit therefore marks
the time bus for 2^21 cycles after each step, twice the 2^23 ns range, so no step
lies between the stamps of a counted frame that crossed the node in less than
16.8 ms.

Delay arithmetic
~~~~~~~~~~~~~~~~

Let D be the departure stamp's nanoseconds (0 to 999,999,999) and A the arrival
word. The delay d is::

    d0 = (D - A) mod 2^24
    d  = d0                           when d0 <= D
    d  = (d0 + 10,144,256) mod 2^24   when d0 >  D

The arrival word wraps every 2^24 ns (16.8 ms), which the subtraction modulo 2^24
absorbs. It also restarts at each second, because it is cut from nanoseconds that
wrap at 10^9, and 10^9 mod 2^24 is 10,144,256. A d0 above D means that the arrival
lay in the second before the departure's, and the second form adds back what that
restart removed. Delays from 0 to 8,388,607 ns are measured. A delay from 2^23 to
10,144,255 ns counts as ``DELAY_RANGE``, and so does an arrival up to 1.75 ms after
the departure. A delay of 10,144,256 ns or more can alias to a value inside the
range, because only 24 bits of the arrival are echoed, so the pairs are meaningful
only on a node whose delays stay below 10.1 ms.

=======================  =============  ===========  ===========  ===================
Arrival, ns              A              D            d            Counted in
=======================  =============  ===========  ===========  ===================
100                      100            1,100        1,000        ``DELAY_SAMPLES``
16,777,000               16,777,000     16,777,500   500          ``DELAY_SAMPLES``
999,999,900              10,144,156     100          200          ``DELAY_SAMPLES``
0                        0              9,000,000    9,000,000    ``DELAY_RANGE``
5,000                    5,000          4,000        10,143,256   ``DELAY_RANGE``
=======================  =============  ===========  ===========  ===================

Arrival and D are nanoseconds within their own seconds. In the third row the
departure is in the next second, and in the last the arrival follows the departure.

Hop delay blocks
~~~~~~~~~~~~~~~~

Each of the 48 pairs of port and queue has a live block, which the samples update,
and a snapshot block, which the host reads. A sample enters its live block as
follows. The first after the block was emptied sets ``DELAY_MIN`` and ``DELAY_MAX``
to its delay, later ones lower ``DELAY_MIN`` or raise ``DELAY_MAX``, and each adds
one to ``DELAY_SAMPLES``. The other words count their frames. Every count stops at
0xFFFFFFFF. Frames of one byte with an 11-byte gap leave a port at 6.25 million a
second, which stops ``DELAY_NO_ECHO`` of one queue after 11.5 minutes, so the host
should take a snapshot at least every 10 minutes. With frames of 64 bytes or more
(1.51 million a second) a count lasts 47.5 minutes.
``DELAY_MIN`` and ``DELAY_MAX`` read zero while ``DELAY_SAMPLES`` is zero.

A write to ``DELAY_SNAP`` copies one live block, or all 48 in turn, into their
snapshot blocks, and empties each live block at the instant it is copied unless
bit 9 is set. Each block is thus read and cleared from one instant, and a sample is
in the snapshot or in the live block after it, never in both and never lost.
Snapshot words have no read effects, so the SPI slave's look-ahead fetch changes
nothing. The host reads a block after ``DELAY_STATUS`` bit 0 has gone clear, and a
block read while that bit is clear comes from one snapshot.

The counters hold each live block, 175 bits, at one address of six RAMs, one field
in each, so that a sample reads its whole block at one edge and the update of one
block is never split across addresses. A 33rd bit of the ``DELAY_SAMPLES`` field
marks a block that has had a sample since it was emptied. Each PHY transmit MAC
forms its frame's delay and class itself, and the counters keep one sample register
a port, which only a counted word loads. A pick takes one op a cycle into a
pipeline of read, compute and write. A port whose op is in the pick or read stage
is not picked again and the engine does not issue for it, so a block's next op
reads after the last one has written and no result is forwarded. This interlock
holds every block of the port. A PHY port ends a frame at most once every 20
``clk_tx`` cycles (one byte, 7 preamble bytes, the SFD and an 11-byte gap), that is
every 10 ``clk_proc`` cycles, so six ports give at most 0.6 samples a ``clk_proc``
cycle.

A snapshot copies one block at a time, at least 7 cycles apart: one read of its
live fields and a write of zero into them (none with bit 9 set), then its seven
snapshot words (the six counts and the snapshot number) written into the snapshot
RAM in the 7 cycles that follow. The engine does not issue for a port with a
waiting sample, and while it copies a port's blocks that port is picked first. A
sample must be picked within 9 cycles of its change, before its port's next frame
can end, and is then counted whatever the frame length. A counted word that meets
a waiting sample of its port is a lost sample and sets the counters' loss flag.
The engine waits at most 3 cycles for its port, one to pick a waiting sample and two
for the interlock, so a snapshot of one block ends within 3 + 12 = 15 cycles after
its write takes effect. Each later block is issued at most 10 cycles after the one
before, so a snapshot of all 48 ends within 3 + 47 x 10 + 12 = 485 cycles at any
load and any frame length (the limit given to the host is 32 and 512 cycles). The
delay_blocks testbench (runs T10 to T12, six ports every 10 to 12 cycles) saw
samples wait at most 7 cycles, one block take 15 cycles and all 48 take 467.

The word at offset 0x18 of each snapshot block holds the snapshot number, bits 15:0,
of the ``DELAY_SNAP`` write that last copied the block. The number counts the
accepted writes, wraps at 2^16, is zero after configuration and keeps its value
through every reset. The sweep of ``CTRL`` bit 16 writes zero into the word
with the rest of the block, and the count of accepted writes goes on from where it
was. A block that a snapshot copied after 2^16 accepted writes also reads 0, so the
host tells the two apart by its own count of accepted writes since it last cleared.
After a ``clk_proc`` reset in the middle of a snapshot of all
blocks, the host reads the number of each block, and a block with an older number
still holds a copy that it has read before.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - sample and a snapshot of its block
     - the update of a sample and the copy of its block do not overlap. A copy
       waits for an update of the same block in flight, and an update waits for
       the copy of its block, so the sample is in the snapshot or in the live block
       after it. Ordering single words is not enough, because an update that read
       ``DELAY_SAMPLES`` before the copy would write it back after the clear
   * - ``DELAY_SNAP`` write while ``DELAY_STATUS`` bit 0 is set
     - ignored
   * - host read of a snapshot word and a snapshot writing it
     - the old or the new word
   * - ``CTRL`` bit 16 and samples
     - live and snapshot blocks are cleared in the counters' sweep, with
       ``DELAY_STATUS`` bit 0 set while it runs. A sample on a block not yet swept
       is cleared with it, and one on a swept block stays
   * - ``CTRL`` bit 16 while a snapshot runs
     - the snapshot stops and the sweep clears every live and snapshot block, so
       no block keeps a copy taken before the clear
   * - ``clk_proc`` reset during a snapshot of all blocks
     - the snapshot stops. Blocks already taken hold the new copy and the rest the
       old one, and ``DELAY_STATUS`` reads zero
   * - ``clk_proc`` reset during the sweep of ``CTRL`` bit 16
     - the sweep stops. Blocks not yet swept keep their values and snapshot
       numbers, ``DELAY_STATUS`` reads zero, and the host writes the clear again
   * - sample of a frame in flight during a reset
     - not defined, as for every other count

Live and snapshot blocks are zero after configuration and keep their values through
every reset, as the other counters do.

Registers
---------

New registers lie in free space, and no release-1 register changes its meaning.

Global
~~~~~~

========  ================  ====  ==========  ========================================
Address   Name              Acc.  Reset       Content
========  ================  ====  ==========  ========================================
0x000004  ``VERSION``       RO    0x00020002  major 16 bits, minor 16 bits (2.2)
0x000048  ``TRANSIT_CTRL``  RW    0           bit 0 transit mode (fill, ``ALLOC``,
                                              ``FIXED`` and the free-slot check),
                                              bits 13:8 hop delay enable of ports
                                              0 to 5
========  ================  ====  ==========  ========================================

Profile word
~~~~~~~~~~~~

The profile word at 0x300000 + 4 x entry gains two fields in bits that release 1
ignores:

=======  ===========  =================================================================
Bits     Name         Content
=======  ===========  =================================================================
0        enable       as in release 1
8:1      record byte  as in release 1
12:9     ``ALLOC``    free slots that an inserting hop allocates, 0 to 15, cut as
                      section Slot allocation gives (new)
13       ``FIXED``    a hop that finds no free slot forwards the frame unchanged as
                      ``TLV_NO_SLOT`` in place of appending (new)
28:14    reserved     written as 0
=======  ===========  =================================================================

``ALLOC`` and ``FIXED`` take effect only while ``TRANSIT_CTRL`` bit 0 is set, so a
profile written for release 1 forwards as before whatever those bits hold.

Outcomes
~~~~~~~~

Each egress frame gets exactly one of the outcomes 0 to 19 and 24 to 26, counted per
port. Outcomes 20 to 23 and 27 are counted in addition to it.

====  ======================  ===================================================
Code  Outcome                 Cause
====  ======================  ===================================================
24    ``REWRITE_FILL``        record written into the first free slot
25    ``SLOT_NOT_EMPTY``      first free slot holds a byte other than zero
26    ``TLV_NO_SLOT``         no free slot and the profile's ``FIXED`` bit set
27    ``ALLOC_CUT``           inserted with fewer free slots than ``ALLOC``
                              (counted in addition to ``REWRITE_INSERT``)
====  ======================  ===================================================

Their counters are the egress outcome counters at 0x011000 + 0x100 x port + 8 x code,
at offsets 0xC0, 0xC8, 0xD0 and 0xD8 of each port. They are 48 bits wide and follow
the latch rule of the interface manual (section Counters). The egress sweep then
flushes 29 counters of each port, 174 a round, so a round takes at most 177 cycles
in place of 152 (specification, section Counter service), and a count includes an
event at most 177 ``clk_proc`` cycles after it.

Hop delay registers
~~~~~~~~~~~~~~~~~~~

========================================  =================  ====  =====  ==================================
Address                                   Name               Acc.  Reset  Content
========================================  =================  ====  =====  ==================================
0x013000 + 0x100 x port + 0x20 x queue    ``DELAY_MIN``      RO    0      bits 22:0 least delay, ns
0x013004 + 0x100 x port + 0x20 x queue    ``DELAY_MAX``      RO    0      bits 22:0 greatest delay, ns
0x013008 + 0x100 x port + 0x20 x queue    ``DELAY_SAMPLES``  RO    0      frames measured
0x01300C + 0x100 x port + 0x20 x queue    ``DELAY_RANGE``    RO    0      frames out of range
0x013010 + 0x100 x port + 0x20 x queue    ``DELAY_NO_ECHO``  RO    0      frames with arrival valid clear
0x013014 + 0x100 x port + 0x20 x queue    ``DELAY_NO_TIME``  RO    0      frames without a usable
                                                                          departure time
0x013018 + 0x100 x port + 0x20 x queue    ``DELAY_SNAP_NO``  RO    0      bits 15:0 snapshot number
0x013800                                  ``DELAY_SNAP``     WO    0      bits 5:0 block (8 x port + queue),
                                                                          bit 8 all 48 blocks, bit 9 keep
                                                                          the live blocks
0x013804                                  ``DELAY_STATUS``   RO    0      bit 0 snapshot or clear running
========================================  =================  ====  =====  ==================================

Block words read the snapshot. Their reset value is the value after configuration,
and no reset changes them. The word at offset 0x1C of each block reads zero. A ``DELAY_SNAP`` write with bit 8 clear and a block number above 47 is
ignored.

Implementation
--------------

The upgrade may add at most a tenth to the LUTs of the rewriter and of the counters,
and it keeps the pins and the clocks. The tenth is taken on logic cells as the
device holds them after pack, where a LUT4 takes one cell, a CCU2C two and a
TRELLIS_DPR16X4 six. Each unit is counted in a synthesis with the hierarchy kept,
and its base is the same count of the release 1.2 RTL passed through the current
flow (``flow/unit_size.sh``), so that a change of flow moves both sides alike. The
base is taken from that synthesis rather than from the requirements' estimates,
because those are estimates. The carry feed-in and feed-out cells that the packer
adds are left out of both counts. The LUT4 count of each tree by its own flow is
reported beside the bound but is not bounded, because it grows whenever the flow
moves a carry chain into LUTs. The transmit MAC, the time unit and the register
bus grow too, and their growth is given beside the two bounded units in the release
record, because moving logic into them would otherwise hide it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Change
   * - ``egress_rewriter``
     - Takes queue, arrival valid and the arrival word from the tag, checks the
       first free slot in the walk, decides the fill and the cut of ``ALLOC``,
       overwrites the slot and patches the counts in the emitter, and writes word
       1 of the PHY transmit descriptor.
   * - ``mac_tx``, PHY side
     - Takes the departure nanoseconds and the time flags with the stamp of every
       frame, reads descriptor word 1, and forms the delay and its class after the
       frame ends, in registers behind the status word.
   * - ``counters``
     - Takes each port's delay word with its status toggle, updates the live
       blocks, runs snapshots and the clear sweep, decodes the hop delay
       registers, and counts the four new egress codes in the existing outcome
       RAM, in rows other than row 24, which holds ingress stamp index 3.
   * - ``time_unit``
     - Drives ``tod_settled`` on each port's time bus, cleared for 2^21 cycles
       after a step by a 21-bit counter.
   * - ``reg_bus``
     - Holds ``TRANSIT_CTRL`` and the new ``VERSION``.

The new interfaces between the units are:

==========================  ==================================================================
Signal or word              Content
==========================  ==================================================================
PHY transmit descriptor,    bits 23:0 arrival word, 26:24 queue, 27 hop delay counted (port
word 1                      enabled in ``TRANSIT_CTRL`` and the tag passed its check), 28
                            arrival valid, other bits 0. The whole word is 0 while the
                            port's hop delay enable is clear. Release 1 writes 0
``cfg_transit``             ``TRANSIT_CTRL`` bit 0, to every rewriter
``cfg_delay_en[5:0]``       ``TRANSIT_CTRL`` bits 13:8, bit p to the rewriter of port p
``evt_code``                codes 24 to 26 besides 0 to 19, 5 bits as before
``evt_flags[3]``            ``ALLOC_CUT``, beside bits 2:0 of release 1
``tod_settled``             time set, and no step in the last 2^21 cycles, one bit a port
``delay_word[31:0]``        each PHY transmit MAC's delay word, valid with its status toggle:
                            bits 22:0 delay, 24:23 class (0 sample, 1 range, 2 no echo, 3
                            no time), 27:25 queue, 28 counted, other bits 0
==========================  ==================================================================

A frame's delay word has bit 28 set when descriptor bit 27 was set and the frame
ended without an underrun, and the counters take only such words. A chip-side
transmit MAC drives a delay word of zero.

The delay word crosses with the status word's toggle, and it is formed in
registers that hold as the status word does, so no clock crossing is added.

Flash image and upgrade
-----------------------

The card starts from its configuration flash without the control CPU. The ECP5
configures in master SPI mode (``CFG[2:0]`` pins strapped for it) with dual boot.
The operational image (release 2.x) lies at address 0, from which the device loads
at every start, and the golden image (release 1.2) lies in a slot of its own. A jump
command at the end of the flash names the golden slot, and the device reads it only
when the load from address 0 fails. The golden image and the jump command are
written once at the factory and are never erased or written again. An upgrade
rewrites the operational slot alone.

The scheme rests on the dual boot and multiple boot sections of the ECP5 and ECP5-5G
sysCONFIG Usage Guide and of the technical note LatticeECP3, LatticeECP2/M, ECP5
and ECP5-5G Dual Boot and Multiple Boot Feature, and on the output of the
installed Project Trellis tools (run flash B). Nothing here has been tried on a
device or a board, so every device and board behaviour given below is assumed.

Boot
~~~~

============================  ==================  ======================================
Event                         Device reads from   Image configured
============================  ==================  ======================================
power-up                      address 0           operational image, or the golden image
                                                  when that load fails
rising edge of ``PROGRAMN``   address 0           as at power-up
``REFRESH`` through JTAG      address 0           as at power-up
============================  ==================  ======================================

Both images are packed with ``ecppack --compress`` and no other option, so control
register 0 of each reads 0x40000000 with multi-boot (bit 20) clear, and neither
configuration holds a boot address (word ``BOOTADDR`` of tile ``EFB1_PICB1``). A
``PROGRAMN`` or ``REFRESH`` therefore reloads from address 0 whichever image runs.
While the golden image runs after a failed load, this restarts the operational
image once its slot has been written again, without a power cycle. The operational
image must never be packed with ``--bootaddr``, which sets multi-boot, because its
reloads would then start at the boot address.

Multi-boot cannot replace dual boot here. A pattern's boot address is used only at
a later ``PROGRAMN`` or ``REFRESH``, never at power-up, so a golden image at
address 0 with a boot address would start release 2.x only after a second
configuration, which something on the board would have to start at every power-up.
Dual boot needs no setting in either bitstream, because the jump command is
a block of its own in the flash and a bitstream loads from any sector boundary. The golden
bitstream is therefore placed unchanged, with the SHA-256 recorded in
``flow/golden_bitstream.sha256``, and is not packed again.

The load from address 0 is taken to fail when the device finds no preamble
(0xFFFFBDB3), when the device ID of the bitstream differs from 0x41113043, or when a
CRC check fails. After the failure the device reads the jump command and
configures the golden image from 0x800000. A valid bitstream of a wrong design is
not detected by the device, and the host must then return the card to the golden
image as given under Upgrade.

A blank operational slot reads 0xFF throughout and gives no preamble, and so does
a slot whose sector 0 is erased. How far the device reads for a preamble is not
known. The times below take the longest case, in which it reads on from address 0
until it finds one. The first preamble behind such a slot is then the golden
image's own at 0x80001D, because the operational bitstream holds its preamble only
once (see Flash image build), and the device configures the golden image from
there without the jump command.

The load runs at the default master clock, because neither image sets another
rate in control register 0 (2.4 MHz on a single data line, assumed), so a byte
takes 3.33 us. The golden image holds 1,805,040 bytes and an uncompressed image
1,927,725 bytes. From the start of a configuration, ``DONE`` rises after:

==========================  ===============  =========================================
Flash content               Image            ``DONE`` high after
==========================  ===============  =========================================
operational image           operational      6.4 s at most (1,927,725 bytes)
operational image corrupt   golden           12.4 s at most (6.4 s to the failed CRC,
                                             then 6.0 s of golden image)
no preamble in the slot     golden           34.0 s at most (8,388,637 bytes to the
                                             golden preamble, 28.0 s, then 6.0 s)
no image that loads         none             never, ``DONE`` stays low
==========================  ===============  =========================================

The last row is a blank flash (a board before its first write) or a golden slot
that fails to load behind an operational slot that fails too. The control CPU
takes 40 s as the configuration limit. A configuration whose ``DONE`` is still low
40 s after power-up or after the release of ``PROGRAMN`` has failed. The limit
holds the 34.0 s case for a master clock down to 2.04 MHz. No frame passes until
``DONE`` is high.

Flash layout
~~~~~~~~~~~~

==================  ========  ======================================  ==================
Flash range         Sectors   Content                                 Written
==================  ========  ======================================  ==================
0x000000-0x3FFFFF   0-63      operational slot, release 2.x from      at each upgrade
                              0x000000, erased behind it
0x400000-0x7FFFFF   64-127    erased                                  never
0x800000-0xBFFFFF   128-191   golden slot, release 1.2 from           once, at the
                              0x800000, erased behind it              factory
0xC00000-0xFEFFFF   192-254   erased                                  never
0xFF0000-0xFFFFFF   255       jump command at 0xFFFF00, erased        once, at the
                              elsewhere                               factory
==================  ========  ======================================  ==================

The flash holds 128 Mbit (16 MiB) and erases in 64 KiB sectors (both assumed). The
golden bitstream fills 28 sectors and an uncompressed LFE5U-85F bitstream 30 (run
flash A), so a slot of 64 sectors holds any image of this device, packed or not.
The golden slot and the jump command lie in the upper half of the flash, which the
block protection of common 128 Mbit parts can lock as a whole (assumed for the part
on the board). The factory writes the image that ``make flash`` assembles, which
holds the first operational image as well, and then locks the upper half. It
writes a blank flash with ``PROGRAMN`` held low, as given under Upgrade for a card
on which no image loads.

Every card leaves the factory with this image. A card that holds release 1.2 at
address 0 and no jump command, as the flow of release 1.2 wrote it, is not a
supported state. Such a card must be written again at the factory with the whole
image and is never upgraded in the field, because step 1 of the upgrade would erase
the first sector of its only golden image.

The jump command block is written from 0xFFFF00 as ``ecpmulti --golden`` writes it. An
address of 0xFFFF00 falls in the last page of any flash up to 128 Mbit, because the
flash wraps its address at its size.

=========  ==============================  ==========================================
Offset     Bytes                           Meaning
=========  ==============================  ==========================================
0x00       0xFF, 16 bytes                  padding
0x10       FF FF BD B3                     preamble
0x14       FF FF FF FF                     dummy
0x18       22 00 00 00 00 00 00 00         control register 0 set to 0
0x20       7E 00 00 00                     jump
0x24       03 80 00 00                     SPI read (0x03) from 0x800000
0x28       0xFF to the end of sector 255   erased
=========  ==============================  ==========================================

``ecpmulti`` is not used to build the flash image. It unpacks and packs again every
image that it places, golden image included, uncompressed and with multi-boot set
and a boot address that chains each image to the next, and it puts 256 bytes of
0xFF in front of each. Its golden slot would therefore differ from the released
bitstream.

Upgrade
~~~~~~~

The control CPU writes the operational slot through its own path to the flash
while the running image passes traffic. It reads ``DONE`` on an input of its own and
drives ``PROGRAMN`` (or JTAG for ``REFRESH``). The ECP5 releases its master SPI pins
after configuration, the master SPI clock (``CCLK``) included, and keeps them
released while ``PROGRAMN`` is held low (assumed board wiring and device
behaviour). The control CPU therefore uses the flash only while ``DONE`` is high or
while it holds ``PROGRAMN`` low.

No port of either release is placed on a configuration pin of bank 8. In the
Project Trellis package data of the LFE5U-85F in CABGA756 these are AK2 (D0/MOSI),
AJ2 (D1/MISO), AJ3 (CSSPIN), AK3 (DOUT), AM2, AL1, AK1, AJ1, AH1 and AG1 (D2 to
D7), AG3 (SN), AH3 (CS1N) and AL3 (WRITEN). ``CCLK``, ``DONE``, ``PROGRAMN`` and
``INITN`` are dedicated pins, which that data does not list among the 365 PIOs of
the package, so no port can be placed on them. The fabric reaches ``CCLK`` only
through the ``USRMCLK`` primitive, which neither release instantiates (run flash C).

The bitstream that an upgrade writes is the operational bitstream of that
release's ``make flash``, so it has passed the slot checks given under Flash image
build. Each erase and write waits for the flash's busy bit to clear before the next
command, and ``PROGRAMN`` is never pulsed nor ``REFRESH`` sent while the flash is
busy. A serial flash ignores reads while it erases or writes (common parts,
assumed), so the device would read 0xFF at 0 and at 0xFFFF00 and configure no
image. Before step 1 the control CPU reads the 40 bytes from 0xFFFF00 and refuses
the upgrade unless they hold the jump command of the table above, so a card in the
layout of release 1.2 is never upgraded. An upgrade runs these steps:

#. Erase sector 0 (0x000000-0x00FFFF).
#. Erase sectors 1 to 63 (0x010000-0x3FFFFF).
#. Write the new bitstream from its byte 256 on, from 0x000100, and read it back.
#. Write its first 256 bytes (one page) at 0x000000 and read them back. This page
   holds the header and the preamble, which ``scripts/check_flash.py`` requires to
   lie in it.
#. Hold ``PROGRAMN`` low until ``DONE`` reads low, for at most 1 ms, and release it
   (or send ``REFRESH`` through JTAG and wait as long for ``DONE`` low). Wait for
   ``DONE`` high for at most the configuration limit of 40 s, then read ``VERSION``
   through the host SPI.

A read-back that differs in step 3 or step 4 sends the upgrade back to step 1, with
no reload. A second difference ends the upgrade as failed, and sector 0 is erased
once more so that the next start configures the golden image. The upgrade has
succeeded only when ``DONE`` fell and rose again in step 5 and ``VERSION`` then
reads the value of the release written (0x00020002 for release 2.2). Every other
outcome of step 5 is a failed upgrade, which the host reports:

===========================  ==================================================
Step 5 gives                 Cause
===========================  ==================================================
``DONE`` not low within      the reload did not start, and the previous
1 ms                         image still runs
``DONE`` not high within     no image loaded (handled as given below)
40 s
``VERSION`` 0x00010002       the new image did not load, and the golden image
                             runs until the slot is written again
any other ``VERSION``        the slot holds another release
===========================  ==================================================

A rewrite of the release that already runs is told from a reload that did not
happen by ``DONE`` alone, because ``VERSION`` is the same before and after it.

Sectors 64 to 255 are never erased or written by an upgrade. The bitstream is
complete at address 0 only after step 4, so a power loss at any step leaves a card
that starts:

======================  =============================================  ===================
Power lost during       Operational slot                               Next start
======================  =============================================  ===================
step 1                  old image with sector 0 partly erased          old image, or the
                                                                       golden image when
                                                                       its load fails
step 2 or 3             no preamble in sector 0                        golden image
step 4                  first page partly written                      golden image
step 5                  new image complete                             new image
======================  =============================================  ===================

The host tells the image from ``VERSION``:

=========================  ====================================================
``VERSION``                Image
=========================  ====================================================
0x00010002                 golden image, release 1.2, transit mode absent
0x00020000 to 0x0002FFFF   operational image, release 2.n with n in bits 15:0
                           (0x00020002 for release 2.2)
=========================  ====================================================

At any start other than step 5, 0x00010002 means that the operational slot is
blank or corrupt. The control CPU keeps no state of its own about the slot, because
the device chooses the image. To return a card to the golden image on purpose, the
control CPU erases sector 0, waits for the busy bit to clear and reloads as in step
5, which must give 0x00010002.

When ``DONE`` is still low at the configuration limit, no image has loaded. The
control CPU then holds ``PROGRAMN`` low, writes the operational slot as an upgrade
does, from the jump command check to step 4, and releases ``PROGRAMN``, waiting for
``DONE`` as in step 5. The golden slot is
locked in the field, so a golden slot that does not load is not repaired there and
the card starts only while its operational slot loads.

Flash image build
~~~~~~~~~~~~~~~~~

``make flash`` builds the factory image. It extracts the golden commit (named in
``flow/golden_commit``) into an empty tree and runs that commit's own ``make pnr``,
runs ``make pnr`` on this tree, and places both bitstreams and the jump command with
``flow/flash_image.py``, which refuses a golden bitstream whose SHA-256 differs from
the recorded one. ``scripts/check_flash.py`` then decodes the image and fails
unless:

* the golden slot holds exactly the golden bitstream followed by erased bytes;
* the operational bitstream lies wholly inside its slot, followed by erased bytes,
  with its preamble in the first 256 bytes;
* every range that the layout gives as erased is erased;
* the 40 bytes from 0xFFFF00 hold the jump command above, field by field at the
  offsets of its table, to 0x800000, and the rest of sector 255 is erased;
* the operational bitstream holds the preamble exactly once;
* each slot, read from its own base as the device reads it, gives the device ID
  0x41113043 and control register 0 with multi-boot clear, and decodes through
  ``ecpunpack`` (which checks every CRC) with no boot address.

Verification
------------

The bit-exact model gains the fill, the allocation with its cut, the free-slot
check, the new codes and the delay arithmetic with its counts. The length decoder
gains the fill rules: no length field changes, the TLV length is unchanged, the
record count grows by 1 and the free-slot count falls by 1, and the record lies in
the first free slot. An inserted TLV holds one record and N zero slots. The cases
must cover:

* fills with one to six SIDs, foreign TLVs in front of and behind the telemetry
  TLV, zero to two VLAN tags, and the last free slot;
* slots at the window's edge, with header ends of 254 and 258;
* each malformed form above, with a non-zero byte at the first and the last byte of
  the slot;
* a TLV without a free slot, with ``FIXED`` clear and set;
* inserts with ``ALLOC`` cut by the window and by the MTU;
* mixed release-1 appends and fills in one path;
* each row of the hop delay tables, the 2^24 wrap and the second boundary, a time
  load within the 2^21-cycle mark, and a frame with a bad tag;
* snapshots of one block and of all blocks meeting samples, a snapshot written
  while one runs, the counter clear, and a ``clk_proc`` reset during a snapshot;
* fills on every port, then every release-1 counter read back, ingress stamp index
  3 included;
* a snapshot of one block written in every cycle of a sample's update of that block,
  and ``CTRL`` bit 16 during a snapshot of all blocks;
* a path with a release-1 append behind an allocation at the cut and one slot below
  it;
* the release-1 cases with ``TRANSIT_CTRL`` at zero.

The 1PPS load of a top-level case starts the 2^21-cycle mark, so every counted
frame that leaves within 16.8 ms of the load is ``DELAY_NO_TIME``. A case that
checks ``DELAY_SAMPLES``, ``DELAY_RANGE``, ``DELAY_MIN`` or ``DELAY_MAX`` must
therefore run past that mark. Such a top-level case shortens the mark through the
time unit's ``SETTLE_LOG2`` parameter (verification manual, section Case files),
and the full mark is checked in the time unit's own testbench. The
departure stamp of a frame is known only within the latency limit behind its start
at the receive pins, so such a case reads the least and the greatest delay as ranges
and places each frame's arrival word so that the whole range falls in one row of the
counted-frames table.
