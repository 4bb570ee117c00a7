Verification
============

Every output frame of the design is checked against the bit-exact model in
``model/``, which is fed the same frames, tables, profiles and time. A separate
length decoder in ``checker/`` checks every length field, count and padding of every
rewritten frame. The top-level testbench in ``tb/`` drives the pins and reads the
case files that the model's case generator writes into ``tests/cases/``.

Case files
----------

Each case is a folder in ``tests/cases/``. All numbers are hexadecimal unless marked
decimal, and tokens are separated by white space, so that Verilog's ``$fscanf`` can
read every file.

``regs_pre.txt`` holds the register accesses made over SPI before traffic, one a
line: ``0 <address> <data>`` for a write and ``1 <address> <data>`` for a read that
must return ``<data>``. It sets the configuration, the tables and the profiles, and
arms the time load. A read line may be followed by lines ``2 <address> <data>``,
which read the next words in the same SPI transaction, each at the address of the
line before plus 4, up to 16 words in one transaction.

``regs_post.txt`` has the same form and is run after the traffic has drained. It
reads the counters back. A line ``3 <address> <low> <high>`` is a read that must
return a value from ``<low>`` to ``<high>``, for a counter that frames overlapping
a domain reset may or may not have changed.

``regs_mid.txt``, where present, has the same form. The SPI host starts it when
the first frame of the traffic starts and runs it back to back while the traffic
flows, so table updates meet lookups.

``time.txt`` holds ``<seconds> <nanoseconds, decimal>``, the time that the armed
load puts into the counter at the 1PPS edge. The testbench raises ``pps`` 1 us
after ``regs_pre.txt`` is done, and its true time is that value plus the time since
that edge.

``in_chip<p>.txt`` and ``in_phy<p>.txt`` (p = 0 to 5) hold the frames sent into
the chip link and the PHY link of port p. Each frame is a line
``<gap, decimal> <length, decimal> <rx_er byte, decimal>`` followed by a line of
that many bytes. The gap is the idle byte times before the frame, the bytes are
everything sent with RX_DV high (the egress tag, or the preamble and SFD, then the
frame with its FCS), and RX_ER is asserted on the given byte, or never for -1. A
frame that is shorter than its FCS implies was cut by the sender.

``out_phy<p>.txt`` holds the frames expected on the PHY link of port p, in order.
Each is a line ``<length, decimal> <stamp offset, decimal> <FCS mode> <outcome,
decimal>`` followed by a line of the frame's bytes after the SFD. The stamp offset
is the frame byte of record byte 7, or -1. The stamp field is zero in the file. FCS
mode 0 means copied (the last four bytes must match), 1 computed (the FCS must be
right for the bytes sent) and 2 stomped (the FCS must be the inverse of the right
one). A negative length marks a frame cut at a byte that cannot be predicted,
such as a frame in flight when its receive clock stops. The magnitude is the
length of the uncut frame, whose bytes follow with a stomped FCS. The frame seen
must be 4 bytes long or more and at most 3 bytes longer than the uncut frame,
because a frame cut inside its last four bytes keeps up to 3 bytes of the received
FCS ahead of the stomp. It must match the leading bytes ahead of the uncut frame's
FCS, with the stamp field excepted, and end in the stomped FCS of its own bytes.

``out_chip<p>.txt`` holds the frames expected on the chip link of port p. Each is a
line ``<length, decimal> <time valid>`` followed by the tag and the frame's bytes.
Tag bytes 1 to 7 are zero in the file; the testbench checks the flags, the arrival
time against its own record of the pin time, and the check byte. A negative length
marks a cut frame as in ``out_phy<p>.txt``, and the rule applies to the frame after
the tag.

``flags_phy<p>.txt`` holds the event flags of the frames of ``out_phy<p>.txt``, one
decimal value a line in the same order, with the bits of ``evt_flags``: input error
(bit 0), length mismatch of a rewritten frame (bit 1), port abort (bit 2) and
``ALLOC_CUT`` (bit 3). Bits 1:0 of a cut frame depend on where it was cut and are not
checked. The rewriter unit testbench compares them with the rewriter's events, and
the top-level testbench does not read the file.

``unset_phy<p>.txt``, where present, lists frames of ``out_phy<p>.txt`` whose stamp
must show time set clear, one frame number a line (decimal, counting from 1 in file
order, ascending). The time in such a stamp is not checked. Every other stamp must
show time set.

``links.txt``, where present, gives each link's clock offset: ``<link, decimal>
<offset in ppm, decimal>``. Links not listed take a seeded random offset within
plus or minus 100 ppm.

``events.txt``, where present, lists ``<time in ns, decimal> <event> <argument>``
for clock stops and returns, resets, reference loss, 1PPS edges and time-of-day
messages, as the testbench manual gives.

``queue.txt``, where present, gives the bound of a port's rewriter input queue,
``<port, decimal> <words, decimal>`` a line. The testbench asserts that the queue,
counted on the write side of the port's chip-link crossing FIFO, never holds more.
A port not listed takes 72 words, the bound that the specification gives in section
Input queue while every gap on the chip link is 6 bytes or more. A case with shorter
gaps lists the port with 500 words, the bound for any traffic.

``osc.txt``, where present, holds the oscillator offset in parts per billion
(decimal, within plus or minus 200,000). The testbench then requires the TXC period
of port 0, measured while the traffic runs, to match it within 0.01 ppm.

