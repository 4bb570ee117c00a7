Microarchitecture
=================

This manual fixes the units, their ports and the words that pass between them. All
RTL is Verilog-2005 with ``default_nettype none``. A signal name ends in ``_n``
when it is active low. Every unit takes its own clock and an active-high reset
that is asserted asynchronously and released synchronously by the reset unit.

Units
-----

========================  ============================  ========================================
Module                    Clock                         Job
========================  ============================  ========================================
``olinda_top``            all                           pins, PLL, resets, wiring
``reset_ctrl``            all                           per-domain resets, receive clock monitors
``rgmii_rx_io``           ``rx_clk``                    DELAYF and IDDRX1F, receive clock buffer
``rgmii_tx_io``           ``clk_tx``                    ODDRX1F, delayed TXC
``mac_rx``                ``rx_clk``                    framing, FCS check, word packing, frame number
``async_fifo``            two                           crossing FIFO, Gray pointers
``egress_rewriter``       ``clk_proc``                  tag strip, reader, parser, header store, emitter
``ingress_lane``          ``clk_proc``                  PHY receive stream to chip frame buffer
``tx_buffer``             ``clk_proc``, ``clk_tx``      frame buffer, admission, start and gap levels
``mac_tx``                ``clk_tx``                    preamble or tag, stamp, FCS, gap, underrun
``sid_lookup``            ``clk_proc``                  hash, bucket, slot, SID, profile, SECDED, host port
``counters``              ``clk_proc``                  port, link and per-SID counters, hop delay
``spi_slave``             ``spi_sck``, ``clk_proc``     SPI to register bus
``reg_bus``               ``clk_proc``                  decoder, global registers, interrupt
``time_unit``             ``clk_tx``, ``clk_proc``      time of day, discipline, stamp buses, arrival stamps
========================  ============================  ========================================

The port lists of these modules are fixed by their files in ``rtl/``. The receive
side of a link is ``rx_port`` (``mac_rx`` and its crossing FIFO) and the transmit
side is ``tx_port`` (``tx_buffer`` and ``mac_tx``). Egress per port is chip-link
``rx_port``, ``egress_rewriter``, PHY-link ``tx_port``. Ingress per port is PHY-link
``rx_port``, ``ingress_lane``, chip-link ``tx_port`` (4 KB buffer). Buses that
serve several ports are packed with port 0 in the low bits.

Frame word stream
-----------------

Every frame inside the device, between a receive MAC and a transmit MAC, is a
stream of 36-bit words:

=======  ===========================================================================
Bits     Field
=======  ===========================================================================
35       last word of the frame
34:33    on the last word, valid byte lanes minus one (lanes 0 to n-1 are valid);
         3 on other words
32       on the first word, first (1); on the last word, error; 0 otherwise
31:0     four bytes, lane 0 in bits 31:24 first on the wire
=======  ===========================================================================

A frame is at least three words. Words 0 and 1 are the frame's 8-byte head.
Word 2 starts with two pad bytes (0x00) so that the IPv6 header starts on a word
boundary for zero, one or two VLAN tags. Frame byte k (byte 0 is the first byte of
the destination MAC address) is in word 2 + (k + 2) / 4, lane (k + 2) mod 4. The
frame's FCS is its last four bytes and is always in the stream.

=========================  ===========================================================
Stream                     Head (words 0 and 1)
=========================  ===========================================================
chip link receive          the egress tag, bytes 0 to 7
PHY link receive           word 0 bits 11:0 frame number, all else 0
into a PHY frame buffer    PHY transmit descriptor
into a chip frame buffer   chip transmit descriptor (the PHY head, unchanged)
=========================  ===========================================================

A receive MAC that sees a frame end inside its head or pad bytes fills the missing
bytes with zero, ends the frame at word 2 with one valid lane and sets error. The
error bit on a receive stream means an FCS error, RX_ER, or truncation because the
crossing FIFO was full. On a stream into a frame buffer it means stomp the FCS. The
rewriter sets it only on a rewritten frame with an input error or a length
mismatch, and on a frame cut by a port abort, so a pass-through frame received with
a bad FCS leaves with that FCS.

Streams in ``clk_proc`` use ``valid``, ``ready`` and ``data[35:0]``, with a transfer
in every cycle in which both are high. The crossing FIFOs are first-word
fall-through on their read side. Their RAM is read only while a skid register
behind it is empty, so its read enable depends on the FIFO's own registers and
never on ``ready``. A word that is not taken moves into the skid register when the
next word is read, and it is passed on first.

Transmit descriptors
~~~~~~~~~~~~~~~~~~~~

PHY transmit descriptor, word 0:

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
31       rewritten: the stamp field is written and the FCS is computed; when clear
         the frame is copied and its received FCS sent unchanged
27:16    stamp offset, frame byte number of record byte 7 (of the filled slot in a
         fill)
other    0
=======  ==========================================================================

PHY transmit descriptor, word 1, zero while the port's hop delay enable
(``TRANSIT_CTRL`` bit 8 + p) was clear as the rewriter took the tag:

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
23:0     arrival word, egress tag bytes 4 to 6
26:24    queue, egress tag byte 1 bits 7:5
27       hop delay counted, the tag passed its check
28       arrival valid, egress tag byte 1 bit 3
other    0
=======  ==========================================================================

Chip transmit descriptor, word 0 bits 11:0: the frame number in binary. All other
bits of words 0 and 1 are 0.

The transmit MAC sends every frame byte from the buffer, except that with
rewritten set it writes the 9-byte stamp field and replaces the last four bytes by
the FCS of what it sent, and with error set on the last word it replaces the last
four bytes by the inverse of that FCS, rewritten or not. The PHY side sends a
preamble and SFD, the chip side the ingress tag.

End of the TLV walk
-------------------

The walk runs behind the reader in four stages: the hold register, the pair stage
that decodes a word together with the next one and writes the decoded entry into the
walk memory, the step that takes up to two TLV starts of the entry it reads, and the
check stage that applies the padding and telemetry rules. A header ends cleanly at
the step whose TLV reaches the header end. There is no register between the decoders
and the walk memory, so an entry can be stepped in the cycle after its pair is
loaded.

The feed ends with the last header word L, and the pair (L - 1, L) is the last pair.
Its entry carries a flag that marks it. The hold register still completes the pair
of L with zeros in the cycle after its pop, and the walk needs that tail entry only
for a frame whose bytes end inside the header. For a header that ends at L the tail
entry is popped with the rest of the feed and decides nothing.

Starts in the last word
~~~~~~~~~~~~~~~~~~~~~~~

On the last pair the step takes a first start at any of the eight byte offsets and a
second start at offsets 1 to 7, so a start in L does not wait for the tail entry. A
walk reaches offsets 4 to 7 in two ways. A walk that skips into L steps the last
pair at the lane of its target instead of popping it, and a move on the last pair
whose next start lies in L stays on the entry with that offset. A start in L has at
most three bytes behind it, so its move is formed at the step from the entry's Pad1
flags, its telemetry flags and the bytes at offsets 5 and 6. A start at offset 7 ends
the header when it is a Pad1 and overruns it otherwise, which the check stage takes
from a test of the last byte. On the last pair the moves from offsets 0 to 3 also take
a second start at offset 7, which no decoder covers, with the facts of that test, so
a first start in L - 1 whose TLV stops one byte short of the header end is decided at
the same step.
A telemetry TLV that starts in L is too short for its fields, so the decoders at
offsets 4 to 6 give it the length fault (``BAD_TELEMETRY_TLV`` at its length byte)
unless it overruns, as the tail entry did.

Ends into the emitter
~~~~~~~~~~~~~~~~~~~~~

The check stage writes every clean end into the bank state (``bank_walked``), an
end at the telemetry TLV included. The emitter decides a frame's start from the
bank state of the cycle before and, for the walk's bank, from the clean end and the
fault (``check_decided``, ``SLOT_NOT_EMPTY``) that the check stage and the slot
check give in the same cycle. A fault still reaches ``bank_pass``, ``bank_code`` and
``bank_at`` through the result registers a cycle later, which is in time because
the emitter reads the code only at the frame's end. Two terms make this possible:

