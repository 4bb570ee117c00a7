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
   * - Misaligned HMAC TLV on input
     - A frame that arrives with an HMAC TLV off its 8n alignment is not refused.
       It is rewritten and keeps the misalignment, and the length decoder fails it.
   * - Timing not met in the full device
     - clk_tx misses 125 MHz in every routed run. The best is run F, seed 1
       (commit db9bc37): clk_tx 113.21 MHz, with clk_proc (67.74 MHz) and every
       receive clock met and no hold violation. Runs A to F each removed the cause
       that the previous run showed (transmit MAC logic depth, merged configuration
       registers, reset fan-out, frame buffer RAM outputs and bank select). The
       paths left are the time unit's reset, taken from the single source flop,
       and the chip-side transmit MAC's end-of-frame status. The records are in
       ``runs/pnr-a`` to ``runs/pnr-f``.
   * - Release checks not run
     - Line coverage of 90%, the smoke test on the synthesized netlist, the four-
       state Icarus run after reset and the bitstream (packed only once timing is
       met) have not been run.
   * - Domain resets with frames in flight
     - ``reset_rx`` cuts frames in flight with a receive reset. ``reset_proc``,
       ``reset_tx`` and ``reset_time`` reset their domains with every link idle
       around the reset and traffic before and after, because which frames a
       ``clk_proc`` or ``clk_tx`` reset cuts or empties from the buffers is not
       fixed by the specification. An access in the first cycle after each reset
       is tested at the unit level only, because SPI cannot time it to a cycle.
   * - Routing convergence
     - Router2 did not converge on one of four seeds in run C, three of four in run
       D, all six in run E and four of six in run F: overused wires fall and then
       grow again. Runs C to E
       each added logic beside the frame buffers' EBRs, whose rows are 84% used,
       which is the suspected cause. The router's reports give no positions, so the
       congestion was not located.
   * - Full-load live table update
     - ``live_update_full`` (4,096 SIDs, about 70 ms of simulated set-up) has not
       been run at the top level. ``live_update`` (38 SIDs) runs in CI, and the host
       driver's order is checked write by write at full load in the model tests.
   * - Oscillator offset at the top level
     - The long runs put the whole 200 ppm on the links because the PLL model then
       rounded away small oscillator offsets. The model is fixed, but the discipline
       loop has only been run in the time unit's own testbench.
   * - RGMII capture window
     - The receive sampling point depends on the clock insertion delay from the RXC
       pin to the I/O registers, which neither the Trellis data nor nextpnr give.
       The design assumes 3 ns (simulation model of DCCA) with a 1 ns data delay.
       The DELAYF and DELAYG step of 25 ps is also assumed. See the interface timing
       budgets.
   * - MAC unit testbench on Verilator
     - The MAC unit testbench passes on Icarus but fails 10 checks on Verilator, all
       in the directly driven chip-side chain (frames 4 bytes short, empty tags).
       The top-level testbench, which runs on Verilator, passes the same paths. The
       cause has not been found.
   * - Gap after an underrun
     - After an underrun the next gap is always 12 bytes, because the rest of the
       cut frame is still being discarded, where 11 would be allowed. An underrun
       can also be declared up to 3 bytes before the buffer is empty, because a word
       must see the next one to place the FCS.
   * - Receive status of back-to-back runts
     - Receive status words are at least 16 cycles apart. A third runt within that
       window replaces the report still waiting, so link statistics can miss it. A
       frame that starts within 3 cycles after a frame ending inside its tag is
       discarded as a framing error.
   * - Sustained short input gaps
     - A source that keeps sending 8-byte gaps outruns a transmitter that shortens
       to 11 at most. The frame buffers absorb bursts of such gaps, not a sustained
       stream.
   * - Time unit
     - The 8 ns sampling of the reference leaves a 4 ns dead zone, so the loop
       limit-cycles and holdover accuracy is about 1 ppm. Lock can be declared
       before the integral has settled at 100 ppm. ``TIME_STATUS`` can lag the lock
       interrupt by up to 0.25 us. The arrival queue head reads unknown in four-
       state simulation until the first entry is written.
   * - Table ECC reporting
     - Errors found by two pipeline stages in one cycle are reported once, so
       ``ECC_COUNT`` can undercount a burst. Corrected words are not written back,
       so a stuck error is counted on every read.
   * - SPI read look-ahead
     - Each read word is fetched 8 bits early, so the word after the last one is
       fetched too. After a transaction that reads a counter's low and high words,
       the extra fetch latches the next counter's high part, so a later read of the
       first counter's high word alone returns the wrong bits. The host must read a
       counter's high word in the same transaction as its low word.
   * - Egress pipeline latency
     - The long runs measured 490 ns from the hold-back end to the output, against
       450 ns in the latency budget. The largest egress latency, 2,538 ns, is within
       the 3 us limit.
   * - Rewriter input queue on tiny cut frames
     - Cut frames of a few bytes back to back grow the rewriter's input queue to 30
       to 40 words. No bound is checked for that traffic.
   * - Size against the estimates
     - The counters (about 4,800 logic cells) and the time unit (about 3,200) are
       larger than the requirements' estimates of 1,500 and 2,400 LUTs. They were
       neither padded nor cut.