``settle.txt``, where present, holds the width of the ``tod_settled`` mark in
bits (decimal), which the case's model took. Without it the mark is 2^21 ``clk_tx``
cycles (16.8 ms), as the transit mode specification gives in section Frames that
count. ``time_unit`` and ``olinda_top`` take the width as the parameter
``SETTLE_LOG2``, 21 by default, so that a case can measure hop delay samples
within a short simulation. ``tb/run_case.sh`` runs such a case on a build with
that width (``tb/build.sh`` with ``SETTLE_LOG2`` set), and the testbench fails a
case whose ``settle.txt`` differs from the width of its build. The mark at its full
width is checked by the unit testbench ``tod_settled``.

``delay_phy<p>.txt``, written for a case that enables hop delay, lists the hop
delay word that the PHY transmit MAC of port p must give each counted frame, in
order, one a line: ``<queue> <class> <least delay> <greatest delay>``, all decimal,
with the classes of the transit mode specification (0 sample, 1 range, 2 no echo, 3
no time). The delay is a range because the departure stamp is known only within the
latency limit, and it is checked for samples only. The testbench writes every word
with bit 28 set into ``obs_delay<p>.txt`` at its status toggle, and
``scripts/check_delay_words.py`` compares the two, so the words are checked before
the counters take them.

``overlap_phy<p>.txt`` and ``overlap_chip<p>.txt``, where present, list the frames
of ``out_phy<p>.txt`` and ``out_chip<p>.txt`` that overlap a domain reset, one a
line: ``<frame> <input frame> <outcomes>``. Both numbers are decimal and count from
1 in file order, the first in the expected file and the second in the input file of
the same port, and the lines are in ascending order. The outcomes are letters, each
one an outcome that the frame may have instead of the usual one:

======  ==================================================================
Letter  Outcome
======  ==================================================================
``e``   delivered exactly as the expected file gives it
``a``   absent
``s``   cut as a negative length gives it, 4 bytes or more, ending in the
        stomped FCS of its own bytes
``t``   cut short at any byte, the preamble or tag included, keeping the
        leading bytes, and not ending in the right FCS of its own bytes
``u``   departure stamp with time set clear, or ingress tag with time valid
        clear, in place of the flag that the expected file gives
======  ==================================================================

The case generator marks a frame as overlapping when it starts at the receive pins
before the reset's end plus 1 us and its last byte may still be on the way out at
the reset's start less 1 us, taking the output start at the 3 us latency limit
behind the input start. The reset's start is the last ``spi_sck`` edge of its
``RESET_CTRL`` write and its end 0.7 us later. The letters follow the domain:
``eas`` on egress and ``easu`` on ingress for ``clk_proc``, ``eat`` for
``clk_tx``, ``eu`` for the time unit. An overlapping frame is not held to the
latency limit, because it may wait out the reset.

In ``runt_stamps`` the same letters mark the ingress runts, whose tags may carry
the arrival time or time valid clear (``eu``), and the counts of valid and invalid
stamps are read as ranges.

A counter that overlapping frames could change is read as a range. Its low end is
the count without them and its high end the count with them, plus one for each
overlapping frame that adds a count of its own: a FIFO overflow on its input link,
a stomped FCS and an underrun on its output link (``clk_proc``), or an ingress stamp
counted as invalid (``clk_proc`` and the time unit). What a domain does not count is
not widened, so after a ``clk_tx`` or time unit reset the receive statistics, the
egress outcomes and the per-SID counters are read exactly.

``first.txt``, where present, asks for accesses in the first cycle after a reset,
one a line:

===================================  ============================================================
Line                                 Access
===================================  ============================================================
``rx <link> <frame>``                input frame ``<frame>`` (from 1) of the link waits after its
                                     gap until the link's receive reset has come and gone, and its
                                     first nibble is driven at receive edge 1 after the reset
``tx <link> <frame> <delay in ns>``  the PHY-link input frame starts that long after ``rst_tx``
                                     rises, so that its first word waits at its frame buffer
``time <link> <frame>``              the PHY-link input frame starts when ``rst_time`` rises, and
                                     its receive clock stays low before the edge that advances the
                                     frame number until the arrival queue has left reset
``proc <kind> <address> <data>``     the next ``board_reset`` event is followed by this access,
                                     in the form of ``regs_pre.txt``, which reaches the register
                                     bus at ``clk_proc`` edge 1 after the reset
===================================  ============================================================

Link and frame numbers are decimal, and the address and data of a ``proc`` line
hexadecimal. The testbench asserts the edge at which each access arrived and how it
was served, as the specification gives in section First access after a reset, and
prints one line for each.

Each run also writes ``dropped_phy<p>.txt`` beside the observed frames, the input
frames (from 0) that overlapped a reset and left no frame for the length decoder,
because they were absent or cut short. ``tb/run_case.sh`` passes them to the
decoder's ``--dropped``.

Cases
-----

The cases in ``ci.txt`` run in CI. The last five of the table are full-size and run
with ``make long``.

========================  =====================================================================
Case                      Content
========================  =====================================================================
``one_sid``               SRv6 frames with one SID and payloads of 0 to 1,000 bytes, inserted
``six_sids``              one to six SIDs, the active one first and last in the list
``foreign_tlvs``          HMAC, PadN, Pad1 and unknown TLVs around and beside the telemetry TLV
``vlan0``                 no VLAN tag, every TLV form
``vlan1``                 one 0x8100 or 0x88A8 tag
``vlan2``                 two tags, and a third that gives ``NOT_IPV6``
``insert``                inserts behind padding and foreign TLVs, with a TLV type and domain
                          of the case's own
``append``                appends to telemetry TLVs of up to 8 records and slots, aligned or not
``malformed``             every malformed form, one frame each
``mtu_edge``              frames at the MTU and one byte over it, insert and append
``tlv_full``              telemetry TLVs of 9 to 15 records and slots, which end beyond the window
``header_end``            header ends from byte 246 to 262, and options headers past the window
``pad1``                  the slowest legal TLV walk and the padding limits
``back_to_back_min``      the smallest SRv6 frame back to back on every chip link
``runt_abort``            frames cut inside the tag, the header and the body, each followed by
                          a whole one