* ``bank_at`` is set to the header end less one when the walk starts, so a clean end
  needs no write of it and the emitter's confirmation of the word behind the header
  holds in the cycle of the end. A fault writes its own byte later.
* The telemetry TLV's fields (``bank_telemetry``, its position, length, record and
  free-slot counts, ``bank_fill`` and ``bank_full``) are written from the step,
  for every telemetry start that the step takes, so they are in place when the
  check stage confirms the TLV. A telemetry start that the check stage faults
  leaves the frame forwarded, and the emitter reads no field of a forwarded frame.

A walk that has stopped writes no end. ``check_stopped`` is set at the edge that
ends the check of a fault and at the edge that ends a slot check which finds a byte
other than zero, and the clean end requires it clear. The slot check looks at the
word behind each popped entry, and a walk that skips into L and steps the last pair
gives the slot check that entry's second word, L, in the same cycle as if it had
popped it. A free slot that ends in L is therefore checked in the cycle in which the
starts behind it are, and a clean end is not written, nor taken by the emitter, in a
cycle in which the slot check finds a byte other than zero. A fault and a clean end
therefore never reach the bank state or the emitter for one header, which matters
because the emitter's rewrite term is taken from the walk's end alone.

Cycle counts
~~~~~~~~~~~~

At the line rate the reader pops a word every other cycle. With P the cycle in which
the reader pops L, and a walk that has taken every start ahead of the last pair:

=========  ================================  ====================================
Cycle      Reader and emitter                Walk
=========  ================================  ====================================
P          L popped                          pair (L - 1, L) loaded
P + 1                                        pair stage, last entry written
P + 2      word behind the header popped,    step on the last pair
           word count written
P + 3      start decided                     check, end written and taken
P + 4      first descriptor word
=========  ================================  ====================================

The best form, whose end was written before P + 3, starts in P + 4 because the
emitter confirms the word behind the header from the word count of P + 3. Every
header whose starts from the walk's entry point into the last two words the first
step on the last pair takes, clean or with a fault, starts in the same cycle, 9
cycles after its last header word reaches the input. Each further step on the last
pair adds a cycle.

The rewriter unit testbench requires these counts exactly in runs ``d_end_forms`` and
``d_end_forms_transit``, each form behind one foreign TLV and behind a telemetry TLV
whose free slot ends where the form starts, at header ends 246, 250 and 254 with
zero to two VLAN tags, with ``TRANSIT_CTRL`` clear and set. Lanes are counted from
the first byte of a word.

===============================================  ===========================  =======
Last header bytes                                Step of the last start       Cycles
===============================================  ===========================  =======
one TLV that fills the TLV area                  before the last pair         9
8-byte TLV from lane 0 of L - 1                  first on the last pair       9
4-byte TLV in L - 1, PadN of 4 or 6 bytes        first on the last pair       9
Pad1 in the last byte                            first on the last pair       9
5-byte TLV at lane 2 of L - 1, Pad1 in the last  first on the last pair       9
byte
telemetry TLV of 8 bytes in L - 1 and L          first on the last pair       9
zero-length TLV and Pad1 in turn, five starts    third on the last pair       11
===============================================  ===========================  =======

Every TLV fault code in the last two words leaves the frame unchanged and starts it
at these counts:

===============================================  ===========================  =======
Last header bytes                                Step of the fault            Cycles
===============================================  ===========================  =======
``SLOT_NOT_EMPTY``, last slot byte at lane 1 of  pops                         7
L - 1, 6-byte TLV behind it (transit mode)
``SLOT_NOT_EMPTY``, last slot byte at lanes 0    slot check of L              9
to 2 of L, a TLV of 3 or 2 bytes or a Pad1
behind it (transit mode)
PadN of 8 bytes, PadN of 7 bytes then Pad1, two  first on the last pair       9
Pad1 at lanes 2 and 3 of L - 1, TLV of length 7
at lane 0 of L - 1, 5-byte TLV at lane 2 of
L - 1 then a foreign type in the last byte,
foreign type in the last byte, length overrun
at lane 0 of L, HMAC TLV at lane 0 of L, two
Pad1 in the last bytes, each bad telemetry TLV
form in L - 1 and L
Pad1, PadN of 6 bytes and Pad1                   second on the last pair      10
zero-length TLV and Pad1 twice, then a TLV of    third on the last pair       11
length 1 at lane 2 of L
===============================================  ===========================  =======

The slot check of L - 1 follows the pop of the entry of L - 2, so a slot byte there
starts the frame 2 cycles before the best form, and a fault that the pops or the step
on an earlier entry find starts it earlier still. A slot byte in L is found in the
cycle of the check of the start behind it and wins over it.

The sweep of last TLVs that start 1 to 8 bytes before the header end (runs
``d_tail_sweep`` and ``d_tail_sweep_transit``, inserts, appends and fills) measured 9
cycles for every form, the tails of a TLV of 4 to 7 bytes or a PadN of 2 to 4 bytes
followed by a Pad1 in the last byte included. At the line rate the walk is not behind
the reader when the last pair is written. An entry's first start is at offsets 0 to
3, so no entry ahead of the last pair needs more than two steps, and entries arrive
every other cycle (run ``d_pad_rate_bound`` holds at most 2 entries in the walk memory). A
walk falls behind only after a stall, when the reader pops a backlog of words one a
cycle, and it then ends the header later by its lag (runs
``d_end_forms_backlog_stall`` and ``d_end_forms_transit_backlog_stall``). Deciding
every header form in P + 2
would need the last two words decoded for each entry point and each padding state at
the pair stage, which is more logic than the rewriter's tenth leaves.

Transit mode in the rewriter
----------------------------

The rewriter takes ``cfg_transit`` and its port's ``cfg_delay_en`` with the egress
tag, each through a register of its own, so a frame keeps the mode that it started
with. With ``cfg_transit`` clear the walk and the emitter do exactly what release 1
does.

The walk checks the first free slot on the word behind each entry that it pops, a
cycle after the pop. The slot starts 8 + 16 x record count bytes behind the TLV's
type byte, in that byte's lane, and covers four words, or five when the lane is not
0. The first byte other than zero gives ``SLOT_NOT_EMPTY`` at that byte and stops
the checks behind it. Where the telemetry TLV reaches the header end, its end is
held back until the slot has decided it, so that no frame starts before. A start
behind the slot lies in a later word, so its check comes at least a cycle after the
slot's decision, when ``check_stopped`` is set, and it writes no end. The one
exception is a slot that ends in the last header word, which the walk checks in the
cycle of the check of the start behind it, and there the slot's byte wins (section
End of the TLV walk).

The pops reach the last header word 2 cycles after the pair stage has seen it. An
append has its end from the TLV start and waits only for the word behind the
header, so a fill whose slot ends the header would start 2 cycles after it. Such a
slot, the first free slot and the last one of a TLV that reaches the header end, is
therefore also decided at the pair stage. It is exactly the last four header words,
because the header end falls on a word boundary. The pair whose second word is the
last header word gives the zero bytes of both its words from the Pad1 decode of
offsets 0 to 6 and a test of its last byte, and two flags kept from the pairs
before it cover the other two words. When all four are zero, the held end is
written into the bank state in the next cycle, the same write that the pops make
later, and the fill starts in the cycle of an append (rewriter unit testbench, runs
``d_last_slot_latency`` and ``d_slot_backlog_stall``). The pair's result is kept
until the walk reaches the TLV, for a walk that runs behind the reader. A slot with
a byte other than zero, and every other slot, is decided by the pops alone.

A fill is emitted as an append whose source word moves on with every word sent, so
the record's bytes replace the slot's bytes in their own lanes and the frame keeps
its length. The length patch carries the free-slot count less one in place of the
TLV length, and Payload Length and Hdr Ext Len are patched with their own values.
An insert with N free slots sends 6 + 4N words in front of the source word, and the
words past the seventh are the zeros of the slots.

