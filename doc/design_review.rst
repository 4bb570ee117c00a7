Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Every finding below was
shown with a failing case. The table gives the case, its severity, the fix taken
into the specification, and the test or run that covers it. A finding whose test
does not exist yet says so, and is also listed in the known issues.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a slot of h2(SID) XOR d, two SIDs of one bucket with equal 12-bit h2
       share a slot for every d. About one such pair is expected in 4,096 random
       SIDs, so 63% of full sets cannot be placed.
     - serious
     - Bucket word holds a 2-bit hash select and a 13-bit displacement into 8,192
       slots, so the table is at most half full. Updates write new slots, then the
       bucket word, then clear old slots.
     - Placement test of 4,096 random SIDs on 1,000 random sets, adds and removes at
       full load checked after every write (model unit tests).
   * - R2
     - Back-to-back smallest SRv6 frames with the header read, emitted and the body
       copied in sequence used all 51 cycles before the lookup wait.
     - serious
     - Reader and emitter run at once with a two-bank header store. A frame costs
       the larger of reads and writes plus 8 cycles (specification, Processing
       budget).
     - Case ``back_to_back_min`` on all six ports at the top level, and the
       rewriter's unit rate test.
   * - R3
     - Chip link 100 ppm fast, oscillator 100 ppm slow, chip shaping for growth
       only: the buffer gains 25,000 bytes a second and overflows after 0.57 s.
     - serious
     - Every transmitter shortens the gap by one byte while the next frame is
       queued (specification, Inter-frame gap).
     - Long Verilator runs ``rate_ppm_fast`` and ``rate_ppm_slow`` (``make long``): 8 ms
       at line rate on all twelve links 200 ppm fast or slow, no drop, egress
       backlog flat at 308 bytes, latency at most 2,538 ns. The run records are in
       ``runs/long/``.
   * - R4
     - The ingress gap threshold at half of a 2 KB FIFO held 8.2 us of data.
     - serious
     - Same gap rule as R3 on every transmitter.
     - The R3 runs, ingress direction: backlog held at 76 bytes, latency at most
       714 ns.
   * - R5
     - A receive reset after an odd number of frames flipped the arrival event
       toggle, so every later tag carried the previous frame's time.
     - serious
     - 4-bit Gray frame number, reset only at power-on, travels with the event and
       with the frame. The tag builder drops older stamps and clears time valid when
       none matches.
     - Time unit and MAC unit tests of queue matching. Cases ``reset_rx`` (receive
       resets mid-frame on a chip and a PHY link) and ``reset_time`` at the top
       level.
   * - R6
     - A chip link stops 200 bytes into a cut-through frame. The transmitter waits
       inside the frame until the 8 us detector acts, and the buffer then looks full.
     - serious
     - On underrun the frame ends at once with a stomped FCS and the rest of it is
       discarded as it arrives.
     - MAC unit test of underrun. Case ``clock_stop``: a chip link's clock stops
       inside a 1,490-byte rewritten frame, the frame leaves cut with a stomped FCS,
       the other links are exact and the port resumes after the clock returns.
   * - R7
     - A frame aborted 20 bytes after the tag never reaches the 32-byte start level
       and blocks its port.
     - serious
     - A frame starts on 32 bytes or on its end.
     - Case ``runt_abort`` at the top level.
   * - R8
     - The clock-loss detector watched a toggle held still by the reset it asserts.
     - serious
     - The toggle divider is reset only at power-on.
     - Reset unit test of clock stop and return.
   * - R9
     - 168 bytes of Pad1 walk at one byte a cycle while two arrive.
     - serious
     - Two TLV starts a cycle. Two Pad1 in a row and padding over 7 bytes are
       malformed.
     - Cases with Pad1 runs and alternating Pad1 and zero-length TLVs back to back.
   * - R10
     - An append changes the record count, and transit mode the free-slot count,
       but only length fields were patched.
     - minor
     - Both counts are patched.
     - The length decoder checks both counts on every rewritten frame.
   * - R11
     - A header ending at byte 255 or 256 was inside the window but not inside the
       256-byte store with its 2-byte offset.
     - minor
     - Each bank holds 66 words.
     - Case ``header_end``: ends at 246, 250, 254, 258 and 262 with zero, one and
       two VLAN tags. A header end is 54 + 4 x VLAN count + 8n, so ends at 255 to
       257 cannot occur, and 254 and 258 are the edges.
   * - R12
     - Word counts per frame were low.
     - minor
     - Recounted in the specification, Processing budget.
     - Arithmetic only.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's own figures gave 2.05 us hold-back, 0.48 us pipeline and up to
       0.8 us clock-offset backlog, 3.33 us in all, and shortening only began 64
       bytes above the start level.
     - serious
     - Shortening begins at the start level plus 16 bytes, and the backlog term
       (50 bytes, 0.4 us) is part of the window's derivation (specification,
       Latency budget).
     - The top-level testbench checks the latency of every frame.
   * - S2
     - Transmitters sent 8-byte gaps, which leaves a downstream receiver 7 bytes
       after one more byte of clock compensation.
     - serious
     - A gap is shortened by at most one byte, to 11.
     - The top-level link monitors fail on any gap under 11 bytes. MAC unit test
       of the gap rule.
   * - S3
     - Freezing the increment on reference loss kept the momentary proportional
       correction, so an 8 ns phase error became an 8 ppm frequency error in
       holdover.
     - serious
     - Holdover runs from the oscillator rate measured against the reference over
       windows of 2^26 ``clk_tx`` cycles (specification, section Time, Rate and
       holdover). Until a rate has been measured, the proportional term is dropped
       and the integral term runs the counter.
     - Rate window at full size, ``tb/unit/time/rate_long.sh``, and the holdover
       acceptance bench, ``tb/unit/time/holdover_run.sh`` (``make holdover``).
   * - S4
     - Appending a 20-byte record moved a following HMAC TLV off its 8n alignment.
     - serious
     - The TLV header (8 bytes) and every record (16 bytes) are multiples of 8, so
       the SRH padding never changes and every TLV behind the insertion point keeps
       its alignment.
     - Case ``foreign_tlvs``, and the length decoder checks HMAC alignment.

Holdover rate review
--------------------

The change that runs holdover from a rate measured over 2^26 ``clk_tx`` cycles was
reviewed against the specification, the microarchitecture manual and the RTL of
the time unit. High marks wrong stamps or flags in normal operation, medium a
stated bound or rule that does not hold in a reachable case, and low the
documentation or a margin. The failing cases were simulated on Verilator with
``time_core`` and ``time_dist`` alone at the full window, and H3's reset case on
Icarus with ``time_unit`` at a window of 2^12 cycles. These benches were written
for the review and are not part of the repository. The window length error, the
quantization of the count, the accumulator widths at ±100 ppm, the shift by 6,
the rejection of bad intervals and of an edge overdue at the window's end, a loss
in mid-window, a 1PPS load, a time unit reset, a non-zero ``TIME_INCR_ADJ`` and
the lock time were worked through by arithmetic and by reading the RTL, and no
fault was found in them. Every window counted in those simulations was within its
bound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The loop sees the phase modulo 100 ns, so a reference that returns after
       the holdover error has passed 50 ns is taken at the wrong edge. At 37.3 ppm,
       with the oscillator 0.1 ppm faster during 0.7 s of holdover, the error at the
       return was 69.8 ns. The loop read it as -30.2 ns, lock returned 536.85 ms
       after the return, the holdover flag cleared, and 5 ms later the time was
       100.0 ns off. Under the stated bound a stable oscillator reaches 50 ns after
       2.7 s. Turning the discipline off for 700 us at 100 ppm and on again gives
       the same 100 ns error, with lock 0.51 ms later. By reading the RTL, only a
       labelled 1PPS edge that finds the time more than 64 ns from its label sets
       the time again, and that edge can come after the lock.
     - high
     - Fixed. Entering holdover, disabling the discipline while it steers and a
       1PPS edge that finds the time off in free-run mark the time for
       realignment, and lock waits until a 1PPS edge while acquiring finds the
       time within 36 ns of a second or steps it there (specification, section
       Realignment).
     - Unit test ``relock`` (70 ns of holdover error at the return, lock only
       after the 1PPS step, and a monitor that fails on lock 30 ns off the
       reference). It failed on the RTL before the fix, locked 107.6 ns off.
   * - H2
     - The bound takes e0 < 8 ns from the locked state, but lock is kept until 8
       edges in a row are beyond 25 ns. At 37.3 ppm and locked, a +20 ns phase step
       of the reference followed 20 us later by its loss left the state locked
       (phase error 17.6 ns). Holdover then started with a time error of 16.5 ns,
       and it was 16.2 ns 100 us later, against a bound of 9.6 ns.
     - medium
     - Fixed. Every reference edge, whatever its interval, is judged for unlock,
       and one edge beyond 25 ns ends the lock. The bound's phase term is now
       e0 < 29 ns (25 ns and 4 ns of sampling), 30.6 ns in all.
     - Unit test ``relock`` (40 ns step lost with its own edge) and a check at
       every loss while locked in every unit test. It failed on the RTL before
       the fix, holdover entered from lock 39.9 ns off.
   * - H3
     - Leaving holdover through free-run clears the holdover flag while the
       reference is still absent. At 37.3 ppm, 10 us after the last reference edge,
       ``TIME_CTRL`` bit 2 cleared and set again 1 us later left the unit in
       free-run with the holdover flag clear and the increment at 8 ns instead of
       the measured 7.999701619 ns. A millisecond later the time was 36.4 ns off
       with no flag. A ``clk_proc`` reset in holdover does the same, because the
       time registers return to discipline disabled and are sent to ``clk_tx``
       again.
     - medium
     - Fixed. Holdover ignores the discipline enable and leads to free-run only
       when the reference returns with discipline disabled. The flag is cleared
       only by lock or a time unit reset, and free-run with the flag set runs at
       the measured rate. The specification gives a ``clk_proc`` reset's effect.
     - Unit test ``relock`` (enable toggled and a ``clk_proc`` reset in holdover,
       return with discipline disabled). It failed on the RTL before the fix.
   * - H4
     - The specification says that a step shorter than one cycle is not seen. An
       interval of 100 + d ns is counted as 11 to 14 cycles for every step d within
       ±12 ns, and for steps up to ±20 ns at some sampling phases. At 37.3 ppm a
       +12 ns step inside a window left the rate current, and that window was
       counted 11.5 ns short of 2^26 periods, a rate error of -2.1 x 10^-8. A 19 ns
       step that passes gives 3.5 x 10^-8, which with the 1.5 x 10^-8 term can
       exceed the 0.05 ppm target.
     - low
     - Fixed. A good interval is now 12 or 13 cycles. Steps below 4 ns pass at
       every phase and up to 12 ns at some, 2.2 x 10^-8 at most, so the rate
       stays within 3.7 x 10^-8 (specification, section Rate and holdover).
     - Unit tests ``lock_plus50`` and ``lock_minus50`` (12.5 ns step drops the
       current rate). They failed on the RTL before the fix.
   * - H5
     - The rate resolution is given as 2^-26 ns a cycle. Every term of L is a
       multiple of 4 ns (100 per edge and 8 per cycle), so the rate moves in steps
       of 2^-24 ns a cycle, 7.5 x 10^-9 of the period. The 37.3 ppm windows measured
       536,850,888, 536,850,876 and 536,850,884 ns. The bound is not affected,
       because its derivation counts the sampling error directly.
     - low
     - Fixed in the specification, which now gives steps of 2^-24 ns a cycle.
       The RTL is unchanged.
     - Every rate window in the unit tests is checked to be a multiple of 4 ns.
       This check passes on the RTL before and after, because the finding was
       in the text.

Lookup split and local clk_tx resets review
-------------------------------------------

The changes that moved the SID hashes and the SID compare from the lookup into the
rewriters, stored the lookup's tables in narrow slices, split each arrival queue
into a front and a queue, and passed ``rst_tx`` and ``port_down`` through local
copies were reviewed against the specification, the microarchitecture manual and
the RTL afresh, apart from the work that made them. The review simulated the hash
step against the former pipeline and a bit-serial CRC on 2,000 SIDs, the reset
release edges of the transmit side, and the former arrival queue against the new
front and queue over 2.7 million cycles with random flushes, with benches written
for the review that are not part of the repository. The SID and hash holding from
request to response, the step count after cut frames, ``port_down``, resets and
host writes during a lookup, the lookup's sampling of ``lk_equal``, the table
slices and the processing budget were worked through with no fault found. Place
and route of the new paths was not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The copy of ``port_down`` for the rewriters and ingress lanes was a second
       flop with ``keep`` in ``reset_ctrl``, and yosys merged it into ``down``:
       the synthesized netlist had 12 such flops, not 24, so one flop still drove
       the abort logic, the FIFO read reset and the arrival flush of its link.
     - low
     - Fixed. The copy is an instance of its own (``down_copy``). The per-port
       time bus registers of ``time_dist`` had the same fault (two flip-flops per
       port were left) and are now instances too (``time_dist_port``).
     - The instance count of the synthesized netlist (``flow/check_instances.py``
       lists every instance that keeps logic).
   * - L2
     - The clock and reset plan gave the transmit I/O block's release as six
       edges after ``rst_tx``. Simulated, it is four, with ``mac_tx`` at six and the
       frame buffer's read side at eight.
     - low
     - Fixed in the clock and reset plan.
     - Text only.
   * - L3
     - The specification said the lookup finishes while the rest of the header
       arrives. For the smallest SRv6 frame the answer can come up to 10 cycles
       after the last header word (22 cycles from the destination address's last
       word, 20 of them in the lookup at worst).
     - low
     - Fixed in the specification, section Processing budget, which gives the
       22 cycles against at least 31.5 cycles between lookups of one port.
     - Lookup unit testbench (worst latency 20 cycles), case
       ``back_to_back_min``.
   * - L4
     - The microarchitecture manual said the later flush leaves the arrival queue
       unchanged. An event that reaches the queue in the edge before the flush is
       now queued and removed one edge later (217 more pushes in 20,000 events
       with 2,000 random flushes).
     - low
     - Fixed in the manual. Such frames are cut by the receive reset that raised
       ``port_down``.
     - Text only.
   * - L5
     - The falling-edge synchronizer flops of each arrival front have no reset,
       and the clock and reset plan's list of exceptions did not say so.
     - low
     - Fixed in the clock and reset plan, section Exceptions.
     - Text only.