``fcs_error``             FCS errors, RX_ER in tag, header and body, and Payload Length
                          mismatches
``lookup_miss``           lookup misses between hits
``profile_off``           profiles with the enable bit clear
``chip_skip``             the tag's skip flag
``tag_error``             bad tag type and check byte, reserved bits outside the check
``disabled``              ports with telemetry disabled in ``CTRL``
``non_ipv6``              IPv4, ARP, TCP, UDP, other routing types and wrong extension orders
``hbh_dest_opts``         Hop-by-Hop and Destination Options headers ahead of the SRH
``lookup_ecc``            single-bit and double-bit table errors
``ingress``               ingress frames of 64 to 2,026 bytes, a preamble without SFD
``smoke``                 a mix of every kind on every link, near a second boundary
``live_update``           38 SIDs added and removed in the host driver's order while traffic
                          flows
``clock_stop``            a receive clock that stops in a rewritten frame and returns after
                          40 us
``reset_rx``              receive resets of a chip link and a PHY link, each 5 us into a long
                          frame
``reset_proc``            a ``clk_proc`` reset with traffic on all twelve links, global
                          registers at their reset values after it and time registers kept,
                          ``DISABLED`` frames, then the configuration written again
``reset_tx``              a ``clk_tx`` reset with traffic on all twelve links, registers kept
``reset_time``            a time unit reset with traffic on all twelve links, the counter
                          restarted from zero and the time registers cleared, stamps and
                          tags after it without time
``ref_loss``              the 10 MHz stops for 80 us while all twelve links carry traffic, with
                          the oscillator 37.3 ppm fast: the holdover flag of every record and
                          ingress tag by its pin time, ``TIME_STATUS`` in each state, the count
                          of ingress stamps with holdover
``first_rx``              a frame at receive edge 1 after a receive reset, on a chip link and
                          on a PHY link
``first_proc``            four board resets, each followed by an access at ``clk_proc`` edge 1:
                          a global register write, a profile write, a counter read and a time
                          register write, each read back
``first_tx``              an ingress frame whose first word waits at its frame buffer through a
                          ``clk_tx`` reset
``first_time``            an ingress frame whose frame number reaches the time unit at
                          ``clk_tx`` edge 1 after its reset
``runts_back_to_back``    events of 1 to 71 bytes at the 8-byte gap on chip link 8 and PHY
                          link 2, framing errors among them, then normal frames, with every
                          counter of both links and of port 2 read back
``ecc_double``            single-bit and double-bit errors in the bucket, slot and profile
                          words of six SIDs, looked up on six ports at once and read by the
                          host meanwhile, so that several words are found in one cycle, then
                          ``ECC_COUNT``, ``ECC_ADDR`` and ``IRQ_STATUS``
``spi_high_word``         one transaction that reads a link counter's low and high words and a
                          whole per-SID entry, more traffic, then lone reads of the latched
                          words, which must return what that transaction latched
``hmac_misaligned``       HMAC TLVs at every offset modulo 8 from the SRH start, behind VLAN
                          tags and options headers, after a telemetry TLV, cut after the type
                          byte, and in SRHs that end beyond the window, each beside an aligned
                          one
``queue_bound``           headers that end at the window limit, each followed by 1-byte frames
                          at 6-byte gaps, on ports 3 to 5, then runts at 1-byte gaps and frames
                          that end inside the tag at 4-byte gaps on ports 0 to 2, past the
                          almost-full level on ports 0 and 1
``runt_counters``         200 runts of 1 byte, then 200 of 9 bytes, at the 8-byte gap on all
                          twelve links at once, then valid frames, with every link, outcome
                          and stamp counter read back
``runt_stamps``           bursts of 1 to 64 runts at the 8-byte gap on every PHY link, each
                          followed by valid frames whose tags must carry time valid and the
                          arrival time
``transit_fill``          transit mode: fills with one to six SIDs in the first, a middle and
                          the last free slot, no free slot with ``FIXED`` clear and set,
                          foreign and HMAC TLVs, zero to two VLAN tags, header ends 246 to 262,
                          the malformed allocated TLVs, inserts with ``ALLOC`` cut by the
                          window and the MTU, release-1 appends behind allocations
``transit_edges``         allocated TLVs past the header end, fills at the MTU and one byte
                          over it, fills with FCS errors, RX_ER and a Payload Length
                          mismatch, the last free slot at header ends 254 and 258 with one
                          and six SIDs, an allocated insert filled at the next hop
``hop_delay``             hop delay on five ports inside the 2^21-cycle mark: every counted
                          frame ``DELAY_NO_TIME`` or ``DELAY_NO_ECHO``, a bad tag not counted,
                          ``CHIP_SKIP`` and ``DISABLED`` counted
``hop_delay_wrap``        a 2^10-cycle mark, then samples on all six ports across a 2^24
                          multiple of the departure nanoseconds, every row of the delay table,
                          a snapshot of one block read and cleared and one kept (bit 9) while
                          traffic runs, bad tags, ``DELAY_MIN`` and ``DELAY_MAX`` as ranges
``hop_delay_second``      the same across a second boundary, arrival words from the second
                          before
``tod_label_keep``        three rounds of a 1PPS load and a labelled edge 730 us later, the
                          time 55 to 57 ns past the label, which is kept, at three phases
``tod_label_set``         the same with the time 72 ns before the label, which sets it
``hop_delay_short``       hop delay samples of frames with 1 to 4 bytes behind the tag,
                          queues 0 and 1 in turn, beside frames of 5 to 8 bytes