N is the least of ``ALLOC`` and two rooms that the reader forms for each frame.
The window room, floor((210 - H) / 16), is taken from Hdr Ext Len and from the
words between the IPv6 header and the SRH as the SRH word is read. The MTU room is
taken from Payload Length. The emitter takes the least of the three as it starts
the frame, and the edit words that depend on N are formed in the cycle of
descriptor word 0.

Frame buffer
------------

``tx_buffer`` is built from banks of 512 words of 36 bits, one EBR each
(``ebr_512x36``): eight banks for the 16 KB PHY-side buffer and two for the 4 KB
chip-side buffer. Bits 8:0 of a word address select the word within a bank and the
bits above them select the bank. The write side writes one bank in ``clk_proc``.

On the read side every bank reads the word at ``rd_addr`` on every ``clk_tx`` edge
through the EBR's own output register (REGMODE OUTREG). In the Trellis timing data
for speed grade 8 the EBR's clock-to-output is 4.25 ns without that register and
0.70 ns with it, so no fabric register is placed straight after an EBR output. The
bank select is registered twice, the second time as one bit per bank
(``bank_selected``), and gates its bank's word into a register of the bank's own
(``gated``), so that the select only reaches logic beside its EBR. The OR of the
gated words goes into ``rd_data``:

==========  ===========================================================
``clk_tx``  Loaded at that edge
edge
==========  ===========================================================
0           EBR address register, ``select_0``
1           EBR output register, ``bank_selected``
2           each bank's ``gated`` word
3           ``rd_data``, the OR of the gated words
==========  ===========================================================

``rd_addr`` leads ``rd_en`` by one cycle and ``rd_valid`` is ``rd_en`` delayed by
three cycles, so the word asked for is in ``rd_data`` in the cycle in which
``rd_valid`` is high. This is the latency that the word queue and read credit of
``mac_tx`` are sized for, and it is the same as that of the buffer before the
output registers were used.

Because every bank reads on every cycle, a bank can read a word while the write
side is writing it. The device leaves the result of such a read undefined, and
only the words marked by ``rd_valid`` enter the transmit MAC's word queue. A word is
asked for only once ``wr_level`` counts it, and the EBR address register takes its
address at least four ``clk_tx`` edges (more than 32 ns) after the word's write
edge. The DP16KD model in ``tb/models/`` returns an unknown word for a read less
than one write-clock period after a write to the same word, or less than one
read-clock period before it, so the four-state simulations show any use of such a
read. On Verilator the model returns the inverted word instead, which a use would
carry into a frame that the testbench then rejects.

Transmit word queue
-------------------

``mac_tx`` holds up to four buffer words in ``slot`` 0 to 3, with ``occ`` marking
the full ones from slot 0 up. Slot 0 leaves the queue at the edge that ends a cycle
in which ``consume`` is high. ``consume`` takes the descriptor words at a frame head,
every word while ``skipping`` and the word whose last byte the sender is at. It is a
register, loaded from its own next value, so that the queue's wide enables start
from a flip-flop.

Every next value that depends on ``consume`` is formed as a choice between its
two results, with ``consume`` set and clear. For ``consume`` itself these are
``consume_taken`` and ``consume_kept``, which read no copy of ``consume``, so the
loop from ``consume`` back to itself and to ``occ``, ``at_head`` and the byte flags
is one LUT. The cone in front of that LUT starts from registers only:

================  ==============================================  ==========================================
Register          Loads                                           Loaded with
================  ==============================================  ==========================================
``consume``       ``occ``, ``at_head``, ``p_last``, ``p_none``,   ``consume ? consume_taken : consume_kept``
                  ``send_ok``, itself
``consume_data``  slot shifts, ``cons_ptr``, ``cons_plus``,       ``consume_data ? consume_taken :
                  ``frame_start``, ``frames_done``,               consume_kept``
                  ``consumed``, itself
``send_ok``       sender stage A, ``skipping_next``,              ``live && occ[0] && !(p_need && !occ[1])``
                  ``data_next``                                   of the next cycle
``lane_next``     byte flags, ``lane``                            ``lane`` of the next cycle
================  ==============================================  ==========================================

``consume`` and ``consume_data`` hold the same value in every cycle. The copy
selects with its own output, so that it is a one-LUT loop beside the slots and
yosys does not merge it with ``consume``. ``send_ok`` was formed from the
registers ``live`` and ``p_need``, which it replaces. Every other register keeps
its value in every cycle, so the bytes on the pins, the tag, the preamble, the
gap, the departure stamp point and the status word are unchanged to the cycle and
no latency is added.

This equality assumes that ``flush`` is asserted whenever ``rst`` is. ``consume``,
``consume_data`` and ``send_ok`` are cleared by ``flush`` alone, while ``p_need``
was cleared by ``rst``, so with ``rst`` asserted and ``flush`` low the new
``send_ok`` can stay low in a cycle in which the old one was high. ``tx_port``
meets the assumption because ``tx_buffer`` asserts ``flush`` asynchronously with
every transmit reset and releases it two ``clk_tx`` edges after the reset. The
link-layer testbench stops at any ``clk_tx`` edge at which a ``mac_tx`` sees
``rst`` without ``flush``.

``tb/unit/mac/prove_equiv.sh``, which the link-layer testbench runs, proves the
equality with yosys against ``mac_tx`` of release 2.1 (commit 56d49bb), for both
link types at the widths that ``tx_port`` gives them. Each side is wrapped so that
``flush`` is driven as ``flush | rst``. Ports, registers, ``send_ok`` and
``lane_next`` are matched by name. No other net is, because ``occ_kept``,
``occ_next``, ``consume_next`` and ``send_next`` kept their names and changed
meaning. On the PHY side the report is left out (``stat_toggle``, ``stat_word``,
``delay_word``, ``done_word``, ``done_counted`` and ``done_ready``), because the
report of a frame of up to three bytes waits for its hop delay, which that of the
former ``mac_tx`` did not, and the delay word unit testbench checks it instead.
The base case is an eight-cycle bounded run from a reset with every
register of both sides at zero, so registers without a reset start equal. The
induction step is ``equiv_simple`` and ``equiv_induct`` over five cycles. Every
matched signal must be proven, and the script fails unless a copy with
``lane_next`` reset to 0 fails both halves.

Lookup port
-----------

One ``sid_lookup`` serves six rewriters. Each port has its own request and
response, and at most one request outstanding:

======================  =====  =====================================================
Signal                  Dir    Meaning
======================  =====  =====================================================
``lk_req[p]``           in     one-cycle request pulse
``lk_grant[p]``         out    one-cycle pulse, port p's request was picked in the
                               cycle before
``lk_chain[127:0]``     in     ends of the two hash chains, ``lk_chain_out`` of
                               ports 0 (bits 63:0) and 3 (bits 127:64)
``lk_slot_sid[127:0]``  out    SID at the entry of the slot read for the lookup in
                               flight (byte s0 in bits 127:120), to every port
``lk_equal[p][7:0]``    in     bit k set when bits 16k+15:16k of ``lk_slot_sid``
                               equal those of port p's SID, registered by the port
``lk_rsp[p]``           out    one-cycle response pulse, within 25 cycles of the
                               request, the request's cycle counted
``lk_hit``              out    SID found
``lk_ecc``              out    double-bit error in a word read, reported as a miss
``lk_entry[11:0]``      out    entry index
``lk_profile[28:0]``    out    profile word
======================  =====  =====================================================

``lk_hit``, ``lk_ecc``, ``lk_entry`` and ``lk_profile`` are one set for all ports,
valid with the port's ``lk_rsp``. The chains pass through the rewriters, each of
which has two more ports:

======================  =====  =====================================================
Signal                  Dir    Meaning
======================  =====  =====================================================
``lk_chain_in[63:0]``   in     ``lk_chain_out`` of the port before (port 1 for port
                               0, 2 for 1, 4 for 3, 5 for 4), zero into ports 2
                               and 5
``lk_chain_out[63:0]``  out    ``lk_chain_in`` ORed with the port's hashes B (bits
                               63:32) and A (bits 31:0) of the SID (byte s0 first)
                               in the cycle after ``lk_grant``, ``lk_chain_in``
                               unchanged in every other cycle
