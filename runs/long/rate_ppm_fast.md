# rate_ppm_fast

Run with `LONG_OUT=build/rates/long2 tb/long/run_long.sh` (Verilator 5.046, seed 1),
on the design in the working tree over commit 93b5965. Both long cases ran at once,
this one in 665 s of wall time for 9.0 ms of simulated time (13.6 us a second). The
same command on the working tree over dced6b1 gave the same figures, to the
nanosecond, in 801 s.

Every one of the twelve links sends back to back for 8 ms with its clock 200 ppm
fast (`links.txt`), and the oscillator is nominal. The 200 ppm is the difference
between links at +100 ppm and an oscillator at -100 ppm. `+osc_ppb=-100000` could
not be used, because the PLL model rounds each half period of `clk_tx` to 1 ps and
left TXC at 0.00 ppm (measured on `smoke`). Each egress link repeats 27 frames:
20 smallest SRv6 frames with hits (82 bytes, 106 out), three frames with two VLAN
tags that grow to 2,026 bytes, two headers that end at byte 254 (282 and 290 bytes)
each followed by six smallest frames, and two lookup misses. Ingress frames are 64
to 2,026 bytes at random with a gap of 12.

Result: PASS. No frame was missing or mismatched, every `regs_post.txt` read
(210) matched, and the length decoder passed 16,964 PHY-side frames.

| Figure | Egress (PHY links) | Ingress (chip links) |
|---|---|---|
| Frames a link | 2,821 to 2,832 | 1,453 to 1,537 |
| Missing, mismatched, errors | 0 | 0 |
| Largest added latency | 2,538 ns | 714 ns |
| Largest stamp error | 4.0 ns | 5.0 ns |
| Least gap at the pins | 11 | 11 |
| Gaps of 11 a link | 2,607 to 2,617 | 174 to 175 |
| Largest frame buffer backlog | 308 bytes | 76 bytes |
| Largest backlog, ms 1 to 8 | 308 in every ms | 72, then 76 in ms 2 to 8 |

The backlog did not grow over the 8 ms. On egress (R3) the 308 bytes fit a frame
whose header ends at byte 254 (306 or 314 bytes out), which reaches the buffer
faster than it is sent once its hold-back ends. The figure is the same in every
millisecond and in both long cases. The hold-back keeps the next frame queued, so
the transmitter shortened about 92% of the gaps, far more than the 0.41 byte that
each of the 315 long frames a link can gain at 200 ppm. The latency matches
`rate_ppm_slow` within 1 ns, so the clock-offset backlog term of the latency budget
stayed near zero.

On ingress (R4) the sources gain on `clk_tx` until the next frame has 48 bytes
buffered when a gap begins. From then on 174 or 175 gaps a link (about 12%) were
shortened and the backlog held at 76 bytes. This raises the latency from 515 ns
(`rate_ppm_slow`) to 714 ns, still under the 1 us that the specification gives for
ingress.

The largest latency, 2,538 ns, fits the hold-back of a header that ends at byte 254
(2,048 ns) plus 490 ns, and is 462 ns inside the 3 us limit (S1). The 2,048 ns
predate design review P4; the specification's section Latency budget now gives
2,032 ns for the largest header end of 254, and 506 ns for the rest. No gap on any
link was under 11 (S2).

Not covered: an oscillator offset on `clk_tx` itself, so the time counter and its
discipline loop ran at nominal frequency; seeds other than 1; runs longer than 8 ms.
R3's overflow took 0.57 s, and the flat backlog by millisecond is what shows here
that it no longer builds up.