``jumbo_rewrite``         a 9,000-byte insert with a Payload Length mismatch, the same frame
                          unchanged and an 8,000-byte insert
``cut_reset_stomp``       receive resets of a chip link 136 to 265 bytes into frames that
                          leave unchanged (``PROFILE_OFF``), each cut with a stomped FCS
``cut_reset_early``       receive resets of eight links a few bytes into a frame that follows
                          another at a 12-byte gap, through the ingress lane and past a
                          disabled rewriter
``live_update_full``      4,096 SIDs loaded, 16 removed and 16 added at full load
``rate_ppm_fast``         8 ms of back-to-back traffic on links 200 ppm fast
``rate_ppm_slow``         the same with links 200 ppm slow
``rate_transit``          8 ms of back-to-back inserts with two free slots, appends and fills
                          on links 200 ppm fast, hop delay on every port
``rate_tail``             6 ms of back-to-back inserts, appends and fills whose header ends at
                          246, 250 or 254 behind zero to two VLAN tags and whose last TLV
                          starts 1 to 8 bytes before the header end, links 200 ppm fast
========================  =====================================================================

In ``queue_bound`` the receive statistics of the chip links are not read back,
because the specification counts every event only at gaps of 8 bytes or more, and
neither are ``TAG_ERROR`` and ``INPUT_ERROR`` of ports 0 and 1, where frames past the
almost-full level are discarded and counted as overflows instead. In
``spi_high_word`` the link counter's high word reads zero whichever counter it was
latched from, because no counter reaches 2^32 in a simulation, so only the per-SID
byte latch tells a latch taken by the look-ahead from the right one.

Unit testbenches
----------------

