Known issues
============

Every missed target, failing test, unbuilt part and skipped check is listed here
with its reason. The README's status table points here.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason and state
   * - ``TLV_FULL`` unreachable
     - A telemetry TLV with 15 records and slots cannot fit inside the 256-byte
       window, so such frames give ``BEYOND_WINDOW``. At most 10 fit. The outcome
       is kept for transit mode. The ``tlv_full`` case shows ``BEYOND_WINDOW``.
   * - Hop delay requests that meet, outside the top-level cases
     - No top-level case writes ``DELAY_SNAP`` while a snapshot runs, clears the
       counters with ``CTRL`` bit 16, resets ``clk_proc`` during a snapshot or loads
       the time within the settle mark. The ``delay_blocks`` bench and
       the ``tod_settled`` bench cover them. The snapshots in ``hop_delay_wrap`` and
       ``hop_delay_second`` meet traffic on other blocks only, because a sample that
       meets the copy of its own block may land on either side of it.
   * - Cases with a short settle mark outside coverage
     - ``make coverage`` builds one testbench with line coverage and passes it to
       every case. A case with ``settle.txt`` (``hop_delay_wrap``,
       ``hop_delay_second``) runs on a build of its own without coverage, so its
       lines are not counted.
   * - Hop delay samples at the shortest frames
     - The review of the hop delay blocks as built (design review, V1 to V4)
       found, at frames of 5 bytes or less on all six PHY ports, samples lost
       during a snapshot of all blocks (V1), a waiting sample replaced by its
       port's next frame with ``lost`` clear (V2), and ``DELAY_STATUS`` bit 0
       clearing before the last snapshot word of one block is written (V3), on
       commit 12a821d. They are fixed in 1016be3 and 2bfdf6f, with runs T10 to T12
       of the ``delay_blocks`` bench that fail on the previous RTL, and the
       release 2.0 run (afedaaa) holds the fix. The longest sample wait, 7 cycles
       in the bench, is bounded at 9 by the proof given under Longest wait of a
       hop delay sample.
   * - Counters of transit mode
     - ``make size`` on commit 2bfdf6f gives the counters 4,851 LUT4 against the
       bound of 4,852 (a tenth over 4,411), so 1 LUT4 remains. The hop delay
       blocks' engine that yields to a waiting sample, the pick of its port
       first and the delayed sample load took 10 of the 11 that remained. The
       out-of-context counters (``flow/ooc_counters.sh``) reach 87.51 and 91.19 MHz
       on seeds 1 and 2 against 83 MHz. The counters use 25
       DP16KD in place of 18 (seven for the hop delay blocks), and the image 202 of
       the device's 208. The hop delay blocks keep a block's ops apart by an interlock on the port in
       place of forwarding, and issue snapshot copies ahead of the samples, as the
       transit mode specification now gives (section Hop delay blocks). The netlist
       smoke test and the block RAM check do not hold ``counter_delay``, whose
       RAMs rely on the DP16KD output reset. The delay_blocks testbench passed
       against the synth_ecp5 netlist of the counters with the project's DP16KD
       model on the RTL of 64a59a1 (the commands of
       ``tb/unit/delay_blocks/netlist.sh``, 20 minutes on Icarus), without its
       planted run. The egress round grows from 150 to
       174 flushes, and the counter bound from 152 to 177 cycles. The restructured
       counters of b2e7ef9 give 3,911 LUT4 in ``make size``, 11.3% below the
       base of 4,411. Since the size rule is taken on logic cells with both RTLs
       through this tree's flow, the counters give 4,926 against 7,093 cells
       (-30.6%) on the release 2.2 tree.
   * - Longest wait of a hop delay sample
     - A sample must be picked within 9 ``clk_proc`` cycles of its change, before
       its port's next frame can end at the shortest spacing. The wait is proved:
       ``tb/unit/delay_blocks/prove.sh`` shows by k-induction (SymbiYosys, yices,
       depth 30, about 6 minutes) that with every counted change of a port at least
       10 cycles after the one before and every other input of ``counter_delay``
       free, the loss flag never rises, which bounds every wait at 9. The same
       check finds a counterexample at step 11 in a copy that picks only in every
       second cycle. The proof is of the logic that synthesis builds (``SYNTHESIS``
       defined), with the asynchronous reset taken as synchronous (``async2sync``),
       and runs outside ``make unit``. A simulation check in ``counter_delay`` stops
       every RTL run in which a sample waits longer, and the delay_blocks bench
       shows it stopping that copy. The bench saw 7 cycles (runs T10 and T11).
   * - Hop delay samples 9 cycles apart
     - The wait bound takes a port's next counted change 10 ``clk_proc`` cycles
       after the last. Because ``clk_tx`` and ``clk_proc`` are treated as
       asynchronous and the change passes a two-flop synchronizer, two frame ends
       20 ``clk_tx`` cycles apart can reach the counters 9 cycles apart, and a
       sample picked after a wait of 9 would then be lost. Found by reasoning. The
       same proof with changes 9 cycles apart also holds (about 14 minutes), so
       every wait is at most 8 and no sample is lost at that spacing either. The
       transit mode specification still gives 9 and derives it from a spacing of
       10, and the simulation check in ``counter_delay`` stops at 9. Both could be
       tightened to 8, which was not done. No simulation sends changes 9 cycles
       apart.
   * - Timing on seed 23
     - Release 1.2 meets every clock and hold on the committed seed 1 and on seeds
       11 and 57 (``clk_tx`` 130.63, 132.45 and 138.03 MHz, run V). Seed 23 misses
       ``clk_tx`` by 68 ps (123.95 MHz): the time reset, from the reset controller's
       synchronizer to an arrival front's reset stage beside the PHY links, no logic
       and 7.39 ns of route. A box that held the synchronizer between the two sides
       (with a box for the time core) left two seeds in the static placer's final
       legalisation for over 30 minutes (release candidate 5a51ed9), so it was
       taken out again. Three attempts at the time core's and queue's worst paths
       are recorded in runs T, U and V. The ``clk_tx`` margin of the passing seeds
       is 0.35 to 0.76 ns, and the worst paths move between the time counter, the
       arrival queues and the chip transmit MACs from seed to seed.
   * - Place and route of release 2.1
     - ``clk_tx`` is not met in the full device. In the release 2.1 run (commit
       44f1ff8, clean clone) seeds 1 and 23 place and route, with router2
       converging, and reach ``clk_tx`` 107.97 and 110.83 MHz against 125 MHz;
       every other clock and hold are met on both (``clk_proc`` 72.01 and 79.62
       MHz, worst receive clock 133.26 and 129.40 MHz, ``spi_sck`` 116.69 and
       102.21 MHz). On both the worst path lies in port 3's chip transmit MAC,
       whose cells the MAC half of 30 columns lets spread from column 102 to 121
       and row 56 to 78 (5.17 and 3.65 ns routes). Seeds 11 and 57 diverged (least
       overuse 224 and 312 wires, 7,014 and 7,438 at iterations 92 and 87) and
       were stopped by hand. Three structural changes were made and each placed
       and routed on four seeds (run X): the SID table held at its entry (57 EBRs
       in place of 87), which let every seed place and two route where none had;
       the MAC halves widened from 24 to 30 columns, without which the static
       placer's strict legalisation does not end at 89 % of the logic cells; and
       a copy of each port's final time bus register for each side, after the
       time bus into the PHY hop delay sum limited the one routed seed of the
       netlist before it to 108.15 MHz. A fourth, the SID RAMs held to the centre
       columns, made the overuse worse. Holding the chip MAC halves at 24 columns
       again with the PHY halves at 30 (run X, X-F) ended legalisation on three seeds
       but none converged (least overuse 285, 613 and 476 wires, growing after). What
       limits it
       is the density: 74,933 of 83,640 logic cells after packing in release 2.1
       against 69,982 in release 1.2, so the MAC halves need room that lets the
       MACs spread, and the lookup's box keeps the overuse that decides which
       seeds converge.
   * - Place and route of release 2.2
     - No seed of release 2.2 is routed, so ``clk_tx`` and the other clocks are
       not met. In the third release run (18d351c, ``runs/release-2.2c``), with the
       arrival fronts held in PHY-side regions besides the centre boxes, the static
       placer placed all four seeds, and router2 was stopped after 4,800 s on each:
       least overuse 4,981, 3,908, 7,499 and 365 wires on seeds 1, 11, 23 and 57,
       rising again to 8,445 to 13,632 when stopped, most of it in the lookup's
       and SID boxes. The least overuse moves by more than a factor of ten between
       seeds and between netlists that differ in two small units, so which seed
       comes near convergence is not predictable. The image packs into 65,352 of 83,640 logic cells
       (78.1 %, against 74,933 in release 2.1 and 69,982 in release 1.2), but with
       the floorplan of release 2.1 the static placer's strict legalisation did not
       end on any of the four seeds of the release run (dfb2721), nor on any of the
       netlists between the two releases (run Y). Three attempts: the logic cells
       taken out (short arithmetic in LUTs, unread carry outs, the counters and the
       arrival queues in block RAM); floorplans that keep the carry chains,
       distributed RAMs and flip-flops of the rewriters and counters out of the MAC
       halves, MAC halves of 34 columns, and HeAP in place of the static placer;
       and the floorplan of centre boxes only (5897193, run Z), which placed seed 1
       alone, whose routing did not converge (least overuse 4,265 wires, most of
       it in the lookup's and SID boxes). HeAP names the cells it cannot place:
       a LUT packed with a transmit MAC flip-flop of asynchronous set, a feed-in
       carry cell and a distributed RAM of the time unit. nextpnr-ecp5 lets the
       flip-flops of one tile share their clock and set/reset, and its legaliser
       moves only cells outside clusters, so a region that mixes clocks and reset
       kinds can hold no legal site for a clustered cell. The best figures remain
       release 2.1's, ``clk_tx`` 107.97 and 110.83 MHz on seeds 1 and 23. Not
       tried: one reset kind across the MACs and their neighbours, per-port MAC
       boxes sized from the release 2.2 figures, and HeAP with a longer cell
       placement timeout. The counters' (clock, set/reset) groups with fewer than 8
       flip-flops grew from 43 to 161 with the reset fixes of the counter block RAM
       review, which may add to it.
   * - Frame number route into the arrival fronts
     - The routes from ``frame_gray`` and ``frame_bin[0]`` to each arrival front's
       first flops must keep within the 3.01 ns that the arrival stamp's error
       budget leaves them (interface timing budgets, section Stamp error), which
       ``flow/pnr.sh`` checks on every routed seed. No seed has routed. With the
       fronts held in the PHY-side regions, the placer's estimate of the longest
       route, wire alone, is 4.22, 4.59, 4.84 and 4.22 ns on PHY link 0 and 4.71,
       4.96, 4.96 and 3.91 ns on link 3 on seeds 1, 11, 23 and 57 of release run
       2.2c, and link 4 of seed 23 (3.04 ns) and link 5 of seed 11 (3.29 ns) are
       over the bound too, so the bound is missed. Three
       attempts: boxes of 4 by 4 tiles holding each front at its receive pins
       (seeds 1, 2 and 23 stopped with "Unable to find legal placement"), boxes of 6
       by 6 tiles holding each link's frame number registers with the front's
       first flops (seeds 1 and 2 still in strict legalisation after 13 minutes,
       stopped by hand), and the PHY-side regions, which place but give longer
       estimates than fronts left free (3.29 and 2.11 ns on seeds 1 and 2 of the
       first release netlist). The front takes the time counter's bus, whose box
       is on the chip side, which may draw it from its receive MAC; that was not
       measured. The budget rests on
       assumed figures for the receive clock insertion (3.0 ns), the duty cycle
       and clock skew, the loop's ripple (0.5 ns) and the input routes before
       routing (1.5 to 2.2 ns).
   * - Transmit MAC consume cone
     - The loop from ``consume`` back to itself is one LUT, but the cone into
       ``consume`` and ``consume_data`` is five LUT levels out of context, where the
       aim was about two. One place and route of the full device with the change
       (seed 1) did not converge in 3,600 s (least overuse 269 wires), so its effect
       on ``clk_tx`` there is not known. ``make tb`` was not run to the end on it,
       and the egress and delay word unit benches were not run (``runs/ooc-mac``).
   * - Transmit MAC equivalence proof
     - ``tb/unit/mac/prove_equiv.sh`` reads the former ``mac_tx`` from commit
       56d49bb (or from the checkout named in ``MAC_EQUIV_REPO``, which the
       planted-fault runner sets for its copies), so the link-layer testbench
       fails in a clone whose history lacks it. The base case starts every register of both sides at zero, so it
       assumes that registers without a reset power up equal on both sides. The
       proof is of ``mac_tx`` alone with ``flush`` tied to ``flush | rst``. That
       ``tx_port`` meets the tie is checked by the link-layer testbench's
       assertion in simulation only, not proven. On the PHY side the status
       report (toggle, status word and delay word) is left out of the proof,
       because it waits for the hop delay of a short frame, which the former
       ``mac_tx`` did not, so it is checked by simulation alone.
   * - SID table held at its entry
     - The lookup holds each SID once, at its entry (specification, section SID
       table), in place of a full SID in each of the 8,192 slots, so its block
       RAMs fall from 87 to 57 and its widest read word from 150 to 137 bits. The
       change's text was reviewed independently (design review, section Lookup
       storage review), and every row of that review is answered. The RTL that
       followed was not part of that review. In the full device (run X, X-C) it
       took the overuse at router2's iteration 19 on seed 1 from 3,464 to 1,893
       wires and let all four seeds place, and seeds 23 and 57 routed, where
       without it none did; the lookup's box still holds most of what is left
       (``u_lookup.sid_encoded``, the SID RAM's write word, leads). Out of context the lookup reaches 115.23, 99.98 and 101.91 MHz
       on seeds 1 to 3 against 83 MHz (92.26, 89.17 and 99.29 MHz before the
       change), its worst path on each seed from the bucket or profile RAM into its
       check, as before (``runs/ooc-lookup``). The response bound grows from 21 to
       25 cycles. An entry holds one SID, and the rule of one entry per SID is the
       host driver's. The device does not detect a break of it: two valid slots
       that name one entry with different SIDs serve the SID written last, and
       lookups of the earlier SID miss and leave without telemetry, where release
       1.2 served both. The transit mode specification (section Enabling) lists
       this and every other difference that a host can see between the two
       images. The model, its host driver at full load,
       the case generator and the case folders keep the rule
       (``model/tests/test_table.py``), and the lookup unit testbench shows the
       outcome of a break. The netlist's block RAM check
       (``tb/netlist/ram_check.v``) holds the new slot and SID tables. Its clean
       run passed with no mismatch (973 SID reads meeting a write) and its three
       planted faults failed, run by hand with the commands of
       ``tb/netlist/run_smoke.sh``. The netlist smoke test of the whole design was
       not run separately; the release 2.1 run passed the netlist smoke test, the
       full-size case ``live_update_full`` (4,096 SIDs, removals and additions at
       full load) and the long rate cases on the new storage.
   * - Time unit out of context
     - ``flow/ooc_time.sh`` gives 177.84, 168.55 and 174.06 MHz for ``clk_tx`` on
       seeds 1 to 3 (commit 799ee57, ``runs/ooc-2.2c``), above the 167 MHz bar,
       seed 2 by 1.55 MHz on a path from the seconds (``sec[36]``) through the label
       window's comparison, six LUTs, into a flag of the 1PPS decision. The spread
       between seeds is about 10 MHz, so another seed can fall below the bar.
   * - Arrival queue head in block RAM
     - Each arrival queue holds its head in the output register of its block RAMs
       and the entry behind it in their read latch (microarchitecture manual,
       section Time unit), in place of four prefetch slots in distributed RAM. The
       synthesized time unit falls from 4,431 to 3,838 logic cells after packing
       (78 TRELLIS_DPR16X4 and 123 LUT4 fewer) and from 3,535 to 3,493 flip-flops,
       and ``flow/ooc_time.sh`` gives 181.75, 171.91 and 171.70 MHz on seeds 1 to 3,
       seed 3 on a queue's read enable (six LUTs from ``fetch_ptr``). A fresh review
       found three text faults, answered (design review, section Time counter and
       arrival queue review). The pop from
       the chip transmit MAC now reaches the RAMs' read and output enables, and the
       head leaves the RAM's output register for that MAC, two paths that cross
       the device and that the unit's out-of-context run does not time, because
       they end at its ports. The
       behaviour of the output enable in 36-bit mode is taken from the DP16KD
       model of the testbenches and was not tried on a device.
   * - Rewriter out of context
     - ``flow/ooc_rewriter.sh`` gives 111.25, 116.54 and 114.21 MHz on seeds 1 to 3
       (commit 799ee57, ``runs/ooc-2.2c``), above the 110 MHz bar that the script
       sets for the rewriter by 1.25 to 6.54 MHz, and above the 83 MHz that a third
       over ``clk_proc`` asks. The worst path of seeds 1 and 2 runs from the pair
       register through the TLV start decoders and moves into the walk memory's
       write data (9 LUT levels, 6.97 and 6.57 ns of route), and that of seed 3 from
       the input queue's head into ``bank_walking``. The margin on seed 1 is thin, so
       another seed or a change of the reader can fall below the bar.
   * - Latency of a header that ends in a short TLV
     - The walk now decides the last two header words at the first step on the last
       pair (microarchitecture, section End of the TLV walk), so every insert,
       append, fill and forwarded fault whose last start or fault that step takes
       leaves 9 cycles after its last header word, as the best form does. Runs
       ``d_tail_sweep`` and ``d_tail_sweep_transit`` measured 9 cycles for every
       form and pass in ``make unit``. Before the change they failed with up to 12
       cycles against 9 (release 2.1 RTL, run from the former pending bench).
       Forms that need further steps on the last pair remain late: a Pad1, a PadN
       of 6 bytes and a Pad1 faults with ``PADDING_LONG`` at 10 cycles, and five
       starts in the last two words (clean, or with an overrun at the last start)
       leave at 11 cycles (runs ``d_end_forms`` and ``d_end_forms_transit``, which
       require each form's count). The worst measured form is therefore 2 cycles
       (32 ns) behind the best one, and its budget reads 2,923 ns against the 3 us
       limit (specification, section Latency budget). A walk that is behind the
       reader after a stall, while the reader pops its backlog of words, ends
       later by its lag.
       ``rate_tail`` in the release 2.2 run (dfb2721) measured at most 2,494 ns,
       against 2,542 ns in release 2.1.
       ``make size`` on commit fbd15a0 gives the rewriter 3,405 LUT4 against
       3,191 (+6.7 %, within the tenth), 436 CCU2C, 1,684 flip-flops and 108
       TRELLIS_DPR16X4. On commit f20c693 it gave 3,550 and failed. The growth
       there came from the synthesis with the hierarchy kept, which saw neither
       the zero low bits of the header end nor the unused outputs of the start
       decoders while they were a module of their own, and from a read bypass
       that yosys built beside the header store's block RAM (design review,
       row W1).
   * - Rewriter bench reads the held SID by name
     - The rewriter no longer drives its SID out, so the rewriter's unit bench
       takes the SID of a request from the internal register ``request_sid`` for
       its hash and compare checks. Renaming that register breaks the bench's
       build, not its result.
   * - RGMII capture window
     - The receive sampling point depends on the clock insertion delay from the RXC
       pin to the I/O registers, which neither the Trellis data nor nextpnr give.
       The design assumes 3 ns (simulation model of DCCA) with a 1 ns data delay.
       The DELAYF and DELAYG step of 25 ps is also assumed. See the interface timing
       budgets.
   * - Gap after an underrun
     - After an underrun the next gap is always 12 bytes, because the rest of the
       cut frame is still being discarded, where 11 would be allowed. An underrun
       can also be declared up to 3 bytes before the buffer is empty, because a word
       must see the next one to place the FCS.
   * - Receive statistics at gaps under 8 bytes
     - The counters take every report on all twelve links at once, but the receive
       MAC sends at most one report every 9 cycles and holds four. With gaps under
       8 bytes a report is dropped in the MAC when four are waiting, so a burst of
       frames that the receiver discards at its FIFO's fill level is undercounted.
       A frame that starts within 3 cycles after a frame ending inside its tag is
       discarded as a framing error.
   * - Arrival stamps in an overload
     - The arrival queue holds 256 stamps a port, more than the 171 frames that
       the chip-side frame buffer admits ahead of a frame, so a backlog that the
       buffer holds costs no stamp. In ``tb_arrival_runts`` (mac unit bench),
       290 frames with runt bursts at 1-byte and 8-byte gaps left up to 74 frames
       waiting, and all 130 valid frames and 160 runts were stamped, within 2.0 ns.
       The same bench on the 16-entry queue fails with 144 errors (36 valid frames
       and 108 runts with time valid clear). An overload that keeps the buffer
       above its admission level can still fill the queue with the stamps of
       refused frames, and frames that arrive then go with time valid clear. This
       was found by reasoning and has no case.
   * - Sustained short input gaps
     - A source that keeps sending 8-byte gaps outruns a transmitter that shortens
       to 11 at most. The frame buffers absorb bursts of such gaps, not a sustained
       stream.
   * - Table ECC scrubbing
     - Corrected table words are not written back, so a stored single-bit error is
       counted at every read of its word, and a second flip in the same word makes
       it uncorrectable until the host rewrites it.
   * - Egress latency margin
     - The latency budget carries the pipeline measured in the release run, 539 ns
       at the start level of 11 words, less the 80 ns that the PHY start level of
       6 words takes off it, 459 ns, and the sum of its terms is 2,891 ns, 109 ns
       inside the 3 us limit. The 80 ns are derived from the emitter's rate and
       measured on ``rate_tail`` and ``rate_ppm_slow`` (2,542 and 2,491 ns,
       against 2,654 and 2,571 ns at 11 words). The pipeline grew
       by 32 ns between commits 93b5965 and b5a353b, which was not traced to a
       change.
   * - Rewriter input queue at gaps under 6 bytes
     - Back-to-back frames of 1 or 9 to 12 bytes with gaps under 6 bytes outrun the
       rewriter by up to 4/7 word a frame. A sustained stream reaches the almost-full
       level, where the receive MAC discards frames. Those discards are counted as
       receive FIFO overflows, but the status spacing loses most of them in such a
       burst.
   * - Time unit at the top level
     - Lock needs a rate window of 2^26 ``clk_tx`` cycles (0.54 s), which no
       top-level run reaches, so ``ref_loss`` loses and regains the reference while
       acquiring. Stamps within 8 ns while locked, the holdover bound and the flag
       clearing at lock are checked by the time unit's own long runs
       (``tb/unit/time/rate_long.sh`` and ``make holdover``). CI runs the time unit
       bench with a 2^15-cycle window. A reference phase step shorter than one cycle
       inside a window is not detected. ``TIME_STATUS`` can lag the lock interrupt
       by up to 0.25 us.
   * - Arrival in the first cycle after a time unit reset
     - The arrival queue does not take it, because of its settle window. Nothing
       changes at the pins, because every tag carries time valid clear until the
       time is loaded again (``first_time``).
   * - Latency behind a deep input queue
     - At chip-link gaps under 6 bytes the input queue is bounded at 500 words
       (about 8 us) but no latency bound is given, so a frame forwarded behind a
       full queue breaks the 3 us limit. An earlier version of ``queue_bound`` saw
       3,017 ns.
   * - Counter high words at the top level
     - No port or link counter reaches 2^32 in a top-level run, so their high
       words always read zero there, and only the per-SID latch tests the SPI
       look-ahead rule at the top level. The unit bench tests the counter latch.
   * - Report boundary of a clear and a ``clk_proc`` reset
     - The specification counts a receive or transmit report from its toggle
       change, and a clear keeps exactly the events from the clear's cycle on. The
       counters see a toggle 2 or 3 cycles after it changes, so a report whose
       toggle changed in the 3 cycles before the clear is counted after it, and
       one that changed at the end of a ``clk_proc`` reset can be counted too. The
       strict runs of the ``counters_spec`` bench (``pending.sh``, not part of CI)
       fail on it on the counters in block RAM. Seed 1 reads one receive frame
       above the strict bound on link 1 after its clear at 421,880 ns, and seed 2
       one frame above on links 0 and 8 and one oversize frame above on link 8
       after its clear at 426,600 ns. On the release 2.1 counters seed 1 passed because no report fell
       in that window. The host cannot place a clear within 3 cycles of a frame, so
       either the wording of the specification or the RTL must change. The CI run
       of the bench (seeds 1 and 2) accepts those reports either way.
   * - Read-inclusion bounds across a ``clk_proc`` reset
     - The sweeps pause while ``clk_proc`` is in reset, so a flush due in the
       reset comes up to the reset's length later. A read within one round after
       the reset can then miss a report that reached the counters more than the
       102 or 71 cycles of the specification before it, by up to that length (16
       cycles for a ``RESET_CTRL`` pulse). The report is counted at its flush and
       no count is lost. On the release 2.1 counters the sweeps restarted from
       their first counter, which could delay a flush by a whole round. Found by
       reasoning. The ``counters_spec`` bench accepts every event of the 177 cycles
       before a reset either way, so no run checks it.
   * - Clear cut short by a ``clk_proc`` reset
     - ``rx_clearing``, ``tx_clearing``, ``egress_clearing`` and the per-SID
       sweep are reset, so a ``clk_proc`` reset inside the round after a clear
       leaves the counters not yet swept with their values from before the clear.
       A ``RESET_CTRL`` write comes at least 160 cycles after the ``CTRL`` write,
       after the receive and transmit clear rounds, but within the egress round of
       up to 177 cycles and the per-SID sweep of at least 4,096 cycles. A board
       reset or a loss of PLL lock can meet any of them. Found by reasoning in the
       counter block RAM review, not simulated.
   * - Counter carry into the high words in CI
     - Carrying a byte count past 2^32 takes about 1.2 million ``clk_proc``
       cycles, which Icarus runs in about 14 minutes, so the ``counters_spec`` CI
       run reads high words of zero only. ``tb/unit/counters_spec/wrap.sh`` runs
       the carry outside CI.
   * - Arrival stamps on both ``clk_tx`` edges
     - The falling-edge split of the arrival stamp assumes that the falling edge of
       ``clk_tx`` is at mid-cycle at the first flip-flops. Duty-cycle error and skew
       between the routes of the frame number and of ``frame_toggle`` widen one side
       of the 2 ns range by that amount, and the same holds for the 1PPS input,
       which is sampled on both edges in the same way. nextpnr-ecp5 reports no
       falling-to-rising ``clk_tx`` path, so ``flow/pnr.sh`` bounds the half-cycle
       paths from ``frame_fall_sync_2`` to ``frame_fall`` and from
       ``pps_fall_sync_2`` to ``pps_fall`` in every seed's routed SDF against
       3.3 ns. No seed has been routed with the 1PPS path. The bound rests on an
       assumed duty cycle of 45 to 55 % and an assumed clock skew of 0.3 ns,
       because neither tool gives them.
   * - Lock after a reference loss needs the 1PPS
     - After a loss, lock returns only after a 1PPS edge has confirmed or stepped
       the time, so a board without 1PPS keeps the holdover flag set until the time
       unit is reset. ``TIME_STATUS`` shows neither the realignment mark nor the
       holdover flag in free-run.
   * - Discipline disabled by the host, no top-level case
     - Clearing ``TIME_CTRL`` bit 2 while the unit is acquiring or locked sets the
       holdover flag from commit 456a62c on (specification, section Time). Before,
       the flag stayed clear and every stamp claimed full quality. Two runs of the
       time unit bench check it. ``disable``, written from the specification and
       run by ``tb/unit/time_disable``, clears the discipline while locked and while
       acquiring and requires the flag on every bus cycle and arrival stamp from
       1 us after each clear until the next lock. It failed on the RTL before the
       fix (none of 7,379 bus cycles flagged) and passes on it (0 of 7,379 bus
       cycles and 0 of 204 and 200 stamps without the flag). ``disable_directed``,
       the fix's own check in ``tb/unit/time/run.sh``, finds the flag 112 ns after
       the write in both states. No top-level case disables the
       discipline, so the record and tag flags of a disable have not been seen at
       the pins.
   * - Receive FIFO after a ``clk_proc`` reset
     - ``rst_proc`` also holds each receive crossing FIFO's read side, and its write
       side leaves reset two receive edges later, so a frame that starts in that
       window is discarded and counted as an overflow. Found by reading the RTL, no
       case (``first_proc`` checks the register bus only).
   * - Whole frame forwarded as ``TRUNCATED`` after a receive reset
     - A receive reset stops the rewriter's TLV walk, so a frame whose last word
       the rewriter has read before its walk ends is forwarded unchanged as
       ``TRUNCATED``, although it arrived whole and its profile would have it
       rewritten (specification, section Frames in flight). A probe on the
       rewriter's unit testbench found it on commit 2e769cd, and is not committed.
       It sends 16 chip-link frames (inserts of 106 and 130 bytes with 24 or 48
       bytes of Pad1 and empty TLVs and no payload, inserts with a 400-byte
       payload, lookup misses) with the output stalled 75 % and the lookup delayed
       to 28 cycles, and raises ``port_down`` for 12 cycles in 1,046 runs, each at
       another cycle, among them every cycle in which a frame's last word was in
       the input registers or its walk ran after it. The walk ran 1 to 6 cycles
       after the last word, and all 32 resets in those cycles left the frame
       unchanged as ``TRUNCATED``.
   * - Block RAM collisions on two-state and distributed RAM
     - A block RAM read that meets a write of its word is unknown on Icarus and
       inverted on Verilator, in the RTL and in the netlist models (specification,
       section Dual-port RAMs). On Verilator a use shows only where the inverted
       word changes a checked output. The collision window of one clock period for
       two clocks is the models' own, and in 36-bit mode a write of one lane makes
       the whole word undefined, which may be stricter than the device. The
       distributed RAMs rely on the path from the write clock to the read output
       meeting the cycle, and whether nextpnr-ecp5 times that path of
       ``TRELLIS_DPR16X4`` was not checked. The four-state run was not repeated
       with the unknown words, and the netlist runs on Verilator only, so the
       unknown words of the netlist model have not been simulated. The netlist
       smoke test logs every read that meets a write, but only for ``smoke``.
       The netlist model counts a 36-bit write only where a lane is enabled, as the
       RTL model does, and the block RAM check holds the egress counters, so
       ``smoke`` passes on the netlist again (Verification, section Netlist smoke
       test, working tree over commit 24845ea). Its 142 block reads that meet a
       write are all in RAMs that the specification lists with collisions.
   * - Transit mode reviews
     - The second transit mode review (U1 to U10) and the review of the hop
       delay blocks as built are in the design review, with what covers each. The
       unit interfaces and the fixes of T5, T7 and T8 were reviewed in the second
       review. The specification's text after U3 to U10 (gap at ``FIXED`` clear,
       valid mark, snapshot number, reset during the clear, hop delay blocks as
       built) has not been reviewed again.
   * - Flash boot review
     - The flash boot review (F1 to F7) is in the design review, with what
       covers each. The specification's text written for it (configuration
       times and limit, step 5, read-back retry, busy waits, pins) has not been
       reviewed again.
   * - PHY start level review
     - The PHY start level review (P1 to P4) is in the design review and was
       answered in the specification's text alone. The two testbench cases that
       it proposed for ``s_start`` were not added: back-to-back frames with the
       link fast, checked on the largest wait past the start level (P1), and long
       frames that find the transmitter idle, with their least level quoted in
       the specification (P2). The settled backlog of 44 to 46 bytes and the
       least level of 22 bytes come from the review's cases on an uncommitted
       copy of the ``s_start`` testbench, and the least level of 19 bytes is
       derived, not shown by any committed run. A frame over 2,048 bytes that
       waits for buffer space (P3) is derived and has no case.
   * - Dual boot fallback not tried on a device
     - The card is to start release 2.x from flash address 0 and to fall back to
       the golden image at 0x800000 through the jump command at 0xFFFF00 (transit
       mode specification, section Flash image and upgrade). Whether the device
       takes the jump on a blank slot, on a corrupt slot and after an upgrade cut
       short, and whether it reads the jump block where and as ``ecpmulti
       --golden`` writes it, has not been tried. In its place
       ``scripts/check_flash.py`` decodes the jump block, which equals
       ``ecpmulti``'s bytes for the same golden address, and decodes each slot
       through ``ecpunpack`` (run flash B).
   * - Reload time
     - At the default master clock (2.4 MHz on one data line, assumed) the golden
       image loads in 6.0 s and an uncompressed image in 6.4 s, a corrupt
       operational image takes up to 12.4 s to the end of the golden load, and a
       slot with no preamble up to 34.0 s, if the device reads on from address 0
       to the golden image's own preamble. How far the device searches is not
       known. The control CPU's configuration limit of 40 s rests on these
       figures, which are computed from bitstream sizes and have not been
       measured. Release 2.0 has no bitstream, so its own size is not known.
   * - Board wiring for the flash boot
     - The ``CFG[2:0]`` strapping for master SPI, the control CPU's path to the
       flash, ``DONE`` at an input of the control CPU, the ``PROGRAMN`` pin (or
       JTAG for ``REFRESH``) at the control CPU and the block protection of the
       flash's upper half are assumed. So is the release of the ECP5's master
       SPI pins, the dedicated clock pin ``CCLK`` included, after configuration
       and while ``PROGRAMN`` is held low. None of them was checked on a board,
       and no board file was read. The Project Trellis package data lists no
       ball for ``CCLK`` or ``DONE``, which are dedicated pins, so their balls are
       not given (run flash C).
   * - Flash upgrade procedure
     - The control CPU's upgrade (the jump command check before step 1, the
       waits for the flash's busy bit, the retry after a read-back that differs,
       the ``DONE`` fall within 1 ms and rise within 40 s, and the ``VERSION`` of
       the release written) is given in the transit mode specification, section
       Flash image and upgrade, and is not part of this project. No test covers
       it (design review, F1 to F3 and F7). The 1 ms limit for ``DONE`` to fall
       is an assumed figure.
   * - Flash image of release 2.0
     - ``make flash`` has not been run in full, because release 2.0 gives no
       operational bitstream. The assembly and the check ran on the golden
       bitstream of the recorded digest with a small counter design in the
       operational slot (run flash B).
   * - Latency behind an insertion point
     - Release 1 takes the 3 us limit on the first byte of a frame. The latency of
       a byte behind an insertion point exceeds that of the frame's first byte by G
       byte times, up to 1,344 ns (G = 168). Found by reasoning in the transit mode
       review, no case.
   * - Size against the estimates
     - The counters (5,197 logic cells out of context, run ``counters-ebr``) and
       the time unit (about 3,200) are larger than the requirements' estimates of
       1,500 and 2,400 LUTs. Neither was sized to match them. The counters were
       restructured after release 2.1: the link counters moved from distributed
       RAM rows into two block RAMs with one adder each, the narrow counts became
       shift registers and a flush became a synchronous reset. That took them
       from 8,040 cells to 5,197 and the packed image from 74,933 to 72,080
       logic cells. ``counters`` itself still has 2,509 LUT4 and 304 CCU2C (the
       accumulators, flush multiplexers, status capture and host path), and
       ``counter_delay`` 383 LUT4 and 52 CCU2C.
   * - Counters out of context
     - ``flow/ooc_counters.sh`` gives 89.17 and 88.87 MHz on seeds 1 and 2 against
       83 MHz for the restructured counters with the reset fixes (5,201 logic
       cells, 4,300 flip-flops, 24 DPR16X4, 29 DP16KD, run ``counters-reset``),
       against 90.60 and 87.49 MHz before those fixes (b2e7ef9) and 87.51 and
       91.19 MHz for release 2.1. The worst path on both seeds is the per-SID
       RAM's read into its adder, which did not change.
   * - Restructured counters, checks not run
     - The netlist smoke test, the block RAM check and place and route of the
       full image were not run on the restructured counters, and the block RAM
       check does not yet hold the link RAMs. The unit bench's stress run never
       meets two host reads in one round of the receive RAM, which the round of
       98 cycles allows for. The plan and its first RTL were reviewed (design
       review, section Counter block RAM review), and B1 to B3 are fixed. The
       fixes of B1 and B2, which take the sweep positions and the stage valid
       bits of ``counter_ram`` out of the ``clk_proc`` reset, have not had a
       fresh review. Of ``make tb`` only the cases ``reset_proc``, ``runt_counters``,
       ``first_proc`` and ``smoke`` were run on them, and they pass (run
       ``counters-reset``).
   * - LUT4 of the rewriter and counters
     - Synthesis maps a short ``$alu`` to LUT logic in every unit, which takes the
       packed image to 68,917 logic cells (``runs/size-cells``). Counted as LUT4
       alone against release 1.2 synthesized by its own flow, which keeps those
       carry chains, the rewriter gives 3,843 against 3,191 (+20.4%) and the
       counters 5,015 against 4,411 (+13.7%). The bound of a tenth is taken on
       logic cells with both RTLs through this flow (+9.0% and +7.7%), and the
       LUT4 figures are kept beside it in ``make size``. The carry feed-in and
       feed-out cells of the packer are in neither count. Full place and route
       was not run with the map.