One-port slot table review
--------------------------

The slot table on one port shared by the lookup and the host (f22e540) and the slot
RAM's own address registers (39f77e3) were reviewed afresh against the requirements,
the specification, the interface and microarchitecture manuals and the RTL, apart
from the work that made them. The review ran the lookup's unit testbench, benches of
its own for the port (3,000 host accesses 2 to 25 cycles apart against 14,037
lookups, 600 bursts of back-to-back slot accesses, a ``clk_proc`` reset at each cycle
of a queued write, slot words with single and double errors), the SPI fetch with
``spi_slave``, ``reg_bus`` and ``sid_lookup`` together at 25 MHz (``read_data``
written at most 15 cycles after the request, 100 ns of the 340 ns left), the netlist
block RAM check and thirteen top-level cases. Those benches are not part of the
repository. Port collisions, the order of host accesses against lookups in flight,
error reports on host slot reads, the commit of a fetched read and the SPI fetch
budget were worked through with no fault found. Place and route was not part of the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The slot RAM's registered write enable had no reset. A slot write one edge
       from the RAM when ``clk_proc`` reset asserted was still made, while a bucket
       or profile write at the same point was dropped. The specification gives no
       table port a transfer while the logic behind it is in reset.
     - low
     - The write enable of each ``table_ram_group`` is reset with the lookup.
     - Lookup unit testbench, reset swept over every cycle of a queued write on
       all three tables.
   * - S2
     - With the claim cycle the lookup's answer can come 11 cycles after the last
       header word of the smallest SRv6 frame, where the specification said 10.
     - low
     - Fixed in the specification, section Processing budget. L3 keeps the
       figures of its own netlist.
     - Lookup unit testbench (worst latency 21 cycles).
   * - S3
     - The register bus table gave ``rb_ack`` within 8 cycles. A table access is
       acknowledged after 11.
     - low
     - Fixed in the microarchitecture manual.
     - Register bus testbench (11 cycles).
   * - S4
     - ``flow/ooc_lookup.sh`` synthesized flat, so yosys merged the five group
       registers into one and the out-of-context figure timed one address
       register for all 75 EBRs.
     - low
     - The script keeps the hierarchy, as ``flow/synth.sh`` does, and the figure
       was taken again.
     - ``flow/ooc_lookup.sh``.
   * - S5
     - The group registers take the address from the lookup's stage 5 through the
       bucket correction and the slot hash select, and no routed figure existed.
     - note
     - None needed: the paths into the group registers are not the worst
       ``clk_proc`` paths of the release seeds that route.
     - Release 1.1, seeds 1, 11 and 23.
   * - S6
     - The microarchitecture manual's 12.2 to 15.1 ns of route had only 15.13 ns
       behind it in the run record.
     - low
     - The record of run N gives the other seeds' paths.
     - Text only.
   * - S7
     - The unit testbench did not read a slot word with a double error, did not
       reset the lookup with a host access queued, and checked the one-port rule
       on the host's stage rather than on the RAM's own registers.
     - note
     - All three added.
     - Lookup unit testbench, with a planted write enable that ignores the reset.
   * - S8
     - The 21-cycle bound holds only while host requests are far apart. Bursts of
       slot accesses held a lookup for up to six cycles.
     - note
     - The specification states that the SPI slave's requests are at least 80
       cycles apart, so at most one meets a lookup's wait.
     - Text only.
   * - S9
     - The lookup port table gave ``lk_rsp`` within 25 cycles, a figure derived
       from nothing.
     - note
     - The table gives 21, as the unit testbench counts.
     - Lookup unit testbench.
   * - S10
     - A committed slot read with a double error loads ``SID_STAGE`` with the
       stored SID bits, and a later slot write stores them under a clean code. The
       interface manual did not say so. It was so before the change.
     - note
     - Stated in the interface manual, section Table errors.
     - Text only.

Hash chain and slot write word review
-------------------------------------

The change that brings the ports' hashes to the lookup on two OR chains through the
rewriters, and writes the slot's SID bits 127:2 straight from ``SID_STAGE``, was
reviewed against the requirements, the specification (SID table, register access),
the interface manual (host SPI, tables, table errors, requests that meet), the
microarchitecture manual's lookup port and the RTL, apart from the work that made
it. The lookup, rewriter and register unit testbenches were adapted to the new ports
and run (Icarus), with the checks listed below, and the design was synthesized
(45,236 LUT4, 36,030 flip-flops, 183 DP16KD) to see that the floorplan rule places
each port's grant flop and its 64 chain LUTs in its own SID box. Two picks in
consecutive cycles on one chain and on both, a pick held by a host slot claim,
``port_down`` while granted, the hashes between request and response (they change
only on the last SID step, which waits for the response, so a frame cut by
``port_down`` cannot replace them), unknown values into the chains, and the resets
of the lookup and the rewriters (both come from ``rst_proc`` through their own
``reset_stage``, so neither is reset alone in the device) were worked through with
no fault found. For the slot write word, stage writes, slot writes and slot reads
with look-ahead fetches and commits were worked through against ``spi_slave`` and
``reg_bus``. Place and route was not part of the review, so nothing is known yet of
the chain's path from a grant flop in one box, through the boxes between, into the
lookup's box, nor of the overuse it was made to cut.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The lookup port table gave ``lk_chain_out`` as zeros outside the cycle after
       ``lk_grant``. When port 1 is granted, port 0 is not, and its
       ``lk_chain_out`` carries port 1's hashes, so a bench written from the table
       fails on ports 0, 1, 3 and 4. The table also mixed the rewriter's chain
       ports with the lookup's and did not list the lookup's own 128-bit chain
       input or the order of its halves.
     - low
     - Fixed in the microarchitecture manual. The lookup's table lists
       ``lk_chain[127:0]``, and a second table gives the rewriter's chain ports,
       with ``lk_chain_in`` passed on unchanged when not granted.
     - Lookup and rewriter unit testbenches, written from the tables.
   * - C2
     - The RTL comment holds ``SID_STAGE`` still after a slot write's h1 stage
       because SPI accesses are at least 80 cycles apart. That covers requests
       only. A commit comes 9 ``spi_sck`` periods (about 23 cycles) after its
       read's fetch. What keeps it out is ``reg_bus``, which forwards a commit to
       the tables only while the latest request was a table read, so no commit
       reaches the lookup behind a write. Driven straight into the lookup, a
       commit 5 cycles after a slot write's request, with a fetched slot's SID
       held, replaces ``SID_STAGE`` in the cycle after h1, and the slot stores SID
       bits under a code taken from others. A stage write cannot do this at any
       spacing, because it reaches ``SID_STAGE`` at the RAM's write edge at the
       earliest.
     - note
     - Proposed: the comment names the commit rule of ``reg_bus`` in place of
       the request spacing, and the microarchitecture manual states that a
       commit never reaches the lookup behind a write. No RTL change is needed.
     - Lookup unit testbench, ``SID_STAGE`` checked at every slot write (156),
       stage writes 1 to 8 cycles behind a slot write, and a commit swept across
       a slot write (``+plant_commit_behind_write``, caught once of 10 offsets).
       Register testbench through ``spi_slave`` and ``reg_bus`` at 25 MHz, with a
       slot write right behind a burst whose last slot fetch is never committed.
   * - C3
     - ``SID_STAGE`` is cleared by the lookup's reset, so a slot write that got
       past a reset would now store SID bits of zero under the code of the SID
       written, a word that is neither old nor new, where before it stored the
       new word. The write enable is reset with ``SID_STAGE`` (S1), so the write
       is dropped and the normal run passes.
     - note
     - None needed. The planted write enable that ignores the reset now fails
       with the mixed word, and the bench script looks for that message.
     - Lookup unit testbench, ``+plant_unreset_we``.
   * - C4
     - Three checks of the lookup unit testbench (hash vectors through the
       pipeline, the bucket and profile collisions) read the pipeline and the
       response a cycle after the stage they meant, and passed because the
       former multiplexer fed port 0's hashes into every idle stage, which then
       repeated the lookup before it. With the chains an idle stage carries zero
       hashes, and the hash vectors failed on 64 of 64 and the bucket collision
       once.
     - low
     - The checks sample on the falling edge of the cycle of ``s4_valid`` and
       ``lk_rsp``. The fault was in the testbench, not the RTL.
     - Lookup unit testbench.
   * - C5
     - The register testbench (``tb_spi_regs``) drives the lookup's former hash
       input too and no longer built.
     - low
     - Adapted to the chains, with the ``SID_STAGE`` check of C2.
     - Register unit testbench.

Transit mode review
-------------------