======================  =====  =====================================================

Each rewriter computes both hashes itself, one CRC step per SID word a cycle after
the word is read, and raises the request a cycle after the last step, with the SID
and both hashes complete, and holds them to the response. When the lookup picks a
request in cycle c, it raises ``lk_grant`` at edge c+1, the port registers it at
edge c+2 and ORs its hashes into its chain in cycle c+2, and the lookup takes the
OR of the two chains' ends (ports 0 and 3) at edge c+3, the stage where it reads
the bucket. At most one port is granted in a cycle, so every other stage of a chain
passes the granted hashes on unchanged. The lookup then drives the SID stored at the
entry of the slot it read on ``lk_slot_sid`` from edge c+14. Every
rewriter compares that SID with its own in eight pieces and registers the result at
edge c+15, and the lookup uses the pieces of the port it serves in cycle c+15. No
SID travels to the lookup. The hashes and the SIDs of all six ports were first handled in the
lookup, where the hash's parity trees held most of the routing overuse of the full
device (``runs/pnr-i``). With only the hashes moved to the rewriters, the placer
still drew every port's SID registers and hash logic beside the lookup, and the
overuse stayed there (run J, ``runs/pnr-j``). With the SID logic held in boxes above
and below the lookup, the 384 hash wires into the lookup's six-way multiplexer were
still among the overused nets of every diverging run of run O and run P, so the
multiplexer became the two chains, which follow the boxes' order (ports 2, 1, 0 above
and 5, 4, 3 below) and bring 128 wires into the lookup.

The lookup reads four tables in turn, the bucket word at the SID's bucket, the slot
word at the slot that the bucket word selects, then the SID and the profile at the
slot's entry. Counted in edges from the pick's cycle c:

==========  =====================================================================
Edge        Loaded at that edge
==========  =====================================================================
c+1         ``lk_grant``
c+2         the granted port's grant register, so its hashes are on the chain in
            cycle c+2
c+3         ``s3_hashes``, the OR of the two chains, which addresses the bucket RAM
c+4         bucket RAM output
c+5         bucket word check; the corrector and the slot hash form the slot
            number in cycle c+5
c+6         slot RAM group address registers, the bucket word's error flags
c+7         slot RAM output, error report of the bucket word
c+8         slot word (``s8_slot_code``)
c+9         slot word check; the corrector gives valid and entry in cycle c+9
c+10        SID RAM group address registers, the entry (``s10_entry``), the
            slot part's error flags, which wait for the SID part's
c+11        SID RAM output, or the word written at this edge (forwarded)
c+12        SID word (``s12_sid_code``)
c+13        SID word check
c+14        corrected SID on ``lk_slot_sid`` (``s14_slot_sid``), the entry that
            addresses the profile RAM (``s14_entry``), the SID part's error flags
c+15        each port's compare pieces (``lk_equal``), profile RAM output, error
            report of the slot word from the flags of both parts
c+16        match from the served port's pieces, profile word check
c+17        ``lk_rsp``, ``lk_hit``, ``lk_ecc``, ``lk_entry``, ``lk_profile``, the
            profile word's error flags
c+18        error report of the profile word
==========  =====================================================================

An error report loads ``ecc_single``, ``ecc_double``, ``ecc_words`` and
``ecc_addr``, which the register bus adds to ``ECC_COUNT`` and ``IRQ_STATUS``. A
slot word is reported once, at edge c+15, whether its error is in the valid and
entry part, in the SID part or in both, and a slot with valid clear at the same edge
from its first part alone. A committed host read is reported at the edge after its
commit. With one report stage for each of the bucket, slot and profile words and
one for the host, at most four words are reported at one edge, which ``ecc_words``
(0 to 4) counts.

The pick can issue a lookup in every cycle, and with one request outstanding a port
at most six are in flight. A request waits at most five cycles for the pick with all
six ports contending, one more when a host slot access holds it, so the response
comes at most 24 cycles after the request, the request's cycle counted, or 25 when
held (lookup unit testbench). The profile is
read at edge c+15 rather than straight after the entry is known, so that its check
lines up with the compare and no 36-bit word waits in registers.

The slot, SID and profile tables are built from memories 2 and 4 bits wide, so that
each maps to block RAMs as deep as its table (8,192 x 2 and 4,096 x 4) and no read
multiplexer joins blocks of a narrower depth. The slot word is 19 bits (valid,
entry, five check bits and the overall parity) in 10 block RAMs, the SID word 137
bits (128 data bits, eight check bits and the overall parity) in 35, the profile
word 36 bits in 9 and the bucket word 21 bits in 3, 57 in all. The SID is kept in a
table of its own rather than in the profile word, because the host writes a profile
on its own and a slot's SID on its own, and a shared code would make each of those
writes a read-modify-write of the other field, for a saving of 2 block RAMs.

The slot table (``table_ram_rw``) has one port, shared by the lookup and the host;
the bucket and profile tables keep a second port for the host. When the slot table
held the whole SID, its 75 block RAMs lay along the EBR rows across the device, and
with two ports their two read buses, two address buses and the write bus all met at
the lookup, where router2 left most of its overuse (runs J and L and the release run
of 29c7fb6). Every host access waits five cycles in a queue (``q_*``) before it is
decoded. While a slot access is in the queue's first stage, the pick issues no
lookup, so that the access takes the port six cycles after it entered, in the cycle
in which that lookup would have read its slot. A lookup held this way is issued a
cycle later. The host's slot read goes through the lookup's own check and correct
stages, which hold its word when the host path needs it, so the slot table has one
SECDED check and one corrector. A table access is acknowledged 11 cycles after its
request.