``make unit`` runs every ``tb/unit/*/run.sh`` side by side. Each bench fails on a
missing tool, a failed build or a missing PASS line.

==============  ==========================================================================
Folder          Checks
==============  ==========================================================================
egress          directed and random frames through the rewriter against the model, on
                Icarus and Verilator; every HMAC offset modulo 8 (``d_hmac``); the input
                queue behind a real receive port at the smallest gaps, with its
                high-water mark, growth a frame and discards at the fill level; the
                hash chain passed through unchanged without a grant and ORed with the
                reference hashes in the cycle after one, against random chain inputs;
                the event flags of every frame; in transit mode, random TLV areas with
                fills, inserts with ``ALLOC`` and bytes other than zero in the first
                free slot, fills of the last slot at header ends 254 and 246 that leave
                at the latency of an append (``d_last_slot_latency``), and last slots
                behind a stalled output (``d_slot_backlog_stall``); inserts, appends
                and fills whose last TLV starts 1 to 8 bytes before header ends 246,
                250 and 254, with ``TRANSIT_CTRL`` clear and set, each frame also
                against the model's ``egress`` and none leaving later after its last
                header word than an insert behind one TLV that fills the TLV area at
                the same header end (``d_tail_sweep``, ``d_tail_sweep_transit``);
                every ending of the last two header words, clean and with each TLV
                fault code, behind one TLV and behind a free slot at the same header
                ends, in both modes, at the line rate with each frame's latency
                listed and with the output stalled behind long frames
                (``d_end_forms``, ``d_end_forms_transit`` and their
                ``_backlog_stall`` runs); the PHY transmit port behind the rewriter and a
                real receive port 250 ppm slow or fast (``s_start``): no underrun, every byte as expected, the
                first byte at most 48 ns after the write of the start level's last
                word, the least buffer level at or above 19 bytes, and no underrun
                with the input held 3 cycles inside every frame, while a hold of 7
                cycles and a start level of 11 words must fail
lookup          SECDED on every single and double error; lookups against a placed table,
                every response at most 24 cycles after its request and at most 25
                where a host slot access held the pick, each profile read at most 11
                cycles after its bucket read, table writes between lookups, and two
                lookups and a host read that find errors in one cycle, counted once
                each in ``ECC_COUNT``; a slot word with an error in each part, single
                and double, and a cleared slot with an error, each counted once 14
                cycles after the grant; the slot RAM's one port never given to the
                host and a lookup in one cycle, a host slot write swept against a
                lookup (old or new word by their order on the port), the six ports
                contending with a host slot access, every host access acknowledged
                after exactly 11 cycles, every group's own address and write enable at
                each lookup's slot read and each SID RAM group on its lookup's entry, a
                SID rewritten at its entry swept against a lookup (old or new SID by
                the order of the write and the lookup's SID read, forwarded on one
                edge), a clear naming a live entry, a read of a cleared slot, two SIDs
                at one entry (the earlier SID misses through its own slot), an
                injection on a clearing slot write, a committed slot read with a
                double error, commits no earlier than 15 cycles after their read, and
                a ``clk_proc`` reset at each cycle of a queued bucket, slot and profile
                write, with the SID RAM word at a dropped slot write's entry
                unchanged; one grant a cycle, only to a waiting port and before its
                response, the compare of exactly the granted port used, a corrupt
                chain bit followed, and ``SID_STAGE`` unchanged in the cycle after a
                slot write's h1 stage
mac             receive and transmit ports on three seeds on each simulator, every
                receive status word in order at the 8-byte gap (runts, framing errors);
                the DP16KD model; a frame at the first receive edge after a receive reset
                (``tb_rx_reset``); a flush at each of a frame's last 12 bytes
                (``tb_tx_cut``); a receive reset requested at each of the first 48
                bytes of a PHY frame 12 bytes behind another, through the ingress
                lane to the chip link (``tb_lane_cut``), the frames around it whole
                and the cut frame absent or its whole words then a four-byte stomped
                FCS; arrival entries 16 numbers ahead of and 1,000 behind
                the frame; a PHY link through the time unit's arrival logic to the chip
                link (``tb_arrival_runts``), with runt bursts at 1-byte and 8-byte gaps
                and then valid frames, every frame admitted and every tag within 8 ns
                of its own frame's pin time with time valid set, no arrival queue
                read of the RAM word written at the same edge, and no unknown head
                while ``arr_valid`` is set
regs            counters and the SPI register path through the pins, the read
                look-ahead without side effects, a lone high word after a transaction,
                ``ECC_COUNT`` saturation, ``SID_STAGE`` unchanged in the cycle after a
                slot write's h1 stage, one write right behind a slot read burst; every
                counter source at its fastest spacing at once with a host read every 80
                cycles, each read held to the visibility bounds and every counter
                compared with a reference count; two clears 80 cycles apart under the
                same load, every egress counter compared after them; a ``clk_proc``
                reset in the cycle that presents a receive or a transmit link flush
                with every link at its fastest spacing (``reset_mid_round``), and
                resets 1 to 4 edges after the flush of a receive, a transmit and an
                egress code counter (``reset_after_flush``), every count exact after
                them; planted runs that lose an outcome deferred past a flush and keep
                code counts over a clear
time            the discipline, lock and holdover with a 2^15-cycle rate window, arrival
                stamps within 2 ns of the bus time, 256 of 257 entries kept by a full
                arrival queue and popped in consecutive cycles, the flush, the
                realignment after a loss, the lock and interval rules, a ``clk_proc``
                reset while locked during a configuration transfer and a snapshot
                (``proc_reset``), the holdover flag on every port and arrival stamp
                within 0.3 us of a discipline disable while acquiring and while
                locked, kept through the enable and cleared at the next lock
                (``disable``), the time-of-day label window at the pin 57 to 61 ns
                after and 67 to 70 ns before the label, the time set to within
                2.25 ns of the label (``label_window``), the counter and the
                departure time within 2.25 and 8 ns of the pins after 1PPS loads at
                24 sampling phases (``io_delay``), every output known
                after reset, and on every port the
                collision and head checks of the mac folder; the proof of the time
                counter and bus below
time_reset      a ``clk_proc`` reset of 27 cycles while the time unit is locked, with the
                oscillator 50 ppm fast and 50 ppm slow and a 2^15-cycle rate window:
                ``TIME_STATUS`` read in the first cycle after the reset and 1 us later,
                then for four rate windows every time bus sample of every port and every
                arrival stamp within 8 ns of the true time or with the holdover flag
time_disable    the time unit bench's run ``disable``: ``TIME_CTRL`` bit 2 cleared
                while locked and while acquiring, after which every bus cycle and
                every arrival stamp must carry the holdover flag until lock returns
                after a 1PPS load, and clear after it. It is kept out of the time
                folder's ``run.sh`` because the planted faults of ``rtl/time`` use that
                script as their check
top             the PLL model and the reset controller
delay_word      the hop delay word of the PHY transmit port against the delay table,
                range edges, class order, queue, counted bit and underrun, frames of
                1 to 4 bytes back to back in alternating queues, and every status
                toggle within 3 cycles of the frame's last byte at the pins
tod_settled     ``tod_settled`` of the time unit with the full 2^21-cycle mark after
                loads, a realignment step and a time unit reset
delay_blocks    the hop delay blocks of the counters over the register bus: classes,
                snapshots of one and of all blocks against their bounds, bit 9, ignored
                writes, a sample swept against a snapshot, resets and the clear, and
                two planted runs that must fail: an extra sample in the bench's
                model, and a copy of ``counter_delay`` that picks only in every second
                cycle, which the sample wait check must stop
counters_spec   the counters from the specification alone, against the bench's own
                reference: every receive and transmit report, outcome, flag, refused
                frame and per-SID hit at its fastest spacing on all links and ports
                at once (receive links 200 ppm fast, slow and on time), random mixes
                in bursts, host requests 80 cycles apart and reads at random offsets
                after each burst, each read held to the inclusion bounds (102
                cycles for receive statistics, 71 for transmit statistics and
                ingress stamps 0 to 2, 177 for egress outcomes and ingress stamp 3,
                8 for per-SID entries, none at or after the request edge); a clear under load with reads inside the round
                that may return the value before it; three ``clk_proc`` resets under
                load, each followed at edge 1 by a high word (zero), a low word or a
                per-SID frame count; hits of six ports on one entry in one cycle and
                on different entries; the latch rules, writes ignored and unlisted
                words; every counter exact after a clear with no traffic near it;
                the hop delay blocks after a snapshot of all blocks; and three
                planted runs that must fail (a receive report lost, an extra refused
                frame, a per-SID hit one byte short). ``wrap.sh`` (outside CI, about
                14 minutes) carries the byte counts of every receive link and of one
                entry past 2^32, and ``pending.sh`` runs the report boundaries
                without the synchronizer allowance (known issues)
==============  ==========================================================================

The ``counters_spec`` bench reads only the port list of ``counters`` and the
manuals. Where the manuals leave an event's count open, the bench accepts either
result and widens no other bound:

* a receive or transmit report whose toggle changes in the 3 cycles before a
  clear's cycle or before the end of a ``clk_proc`` reset, because the counters
  see a toggle 2 or 3 cycles after it changes (the strict run in ``pending.sh``
  leaves this out);
* every event in the 177 cycles before a ``clk_proc`` reset asserts and every
  report in the 1 us after it ends, because its frame can be in flight;
* a per-SID hit from the clear's cycle until the sweep has had 4,096 cycles free of
  hits and host requests, plus 32 cycles for its pipeline, because the sweep order
  is not given.

The egress bound is the 177 cycles of the transit mode specification (section
Outcomes), not the 152 of release 1. The bench counts the reads that would miss
the 152-cycle bound, and its seed 1 run saw 4 of them on the counters in block RAM.
``run.sh`` runs seeds 1 and 2. ``pending.sh`` runs both seeds without the
synchronizer allowance, which fails, as the known issues give.

Each check added for a fixed defect was run against the RTL before the fix and
failed there, as the commit that added it records. ``tb/unit/time/rate_long.sh``
runs the full 2^26-cycle rate window at three offsets outside CI.

``counter_delay`` holds a simulation check, left out of synthesis, that ends the
run with ``$fatal`` when a hop delay sample is not picked within the wait that the
transit mode specification allows (section Hop delay blocks). It is on in every
simulation of the RTL, the top-level cases, the unit benches and the long runs on
both simulators. The netlist smoke test runs the synthesized netlist and does not
have it. ``tb/unit/delay_blocks/prove.sh`` proves the same bound on the logic that
synthesis builds, by k-induction with SymbiYosys, for a port's counted changes 10
and 9 cycles apart, and checks that the proof's assertion fails on the copy that
picks in every second cycle. It runs outside CI, for about 20 minutes.

``tb/unit/time/prove.sh``, run at the end of the time folder's ``run.sh``, proves
by k-induction (depth 6) that ``time_counter`` and ``time_dist`` equal a reference
time in ``time_bus_check.sv``, which keeps the nanoseconds and fraction as one sum
wrapped at 10^9. The counter's seconds, nanoseconds, fraction, ``frac_late`` and
``phase_late`` must equal the reference in every cycle, and every port's bus
(both sides, with the three flags) the reference time four increments ahead of
the counter, four edges later. The proof assumes loads inside the second with
their phase modulo 100, as the core prepares them, and increments below 15 ns,
which the 4-bit phase step needs. The script then plants a bus wrap that misses
the carry of the low nine bits, and a bounded run of 12 steps must fail. It takes
about a minute.

Holdover runs
-------------

``make holdover`` runs ``tb/unit/time/holdover_run.sh``, which builds the time unit
alone on Verilator and runs one bench for each oscillator offset below, side by
side. The 10 MHz and the 1PPS are on the true time grid, and the oscillator offset
reaches both clocks of the unit. Each run loads the time at the first 1PPS edge
with the discipline on, waits for lock, keeps the reference for 1 s after lock, and
then stops the 10 MHz and the 1PPS together for 1 s. The time bus of port 0 is
compared every millisecond with the true time of the same ``clk_tx`` edge, and the
flags of all six ports are read at the same instants. The lock time and the
holdover bound are those of the specification, section Time (Rate and holdover).

=================  ===============  ==========================================================
Run                Oscillator       Checks
=================  ===============  ==========================================================
``ppb_100000``     100 ppm fast     no lock before the lock time after the second reference
                                    edge, time within 8 ns while locked, holdover flags clear
                                    before the loss and set after it, time error within the
                                    holdover bound at every sample, ``TIME_STATUS`` locked
                                    before the loss and in holdover after it, one loss
                                    interrupt
``ppb_-100000``    100 ppm slow     the same
``ppb_37300``      37.3 ppm fast    the same, then the reference returns: flags set until
                                    the lock interrupt, which comes no earlier than the lock
                                    time after the second edge of the return, and clear after
``plant_step``     37.3 ppm fast    with ``--plant`` only, the oscillator steps by 0.5 ppm at
                                    the loss, and the run must fail the bound
=================  ===============  ==========================================================

The results are in ``runs/long/holdover.md``.

``tb/plant_holdover.sh`` runs ``ref_loss`` clean and with each planted fault of the
testbench (``+plant``): the holdover flag as read held clear, set from the
reference stop on, and cleared when the reference returns. Every planted run must
report holdover flag errors and the clean run none.

Release checks
--------------

Three checks are run for a release, outside CI. Each has a target of its own, and
``make all-results`` runs all three. Each writes a short report under ``$BUILD``
(``build/`` unless set).

========================  ==========================================  ===========================
Target                    Passes when                                 Report
========================  ==========================================  ===========================
``make coverage``         at least 90% of the lines of ``rtl/`` are   ``coverage/report.txt``,
                          covered by the top-level testbench          ``coverage/uncovered.txt``
``make netlist-smoke``    ``smoke`` passes on the synthesized         ``netlist/report.txt``
                          netlist
``make fourstate``        no watched signal is unknown after reset    ``fourstate/report.txt``
                          in a four-state run
========================  ==========================================  ===========================

Line coverage
~~~~~~~~~~~~~

``tb/coverage.sh`` copies ``rtl/`` and the testbench sources into
``coverage/src``, builds the top-level testbench there on Verilator with
``--coverage-line``, and runs every case of ``tests/cases/ci.txt`` through
``tb/run_case.sh``, four at a time (``JOBS``). With ``--long`` it also generates and
runs ``rate_ppm_fast`` and ``rate_ppm_slow``. Each case runs in a folder of its own,
because the simulation writes ``coverage.dat`` into its working directory. The data
of the cases that pass are merged with ``verilator_coverage -write``. A case that
fails is named in the report and not counted. ``verilator_coverage --annotate``
writes the annotated sources into ``coverage/annotated``.

``scripts/coverage_report.py`` reads the merged file. A line of ``rtl/`` is counted
when a line or branch point spans it, and it is covered when any such point has a
nonzero count in any instance. Declarations, comments and files that only
instantiate (``rx_port.v``, ``time_unit.v``) have no point and are not counted. The
functions that are evaluated at elaboration (the position and mask functions of the
SECDED coder and the CRC matrix of ``sid_hash_step``) have points that never count at run
time, so their lines stay uncovered. The check fails below 90%, and also when the
file is missing, has another header, holds a line that does not parse or has no
point in ``rtl/``. The script's Python tests, which run in CI, give it each of these.

The run below was made on the files of commit 5a5a534 with the scripts of this
section added, over the 32 cases of its ``ci.txt`` (Verilator 5.046, seed 1, four
cases at a time, 390 s).

=========  =======  =========  =========
Unit       Lines    Covered    Percent
=========  =======  =========  =========
egress     630      612        97.1
io         13       13         100.0
lookup     324      263        81.2
mac        764      708        92.7
regs       452      425        94.0
time       586      459        78.3
top        87       87         100.0
total      2,856    2,567      89.9
=========  =======  =========  =========

The target is missed by four lines. The largest groups of lines left are in
functions that no case of that ``ci.txt`` turns on: the reference discipline loop
(78 lines of ``time_discipline.v``, ``TIME_CTRL`` bit 2), the time-of-day receiver
(32 lines of ``time_tod_uart.v``, ``TIME_CTRL`` bit 3 and the ``tod`` event) and the
counter clear sweep (16 lines of ``counters.v``). The elaboration-time functions
account for 50 lines of the lookup unit. On commit f95e7e9 the same check gave
2,542 of 2,828 lines (89.9%), and the two full-rate cases, run with ``--long`` and
merged with those data, covered no further line.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tb/netlist/run_smoke.sh`` reads the synthesis netlist ``synth/olinda.json``,
flattens it and writes it as Verilog with yosys, builds the top-level testbench
around it on Verilator and runs ``smoke`` with ``tb/run_case.sh``, so that the case
passes by the same rules as on the RTL. The cells of the netlist are simulated with
the models below. The installed models are read where yosys installs them
(``yosys-config --datdir``, folder ``ecp5``).

==========================================  ==========================================
Cells                                       Model
==========================================  ==========================================
``LUT4``, ``CCU2C``, ``TRELLIS_FF``,        ``common_sim.vh`` and ``ccu2c_sim.vh`` of the
``TRELLIS_DPR16X4``                         installed yosys
``IDDRX1F``, ``ODDRX1F``, ``DELAYF``,       the testbench's models in ``tb/models/``
``DELAYG``, ``DCCA``, ``EHXPLLL``
``DP16KD``, ``$_TBUF_``                     ``tb/netlist/ecp5_netlist_models.v``
==========================================  ==========================================

The installed yosys gives ``DP16KD`` only as a black box, so the testbench has a
model of its own. It covers the modes of this design's netlist: 1, 2, 4 or 9 bits on
both ports, with write modes ``NORMAL`` and ``READBEFOREWRITE``, and 36 bits written
on port A with the nine-bit lane enables on ``ADA3`` to ``ADA0`` and read on port B,
without or with the output register (``REGMODE`` ``OUTREG``). In the 1-, 2- and 4-bit
modes the word is addressed by ``ADx13`` down to ``ADx0``, ``ADx1`` and ``ADx2``, and
the pins below are tied to zero. The pin use was taken from the installed yosys's
block RAM mapping and confirmed on small netlists, because no ECP5 memory guide was
at hand. Any other mode, and any
nonzero ``INITVAL``, stops the simulation at time zero. The device leaves a read
undefined when the other port writes the same word around it, so the model gives an
undefined word for a read of a word written at the same edge, or less than the
shorter of the two clock periods before or after the read edge. An undefined word is
unknown on Icarus and inverted on Verilator, whose values have two states, so that a
design relying on it fails its case. In 36-bit mode synth_ecp5 ties ``WEA`` high and
writes through the lane enables, so the model takes an edge for a write only when a
lane is enabled, and a write of any lane makes the whole word undefined. With
``+ram_collisions`` the model prints the instance, port, word and time of every read
that meets a write, and the smoke case runs with it. ``dp16kd_collision_tb`` checks
the model first on a 36-bit and a 9-bit block over ten edges: two reads meet writes
of all lanes and of one lane and must come out inverted, and reads beside a write of
another word or of no lane must give the stored word. The testbench models in ``tb/models/`` of cells that synthesis
maps are not read for the netlist. The build defines ``NETLIST``, and testbench code
that reaches into the hierarchy of ``olinda_top`` must be left out under it, because
the flat netlist keeps no hierarchy.

The inferred modes are checked before the smoke case. ``tb/netlist/ram_check.v``
holds the lookup's four tables (bucket and profile in ``table_ram``, the 19-bit
slot table in ``table_ram_rw`` and the 137-bit SID table in ``table_ram_split``),
both ``counter_ram`` instances (per-SID and egress) and ``async_fifo`` with the
parameters that the design gives them, and ``ram_check_tb`` runs it as RTL and as its own synth_ecp5
netlist side by side for 2 ms of random accesses, comparing every output at every
edge. The output register is not inferred, and none of the netlists run so far
instantiated it, so that part of the model has not been exercised. The
comparison starts after the reset, because the netlist's flip-flops start at their
reset value and the RTL's at zero. The check passes with no mismatch, and a copy of
the netlist in which ``plant_fault.py`` swaps the ``DOA0`` and ``DOA1`` connections of
one ``DP16KD`` must show mismatches. The slot table is built from 2-bit blocks and
the SID and profile tables from 4-bit blocks. The SID and profile tables may read
and write one word at one edge, where the RTL and the model both give the inverted
old word (the lookup forwards the written word over it), and a swap in a 2-bit and
in a 4-bit ``DP16KD`` must each show mismatches too. The egress counters are read and
updated over eight words, so that a read often meets the write of its own word,
which the forwarding must hide, and a read often leaves its address on the write
port with no lane enabled, which must not count as a write. The
testbench prints one verdict, because on Verilator it ran on after ``$finish``
and printed both, which let a planted fault pass as caught. ``tb/netlist/run_smoke.sh <olinda.json> fault``
makes the same swap in the design netlist and passes only if ``smoke`` fails.

The run on the synthesis of the working tree over commit 24845ea (yosys 0.69,
Verilator 5.046, seed 1) gave the results below.

==========================  ================================================================
Step                        Result
==========================  ================================================================
netlist                     97,891 cells: 50,411 LUT4, 40,106 TRELLIS_FF, 6,078 CCU2C,
                            882 TRELLIS_DPR16X4, 195 DP16KD
collision model             10 edges, 4 reads flagged as planted, no error
block RAM model             125,006 cycles, 15,753 per-SID and 27,177 egress counter
                            reads, 93,580 FIFO words and 374,633 slot and profile words
                            read without a mismatch, with 1,008, 988 and 10,239 slot,
                            profile and egress reads meeting a write; 104,875, 62,929
                            and 62,764 mismatches with the swaps in the egress counters,
                            a 2-bit and a 4-bit block
build                       654 s
``smoke``                   PASS in 345 s, with every frame on all twelve links as
                            expected and the largest stamp error 5.92 ns
reads meeting a write       142 block reads in ``smoke``, all in RAMs that the
                            specification lists with collisions: 92 in the rewriters'
                            header stores, 23 in the frame buffers, and in the RAMs with
                            forwarding two reads of the per-SID counters (16 blocks),
                            one of the egress counters (2 blocks) and one of the profile
                            table (9 blocks)
``fault``                   the swap in the header store of port 0's rewriter made
                            ``smoke`` fail, with five egress frames mismatched
==========================  ================================================================

That run predates the slot and SID tables of this tree, which keep each SID once at
its entry. The block RAM check with these tables was run by hand with the commands
of ``tb/netlist/run_smoke.sh``, as recorded in the known issues by a27b80f. It gave
no mismatch, with 973 SID reads meeting a write, and its three planted faults
failed. The smoke case has not been run on a netlist with these tables.

An earlier model took every edge of a 36-bit block for a write, whatever its lane
enables. The egress counters' RAM is such a block, and through the ``clk_proc`` reset
it kept word 0 on both ports, so the model flagged 130 reads of word 0 up to 2,124 ns
and the first update of that word after the reset added to an inverted zero. ``smoke``
then read egress outcome counter 0x011000 as 1 where 2 was expected. A write with no
lane enabled changes no bit, and the RTL and ``tb/models/dp16kd_model.v`` already
counted a write only where a lane is enabled. With the earlier model the egress
counters of ``ram_check`` gave 71,334 mismatches, and ``dp16kd_collision_tb`` failed
on its read beside a write of no lane.

Four-state run
~~~~~~~~~~~~~~

``tb/fourstate/run.sh`` builds the top-level testbench on Icarus with
``fourstate_watch`` as a second top level and runs ``smoke`` up to 400 us of
simulated time (``FOURSTATE_US``). That takes in the reset, the ID polling, the 127
accesses of ``regs_pre.txt`` over SPI, the 1PPS load and the traffic on all twelve
links, which starts at 349.7 us. The check starts at the first sample at which
``rst_n`` and the PLL lock are high and ``rst_proc``, ``rst_tx``, ``rst_time`` and every
``rst_rx`` are low. Every watched signal is sampled each nanosecond, 500 ps off the
whole nanosecond, and a sample with any bit x or z fails. ``irq_n`` is open drain, so
only x fails there, and ``spi_miso`` is checked only while ``spi_cs_n`` is low.

==========================  ===============================================================
Group                       Signals
==========================  ===============================================================
pins                        ``phy_txc``, ``chip_txc``, ``phy_tx_ctl``, ``chip_tx_ctl``,
                            ``phy_txd``, ``chip_txd``, ``irq_n``, ``spi_miso``
clocks and resets           ``pll_lock``, ``clk_tx``, ``clk_proc``, ``rx_clk``,
                            ``rst_proc``, ``rst_tx``, ``rst_time``, ``rst_rx``, ``por_rx``,
                            ``rx_read_rst``, ``port_down``, ``link_up``
handshakes between units    ``rx_out_valid``, ``rx_out_ready``, ``rx_stat_toggle``,
                            ``tx_stat_toggle``, ``tx_en``, ``tx_er``, ``fb_drop``,
                            ``lk_req``, ``lk_rsp``, ``eg_evt``, ``arr_valid``, ``arr_pop``,
                            ``tod_synced``, ``tod_holdover``, ``rb_req``, ``rb_ack``,
                            ``time_ack``, ``count_ack``, ``table_ack``, ``miso_oe``
interrupts                  ``irq``, ``irq_link_lost``, ``irq_link_back``,
                            ``irq_ref_lost``, ``irq_locked``, ``ecc_single``,
                            ``ecc_double``
==========================  ===============================================================

The pins are those of ``olinda_tb``, the other signals those of ``olinda_top``. A
second run of 20 us with ``+fourstate_fault`` forces the transmit enable into the
output stage of link 0 unknown for 100 ns, and must fail on ``phy_tx_ctl``.

The run on the same files (Icarus 13.0) started the check at 2,044 ns and found no
unknown in 397,957 samples up to 400 us (142 s). The fault run failed as it must,
with ``phy_tx_ctl`` unknown from 4,060 ns in 96 samples. A probe of the same run
showed the head of each arrival queue of the time unit (``arr_frame``, ``arr_sec``,
``arr_ns``, ``arr_flags``) at x at 3 us and again at 400 us, with ``arr_valid`` low,
because the slot under the read pointer has not been written yet. The head is not
watched, because the transmit MAC uses it only together with ``arr_valid``.