The transit mode specification was reviewed before any of its RTL, against the
requirements, the specification, the interface and microarchitecture manuals and
the release-1 RTL of the rewriter, the counters and the transmit MAC. Frames with one
to six SIDs and zero to two VLAN tags were worked through by hand, with allocated
TLVs whose first, a middle or the last slot is free, no free slot, foreign TLVs in
front and behind, an HMAC TLV behind and each malformed form. The window table, the
cut of ``ALLOC``, the processing rows, the latency sum of 2,971 ns, the input queue
bound with N slots, the five rows of the delay table with the 2^24 wrap and the
second boundary, the 2^21-cycle mark, the register addresses, ``VERSION``, the
golden image's check of the changed egress tag and the forwarding of a release-1
configuration at ``TRANSIT_CTRL`` zero were recomputed or traced with no fault
found. For the size bound, ``egress_rewriter`` and ``counters`` of commit 5adf1c6
were synthesized out of context for this review (``synth_ecp5 -nowidelut``, flat, as
``flow/ooc_rewriter.sh`` does), giving 2,969 LUT4 and 411 carry cells, and 2,738
LUT4 and 435 carry cells. Nothing was simulated, no place and route was run, and
closure of release 2.0 was not assessed. High marks a requirement that the
specification cannot meet as written, medium a stated rule or bound that fails in a
reachable case, and low a figure or a gap in the text. Every covering case is still
to be written with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A tenth of the counters is 274 LUT4 (2,738 synthesized), and the
       specification's own estimate of the additions is about 400. Counted from
       its widths, the six-way choice of a sample of about 61 bits (departure 30,
       arrival word 24, queue 3, flags 4) costs about 240 LUT4 without wide
       multiplexers, the delay arithmetic, range test and both compares about 100
       LUT4 and 80 carry cells, and the write data, sequencer and read path about
       90. The rewriter's tenth is 297 LUT4 against an estimate of 150 whose items
       (slot check, cut, fill splice, a third count patch, descriptor word 1,
       patches that depend on N) are not listed. The transmit MAC, time unit and
       register bus are extended too, which the requirement does not name.
     - high
     - Made. ``make size`` measures both units against the golden image's with
       the hierarchy kept and fails above 110%, and gives the transmit MAC, time
       unit and register bus beside them. The delay and its class are formed in
       each PHY transmit MAC. Release 2.0: rewriter 3,508 against 3,191 LUT4
       (+9.9%: free-slot check about 78, inserts with N slots about 76,
       descriptor word 1 about 50, fill splice about 40, last-slot release 13),
       counters 4,841 against 4,411 (+9.7%: the hop delay blocks with their two
       multiplexers, snapshot engine and register decode, and rows 25 to 28 of
       the code RAM), PHY transmit MAC +53, time unit +31, register bus +12
       (``runs/counters-transit``, ``runs/ooc-rewriter``, the release 2.0
       record). The rewriter's items were sized by separate syntheses while it
       was written and add up only roughly.
     - Case to be written with the RTL: out-of-context synthesis of both units of
       release 2.0 against the golden image's, failing above 110%.
   * - T2
     - The specification gives no way to load release 2.0 while the golden image
       stays in flash. The release flow packs every image with ``ecppack
       --compress`` alone, with no boot address, so an image packed that way is
       loaded at power-up only from flash address 0, where the golden image lies.
       No flash map, boot mode, pack option or fallback after a failed load is
       given.
     - high
     - Made in the transit mode specification, section Flash image and upgrade.
       The golden image as released cannot jump to another address, so release
       2.0 is loaded by the control CPU through JTAG after each configuration of
       the golden image, which stays at address 0 with its bytes unchanged. A
       ``REFRESH`` or ``PROGRAMN`` after a failed load configures the golden image.
       This was later replaced by dual boot from the flash, with release 2.x at
       address 0 and the golden image unchanged at 0x800000 behind a jump
       command, so the control CPU takes part in an upgrade only.
     - ``make flash`` with ``scripts/check_flash.py`` and its tests; run flash A
       shows the assembly and the check on two small bitstreams of this device,
       and run flash B the dual boot layout on the golden bitstream. The full
       target and a load on a board have not been run.
   * - T3
     - The counters keep ingress stamp index 3 (frames refused by the chip-side
       frame buffer) in row 24 of each port's outcome RAM and decode 0x012018 +
       0x100 x port there. Code 24 (``REWRITE_FILL``) placed in its own row of
       "rows of the existing outcome RAM" counts every fill as such a refusal, and
       that release-1 register changes meaning.
     - medium
     - Made in the specification, section Implementation bounds: the new codes
       take free rows, never row 24, and keep their register addresses.
     - Case to be written with the RTL: fills on every port, then every
       release-1 counter read and compared with the model, ingress index 3
       included.
   * - T4
     - With two block RAMs a block is at least five words of 36 bits, and a sample
       updates ``DELAY_MIN``, ``DELAY_MAX`` and ``DELAY_SAMPLES`` in three. An
       update reads ``DELAY_SAMPLES`` as 100, the copy takes 100 and empties the
       block, and the update writes 101 back, so 100 samples are counted twice.
       The specification ordered the two only by turns at the RAM.
     - medium
     - Made in the specification, section Requests that meet: the update of a
       sample and the copy of its block never overlap.
     - Case to be written with the RTL: in the counters' unit bench, a snapshot of
       one block written in every cycle of an update of that block, with the
       samples of snapshot and live block equal to the frames sent.
   * - T5
     - A frame with two VLAN tags, 6 SIDs and an 88-byte foreign TLV has its header
       end at 254 and H of 232, so it gets an insert with N = 0. Every byte behind
       the insertion point then takes 8 x (254 + 24) + 523 + 400 = 3,147 ns, and
       behind an append 3,083 ns. The specification holds those bytes to the limit
       only for N above zero, while release 1 and the top-level testbench take
       latency on the first byte.
     - medium
     - Not made. The specification must say which byte the 3 us limit is taken
       on. For the first byte, the paragraph on bytes behind an insertion point
       goes. For every byte, a growing rewrite needs E + G at most 256 (inserts
       up to a header end of 232, appends up to 240), and release 1's budget is
       short in the same way, which goes into the known issues.
     - Case to be written with the RTL: latency taken on the last byte as well as
       the first, for an insert and an append behind a header that ends at 254.
   * - T6
     - A release-1 hop, or a hop with transit mode off, appends in front of the
       free slots and grows the SRH by 16 bytes that the cut did not reserve. With
       2 SIDs, no VLAN tag and ``ALLOC`` 8, the inserting hop leaves a header end
       of 246, the append makes it 262, and every later hop gives
       ``BEYOND_WINDOW``, so the eight slots are never filled. The specification
       said the network can move to release 2.0 one hop at a time.
     - medium
     - Made in the specification, section Slot allocation: such an append is
       named, and a path with k appending hops needs ``ALLOC`` at least k below
       the cut.
     - Case to be written with the RTL: that path through the model and the
       RTL, showing ``BEYOND_WINDOW`` after the append with ``ALLOC`` 8 and a
       fill with ``ALLOC`` 7.
   * - T7
     - "Every sample is counted" and the 512-cycle bound of a snapshot of all
       blocks "at any load" are not derived. With one read port and three reads a
       sample, six ports that send frames shorter than 17 bytes with arrival valid
       give more than one read a cycle, and samples are lost. With 64-byte frames
       and 11-byte gaps, samples take 18 of every 41.5 cycles, and copying 48
       blocks of 6 words takes 288 / (1 - 18 / 41.5) = 509 cycles. With 40-byte
       frames it takes 739. The rewriter forwards frames of any length.
     - low
     - Not made. The specification must derive both bounds from the RAM layout
       and give the shortest frame for which they hold, or keep the three words
       that a sample updates where one access reaches them.
     - Case to be written with the RTL: six ports of 64-byte frames with arrival
       valid during a snapshot of all blocks, timed against 512 cycles, and the
       shortest frames with arrival valid, counts against frames sent.
   * - T8
     - A ``clk_proc`` reset at block 20 of a snapshot of all blocks leaves blocks 0
       to 19 with the new copy and their live blocks emptied, and blocks 20 to 47
       with the copy that the host has already read, while ``DELAY_STATUS`` reads
       zero. The host cannot tell them apart, so it counts blocks 20 to 47 twice,
       or loses blocks 0 to 19 if it takes another snapshot first.
     - low
     - Not made, because it adds to the register map. A snapshot number in the
       word at offset 0x18 of each snapshot block, kept in the same RAM, would let
       the host see which blocks the last snapshot reached.
     - Case to be written with the RTL: a ``clk_proc`` reset in mid-snapshot,
       then the host's read of all blocks against the model.
   * - T9
     - ``CTRL`` bit 16 written while a snapshot runs had no outcome. The sweep can
       clear a snapshot block before the copy writes it, so a block reads a
       pre-clear copy after the clear.
     - low
     - Made in the specification, section Requests that meet: the snapshot stops
       and the sweep clears every block.
     - Case to be written with the RTL: ``CTRL`` bit 16 at several points of a
       snapshot of all blocks, every block zero afterwards.
   * - T10
     - The counts stop after 48 minutes "at the highest frame rate" of 1.49
       million frames a second. Frames of one byte, which the rewriter forwards
       and ``DELAY_NO_ECHO`` counts, leave at 6.25 million a second with an
       11-byte gap and stop a count after 11.5 minutes. 64-byte frames with the
       11-byte gap last 47.5 minutes.
     - low
     - Made in the specification, section Hop delay blocks: the host takes a
       snapshot at least every 10 minutes.
     - Arithmetic only.
   * - T11
     - The specification builds on "release 1.2", which has no record. The README
       and run records end at release 1.1 (df8e55c), and the current commit does
       not meet timing on the committed seed (run P). The golden image and the
       base of the tenth are therefore not fixed.
     - low
     - Not made. Name the golden image by release and commit, or make release
       1.2 with its own record before release 2.0, and take the tenth's base
       from that netlist.
     - The release record of the golden image.

Transit mode, second review
---------------------------

The transit mode specification was reviewed again as it stands on commit 01c1d34,
with the sections of the specification and the interface manual that it builds on,
and without any part in its writing. These cases were worked through by hand
before any RTL was read: one to six SIDs with zero to two VLAN tags through the
fill and the cut of ``ALLOC``, every malformed allocated TLV in byte order, the
delay arithmetic at the 2^24 wrap and the second boundary, the sample rate against
the update and snapshot bounds, the requests that meet, the register map and reset
values against release 1, the flash layout and the upgrade steps. The cut, the
window table, the five rows of the delay table, the sample rate of 0.6 a
``clk_proc`` cycle, the count lifetimes, the new addresses and the sector numbers
were recomputed and found right. The RTL of ``egress_rewriter``, ``mac_tx``,
``time_core``, ``time_dist`` and ``reg_bus`` was then read against those cases, and
the part of ``counters`` that counts the egress codes. The delay arithmetic and
class order of ``mac_tx``, the causes that restart ``tod_settled``, the cut's
window and MTU rooms and the decode of ``TRANSIT_CTRL`` agree with the
specification. The rewriter unit testbench (``tb/unit/egress``, Icarus) ran its
own 63 runs, which passed, and cases written for this review with the model's case
generator, which were not committed: 960 frames with a telemetry TLV that carries
free slots behind Pad1, PadN and foreign TLVs in every byte lane, with and without
a byte other than zero in the first free slot, and with faulty TLVs behind it, and
480 frames without one, with one to six SIDs, options headers, foreign TLVs, VLAN
tags, every ``ALLOC`` from 0 to 15 and payloads up to and past the MTU (287 inserted,
193 ``MTU``). Every frame and outcome matched the model, with and without output
stalls. That bench does not compare the event
flags, so ``ALLOC_CUT`` was not checked there. The benches of the PHY delay word and of
``tod_settled``, which ``make unit`` still lists as pending, build on 01c1d34 and
pass, and each catches its planted fault. The top-level case ``transit_fill`` was
run on Verilator, and the two syntheses of ``make size`` were run and compared
with ``flow/unit_size.py``. The hop delay blocks of the counters are not written and
were not reviewed, ``make flash`` was not run, and no place and route was run.
Severities are as in the transit mode review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - One SID, two VLAN tags, a telemetry TLV with 9 records and 1 free slot,
       header end at 254, transit mode on. The fill's first word leaves the
       rewriter 3 ``clk_proc`` cycles later, counted from the last header word,
       than the same frame with ``TRANSIT_CTRL`` at zero, which appends, and than
       a TLV with 10 records and no slot in transit mode (rewriter unit
       testbench, ``+header_word``, 16 against 13 cycles at word 63, the same
       3 cycles with no VLAN tag and a header end of 246). A fill of a middle slot (7 records, 3 free)
       adds none. The rewriter holds the header end until the slot's last word
       has been popped and checked, while an append decides at the TLV start.
       The 48 ns go onto the pipeline term, so the budget reads 2,048 + 571 +
       400 = 3,019 ns against the 3 us limit, and the rule that a fill adds no
       cycle fails.
     - medium
     - Fixed. A first free slot that ends the header is also decided at the
       pair stage, from the Pad1 decode of the last four header words, and a
       zero slot writes the held end into the bank state in the next cycle. A
       last-slot fill then leaves 13 cycles after word 63 as the append does,
       and 9 with a header end of 246. Other slots and any slot with a byte other than zero are
       decided by the pops as before. Cost 13 LUT4 (3,508 against 3,191, +9.9%,
       ``make size``), OOC 112.83, 116.32 and 111.10 MHz on seeds 1 to 3
       (``runs/ooc-rewriter``).
     - Rewriter unit testbench, run ``d_last_slot_latency``: fills of the last,
       a middle and the first slot and appends at header ends 254 and 246, one
       latency required per port, which failed before the fix (13 to 16
       cycles). Run ``d_slot_backlog_stall``: last slots behind a stalled
       output, which read their headers one word a cycle, starting as the
       appends do, and a byte other than zero in each word of the slot.
   * - U2
     - The outcome counters of codes 24 to 27 count nothing. Case
       ``transit_fill`` (listed in ``ci.txt``) fails at the top level: 12 reads
       from 0x0110C0 to 0x0115D8 return zero, where the model expects 4
       ``REWRITE_FILL`` on port 0, for example. ``counters`` decodes outcome
       offsets only below code 24, keeps bits 17:0 of the event flags, so
       ``ALLOC_CUT`` is dropped, and flushes only code entries 0 to 19. The
       rewriter's codes 24 to 26 still add into entries 24 to 26 of each port's
       code RAM, which are never flushed, so 64 fills on a port raise
       ``event_lost``. The known issues still say that no transit mode RTL or
       test is on the branch.
     - medium
     - Made (c8d624b, 64a59a1): codes 24 to 27 in rows 25 to 28 of the code
       RAM, swept with the others, ``ALLOC_CUT`` counted in the code RAM, offsets
       0xC0 to 0xD8 decoded. The egress unit testbench compares the event flags
       with the model's (4622a33).
     - Case ``transit_fill`` (``tb/run_case.sh transit_fill verilator``),
       failing on 01c1d34 and passing on afedaaa (release 2.0 run).
   * - U3
     - The specification says that transit hops grow nothing and need no gap,
       but with ``FIXED`` clear, the default, a hop that finds no free slot
       appends 16 bytes. With ``ALLOC`` 2 at the inserting hop, the second and
       third release 2.0 hops fill and the fourth appends. If its chip leaves
       no gap, as the text allows, 138-byte frames at line rate take 158 byte
       times in and 173 out, so the PHY-side buffer gains 15 bytes a frame and
       refuses frames after about 950 of them (1.2 ms), against the
       requirement of no drops at line rate.
     - medium
     - Made in the specification (section Slot allocation): the chip leaves
       the release-1 gap after every frame that carries the telemetry TLV
       unless the profile's ``FIXED`` bit is set, and the sentence on transit
       hops is gone.
     - Arithmetic only. To be written: that path at line rate at the top
       level, no ``BUFFER_DROP``.
   * - U4
     - Power fails during step 2 of the upgrade, so the operational slot holds
       part of a bitstream. At power-up the golden image configures, the
       control CPU reads 0x00010002 and, by the rule that it loads release 2.0
       again after each configuration in which it reads that value, loads the
       slot through JTAG. The load fails, ``REFRESH`` configures the golden
       image, and the loop repeats, stopping traffic for up to 1.6 s each time.
       The same holds for any image that fails to load, which contradicts the
       rule that the host then runs release 1 and reports the failure.
     - medium
     - Made in the specification (section Upgrade): the control CPU's valid
       mark, cleared before step 1 and on a failed load, set after the
       read-back of step 2, and the load only while it is set. Dual boot later
       removed the JTAG load and the mark. A power loss before the first page is
       written leaves no preamble at address 0, and the device configures the
       golden image (assumed device behaviour).
     - To be written with the control CPU's upgrade procedure: a power loss in
       each step and a slot that fails to load.
   * - U5
     - The rewriter has used almost all of its tenth before U1 is fixed.
       ``flow/unit_size.py`` on a synthesis of 01c1d34 against that of bc75328,
       both with the hierarchy kept, gives 3,495 against 3,191 LUT4, +9.5%, so
       15 LUT4 remain for the fix of U1. Synthesized flat and out of context
       (``synth_ecp5 -nowidelut``) the same two rewriters give 3,358 against
       3,033 LUT4, +10.7%. The counters are unchanged (4,413 against 4,411),
       so U2 and every hop delay block must fit in 441 LUT4.
     - low
     - Made: the additions are listed under T1, and the fix of U1 cost 13 LUT4
       (3,508 against 3,191, +9.9%, release 2.0 run).
     - ``make size`` on each landing of transit mode.
   * - U6
     - Four new counters a port in the outcome RAM's sweep make 29 counters of
       6 ports, 174 flushes a round, and with up to 3 host reads a round takes
       177 cycles. The specification and the interface manual keep 152 cycles
       for the clear, for a read's inclusion (2,432 ns) and for the premise
       that at most two clears fit in a round (three fit in 177 cycles at 80
       cycles apart). The epoch still holds, because four clears need 240
       cycles.
     - low
     - Made in the transit mode specification (section Outcomes): 174 flushes
       and 177 cycles a round, in place of the specification's 152, which
       describes release 1.
     - To be written with U2: a read 160 cycles after a clear in the counters'
       unit testbench.
   * - U7
     - ``make flash`` rebuilds the golden bitstream from the golden commit with
       the installed tools, and ``scripts/check_flash.py`` compares the golden
       slot with that rebuild. No record holds the bytes or a digest of the
       released golden bitstream, so a tool version that places or packs
       differently gives a golden slot that was never released, and the check
       passes.
     - low
     - Made: ``flow/golden_bitstream.sha256`` keeps the SHA-256 of the golden
       bitstream, and ``make flash`` fails when the rebuild differs from it. The
       digest comes from a rebuild of bc75328 that gave release 1.2's seed-1
       figures exactly. The release 1.2 run did not record one, so it is not
       the digest of the file of that run.
     - ``scripts/check_flash.py`` test with a golden file that differs from
       the recorded digest.
   * - U8
     - The snapshot number is said to tell a cleared block from a copied one,
       but a cleared block reads 0, and the number of accepted writes wraps to
       0 after 65,536 of them. Single-block snapshots of all 48 blocks every 10
       minutes reach that in 9.5 days.
     - low
     - Made in the specification (section Hop delay blocks): the limit is
       stated, and the host tells the two apart by its own count of accepted
       writes since its last clear.
     - To be written in the counters' unit testbench: 65,536 accepted writes,
       then a clear.
   * - U9
     - A ``clk_proc`` reset during the sweep of ``CTRL`` bit 16 has no outcome
       in section Requests that meet. The sweep stops part way, some blocks
       keep their values from before the clear, and ``DELAY_STATUS`` reads
       zero.
     - low
     - Made in the specification (section Requests that meet): that row, as
       proposed.
     - To be written in the counters' unit testbench with T8's reset case.
   * - U10
     - The sample spacing counts one byte, the FCS, 7 preamble bytes and an
       11-byte gap, which is 23 bytes, while the figures of 20 ``clk_tx``
       cycles and 6.25 million frames a second need the SFD in place of the
       FCS.
     - low
     - Made: the SFD is named.
     - Arithmetic only.