The SID table (``table_ram_split``) has a read port for the lookup and a write port
for the host. A slot write with valid set writes the slot word and the SID word at
its entry at the same edge, from the host's h2 stage. A lookup whose SID read falls
on that edge takes the written word, which ``sid_forward`` selects over the RAM
output, as on the bucket and profile tables. The host reads no SID on its own: the
entry of a host slot read goes on through the lookup's SID stages in the cycle
left free for it, so the SID table has one read port, one SECDED check and one
corrector. The SID of a slot read is held five cycles after its valid and entry
(``stage_hold``, with the slot word's error flags), so a commit must reach the
lookup at least 15 cycles after its read's request, 4 after the acknowledge. The
SPI slave's commit follows its fetch by at least 9 ``spi_sck`` periods, 22.5 cycles
at 25 MHz, less a cycle for the two synchronizers. The register testbench measures
22 cycles at 25 MHz, and the lookup testbench commits at the 15th.

The slot and SID RAMs register their own addresses and write enables a cycle ahead,
in one copy for each group of block RAMs (groups of 5 in the slot RAM and of 7 in
the SID RAM). Every copy of a write enable is reset with the lookup, so a
``clk_proc`` reset drops the slot part and the SID part of a queued slot write
together.
The slot RAM's address comes from the host's h1 stage or the lookup's stage 5, the
SID RAM's read address from the lookup's stage 9 and its write address and enable
from the host's h1 stage. Each group is an instance of its own
(``table_ram_group``, ``table_ram_split_group``), because synthesis merges
identical registers within one module. A single address driven through the host's
multiplexer to all 75 RAMs of the former slot table took 12.2 to 15.1 ns of routing
in the full device (run N).

Counter events
--------------

Egress events come from each rewriter in ``clk_proc``, one per frame at its end:

=========================  ===============================================================
Signal                     Meaning
=========================  ===============================================================
``eg_evt[p]``              one-cycle pulse
``eg_evt_code[p][4:0]``    outcome code 0 to 19 or 24 to 26
``eg_evt_flags[p][3:0]``   bit 0 input error, bit 1 length mismatch, bit 2 port abort,
                           bit 3 ``ALLOC_CUT``
``eg_evt_hit[p]``          lookup hit, the per-SID counters of the entry count it
``eg_evt_entry[p][11:0]``  entry index
``eg_evt_bytes[p][13:0]``  frame bytes sent, FCS included, saturating
=========================  ===============================================================

On the packed bus into ``counters``, bits 2:0 of port p are bits 3p + 2 to 3p and bit
3 is bit 18 + p, so the release-1 flags keep their places.

Each ``tx_port`` raises ``drop`` for one ``clk_proc`` cycle per refused frame
(``fb_drop`` bits 5:0 the PHY-side buffers, bits 11:6 the chip-side ones).

Each ``mac_rx`` and ``mac_tx`` keeps a status word and a toggle in its own clock.
``counters`` synchronizes each toggle with two flip-flops and samples the word on
the change, 32 to 64 ns after the change reaches it.

``mac_tx`` forms its word from registers in the cycle after the frame's last byte,
writes it one cycle later and changes the toggle one cycle after that. The word
holds until the next frame ends, at least 20 cycles later (a start cycle, 7
preamble or tag bytes, an empty frame and an 11-byte gap).

``mac_rx`` puts each report into a four-entry queue and changes the toggle at most
once every 9 cycles. Its word follows the toggle by one cycle and holds for 9
cycles, from 8 to 80 ns after the toggle. That leaves 24 ns before the sampling
window and 16 ns after it for the skew between the toggle and the word. The queue is reset
only by ``por_rx``, so the reports in it outlive a receive reset.

Inside ``counters`` the sampled words and the registered egress pulses feed
accumulators, one for every receive and transmit counter of each link and 29 for
each port. Every counter RAM has one read-modify-write adder and takes one flush or
one host read a cycle:

==================  ===============  ==================  ==========  ============  ==========
RAM                 Address          Counters            Flushes a   Round, with   DP16KD
                                                         round       host reads
==================  ===============  ==================  ==========  ============  ==========
``u_rx_ram``        8 x link + i     receive index i     96          98 cycles     2
                                     (0 to 7)
``u_tx_ram``        8 x link + i     transmit index i    66          67 cycles     2
                                     (0 to 6)
``u_egress_ram``    32 x port + c    egress code c       174         177 cycles    2
``u_sid_ram``       entry            per-SID             none        none          16
==================  ===============  ==================  ==========  ============  ==========

All four are ``counter_ram`` instances, 48 bits wide except the per-SID one, which
takes the waiting hits directly and is swept only after a clear. Transmit
indexes 0 to 3 are link statistics 8 to 11 and indexes 4 to 6 ingress stamps 0
to 2. The stamp counters of the PHY links (rows 0 to 5, indexes 4 to 6) have no host
address, so they have neither accumulator nor flush. A round is its flushes plus
the host reads of that RAM that fall in it, at most 2 for 96 flushes and 1 for 66,
since host requests are at least 80 cycles apart.

The window of one link accumulator is its round plus 32 ns for the toggle
synchronizer, which sets its width:

=================  ==============================  =======  ==============================
Source             Window                          Reports  Accumulator
=================  ==============================  =======  ==============================
receive, a link    98 x 16 + 32 = 1,600 ns         23       frames and flags 5-bit shift
                   (a report every 71.99 ns)                registers, bytes 19 bits
                                                            (23 x 16,383 = 376,809)
transmit, a link   67 x 16 + 32 = 1,104 ns         7        frames and flags 4-bit shift
                   (a report every 160 ns)                  registers, bytes 17 bits
                                                            (7 x 16,383 = 114,681)
=================  ==============================  =======  ==============================

The flush position of each sweep is held in two one-hot rings, the link (or port)
ring and the index (or slot) ring, so that each accumulator decodes its own flush
from two ring bits and the host term. The link ring steps at every flush and the
index ring when the link ring wraps. The transmit sweep visits indexes 0 to 3 on
links 0 to 11 and indexes 4 to 6 on links 6 to 11 only, so its link ring restarts
at link 6 for those indexes. The accumulators reach their RAM through and-or
multiplexers on the same ring bits, first over the indexes of a link and then over
the links.

A flush is a synchronous reset of its accumulator. A report taken in the cycle
that flushes one of its link's counters sets ``rx_late`` or ``tx_late`` of the
link, and is added in the next cycle to the counter that ``rx_index_last`` or
``tx_index_last`` names, from the same status word, which ``rx_word`` or
``tx_word`` holds until the link's next change. Receive reports change their
toggle at least 4.5 cycles apart, and the synchronizer can see one of them a cycle
late, so the next take of a link comes at least 3 cycles later and a late add
never meets a take. The flag and refused-frame registers of the egress sweep do
the same with a ``late`` bit of their own, and a refused-frame register adds two
when a late drop meets a new one. The flush therefore still carries every event
of the cycles before it and none of its own cycle, and a late add is dropped by a
clear in its cycle, as the event would have been.

The byte accumulators and refused-frame registers are binary. The other link
accumulators, the egress flags and the egress code entries count in xnor shift
registers (feedback from bits 3 and 2 for 4 bits, 4 and 2 for 5 bits, 5 and 4
for 6 bits), whose step needs one LUT and no carry chain. State zero is a count
of zero, and the period of 2^n - 1 states covers the bound of a round (23, 7 and
51 events in 31, 15 and 63 states). A register would wrap when its next state is
zero. The flush op marks such an increment coded, and ``counter_ram`` turns the
low bits back into a number in its read stage, off the flush multiplexers' path:

================  ==========  ==================================
RAM               Coded bits  Plain increments
================  ==========  ==================================
``u_rx_ram``      5           bytes (index 1)
``u_tx_ram``      4           bytes (index 1)
``u_egress_ram``  6           refused frames (slots 20 and 24)
``u_sid_ram``     none        every increment
================  ==========  ==================================

``counter_ram`` runs each op through four stages:

==========  ==========================================================================
Stage       Work
==========  ==========================================================================
op          flush or host read presented with its address and increment
read        op registered, block RAM read at the next edge, a coded increment
            turned into a number
modify      old word forwarded or taken from the RAM, sum formed
write       sum written (or the increment alone for a clear op), host word returned
==========  ==========================================================================

An op reads the RAM one edge before the op just ahead of it writes, and at the
same edge as the op two ahead writes, which the device leaves undefined. The
modify stage therefore takes the word in the write stage if its address matches,
else the word written at its read edge if that matches, else the RAM's word, so a
host read sees every flush issued before it and back-to-back updates of one
counter add up. The link sweeps never flush one address twice within 3 cycles, but
a host read can follow a flush of its counter at any distance.

A host read of a port or link counter presents ``{h_row, h_index}`` or
``h_egress`` to its RAM in place of that cycle's flush. The word comes back 4
cycles after the request is sampled and feeds the low word and the high-word
latch.

A clear zeroes every accumulator, and the next full round of each sweep (96, 66
and 174 flushes) marks its ops clear, so each counter is written with its
increment in place of the sum. The egress code entries are zeroed by their epoch.

A report reaches an accumulator 4 cycles after its toggle changes, so a read
includes every receive report that reached the counters 98 + 4 = 102 cycles
(1,632 ns) before it and every transmit report 67 + 4 = 71 cycles (1,136 ns)
before it. A receive report reaches the counters within 360 ns of its frame's
end, so its counts are exact 1,992 ns after the last frame, inside the 3 us of
the specification's rule for exact counts.

``event_lost`` flags an accumulator that would wrap, a late add that meets a
take, an outcome that meets a deferred one, or a hit landing on one still
waiting, for the unit testbench, and drives no logic.

A ``clk_proc`` reset pauses the sweeps where they stand. The accumulators, the
rings, the flush positions, the takes and the late adds have no reset, and
``running`` holds every flush and take at zero while ``rst`` is asserted and in the
cycle after it. A report taken before the reset is still added, a report whose
change is seen in reset or at edge 1 after it is dropped, and an accumulator's takes
still fall within one round of running cycles, so the widths above hold. The valid
bits of the read, modify and write stages of ``counter_ram`` have no reset either,
so the three updates in flight are written within the first 3 edges of the reset.
Only the read result (``read_valid``) is reset. Had the rings been reset to their
first counter, an accumulator that was about to be flushed would have collected
for almost two rounds (43 receive reports against the 31 of 5 bits).

The egress outcome RAM holds the counter of code c of port p at row 32p + c for
the codes 0 to 23, the refused frames of the chip-side buffer (ingress stamp index
3) at row 32p + 24, and the codes 24 to 27 at rows 32p + 25 to 32p + 28. The sweep
visits these 29 rows of each port, 174 flushes a round, so a round takes at most
177 cycles with the host reads.

The 24 code accumulators of a port (codes 0 to 19 and 24 to 27) are a 32 by 8
distributed RAM (``codes``, four DPR16X4), each entry holding a 6-bit shift
register count and a 2-bit epoch, with code c at entry c. One address serves the asynchronous read and
the synchronous write, and each cycle does at most one of three operations on it:

=============================  ============================  =========================
Cycle                          Address                       Written
=============================  ============================  =========================
flush of a code of this port   flush code                    zero, current epoch
outcome or deferred outcome    outcome code                  next state, current
                                                             epoch
waiting ``ALLOC_CUT``, RAM     27                            next state, current
free                                                         epoch
=============================  ============================  =========================

A count whose epoch differs from ``egress_epoch`` reads as zero, and a clear
advances ``egress_epoch``. The flush wins the RAM. An outcome that meets it sets
``egress_pending`` of its port and is written in the next cycle from the same code
register, which is loaded only on an outcome and so holds for 3 cycles. The
next cycle never flushes that port, because the position has moved to the next
port or the host has taken the cycle. A pending outcome is dropped in the cycle of
a clear, as the register accumulators drop their increment there. An outcome with
``ALLOC_CUT`` sets ``egress_cut_pending`` of its port, which writes entry 27 in the
first cycle that neither a flush nor an outcome of the port takes. That is at most
two cycles after the outcome, because a port's code entries are flushed at most
once in six cycles, so the cut is counted before the next outcome of the port. The
flags and refused frames (rows 20 to 24) stay in registers, and the flush
multiplexer picks them by the slot ring bits.

Hop delay blocks
~~~~~~~~~~~~~~~~

``counter_delay`` holds the hop delay blocks of the transit mode specification. It
takes the six PHY delay words with the synchronized changes of transmit status rows
0 to 5 and keeps a sample register for each port, which a word with bit 28 set
loads. Updates, snapshot copies and the clear sweep share one pipeline:

==========  ======================================================================
Stage       Work
==========  ======================================================================
pick        an engine op, or else the engine's port if it waits, or else the
            lowest waiting port; the selects of the sample multiplexer are
            registered
read        the sample multiplexer, then the six live RAMs read at the block
compute     the counts or-ed, one incrementer, the two comparisons
write       the fields that change, and the copy registers loaded
==========  ======================================================================

A live block is one 175-bit word at its block's address in six RAMs, one field in
each (``DELAY_MIN``, ``DELAY_MAX`` and the four counts), so that a sample reads the
whole block at one edge and writes only the fields that change. A read returns zero
in every count that its op does not use (the EBR's synchronous output reset), so a
sample's count is the or of the four outputs. Bit 32 of the ``DELAY_SAMPLES`` RAM
is set by a sample and cleared when the block is emptied, and it stands in for the
comparison of ``DELAY_SAMPLES`` with zero. The incrementer's carry out leaves a count
at 0xFFFFFFFF unwritten.

A port whose op is in the pick or read stage is not picked, and the engine does not
issue for it. A block's next op therefore reads after the last one has written,
and no result needs forwarding. The interlock holds every block of the port for
two cycles after each op, so a sample can wait behind a copy of another block of
its port. The ops of a block are thus ordered as the specification's section
Requests that meet requires. In simulation a read that meets the write of its
block returns unknown words.

The sample register of a port loads only a counted word (bit 28 set), one cycle
after its change, because the sample multiplexer reads a register picked in the
cycle of that change in the cycle after it. The delay word is held well past that
cycle. A counted word that meets a waiting sample sets ``lost``.

The snapshot engine issues one block at least 7 cycles after the last, ahead of the
samples, but never for a port with a waiting sample, and while it issues, its port
is picked ahead of the lower ports. Each copy or sweep op loads the block's words
into copy registers at its compute stage, and its seven snapshot words (the number
last) are written in the 7 cycles that follow. The engine waits at most 3 cycles
for its port and a later block at most 10 cycles after the one before, which gives
the bounds of 15 and 485 cycles in the transit mode specification. The
delay_blocks testbench saw 15 and at most 467 cycles, and samples waiting at most
7 cycles. A copy writes zero into every live field unless bit 9 is set. A sweep
reads its live block with the output reset on, so its copy registers, and its
snapshot words, are zero.

The snapshot RAM is one DP16KD at {block, word}. Word 7 and the rows above block
47 are never written and read zero. A host read that meets the write of its word
waits one cycle. A ``clk_proc`` reset stops the engine issuing, but the stages,
the copy registers and the write sequencer have no reset, so a block whose copy
has started is written whole. ``DELAY_STATUS`` bit 0 is set from an accepted
``DELAY_SNAP`` write or a clear until the last block's words are written, since the
engine's tail counts its ops in the pick, read and compute stages and the word
writes, and a reset clears it.

Receive status word: bits 13:0 bytes (saturating), 14 FCS error, 15 RX_ER, 16 runt,
17 oversize, 18 FIFO overflow, 19 framing error. Transmit status word: bits 13:0
bytes, 14 underrun, 15 stomped, 16 stamp with holdover, 17 stamp invalid (chip side,
no matching arrival stamp or time not synced).

Time buses
----------

``time_unit`` gives each PHY-side ``mac_tx`` its own registered bus in ``clk_tx``:
``tod_sec[47:0]``, ``tod_ns[29:0]``, ``tod_synced`` (the time has been set since
the time unit's reset) and ``tod_holdover``. In every
cycle the bus holds the time of that cycle's rising edge plus the 3 ns of a
departure's output path (``DEPARTURE_OUTPUT_NS``), because the unit runs its
distribution pipeline ahead by its own latency and that path. The transmit MAC takes the bus in
the cycle whose edge puts the first nibble of the destination MAC address on the
pins.

In release 2.0 the bus also carries ``tod_settled``, set while the time is set and
no load has stepped it in the last 2^21 cycles. A 21-bit counter in ``time_core``
restarts at every load and at the time unit reset, and the flag travels the
distribution pipeline beside ``tod_synced``. Each PHY-side ``mac_tx`` registers
``tod_ns`` and both flags with its departure stamp, forms the hop delay in one
register stage from the arrival word of descriptor word 1, and writes ``delay_word``
with its class at the same edge as ``stat_word``. The delay is ready in the fifth
cycle after the frame's first data cycle, and a frame of up to three bytes ends
before that. The report of every PHY-side frame is therefore written no earlier
than that cycle, a frame without a byte included, so reports stay at least a frame
apart. The toggle of a one-byte frame changes 3 cycles after its byte leaves the
pins, and that of a frame of four bytes or more as its last byte leaves.

Each ``mac_rx`` on a PHY link advances a 12-bit frame number in the cycle it
registers the first byte after the SFD, and gives it to the time unit in Gray code
(``frame_gray``) and to the frame in binary. ``frame_toggle``, the number's lowest
binary bit, goes to the time unit's falling-edge synchronizer. The counter is reset only at power-on.
``time_unit`` synchronizes it into ``clk_tx``, takes the time on each change less
the fixed capture and synchronizer latency, and queues the stamp with the frame's
number in binary, up to 256 entries a port. The chip-side ``mac_tx`` of the same
port reads that queue when it builds the tag:

=========================  =====  ======================================================
Signal                     Dir    Meaning
=========================  =====  ======================================================
``arr_valid[p]``           out    queue not empty
``arr_frame[p][11:0]``     out    frame number of the head entry
``arr_sec[p][7:0]``        out    seconds bits 7:0
``arr_ns[p][29:0]``        out    nanoseconds
``arr_flags[p][1:0]``      out    bit 1 time set, bit 0 holdover
``arr_pop[p]``             in     remove the head entry
=========================  =====  ======================================================

The transmit MAC pops entries whose number is older than the frame's (a distance
of 1 to 2,047 behind it), uses and pops an entry with the frame's number, and
otherwise sends the tag with time valid clear. The distance is a 12-bit subtraction
of registered values (``desc_frame`` less ``arr_frame_q``), and the match itself is
an equality, so the tag load does not wait on the subtraction. ``arr_flush[p]``
empties the queue while the port's receive domain is in reset. The specification,
section Arrival stamp matching, derives the width and depth.

Time unit
---------

``time_unit`` holds the time registers in ``clk_proc``, two ``time_xfer``
handshakes (configuration toward ``clk_tx``, status back) and the ``clk_tx`` side.
The ``clk_tx`` side is split into blocks, each with its own reset stage:

====================  =====================================  =========================  ==================================================
Block                 Module                                 Reset stage                Job
====================  =====================================  =========================  ==================================================
core                  ``time_core``, ``time_tod_uart``,      ``u_rst_core``             configuration copy, 1PPS, load preparation,
                      ``clk_tx`` side of both handshakes                                time-of-day UART, snapshot
counter               ``time_counter``                       ``u_rst_counter``          seconds, nanoseconds, fraction, phase modulo 100
discipline            ``time_discipline``, ``time_rate``     ``u_rst_discipline``       reference edge, loop, rate, states, increment
distribution          ``time_dist``                          ``u_rst_dist``             three shared stages of the time bus
port bus p            final register of ``time_dist``        ``g_rst[p].u_rst_port``    bus register of port p
arrival               ``time_arrival``                       ``u_rst_arrival``          stamp time, two cycles behind the counter
front p               ``time_arrival_front``                 ``g_rst[p].u_rst_front``   frame number synchronizers, settle count, event
queue p               ``time_arrival_queue``                 ``g_rst[p].u_rst_queue``   event register, stamp choice, queue and head
                                                                                            of port p
====================  =====================================  =========================  ==================================================

Every stage is a ``reset_stage`` that takes ``rst_time`` straight from
``reset_ctrl``, so every block is reset at once and released in the same edge, two
``clk_tx`` edges after ``rst_time``. Run F (seed 11) had its worst ``clk_tx`` path
from ``reset_ctrl``'s single ``rst_time`` flop to an arrival queue's
``frame_sync_2``, 9.29 ns of which 8.61 ns was route. The fan-out of that flop is now
23 stage inputs, and each stage can be placed next to its block. The register side
takes ``rst_time`` itself through ``time_reset_sync``, released two ``clk_proc``
edges after it, for its shadow registers and the ``clk_proc`` side of both
handshakes. ``rst_proc`` resets only the bus response and the interrupt edge
detection, so the settings and any transfer in flight survive a ``clk_proc`` reset.
Either order of the two releases is safe, because the handshakes wait for each
other and both sides start from zero, so nothing is sent after the reset. The
status word is read straight from the handshake's destination register.

Each port's arrival logic is in two parts. The front holds the frame number
synchronizers and finds the event. The floorplan holds it on the PHY side of the
device, and the placer puts it beside its receive MAC's frame number registers, so
that the frame number crosses a short route. The arrival stamp does not compensate
that route, and every routed seed must keep it within the bound that the stamp's
error budget leaves (clock and reset plan, section Routed delay bounds). The queue takes the
front's event, its early flag, its frame number and the flush into a register each
before any logic, so the route from the front to the queue, which can span the
device, ends at a flip-flop. The flush reaches the queue three edges after ``port_down`` and an
event four edges after its frame number change, one edge later for the flush than
before the split. An event that reaches the queue in the edge before the flush can
therefore be queued, and the flush removes it one edge later. Such frames are cut
by the receive reset that raised ``port_down``, so no outcome changes.

The falling-edge flops of the front's second synchronizer have no reset. A reset
released on the rising edge reaches them in half a cycle, and with the front beside
the PHY pins and the reset stage beside the time unit that was the worst ``clk_tx``
path of the release run's placement (82.29 MHz, seed 1). Their value is read only
after the settle count has run.

Each arrival front counts its own three settle cycles after its reset, so that the
frame numbers sampled while its synchronizer fills are taken as the starting point
and not as arrivals.

Each queue keeps its 256 entries of 52 bits in two ``ebr_512x36`` block RAMs, the
lower 36 bits in one and the upper 16 in the other, both written and read in
``clk_tx``. Only words 0 to 255 are used, and the six queues take 12 EBRs. The
head entry is the RAMs' output register, and the entry behind it waits in their
read latch, so no entry is held outside the block RAMs. The read enable (CEB)
loads the latch from the word at ``fetch_ptr``, and the output enable (OCEA and
OCEB together, one for each half of the word) loads the output register from the
latch:

=================  ==========================================================
Register           Use
=================  ==========================================================
``write_ptr``      next word to write, 9 bits with the wrap bit
``written_ptr``    ``write_ptr`` two edges later
``fetch_ptr``      next word to read into the latch
``read_ptr``       the head's word, the full test uses it
``latched``        the latch holds the entry behind the head
``head_held``      the output register holds the head, ``arr_valid``
=================  ==========================================================

A pop is taken while ``head_held`` is set. The output enable (``advance``) is
asserted while the latch holds an entry and the head is empty or taken, and a read
(``fetch``) is started while ``fetch_ptr`` differs from ``written_ptr`` and the
latch is empty or advancing. A pop with an entry latched therefore shows the next
entry at the next edge, and a pop in every cycle is carried without a gap. A word
is read two edges after its write at the earliest, and no read meets the write of
the same word at one edge, which the EBR leaves undefined. One edge would do in
the device. The second keeps the DP16KD model of the testbenches, which compares
real times, from taking a read one period after the write for a collision by a
rounding error. With one edge, the ``holdover_plus50`` run of the time unit bench
saw unknown heads from 1.79 ms on (working tree over 3349e40). The read enable is
held low when no read is started, because with it tied high the RAM would read the
word under ``write_ptr`` as the queue fills from empty. The latched word is never
written, because the full test counts from ``read_ptr``.

An entry pushed into an empty queue is at the head four ``clk_tx`` edges after the
push, far sooner than its frame can cross the receive FIFO and the frame buffer to
the chip-side transmitter. A flush sets ``written_ptr``, ``read_ptr`` and
``fetch_ptr`` to ``write_ptr`` and clears ``latched`` and ``head_held``, so a read
in flight is discarded. The output register starts at zero from the
configuration, because the head is read while the queue is empty.

The pop now reaches both enables, whose setup times (0.26 ns for CEB and 0.20 ns
for OCEB in the speed grade 8 tables of nextpnr) stand where a flip-flop's stood,
and the head leaves the output register 0.72 ns after the edge. The four prefetch
slots of 52 bits in distributed RAM that this replaces took 13 TRELLIS_DPR16X4 a
queue (78 logic cells).

The counter adds the increment to the low nine nanosecond bits and the fraction
as one 41-bit sum. The clock enables of the upper 21 nanosecond bits and of the
seconds are taken straight from the carry chain, each as the carry out of its own
copy of that sum with one or two more bit positions on top. A position that holds
``load`` against a constant 1 generates the enable on a load and otherwise passes
the carry. For the seconds, a position that holds ``upper_last`` against a 0 below
it passes the carry only in the last 512 ns of the second. No LUT stands between
the sum and the 70 enables. The fraction carry that the phase step needs is
recovered from bit 32 of the sum.

``time_dist`` registers the wrap of its bus sum (``wrap_2``) with the sum itself.
It is taken from the carry out of the sum's low nine bits, which picks one of two
compares of ``ns_1[29:9]``, with 10^9/512 and with 10^9/512 - 1. The wrap stage is
then one multiplexer in front of each of its 78 registers. The counter and the
distribution are proved equal to a reference time (verification manual, section
Unit testbenches).

The counter's ``step`` register (the integer part of the last increment) resets to
zero, as after a load, so that the phase modulo 100 trails the nanoseconds by one
cycle from the first edge after reset. A reset value of 8 would put the phase level
with the counter until the first load, and the loop would then lock the counter
8 ns early.

Rate
~~~~

``time_rate`` measures the oscillator against the reference over windows of
2^26 cycles, as the specification gives. It reads the discipline's edge pulse
(``ref_rise``), its cycle count since the last edge (``since_edge``) and whether
the last interval was good (``good_count`` not zero):

====================  ===========================================================
Signal                Meaning
====================  ===========================================================
``running``           last interval 12 or 13 cycles and ``since_edge`` at most 13
``active``            a window is open. It opens in the first ``running`` cycle and
                      closes in any cycle that is not ``running``.
``count``             cycles into the window, modulo 2^26. ``at_end`` is the
                      registered wrap.
``length``            100 for every edge so far, less 8 x ``since_edge`` at the start
``measure``           ``length`` plus 8 x ``since_edge``, the window's length in ns
``rate``              ``measure`` shifted left by 6 at the end of a window that is
                      ``running`` in its last cycle, kept until the next such end
``valid``             a window has ended since the reset
``current``           set with ``rate``, cleared in any cycle that is not ``running``
====================  ===========================================================

A window that ends opens the next in the same cycle, so windows run back to back
and an edge on the boundary cycle belongs to the new window. The rate runs in
every state, with discipline disabled too, because it depends only on the
oscillator and the reference.

``time_discipline`` declares lock only while ``current`` is set and ``realign`` is
clear. Its increment register takes ``rate`` when ``valid`` is set and the state is
holdover, the state is acquiring or locked and ``since_edge`` is above 13 (an edge
is overdue), or the state is free-run with the holdover flag set. Otherwise it
takes 8 ns plus ``TIME_INCR_ADJ`` plus the loop correction. On a loss the
proportional term is dropped and the integral term is kept unchanged, which is the
holdover increment when no rate has been measured and the loop's starting point
when the reference returns. Clearing the enable while acquiring or locked sets the
flag, as a loss does but without ``lost_toggle``, and keeps the integral term in
the same way. Free-run with the flag set keeps it too, and in holdover the enable
is not looked at until the reference returns.

Every reference edge gives a phase error. The loop and the lock count take it only
from edges after a good interval (``phase_error``, also read as ``TIME_PHASE``).
The unlock test takes it from every edge (``edge_error``), so that an edge that the
interval check keeps from the loop, such as a step of more than 12 ns, still ends
the lock. One edge beyond 25 ns returns the state to acquiring.

1PPS sampling
~~~~~~~~~~~~~

``time_core`` samples ``pps`` in ``pps_sync`` on the rising edge of ``clk_tx`` and in
``pps_fall_sync_1`` and ``pps_fall_sync_2`` on the falling edge, as an arrival front
samples its frame number. ``pps_fall`` takes the second falling-edge flop on the
rising edge, so that in the cycle of ``pps_rise`` it holds the pin as it stood half a
cycle before the edge on which ``pps_sync[0]`` first saw it high. The rising-edge
synchronizer alone decides that an edge came. An edge that ``pps_fall`` saw is early,
and ``pps_early`` carries that fact one cycle on to the cycle of ``pps_fire``, where
the load values are registered. The falling-edge flops have no reset, for the reason
given for the arrival fronts.

Each load value has a late and an early form, the early one 4 ns on
(``PPS_EARLY_NS``). For a label or a step the forms are constants. For an armed
load the preparation forms both from ``TIME_LOAD_*``, with the carry into the seconds
for each, and the phase against the 100 ns grid of the early form from that of the
late form at the end of the division. Each of the three parts of the load values
selects the form by ``pps_early``. A load now has no 1PPS term, so both of its forms
are the same.

Realignment
~~~~~~~~~~~

``time_core`` registers two facts about the counter in the cycle of the 1PPS
rising edge: whether the nanoseconds are within 36 ns of a second boundary
(``pps_near``, a correct time reads 13 ns there for a late edge, 10 ns of
synchronizer and 3 ns of input path, and 17 ns for an early one) and whether they are within 64 ns of the label's second in the same
way (``pps_aligned``), and the nearest second
(``pps_sec``). The discipline reports whether the loop is steering, and the core
answers each 1PPS edge with one of these:

==========================================  ===========================================
1PPS edge                                   Result
==========================================  ===========================================
armed load, or a label that sets the time   load, ``pps_confirm``
time set, steering, ``pps_near``            ``pps_confirm``
time set, steering, not ``pps_near``        load of ``pps_sec`` and 37 or 41 ns
                                            (``pps_step``), ``pps_confirm``
time set, not steering, not ``pps_near``    ``pps_off``
==========================================  ===========================================

``time_discipline`` sets ``realign`` when it leaves acquiring or locked (a loss or
the enable cleared) and on ``pps_off``, and clears it on ``pps_confirm`` while
steering. Every load (the core's ``load``) restarts the lock count. The compare
against 999,999,977 or 999,999,981 and the 48-bit increment of the seconds are
registered before they reach the load multiplexer, which keeps them off the
counter's paths.

Register bus
------------

``spi_slave`` is the only bus master. One access is in flight at a time.

==================  =====  ==========================================================
Signal              Dir    Meaning
==================  =====  ==========================================================
``rb_req``          m>s    one-cycle request pulse
``rb_we``           m>s    write
``rb_addr[23:0]``   m>s    byte address, held until ``rb_ack``
``rb_wdata[31:0]``  m>s    write data, held until ``rb_ack``
``rb_ack``          s>m    one-cycle acknowledge, within 11 cycles of the request
``rb_rdata[31:0]``  s>m    read data, valid with ``rb_ack``
``rb_commit``       m>s    one-cycle pulse, the latest read has taken effect
==================  =====  ==========================================================

A read has no effect of its own until ``rb_commit`` follows it, because the SPI
slave fetches one word beyond the host's last. ``reg_bus`` passes the pulse on as
``count_commit`` or ``table_commit`` to the target of the latest read only, so
no commit reaches the lookup behind a write. The SID RAM's write word relies on it,
because it takes its SID bits from ``SID_STAGE`` a cycle after the write's h1 stage,
and a commit of a slot read would replace ``SID_STAGE``.
``sid_lookup`` gives ``reg_bus`` the number of table words found with an error in
each cycle (``ecc_words``, 0 to 4).

``reg_bus`` decodes the global registers itself and forwards the time range
(0x000100 to 0x0001FF), the counters (0x010000 to 0x01FFFF and 0x400000 to
0x4FFFFF) and the tables (0x040000 to 0x04FFFF and 0x100000 to 0x3FFFFF) to their
units over the same signals, each with its own request and acknowledge.

Configuration outputs of ``reg_bus`` in ``clk_proc``: ``cfg_egress_en[5:0]``,
``cfg_ingress_en``, ``cfg_node_id[15:0]``, ``cfg_tlv_type[7:0]``,
``cfg_domain[15:0]``, ``cfg_clear_counters`` (pulse). ``time_unit`` carries the
time registers across to ``clk_tx`` itself.

Resets and clock loss
---------------------

``reset_ctrl`` gives ``rst_proc``, ``rst_tx``, ``rst_time`` (``clk_tx`` domain of
the time unit), ``rst_rx[11:0]`` and the power-on-only ``por_rx[11:0]``. The SPI
slave's ``clk_proc`` side takes ``rst_proc``, and its shift register is reset by
``spi_cs_n`` high. ``port_down`` is raised by a clock loss and also whenever the
link's ``rst_rx`` is asserted, by the board, a soft reset or a loss. A monitor in
``clk_proc`` watches
a divide-by-16 toggle of each receive clock, reset only at power-on. After 8 us
without a toggle, it asserts ``rst_rx`` of that link and ``port_down[link]`` in
``clk_proc``. When the clock has toggled steadily for 100 us it releases both.
While ``port_down`` is high, the link's crossing FIFO is held empty on both sides,
the rewriter or ingress lane ends a frame in flight with the error bit, and the
arrival queue is flushed.