Hop delay blocks review
-----------------------

The hop delay blocks as built on commit 4361dc1 (``counter_delay``, its place in
``counters`` and the microarchitecture manual's section Hop delay blocks) were
reviewed afresh against the requirements and the transit mode specification's
sections Hop delay, Hop delay blocks, Requests that meet, Hop delay registers and
Implementation, without any part in their writing. The build departs from the
specification's implementation text in three ways. An interlock holds a port for
two cycles in place of forwarding, snapshot copies are issued ahead of the samples
one block every 7 cycles, and the live word has 175 bits in six RAMs. The RTL was
traced cycle by cycle, and the cases were then run on Icarus in testbenches around
``counter_delay`` alone that were written for this review and not committed. They
covered samples of one block at the shortest spacing, six ports ending frames every
10 ``clk_proc`` cycles in step and at random offsets during a snapshot of all 48
blocks (300 runs at each spacing of 10 to 13 cycles, each checked block by block),
a snapshot of one block written in every cycle from 8 before to 10 after a sample
of it, with and without bit 9, ``CTRL`` bit 16 in every cycle around a sample of the
first and of the last block, a ``clk_proc`` reset of 1 and of 3 cycles at ten points
of the clear sweep followed by a snapshot, counts at 0xFFFFFFFF, and a block with
range and no-time frames but no sample. A cycle model of the pick and the engine in
Python searched offsets and spacings more widely. The delay_blocks testbench was run
and passes.

Copy and update of one block never overlapped, and no read of a live RAM met a
write of its word in any run (the simulation's marker stayed clear). A count stops
at 0xFFFFFFFF while the minimum and maximum still follow, ``DELAY_MIN`` and
``DELAY_MAX`` read zero while ``DELAY_SAMPLES`` is zero, and the rows of section
Requests that meet for a clear and for a reset hold. After a reset in the sweep the
swept blocks were zero and the rest whole, and the next snapshot ran. A reset during
a snapshot was traced and is run by the delay_blocks testbench. The engine
waits at most 2 cycles for its port, so the derived 444 cycles for all 48 blocks
stand. The probes saw at most 368 cycles at 10 to 13 cycles of spacing and 398 at 9.
A single block's words were written by 11 cycles after its write, at most 13 with
the engine's wait for its port. The faults lie in the pick, in ``DELAY_STATUS`` and
in the documents. No synthesis, netlist run or place and route was done for this
review. Severities are as in the transit mode review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Six PHY ports end one-byte frames every 20 ``clk_tx`` cycles (10
       ``clk_proc`` cycles), ports 0 to 5 at offsets of 3, 0, 2, 1, 5 and 7
       cycles, while a snapshot of all 48 blocks runs. As the engine copies
       blocks 40 to 47 it keeps port 5 out of the pick for 3 cycles in every 7
       (its issue and the two cycles of the interlock), and ports 0 to 4, which
       are picked first, fill the other 4. A sample of port 5 waited 10 cycles
       until the port's next frame ended, and one of 720 samples was lost with
       ``lost`` set. Ports in step at that spacing wait 8 cycles, not the 6 that
       both documents give. At random offsets the probe lost or miscounted
       samples in 43 of 300 runs at 10 cycles, 6 at 11 and 2 at 12 (frames of up
       to 5 bytes), and in none of 300 at 13. The specification counts every
       sample whatever the frame length.
     - medium
     - Fixed. The engine does not issue for a port with a waiting sample, and
       while it issues its own port is picked ahead of the lower ports, so a
       later block is issued at most 10 cycles after the one before. The
       bounds derived again are 15 cycles for one block and 3 + 47 x 10 + 12 =
       485 for all 48, within the 512 given to the host. The runs saw samples
       wait at most 7 cycles and all 48 blocks take at most 467. The longest
       wait is measured, not derived.
     - delay_blocks testbench run T10: the offsets above with the snapshot
       written in each of 10 cycles, and 18 runs at random offsets at 10 to 12
       cycles, each block's counts, minimum and maximum against the model's
       totals and ``lost`` clear. It failed on the previous RTL (samples lost,
       ``lost`` set) and passes.
   * - V2
     - A port's sample register loads on every status change, counted or not,
       and the picked word is read in the cycle after the pick. A sample still
       waiting when its port's next frame ends (V1) is therefore replaced, and
       ``lost`` stays clear when the pick falls in the cycle of that change. At
       offsets 9, 3, 7, 8, 6 and 5 and 10-cycle spacing all 720 samples were
       counted and ``lost`` stayed clear, but four blocks were wrong, because
       waiting samples were dropped and the frames after them counted twice. With every second frame
       of port 5 not counted (bit 28 clear, class 2), offsets 0, 5, 1, 0, 1 and 7
       and the snapshot written at cycle 5, ``DELAY_NO_ECHO`` counted a frame
       that must not count in place of a lost sample, again with ``lost``
       clear. A check of totals and the lost-event flag that the benches watch
       miss both.
     - medium
     - Fixed. Only a counted word loads the sample register, a cycle after its
       change, so a word picked in the cycle of the change is read before the
       load. ``lost`` is set when a counted word meets a waiting sample.
     - delay_blocks testbench run T11: offsets 9, 3, 7, 8, 6 and 5, and every
       second frame of port 5 not counted at offsets 0, 5, 1, 0, 1 and 7, each
       with the snapshot written in 10 cycles. It failed on the previous RTL
       and passes.
   * - V3
     - A ``DELAY_SNAP`` write of one block sets ``DELAY_STATUS`` bit 0 for 2
       cycles only. The engine's tail leaves out an op in the pick stage, so
       ``active`` clears while the copy is there, 9 cycles before its last
       snapshot word is written (probe: busy to cycle 1 after the write, words
       to cycle 10). A ``DELAY_SNAP`` write in those cycles would be accepted and
       a block read would mix two snapshots, against the rule that the bit
       stays set until the last block's words are written. Register accesses
       come at least 32 ``spi_sck`` periods (80 ``clk_proc`` cycles) apart, so no
       host access can fall in the gap.
     - low
     - Fixed. The engine's tail counts an op in the pick stage.
     - delay_blocks testbench run T12: ``busy`` against every snapshot word
       write after writes of one block, with and without bit 9, quiet and at
       the shortest frames. It failed on the previous RTL and passes, 15
       cycles a block.
   * - V4
     - The specification's section Hop delay blocks still describes the design
       that was replaced: one RAM word of 174 bits, forwarding to a following
       sample of the block, copies in the cycles that the samples leave free,
       at least 0.4 of the cycles free and at most 120 cycles of live reads.
       The microarchitecture manual calls the live block a 174-bit word while
       it holds 175 bits, and says that the interlock delays a sample only
       behind a copy or clear of its own block, while it holds every block of
       the port.
     - low
     - Fixed. The transit mode specification's section Hop delay blocks and
       the microarchitecture manual describe the 175-bit word, the interlock
       on the whole port, the engine that yields to a waiting sample and the
       new bounds.
     - Text only.

Flash boot review
-----------------

The flash boot of the transit mode specification (section Flash image and
upgrade, as changed by commits 98726bb and cb4303c) was reviewed afresh against the
requirements, with ``flow/flash_image.py`` and ``scripts/check_flash.py`` as built
on 8f87d09 and the record of run flash B. Every step of the upgrade was worked
with a power loss in it, and so were a blank flash, a corrupt operational slot, a
partly written first page and the host's reading of ``VERSION``. The ECP5 and
ECP5-5G sysCONFIG Usage Guide and the Lattice dual boot technical note could not
be read for this review, so the device behaviour that the specification marks as
assumed was taken as given and checked against the text itself and the Project
Trellis tools. The Project Trellis documentation (section Bitstream format) and
the source of ``ecpmulti`` were read.

``ecpmulti`` 1.4-12 was run on the small bitstreams of run flash B with the golden
image at 0x800000 on a 128 Mbit flash and at 0x400000 on a 64 Mbit flash. Both
times it wrote the jump block at the flash size less 256 bytes. On 128 Mbit its
first 40 bytes equal the layout table and the output of ``flash_image.py``, and 18
bytes of 0xFF follow them (the 58 bytes of the run record). The slot bounds and
erased ranges of ``check_flash.py``, which ``flash_image.py`` imports, match the
layout table, and so do the sector counts (28 and 30) and the load times (6.02 s
and 6.43 s at 2.4 MHz). The golden bitstream of the recorded digest and the
stand-in of run flash B each hold exactly one preamble, at byte 29. Their first
page holds the commands up to the compressed frame command and the first frames,
and the CRC accumulates from ``LSC_RESET_CRC`` over all of them up to the first
frame's check. A partly written first page therefore lacks the preamble, fails
that check, or differs only in the comment bytes ahead of the preamble, which the
device does not take as commands. With the assumed fallback the power loss table
holds for a card that was given the factory image. ``scripts/test_check_flash.py`` passed (23
tests in 83 s). Nothing was loaded into a device and ``make flash`` was not run.
High marks a card that does not start or a requirement that cannot be met as
written, medium a stated rule that fails in a reachable case, and low a gap or a
contradiction in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A card in service holds release 1.2 at flash address 0, where the earlier
       text of this section placed it and the only address from which that
       bitstream starts at power-up, and nothing at 0x800000 or 0xFFFF00. The
       specification gives the dual boot layout for the factory image only. Step 1
       of the upgrade erases sector 0, which holds the first 64 KiB of the golden
       image, so a power loss in steps 1 to 4 leaves no bitstream at 0 and no jump
       command, and the card does not start. Without a power loss the golden image
       is gone from the flash after step 4. Copying it to 0x800000 and writing the
       jump command first, which the specification does not give, still erases the
       golden image at 0 and writes it again, against the requirement that the
       upgrade leave it untouched.
     - high
     - No fault of a supported card. Every card leaves the factory with the
       whole image of ``make flash``, golden slot and jump command included. A
       card that holds release 1.2 at address 0 and no jump command is not a
       supported state, and the specification now says that it is written again
       at the factory and never upgraded in the field. Before step 1 the control
       CPU refuses an upgrade unless the 40 bytes from 0xFFFF00 hold the jump
       command, so such a card keeps its golden image.
     - No test. The control CPU's upgrade procedure is not part of this project,
       so the refusal is a rule of the specification only (known issues, flash
       upgrade procedure).
   * - F2
     - A card runs release 2.0 (0x00020000) from the slot and is upgraded to a
       release 2.1 (0x00020001). In step 5 the ``REFRESH`` is not executed, or the
       host tests ``DONE`` before it falls, because ``DONE`` was already high
       before the pulse. The host reads 0x00020000 from the configuration that
       still runs. Section Upgrade names only 0x00010002 as the sign of a failed
       load, so the host reports the upgrade as done, although release 2.1 has
       never been configured. The table's 0x0002000x also covers minor numbers up to 15 only,
       while ``VERSION`` holds a 16-bit minor number.
     - medium
     - Fixed in the specification. Step 5 holds ``PROGRAMN`` low until ``DONE``
       reads low (at most 1 ms), waits up to 40 s for ``DONE`` high, and accepts
       only the ``VERSION`` of the release written (0x00020001 for release 2.1).
       ``DONE`` that does not fall or does not rise, 0x00010002 and any other
       value are each a failed upgrade, with the cause in a table. The
       ``VERSION`` table gives 0x00020000 to 0x0002FFFF, the minor number in bits
       15:0 as the interface manual's register gives it.
     - No test of the procedure, which is not part of this project (known
       issues, flash upgrade procedure). The ``regs`` unit testbench reads
       0x00020000 from ``VERSION``.
   * - F3
     - The flash is blank (a board before its first write), or the golden slot
       does not load. At power-up the device finds no preamble at 0 and reads 0xFF
       at 0xFFFF00, so no image configures and ``DONE`` stays low. The boot table
       has no row for this, and the rule that the control CPU leaves the flash
       alone while ``DONE`` is low then forbids the only path on the card that
       could write the flash. The wait for ``DONE`` in step 5 has no time limit
       either, so a failed golden load leaves the host waiting.
     - medium
     - Fixed in the specification. The table of configuration times gains the
       row with no image that loads (``DONE`` stays low). A configuration whose
       ``DONE`` is low 40 s after power-up or after ``PROGRAMN`` rises has failed
       (F4 derives the limit). The control CPU then holds ``PROGRAMN`` low, which
       keeps the device off the master SPI pins (assumed), writes the operational
       slot by steps 1 to 4 and releases it. The factory writes a blank flash the
       same way, and step 5 waits at most 40 s.
     - No test or run. The limit is computed in the specification, and the
       device behaviour that it rests on is assumed (known issues, reload time
       and board wiring).
   * - F4
     - After a power loss in steps 1 to 4, after a return to the golden image on
       purpose and on a blank slot, address 0 holds no preamble. The specification
       gives the extra load time only for a corrupt image whose last CRC fails
       (up to 6.4 s), and does not say how far the device reads for a preamble. If
       it reads until it finds one, the first behind address 0 is the golden
       image's at 0x80001D, which it reaches after 8 MiB, 28.0 s at 2.4 MHz, ahead
       of a 6.0 s load.
     - low
     - Fixed in the specification. The search is taken at its longest, the
       device reading on from 0 to the golden image's own preamble at 0x80001D:
       8,388,637 bytes, 28.0 s at 2.4 MHz, then 6.0 s of golden image, 34.0 s in
       all. The limit of 40 s holds that case for a master clock down to 2.04
       MHz. ``scripts/check_flash.py`` now fails an operational bitstream that
       holds the preamble more than once, so the search meets no other preamble
       in the slot behind an erased sector 0 (c51aa64).
     - ``test_second_preamble_in_operational_fails`` in
       ``scripts/test_check_flash.py``. Its input fails ``ecpunpack`` on the
       previous check as well, so it shows the new message, not a pass turned
       into a failure. The times are computed, not measured (known issues,
       reload time).
   * - F5
     - ``check_flash.py`` passes jump blocks that the layout table does not give.
       On the output of ``flash_image.py`` for two bitstreams of run flash B, a
       block with 0x40100000 in place of the zero control register 0 value, one
       whose preamble starts at 0xFFFF00 without the 16 bytes of 0xFF in front,
       and one with 8 dummy bytes in place of 4 all passed. The decoder skips any
       run of 0xFF and does not read the control register 0 value, while the
       specification says that the check fails unless the block decodes as the
       table gives it.
     - low
     - Fixed in 55ee611. The check reads each field of the 40 bytes from
       0xFFFF00 at its offset in the table and names the first that differs, then
       checks the rest of sector 255 erased, also when the block fails. On the
       block that ``ecpmulti --golden`` writes for 0x800000 it decodes 0x800000
       with the 216 bytes behind it erased (run flash C).
     - ``test_jump_with_multiboot_control_fails``,
       ``test_jump_without_padding_fails`` and
       ``test_jump_with_long_dummy_fails`` in ``scripts/test_check_flash.py``.
       Each passed the previous check (exit 0) and fails the present one on its
       field (run flash C).
   * - F6
     - The upgrade relies on ``DONE`` at the control CPU, which leaves the flash
       alone while it is low and reads ``VERSION`` after it rises, but the known
       issues' row on the board wiring for the flash boot does not list it. The
       pins that no port may use are given as the data pins and chip select of
       bank 8, as in run flash B, without the master SPI clock. That pin is
       dedicated and reached from the fabric only through ``USRMCLK``, and whether
       the device releases it after configuration decides whether the control CPU
       can clock the flash at all.
     - low
     - Fixed in the specification and the known issues. The assumed board
       wiring gives ``DONE`` at an input of the control CPU and ``CCLK`` released
       after configuration and while ``PROGRAMN`` is held low. The pin statement
       lists the 13 configuration PIOs of bank 8 in the Project Trellis package
       data and gives ``CCLK``, ``DONE``, ``PROGRAMN`` and ``INITN`` as dedicated
       pins outside its 365 PIOs, which no port can use. Neither release
       instantiates ``USRMCLK``, the fabric's only path to ``CCLK``.
     - Run flash C: the package data, ``constraints/olinda.lpf`` of this tree and
       of bc75328 (none of the 13 pins is a ``SITE``) and the RTL of both (no
       ``USRMCLK``). The release of ``CCLK`` is not tried on a device (known
       issues, board wiring).
   * - F7
     - The upgrade gives no action when the read-back of step 3 or step 4
       differs. A return to the golden image on purpose erases sector 0 and pulses
       ``PROGRAMN`` without waiting for the erase to end. A serial flash ignores
       reads while it erases (common parts, assumed), so a pulse at once makes the
       device read 0xFF at 0 and at 0xFFFF00, and no image configures until the
       next pulse or power-up.
     - low
     - Fixed in the specification. A read-back that differs sends the upgrade
       back to step 1 with no reload, and a second difference ends it as failed
       with sector 0 erased again. Every erase and write waits for the busy bit,
       ``PROGRAMN`` and ``REFRESH`` are never sent while the flash is busy, and
       the return to the golden image waits for the erase of sector 0 and then
       reloads as in step 5.
     - No test, because the procedure is not part of this project (known issues,
       flash upgrade procedure).

Rewriter end review
-------------------

The end of the TLV walk as the microarchitecture manual's section End of the TLV
walk gives it on commit 2c7d108 was reviewed afresh against the requirements, the
specification's sections Processing budget, Latency budget and Frame walk, and the
transit mode specification's sections Fill, Frame walk, Window and Processing and
latency. The commit changes text only, so the cases were traced on the RTL of that
commit and then run twice in the rewriter unit bench on Icarus, once on that RTL
and once on a copy changed as the section says (the feed ends with the last header
word while the decoders keep the header end, a clean end is written from the check
stage, an end at the telemetry TLV keeps the result registers). The cases were
written for this review and are not committed. They cover inserts, appends and fills
at header ends 246, 250 and 254 with zero to two VLAN tags, last TLVs starting 1 to
8 bytes before the header end, Pad1 and PadN at the end, every TLV fault code in the
last two words and behind a free slot, HMAC TLVs on and off their alignment, frames
whose bytes end at the header end, one byte past it and 1 and 3 bytes before it, the
shortest gaps, and the output stalled so that headers wait in the input queue. The
whole rewriter unit suite also passes on the changed copy (80 runs). Cycles are
counted from the last header word's arrival to the frame's first output word, as in
the known issues, where the best form takes 13. No synthesis, size or
out-of-context timing run was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The section writes a clean end into the bank state from the check stage.
       A fault that the check stage found one step earlier, and a slot decision,
       still reach the bank state a cycle later through the result registers,
       so both meet at the same edge. The emitter's rewrite term comes from
       ``bank_walked`` and is not gated by ``bank_pass``, so the frame is
       rewritten. Today only ``check_stopped`` keeps them apart, and neither
       the section nor the transit section says that a stopped walk writes no
       end. The reason given there, that a slot decision never meets a start's
       result, no longer holds. A copy that writes the end on the step's own
       clean check inserted into a frame with Pad1 at lanes 2 and 3 of the
       word before the last and a 4-byte TLV in the last word. Code 0 was
       given where ``PAD1_RUN`` is due, at the line rate. In transit mode,
       with two VLAN tags and the output stalled, it filled a slot whose last
       byte (lane 1 of the word before the last) was not zero, with a 6-byte
       TLV behind it. Code 24 was given where ``SLOT_NOT_EMPTY`` is due.
     - high
     - No fault in the RTL, which is unchanged. Commit 8d0479e writes the clean
       end from the check stage only while ``check_stopped`` is clear, which the
       copy of this review left out. A fault and a slot byte other than zero set
       it a cycle ahead of the check of any later step, so ``bank_walked`` is
       never set behind them and the rewrite term needs no ``bank_pass`` gate.
       Both cases, and every TLV fault code in the last two words and behind a
       free slot at header ends 246, 250 and 254, pass on the RTL of this tree.
       With ``check_stopped`` taken out of the clean end, the same runs fail as
       this row gives: the Pad1 frames leave with code 0 where ``PAD1_RUN`` is
       due (1 or 24 behind a free slot), and the transit frame leaves filled
       (code 24) where ``SLOT_NOT_EMPTY`` is due, in the stalled run only. The
       section End of the TLV walk now says that a stopped walk writes no end.
     - Rewriter unit testbench, runs ``d_end_forms``, ``d_end_forms_transit``
       (line rate), ``d_end_forms_backlog_stall`` and
       ``d_end_forms_transit_backlog_stall`` (output stalled 75 %, long frames
       ahead), all passing. The copy without ``check_stopped`` was run once and
       is not committed.
   * - E2
     - The 3 us limit still fails. The pipeline term (523 ns) was measured on
       the best form, and the budget has 29 ns to spare, less than two
       ``clk_proc`` cycles, while every form that the section leaves late starts
       2 to 4 cycles later. At a header end of 254 with two VLAN tags, an insert
       whose last TLV (8 bytes, foreign type) starts in the word before the
       last took 15 cycles on the changed copy. A Pad1 in the last byte took
       16. A zero-length TLV, Pad1, zero-length TLV, Pad1 and zero-length TLV
       in the last 8 bytes took 17. The budget then reads 3,003, 3,019 and
       3,035 ns. ``d_tail_start`` gives 13, 15, 15, 16, 16 and 16 on the copy.
       The section's last paragraph leaves these cycles as they are, so the
       known issue cannot be closed with this design.
     - medium
     - Fixed in commit 60f6a62, which decides the last two header words at the
       first step on the last pair (microarchitecture, section End of the TLV
       walk). Counted from the arrival of the last header word at the rewriter's
       input, the best form, an 8-byte last TLV from lane 0 of the word before the
       last, a Pad1 in the last byte and every form of the sweep now take 9 cycles
       (13 from input word 63 at a header end of 254, as ``d_tail_start`` gives for
       all six of its forms). A TLV of 4 to 7 bytes or a PadN of 2 to 4 bytes
       in the word before the last, followed by a Pad1 in the last byte, took 10
       on that commit and takes 9 since commit fbd15a0 (row W2). Five starts in
       the last 8 bytes take 11, 2 cycles late, so the budget reads 2,923 ns
       (specification, section Latency budget). Before the fix the same runs gave
       11, 12 and 13 cycles, and the sweep failed with up to 12 against 9.
     - Rewriter unit testbench, runs ``d_tail_sweep`` and
       ``d_tail_sweep_transit`` (no insert, append or fill later than the best
       form, in ``make unit``), ``d_end_forms`` and ``d_end_forms_transit``
       (each form's count required exactly) and ``d_tail_start``.
   * - E3
     - Frames that are forwarded unchanged because of a fault in the last words
       keep the result registers, so they start 4 to 5 cycles after the best
       form. The section and its commit message give 2 to 4 cycles and speak
       only of rewrites. The 3 us limit covers these frames as well. On the
       changed copy, at a header end of 254 with two VLAN tags, a foreign type
       in the last byte (``TLV_OVERRUN``), two Pad1 in the last two bytes
       (``PAD1_RUN``) and a PadN of 7 bytes followed by a Pad1 (``PADDING_LONG``)
       each took 17 cycles (3,035 ns). A zero-length TLV, Pad1, zero-length TLV
       and Pad1, followed by a TLV of length 1 at lane 2 of the last word
       (``TLV_OVERRUN``), took 18 cycles (3,051 ns), as it does on the RTL
       today. In transit mode the same form behind an empty first free slot
       took 18 as well. Every such frame kept its code and left unchanged.
     - medium
     - Fixed in commit 60f6a62 for faults that the first step on the last pair
       finds. The emitter takes the check stage's fault in its own cycle, and the
       code reaches the bank state through the result registers before the
       frame's event. Measured from the last header word as in E2: a PadN of 8
       bytes, Pad1 at lanes 2 and 3 with a 4-byte TLV behind, a TLV of length 7,
       each bad telemetry TLV form, a foreign type in the last byte, a length
       overrun or an HMAC TLV at lane 0 of the last word and two Pad1 in the last
       two bytes now take 9 cycles, with and without a free slot ahead, in either
       mode. A PadN of 7 bytes then a Pad1, and a 5-byte TLV at lane 2 of the word
       before the last then a foreign type in the last byte, took 10 on that
       commit and take 9 since commit fbd15a0 (row W2). A Pad1, PadN of 6 bytes
       and Pad1 needs a second step on the last pair and takes 10. The last form
       of this row needs a third and takes 11 (2,923 ns on the budget).
       ``SLOT_NOT_EMPTY`` at the last slot byte of the word before the last takes
       7, and at lanes 0 to 2 of the last word, with a start behind it, 9 (row
       W3). Every frame keeps its code and leaves unchanged. Before the fix these
       forms took 12, 13 and 14 cycles.
     - Rewriter unit testbench, runs ``d_end_forms`` and
       ``d_end_forms_transit`` (codes, frames and each form's count checked) and
       their ``_backlog_stall`` runs (codes and frames checked, counts listed).
   * - E4
     - The cycle counts by start word do not hold as stated. An append to a
       telemetry TLV of length 6 (no record, no slot) in the last two words ends
       at the telemetry TLV through the result registers and took 16 cycles,
       not the 2 later (15) that the section gives for a last TLV starting in
       the word before the last. A last TLV in the last word that the step on
       the word before takes as its second start (a 4-byte TLV in the word
       before the last, then a PadN of 4 bytes) took 15, not 16. A last TLV
       in the word before the last that the step on the word before that takes
       as its second start (a 4-byte TLV at lane 2, then a PadN of 6 bytes)
       took 13, the best form's count. Cases written from the section to the
       exact counts would fail on a correct RTL.
     - low
     - Fixed in the section End of the TLV walk, which gives the count by the
       step that takes the last start as this row does, with a fault adding 1
       as an end at the telemetry TLV does, and a table of the measured forms.
       The three forms of this row measured 12, 11 and 9 cycles from the last
       header word (16, 15 and 13 from input word 63).
     - Rewriter unit testbench, runs ``d_end_forms`` and
       ``d_end_forms_transit`` (counts in the log, not bounded).

Lookup storage review
---------------------

The change of commit a6e9f83, which keeps each SID once at its entry in a SID table
of its own and leaves each slot with its valid bit and entry, was reviewed against
the release-1 host view (interface manual, sections Host SPI, Tables, Table errors
and Requests that meet), the specification's sections Processing budget, Latency
budget, SID table and Dual-port RAMs, the microarchitecture manual's section Lookup
port and the transit mode specification's section Enabling, without any part in its
writing. The lookup RTL that is being rewritten to the change was not reviewed. On
the change's pipeline table these cases were worked through edge by edge: a slot
write with valid set, with valid clear and as a move, at every edge from 13 cycles
before to one after the held lookup's slot read, a host slot read with its SID read
and its commit, a host slot access against six contending ports, ``ECC_INJECT`` on
both kinds of slot write, single and double errors in each part of a slot word, a
``clk_proc`` reset in each cycle of a queued slot write, and the host driver of the
reference model (adds, removes, and a remove followed by an add at full load). The
response bounds of 24 and 25 cycles, the 27 and 15 cycles of the processing budget,
the 960 and 1,883 ns of the latency budget, the 11 cycles from a lookup's bucket
read to its profile read against 160 between host table writes, the commit's 14
cycles against the SPI slave's 21, and the block RAM counts (10, 35, 9 and 3, 57 in
all, 2 more than with the SID in the profile word) were recomputed and hold. With one
entry per SID, every lookup in flight across a slot write, a move or a clear gets
the result of the old or the new table, and the reference model's driver keeps that
rule. The lookup unit testbench was run on the RTL of a6e9f83, which still has the
release pipeline, and passes with a worst latency of 20 cycles, 21 when held. A
short Python probe of the two storages and of the read edges, written for this
review and not committed, checked K1, K4 and the cleared-slot read of K2. No other simulation, no
synthesis and no place and route was run. High marks wrong frames, lost counts or
wrong stamps, medium a stated rule or bound that fails in a corner, and low a text
that contradicts itself or leaves an outcome unstated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - In release 1 every slot holds its own SID, so several SIDs can share one
       entry, its profile and its per-SID counters. SID X on slot 100 and SID Y on
       slot 200, both naming entry 7 with its profile enabled, both get records on
       the golden image. With the change, the write of slot 200 stores Y at entry
       7, and from then on every frame of X misses (``LOOKUP_MISS``) and leaves
       without telemetry, and entry 7 counts none of them. The transit mode
       specification (section Enabling) states that release 2.0 keeps the meaning
       of every release-1 register and that a release-1 configuration forwards
       every frame as the golden image does. Nothing in the device refuses or
       reports such a configuration.
     - high
     - Kept as a release 2.0 change, with no change to the RTL. The specification
       (section SID table) says that an entry holds one SID, as its profile and
       per-SID counters do, that a host which writes two SIDs at one entry sees
       the earlier SID miss through its own slot, its frames leave without
       telemetry and its entry count none of them, and that release 1.2 served
       both. The transit mode specification (section Enabling) limits its claim
       to release-1 configurations that give each SID an entry of its own and
       lists the case in its table of what a host sees differ with
       ``TRANSIT_CTRL`` at zero. The known issues give the same. The device
       still does not check the rule. No host driver other than the model's is
       part of this project, and that driver keeps the rule.
     - ``model/tests/test_table.py``: every case folder
       (``test_cases_keep_one_entry_per_sid``), both live update builders
       (``test_generator_keeps_one_entry_per_sid``), and now the driver's 500
       removes, each followed by an add, at 4,096 SIDs
       (``test_updates_at_full_load``) all pass the checker, which fails on two
       SIDs at one entry (``test_entry_rule_fails_on_two_sids_at_one_entry``).
       The lookup unit testbench writes a second SID at a live entry, and the
       earlier SID misses through its own slot while a read of its slot copies
       the later SID (``entry_sharing``, passing).
   * - K2
     - Slot registers read differently on release 2.0 and on the golden image,
       which runs after every configuration until the control CPU loads release
       2.0. After a write of ``SID_STAGE`` with X and a slot write with valid
       clear, a read of that slot leaves X in ``SID_STAGE`` on the golden image
       and zero with the change. With ``ECC_INJECT`` bit 1 set before the
       clearing write, the golden image returns the entry as written and loads X
       with SID bits 0 and 1 flipped, and the change returns the entry with bits 0
       and 1 flipped and loads zero. The transit mode specification states that
       the specification and the interface manual describe release 1, and the
       change writes these release 2.0 results into them.
     - medium
     - Fixed in the text. The transit mode specification now says that the
       specification and the interface manual give the SID table as this tree
       builds it. Its section Enabling gives, for each host access in which the
       two images differ, what each one does: two SIDs at one entry, a valid slot
       written again with a new SID, a read of a slot written with valid clear,
       ``ECC_INJECT`` on a slot write with valid set and with valid clear, and a
       read of a slot whose valid and entry have a double-bit error.
     - The release 2.0 column is run by the lookup unit testbench
       (``entry_sharing``, ``clear_injection``, ``double_slot_read``, passing).
       The golden image's column is taken from the release 1.2 text of the
       interface manual, and nothing was run on the golden image.
   * - K3
     - The interface manual keeps the release-1 wording next to the new
       paragraph. The Tables row says that a slot write stores ``SID_STAGE`` with
       the slot as one word and that a slot read copies the slot's SID, the list
       in section Host SPI says that a slot read copies the slot's SID, and the
       last paragraph of section Requests that meet says that ``SID_STAGE`` holds
       the SID of the last slot word sampled. A write with valid clear now stores
       no SID, and a read of a slot with valid clear loads zero.
     - low
     - Fixed in the interface manual. The Tables row gives a write with valid set
       storing ``SID_STAGE`` as the SID of the entry and a read copying the
       entry's SID, or zero with valid clear. The list in section Host SPI says
       the same, and section Requests that meet says that ``SID_STAGE`` holds
       what the last slot read that took effect copied into it, unless the host
       has written it since.
     - Text only. The lookup unit testbench checks both results (``entry_sharing``
       and the read-back after the table is placed).
   * - K4
     - The specification's section SID table says that a lookup that reads the
       old word of the written slot and the new SID gets the new word where the
       old word named the same entry. That write gives an entry that a valid slot
       names to another SID, which the rule two paragraphs before forbids. For
       slot 100 rewritten from valid, entry 7 and X to valid, entry 7 and Y, the
       four lookups of X whose slot reads fall 1 to 4 cycles before the write's
       cycle read Y at edges c+11 from the write's edge to three after it and
       miss. Section Requests that meet gives a lookup whose slot read comes
       before the write the old word, which hits. In release 1 such a rewrite was
       one word, ordered on the port.
     - low
     - Fixed in the specification (section SID table). The paragraph drops the
       case: under the rule an entry takes a new SID only after every slot that
       named it has been cleared, the written slot included, so a lookup that
       reads any slot's old word with the new SID read a slot that was not valid
       or one that named another entry. A valid slot written again with the same
       entry and a new SID is given as a break of the rule, decided by the order
       of the write and the lookup's SID read, so a lookup of the old SID whose
       slot read comes one to four cycles before the write misses, where release
       1.2 hit. The interface manual (section Tables) and the transit mode table
       give the same, and the host clears such a slot first.
     - Lookup unit testbench, ``collide_sid``: a SID rewritten at its entry
       through its own valid slot, with the write's request from 14 cycles
       before the lookup's request to 8 after it, where each result must follow
       the order of the write and the SID read (passing, 1 forwarded, 4 SID reads
       before the write and 18 after it).
       ``+plant_no_sid_forward`` fails.
   * - K5
     - The row for a ``clk_proc`` reset while a host table write is queued names
       three tables, and no text says that the SID RAM's write enable, which
       ``table_ram_split_group`` loads from the host's h1 stage, is reset with the
       lookup as the slot RAM's is (S1). For a reset that asserts 7 cycles after
       the request of a slot write with valid set, the slot part is dropped and an
       enable without reset still writes the SID at edge 8, in reset. No lookup
       sees it while no valid slot names the entry, but the write is half made,
       and the requirements let no port accept a transfer while the logic behind
       it is in reset.
     - low
     - No fault in the RTL of this tree. Every copy of the SID RAM's write enable
       (``we`` of ``table_ram_split_group``) is loaded from the host's h1 stage,
       as the slot RAM's is, and is reset asynchronously with the lookup, so
       both parts of a slot write are dropped or made together. The interface
       manual's row now says so for the SID, and the microarchitecture manual
       (section Lookup port) gives the reset of every copy. The RTL is unchanged,
       so no run fails before and passes after.
     - Lookup unit testbench, ``reset_during_write``: each cycle of the slot
       sweep stages a SID of its own, and after each of the 8 dropped slot writes
       the SID RAM word at the written entry must be unchanged (passing).
       ``+plant_unreset_sid_we`` holds every group's enable through the reset in
       the write's port cycle. The sweep's host reads still pass, because the
       slot keeps its old word and SID, and the new check fails ("slot write
       dropped by a reset still wrote the sid at its entry").
   * - K6
     - The ``ECC_INJECT`` paragraph gives SID bits 0 and 1 for a slot write with
       valid set and entry bits 0 and 1 with valid clear, and leaves out bit 0,
       which flips one bit. It also says nothing of the slots that share the
       flipped SID. When X moves from slot 100 to slot 300 (both entry 7) with
       bit 1 set before the write of slot 300, every lookup of X through slot 100,
       which the bucket word still selects, gives ``LOOKUP_ECC`` from that write
       on, and ``ECC_ADDR`` names slot 100, which was not written. In release 1
       they hit until the bucket word moved.
     - low
     - Fixed in the interface manual (section Table errors). The paragraph gives
       bit 0 (data bit 0) and bit 1 (data bits 0 and 1) on each kind of slot
       write, says that an error injected into a SID is found through every valid
       slot that names its entry, and gives this row's move as its example. The
       transit mode table gives the difference from release 1.2.
     - Lookup unit testbench: injections of both bits on slot writes with valid
       set and with valid clear (the single and double error runs,
       ``clear_injection``, ``slot_word_once``), passing. The move of this row is
       not run.
   * - K7
     - Section Table errors counts the two parts as one slot word and keeps up to
       four words found in one cycle and the order host read, bucket, slot and
       profile for ``ECC_ADDR``. The pipeline table checks valid and entry at edge
       c+9 and the SID at c+13 and has no stage that carries the first check's
       flags to the second. Counted where each part is checked, a lookup with a
       single error in each part adds two to ``ECC_COUNT``, and one cycle can find
       five words (a host read, the bucket check of one lookup, the valid and
       entry check of a second, the SID check of a third and the profile check of
       a fourth), against ``ecc_words`` of 0 to 4. The cycle in which a slot word
       is counted and reported is not given, also for a slot with valid clear,
       which has only the first check.
     - low
     - No fault in the RTL of this tree, which counts the slot word once. The
       valid and entry part's flags wait in stages 10 to 14 and are joined with
       the SID part's there (``slot_word_single``, ``slot_word_double``), so the
       report is registered at edge c+15, 14 cycles after the grant, for a slot
       with valid clear as well. With one report stage for each word and one for
       the host, at most four words meet in one cycle. The microarchitecture
       manual's pipeline table now gives the report edges of the bucket (c+7),
       slot (c+15) and profile (c+18) words, and the interface manual gives the
       cycle.
     - Lookup unit testbench, ``slot_word_once``: a single error in each part, a
       single error in the slot part with a double in the SID part, and a cleared
       slot with a single error each count one word at the slot's address, 14
       cycles after the grant (passing). A copy of the RTL that reports each part
       at its own check, run once and not committed, fails all three. It counts
       two words for each of the first two and reports 10 cycles after the grant.
   * - K8
     - A double error in valid and entry gives the host the stored bits and
       ``SID_STAGE`` zero, and the only advice is to write ``SID_STAGE`` before
       that slot is written again. Slot 100 holds valid, entry 5 and X, and an
       upset flips entry bits 0 and 2, so the read returns entry 0. A host that
       writes ``SID_STAGE`` with X and writes back the word it read stores X at
       entry 0, which belongs to SID W, and every lookup of W through its own
       slot misses. In release 1 that write changed slot 100 only.
     - low
     - Fixed in the interface manual (section Table errors). After a double-bit
       error in either part the host writes the slot again from its own records
       of valid, entry and SID, never from the read, with this row's reason.
     - Text only. ``double_slot_read`` and ``clear_injection`` in the lookup unit
       testbench show the stored bits and ``SID_STAGE`` that such reads return.
   * - K9
     - The microarchitecture manual gives the SID word as 137 bits with eight
       check bits, which make 136. The figure of 137, and its 35 block RAMs, hold
       with eight check bits and the overall parity, as the slot word's text
       counts them.
     - low
     - Fixed in the microarchitecture manual: 128 data bits, eight check bits and
       the overall parity (``SID_CODE`` in ``sid_lookup.v``).
     - Text only.
   * - K10
     - The specification's 24 cycles and the microarchitecture manual's 24 and 25
       name the lookup unit testbench, and the 11 cycles from bucket read to
       profile read are said to be asserted there. At a6e9f83 that testbench runs
       the release pipeline and checks 20 and 21 cycles (this review's run: 20,
       21 held, pass). The verification manual's lookup row still gives at most
       21 cycles and a slot write decided by its order on the port, and its
       block RAM netlist check holds ``table_ram`` only, not
       ``table_ram_split`` with its forwarded collision.
     - low
     - Fixed. Since a495a9c the lookup unit testbench runs the new pipeline and
       fails a response later than 24 cycles, or 25 for a lookup held by a host
       slot access. It now also fails a profile read more than 11 cycles after
       its bucket read, and a copy whose profile stage comes a cycle later, run
       once and not committed, fails that check. The verification manual's
       lookup row gives both bounds, the 11 cycles, the order on the SID RAM,
       the SID check of the reset sweep and the slot word count. Its netlist
       section holds ``table_ram_rw`` and ``table_ram_split`` in the block RAM
       check, whose run by hand the known issues record.
     - Lookup unit testbench on this tree: worst latency 24 cycles, 25 for the 55
       lookups held by a host slot access, bucket to profile read at most 11
       cycles, 5,364 hits and 343 misses checked against its model, passing with
       its 13 planted runs caught.

PHY start level review
----------------------

The change of commits 772067e and 9ca5d97, which starts the PHY transmitters on 6
words in place of 11, was reviewed against the specification's sections Latency
budget, Frame buffers and transmission, Start level and Inter-frame gap, with
``mac_tx``, ``tx_buffer``, ``mac_rx``, ``async_fifo`` and the emitter and reader of
``egress_rewriter`` read where the text refers to them, without any part in its
writing. These forms were worked through cycle by cycle at the new level: frames
decided at the tag (``TAG_ERROR``, ``CHIP_SKIP``, ``DISABLED``), ``NOT_IPV6`` at
the EtherType with and without VLAN tags, walk faults with the reader's wait for the
walk memory, lookup outcomes, inserts, appends and fills, the switch from the header
store to the body queue at word 66, runts, frames with ``RX_ER``, frames cut at the
crossing FIFO's almost-full level, a soft receive reset and a clock stop of the chip
link inside a frame, back-to-back frames at the shortest gaps, a link 200 ppm slow
against ``clk_tx``, a ``clk_tx`` and a ``clk_proc`` reset between the start and the
frame's end, and the gap decision of 15 words with its stale levels after a frame's
last word. The 9 cycles of the read path, the 40 ns to ``sender_start``, the need
of each word at lane 1 of the word before, the spare time 32 L - 104 ns, the three
jitter terms, the table of levels, the least level of 19 bytes, the 80 ns taken off
the pipeline term and the sums of 2,891, 2,939, 2,942, 2,955 and 2,971 ns were
recomputed and hold. No form was found that can underrun. The tag-decided frame
catches up with its input by frame word 2 and sets the level, every later decision
writes its held words at one a cycle and stays ahead, a splice only adds spare time,
the reader stalls only while its frame is undecided or behind a held header, and the
abort word of a port abort is written at the edge at which the next word would have
been. Runs ``s_start``, ``s_start_phase`` and ``s_start_fast`` were run on Icarus
and pass. Three cases written for this review and not committed were run on a copy
of the ``s_start`` testbench that prints each start: 400 ``CHIP_SKIP`` frames of
1,514 bytes at a 12-byte gap with the link 250 ppm fast, at the level of 6 words
and with ``+plant_level=11``, 160 ``CHIP_SKIP`` frames of 2,000 bytes at a 40-byte
gap with the link 250 ppm slow, and five frames of 2,026 to 9,000 bytes. All pass
with no underrun. No top-level run, no long run and no synthesis was run. High marks
wrong frames, lost counts or wrong stamps, medium a stated rule or bound that fails
in a corner, and low a text that contradicts itself or leaves an outcome unstated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The latency budget says that the clock-offset backlog never grows past a
       few bytes, so 50 bytes is a bound with margin. A link faster than
       ``clk_tx`` takes the 11-byte gap only once the next frame holds 15 words
       when the gap begins, so the backlog settles at that level, now 9 words
       above the start level in place of 4. For 400 ``CHIP_SKIP`` frames of
       1,514 bytes at a 12-byte gap with the link 250 ppm fast, every frame from
       about the 120th starts 400 to 416 ns after the write of its word 5 with 18
       words buffered, against 48 ns for a start that finds the transmitter idle,
       a backlog of 352 to 368 ns (44 to 46 bytes). With the level planted at 11
       words the same frames start at the same times, 200 to 216 ns (25 to 27
       bytes) past their level, and that run fails only on the testbench's check
       of the start against word 5, as a planted level must. The 50 bytes still hold and the frames near the limit are
       written in a burst and wait less, so no latency grows, but the text and its
       margin are wrong. The sentence also says "as soon as" where the gap rule
       takes the levels of the gap's first cycle.
     - low
     - The backlog paragraph of the section Latency budget gives the settled
       backlog of 44 to 46 bytes at the start level of 6 words and the gap level
       of 15, set by the two levels and not by the offset, and says that it
       cannot settle higher because a larger backlog shortens every gap. It also
       says that the gap rule takes the levels of the gap's first cycle, as does
       the section Inter-frame gap. The gap level stays at 15 words.
     - Text only. The proposed ``s_start`` case with the link fast was not
       added (known issues, PHY start level review), so the figures rest on this
       review's uncommitted case.
   * - P2
     - The ``s_start`` runs never show the jitter that J bounds. In ``s_start``,
       ``s_start_phase`` and ``s_start_fast`` the least level is 24 bytes, each
       time at frame 0, and only 37 of the 246 frames start on their level, so
       the check of at least 19 bytes is not approached and the 24 bytes that the
       specification reads as the figure without jitter are the first frame's
       alone. 160 ``CHIP_SKIP`` frames of 2,000 bytes at a 40-byte gap with the
       link 250 ppm slow start every frame on its level, and the ``clk_proc``
       step of the chip link crossing takes the least level to 22 bytes at frame
       37. A frame of 8,100 bytes reaches 22 bytes too.
     - low
     - The section Start level says that J and the least level of 19 bytes are
       derived and not shown by the testbench, and that ``s_start``,
       ``s_start_phase`` and ``s_start_fast`` reach their least level of 24
       bytes at the first frame only.
     - Text only. The three runs were run again on Icarus on this tree and
       each gave 24 bytes at frame 0, with 37 of 246 frames finding the
       transmitter idle. The proposed long frames were not added (known issues,
       PHY start level review).
   * - P3
     - The section Start level says that the frame buffer takes every word of an
       admitted frame because 2,048 free bytes hold the longest frame with its
       growth, and in the same section claims frames far longer than the MTU. The
       receive MAC cuts no chip-link frame by length (over 2,026 bytes it is
       counted as oversize and forwarded), and no section gives a longest
       chip-link frame. A ``CHIP_SKIP`` frame of 9,000 bytes admitted behind
       14 KB of earlier frames fills the buffer, and ``in_ready`` holds the
       emitter inside the frame (derived, not run). No underrun follows, because the buffer is full
       only while the transmitter has not reached that frame, but the stated
       reason does not hold and the outcome for such frames is not stated.
     - low
     - The item of the section Start level now says that the receive MAC cuts
       no chip-link frame by length and that a frame written with more than
       2,048 bytes can wait for buffer space only while the transmitter is
       behind it by the whole buffer, so it cannot underrun. The claim that
       2,048 free bytes hold the longest frame is gone.
     - Derived, no case (known issues, PHY start level review).
   * - P4
     - The budget table gives 2,048 ns for a header that ends at frame byte 255,
       and the pipeline term is taken as 2,491 less 2,048 ns for the headers of
       ``rate_ppm_slow``, which end at byte 254 (254 header bytes, 2,032 ns by the
       table's rule), so the 443 ns are 16 ns short of that run's pipeline. The
       sums hold, because the SRH ends 6 + 4v bytes past a multiple of 8 with v
       VLAN tags, so no header ends past byte 254 and the table's 2,048 ns are 16
       ns over the largest hold-back. The text reads as if both figures were
       exact.
     - low
     - The section Latency budget defines the header end, derives 254 as the
       largest that can occur, and gives the hold-back as 2,032 ns and the
       pipeline term as 459 ns (539 ns at 11 words), so the sum stays 2,891 ns.
       The lookup paragraph's total becomes 1,819 ns. The transit mode
       specification (sections Window and Processing and latency) and the known
       issues (Egress latency margin, Latency behind an insertion point) quote
       the same terms, and the bytes behind an insertion point budget 3,083 and
       3,019 ns.
     - Recomputed from the measured 2,571 and 2,491 ns of ``rate_ppm_slow``,
       no run added.

Time counter and arrival queue review
-------------------------------------

The changes of commits 8985683 (the counter's upper bits and seconds enabled by the
carry out of the low sum, the distribution's wrap registered with its sum) and
3d0ce94 (each arrival queue's head held in the block RAMs' output register and the
entry behind it in their read latch, in place of four slots in distributed RAM)
were reviewed against the specification's time-of-day sections, the clock and reset
plan and ``rtl/time``, without any part in their writing. The nanosecond wrap with
steps of 7, 8 and 9 ns and the rates of +100 and -100 ppm, a 1PPS load at a wrap,
loads of 999,999,999 and 999,999,487, the queue's head and latch through a pop every
cycle, a read two edges after a write, a full and an empty queue at the fastest rate,
a flush with a write in flight and resets in mid-traffic were worked through and
hold. The time unit's proof (``tb/unit/time/prove.sh``) was run again on a copy and
proves the counter and bus, and a queue testbench written for the review with a
reference FIFO, not committed, passes on three seeds on the RTL and two on the
netlist model and fails on three planted faults. No top-level run and no place and
route were run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The out-of-context record of the queue change gives the 593 cells saved as
       the 468 of the distributed RAMs and 123 LUT4, which add up to 591.
     - low
     - The record names the other 2 as cells that the packer adds, not traced.
     - Synthesis counts of both commits, 123 LUT4 and 78 DPR16X4 fewer.
   * - Q2
     - The word prefetch is left in the reset table of the microarchitecture
       manual and in a comment of the time unit testbench after the slots went.
     - low
     - Both read head now.
     - Text.
   * - Q3
     - The specification's row for the arrival queues among the dual-port RAMs
       covers the read edge only, while a word can now wait in the read latch for
       any number of cycles.
     - low
     - The row says that a waiting word is not written before it is popped,
       because a push needs fewer than 256 entries in the queue.
     - Reasoning, and the review's queue testbench.

Transmit word queue review
--------------------------

The change that forms ``consume`` in ``mac_tx`` as a choice between its two
results, adds the copy ``consume_data`` and loads ``send_ok`` and ``lane_next`` a
cycle ahead (section Transmit word queue of the microarchitecture manual) was
reviewed against the specification, with ``mac_tx`` before and after, ``tx_port``
and the reset wiring of ``tx_buffer`` read, apart from the work that made it. The
two results of ``consume`` were substituted into the former expression, the copy
and the new ``send_ok`` and ``lane_next`` registers were checked by induction
against the former nets, and back-to-back frames at the shortest gap, underruns in
mid-frame and inside the FCS, a skipped frame, the first word after ``rst``, after
a flush and after a link clock restart, the departure stamp point and the status
word were worked through with no failing input found. The review's own yosys runs
matched every net by name and did not tie ``flush`` to ``rst``. No simulation was
run for the review, and the change of LUT levels was not recomputed. Severities are
as in the transit mode review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The equivalence proof quoted for the change was not in the repository and
       its setup was not recorded, so it could not be run again. Run with
       ``equiv_make`` matching every net by name, ``equiv_status -assert`` left 11
       cells unproven (``occ_kept``, ``occ_next``, ``consume_next``,
       ``send_next``), because ``occ_kept`` kept its name and changed meaning
       and the other nets changed form. The function itself holds.
     - low
     - ``tb/unit/mac/prove_equiv.sh`` proves the current ``mac_tx`` against that
       of commit 56d49bb for both link types at the widths of ``tx_port``, with
       ``flush`` driven as ``flush | rst``. Only ports, registers, ``send_ok``
       and ``lane_next`` are matched. An eight-cycle bounded run from reset is
       the base case and ``equiv_induct`` the step, and any unproven cell fails
       the script.
     - The link-layer testbench (``tb/unit/mac/run.sh``) runs the script. Both
       link types pass with 123 matched signals (1,084 and 1,064 ``$equiv``
       cells), and a copy with ``lane_next`` reset to 0 fails the base case and
       leaves one cell unproven in the induction.
   * - M2
     - At the ports of ``mac_tx`` alone, ``rst`` asserted with ``flush`` low in
       ``T_DATA`` with ``live`` set, ``occ`` of 0001 and ``p_need`` set makes
       the former ``send_ok`` rise once ``rst`` clears ``p_need``, while the new
       one stays low. The equality holds only while ``flush`` covers every
       ``rst``, which ``tx_port`` guarantees and the manual did not state. The
       pins of ``tx_port`` are not affected.
     - low
     - The section Transmit word queue of the microarchitecture manual states
       the condition and how ``tx_port`` meets it.
     - The link-layer testbench stops at any ``clk_tx`` edge at which one of its
       three ``mac_tx`` instances sees ``rst`` without ``flush``, and stops a
       planted run with the PHY port's ``flush`` held low. The equivalence
       script with ``flush`` not tied leaves ``send_ok`` unproven (run by
       hand, not part of the script).

Counter block RAM review
------------------------

The plan that moves the link statistics into two block RAM read-modify-write units
(4a3f6b1) and its first RTL (9646aff) were reviewed afresh against the
specification, the interface and microarchitecture manuals and the RTL, apart from
the work that made them. The review simulated the sweep order of both link RAMs, a
host read 1 to 5 cycles after a flush of the same counter, the low and high word
latch on preloaded counters and two ``clk_proc`` reset cases, with Icarus benches
written for the review that are not part of the repository. It recomputed the
accumulator widths, the rounds of 98 and 67 cycles, the read-inclusion bounds of
102 and 71 cycles and the block RAM count, and ran ``flow/ooc_counters.sh`` on seed
1 (90.19 MHz against 83). A clear that meets a flush and a host read was worked
through by reasoning with no fault found. A clear cut short by a ``clk_proc`` reset
and a first access at edge 1 after a reset were reasoned through and not simulated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A ``clk_proc`` reset sent the link and index rings back to link 0 while
       the accumulators kept their counts, so a counter that the sweep was about
       to flush collected for almost two rounds. Link 11 receiving a framing
       error every 9 receive cycles and sending a frame with a valid stamp every
       20 ``clk_tx`` cycles, with ``rst`` asserted in the cycle that presents the
       receive flush of link 11, index 7, lost 32 of 173 framing errors and 8 of
       78 valid stamps and raised ``event_lost``. The read-inclusion bounds after
       a reset failed by the same mechanism, and the egress sweep restarted in
       the same way.
     - high
     - The rings, flush positions, takes and late adds of all three sweeps have
       no reset. The sweeps pause while ``running`` is low, and no report is
       taken in reset. The specification, section Counter service, states the
       reset case of the widths.
     - ``reset_mid_round`` of the counters unit testbench, with the reset on the
       receive flush of address 95 and on the transmit flush of address 92. It
       fails on the RTL before the fix.
   * - B2
     - The valid bits of the read, modify and write stages of ``counter_ram``
       were reset, so a flush in one of those stages when ``rst`` rose was lost
       after its accumulator had restarted. Five frames sent on link 0 and a
       reset 1 ns after the edge that took their flush left the frame count 0 in
       place of 5. On the release 2.1 counters the same fault dropped a whole row
       (reasoning only).
     - high
     - The stage valid bits have no reset and only ``read_valid`` is reset, so
       the three updates in flight are written within the first 3 edges of the
       reset. The sources issue no op in reset.
     - ``reset_after_flush`` of the counters unit testbench, a reset 1 to 4 edges
       after the flush on a receive, a transmit and an egress code counter, each
       checked to grow by exactly 5. It fails on the RTL before the fix.
   * - B3
     - The plan named only the widths and read-inclusion tables as changes to the
       specification. The section Counter service still gave 12 flushes a round,
       rounds of 13 and 152 cycles and a 240 ns window, and the section Dual-port
       RAMs named ``counter_rows`` and left the link statistics out of the
       ``counter_ram`` row.
     - low
     - Both sections give the 96 and 66 flushes, the 98 and 67 cycle rounds and
       windows of 1,600 and 1,104 ns, and the ``counter_ram`` row holds the link
       statistics. The reset case of B1 is stated with the widths.
     - Text only.

Rewriter walk review
--------------------

The plan of commit 2773adf for the end of the TLV walk (microarchitecture, section
End of the TLV walk) was reviewed afresh against the requirements, the
specification's sections Frame walk and Latency budget, the transit mode
specification and the rewriter's RTL. Its cases were run on a copy of the
implementation before it was committed as commit 60f6a62, and on the RTL of
release 2.1, in the rewriter unit testbench on Icarus. About 25,000 frames were
sent, with every sequence of Pad1, PadN of 0 to 5 bytes, foreign TLVs of 0 to 6 data
bytes and an 8-byte telemetry TLV that fills 1 to 8 bytes, behind a foreign TLV
(insert), behind a telemetry TLV (append), behind a free slot in transit mode (fill)
and behind a slot byte other than zero, at header ends 246, 250 and 254 with zero to
two VLAN tags. Outcome codes and frame bytes agreed between the two RTL trees. These
probe cases are not committed, and the forms of the rows below were added to the
committed runs. ``make size`` and ``flow/ooc_rewriter.sh`` were also run on the copy.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - ``make size`` gives the rewriter 3,550 LUT4 against its bound of 3,510,
       a tenth over release 1's 3,191. Release 2.1 left 28 LUT4 of the tenth,
       and the plan gives no LUT figure. The rewriter synthesized alone and
       flattened (``flow/ooc_rewriter.sh``) took 3,318 LUT4, less than release
       2.1's 3,341.
     - high
     - Commit a6377fd. The growth of the whole-design figure over the rewriter
       alone came from two module boundaries. The start decoders were a module
       of their own, so the synthesis with the hierarchy kept neither saw that
       the header end's two low bits are zero nor removed the outputs that the
       rewriter does not use (287 LUT4 and 200 CCU2C in the seven decoders of
       commit 7abf360). They
       are now written inline. The header store's block RAM had a bypass for a
       read that meets a write of the same word (43 LUT4 and 74 flip-flops),
       although the word read there is not used. The memory now carries
       ``no_rw_check``. ``make size`` on commit fbd15a0 gives 3,405 LUT4 (+6.7 %),
       within the bound.
     - ``make size`` (``flow/unit_size.sh``), which fails above the bound.
   * - W2
     - The moves from offsets 0 to 3 take no second start at offset 7, because
       no decoder covers that byte. A first start in the word before the last
       whose next start is the last byte then needs a second step on the last
       pair, and the frame leaves 10 cycles after its last header word where
       the plan gives 9. Cases: a PadN of 7 bytes then a Pad1 (``PADDING_LONG``),
       a TLV of 4 to 7 bytes or a PadN of 2 to 4 bytes then a Pad1 (insert,
       append and fill), and a TLV of 7 bytes then a foreign type in the last
       byte (``TLV_OVERRUN``), 480 of the probe's frames. Outcomes and bytes
       were correct. ``d_tail_sweep`` had no tail of this shape.
     - medium
     - Commit fbd15a0. On the last pair a move from offsets 0 to 3 whose next
       start is at offset 7 takes it as its second start and ends the walk,
       with the facts of the last-byte test that the step already had. These
       forms now take 9 cycles. The change adds 35 LUT4 to the rewriter, 3,375
       to 3,410 in a synthesis of the rewriter alone with the hierarchy kept
       (``synth_ecp5 -noflatten``, not a project script).
     - Rewriter unit testbench, runs ``d_tail_sweep`` and
       ``d_tail_sweep_transit`` with the tails TLV of 2 to 5 data bytes and PadN
       of 0 to 2 bytes, each followed by a Pad1, and ``d_end_forms`` and
       ``d_end_forms_transit``, which now require each form's count exactly.
       On the RTL of commit 7abf360 the sweep fails at 10 against 9 and
       ``d_end_forms_transit`` fails on 37 frames.
   * - W3
     - The plan gives 9 cycles for ``SLOT_NOT_EMPTY`` in the word before the
       last or in the last word, and row E3 gave 10. A slot byte in the word
       before the last is checked after the pop of the entry before it, and the
       emitter takes the slot fault in its own cycle, so the frame leaves after
       7 cycles (``slot_last_byte_tlv6``). A slot byte two words before the last
       gives 5, and one in the last word 9.
     - medium
     - The table of commit f20c693 already gave 7 for the word before the last.
       The section End of the TLV walk now also gives 9 for a slot byte at lanes
       0 to 2 of the last word and says that a fault found by the pops or by an
       earlier step starts the frame sooner. Row E3 follows.
     - Rewriter unit testbench, run ``d_end_forms_transit``:
       ``slot_last_byte_tlv6`` must take 7 cycles and the three
       ``slot_last_byte_in_L`` forms (a TLV of 3 or 2 bytes or a Pad1 behind
       the slot byte) 9, each with ``SLOT_NOT_EMPTY``.
   * - W4
     - The transit text said that a slot decision never meets the check of a
       TLV start in the same cycle, and that the pops reach the last header
       word 3 cycles after the pair stage (2 with the plan). A fill whose one
       free slot ends at lane 0 of the last word, with a 3-byte TLV behind it,
       has the slot check and the TLV's check in one cycle.
     - low
     - Fixed in commit f20c693 in the microarchitecture's section Transit mode
       in the rewriter and in the RTL comment above the result registers. The
       transit mode specification holds no such sentence on this tree (read,
       not tested).
     - Run ``d_end_forms_transit``, form ``slot_last_byte_in_L_tlv3``.
   * - W5
     - The section gave as the cause of a late walk that the words before the
       last pair held more starts than the step takes at the line rate. That
       does not occur in a legal header: an entry's first start is at offsets 0
       to 3, so an entry ahead of the last pair needs at most two steps, and
       entries arrive every other cycle. ``d_pad_rate_bound`` peaks at 2
       entries, and the probe's frames at the line rate all started within 11
       cycles.
     - low
     - The section now names the backlog that the reader pops one word a cycle
       after a stall as the only cause.
     - Runs ``d_pad_rate_bound`` (at most 2 entries in the walk memory) and
       ``d_end_forms_backlog_stall``, no run added.
