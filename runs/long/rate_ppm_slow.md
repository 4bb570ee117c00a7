# rate_ppm_slow

Run with `LONG_OUT=build/rates/long2 tb/long/run_long.sh` (Verilator 5.046, seed 1),
on the design in the working tree over commit 93b5965, alongside `rate_ppm_fast`.
It took 663 s of wall time for 9.0 ms of simulated time. The same command on the
working tree over dced6b1 gave the same figures in 784 s.

The case is `rate_ppm_fast` with every link 200 ppm slow instead of fast, which
stands for links at -100 ppm and an oscillator at +100 ppm. The oscillator is
nominal for the reason given in `rate_ppm_fast`.

Result: PASS. No frame was missing or mismatched, every `regs_post.txt` read
(210) matched, and the length decoder passed 16,964 PHY-side frames.

| Figure | Egress (PHY links) | Ingress (chip links) |
|---|---|---|
| Frames a link | 2,821 to 2,832 | 1,448 to 1,532 |
| Missing, mismatched, errors | 0 | 0 |
| Largest added latency | 2,539 ns | 515 ns |
| Largest stamp error | 4.0 ns | 5.0 ns |
| Least gap at the pins | 11 | 12 |
| Gaps of 11 a link | 2,607 to 2,617 | 0 |
| Largest frame buffer backlog | 308 bytes | 48 bytes |
| Largest backlog, ms 1 to 8 | 308 in every ms | 48 in every ms |

With slow sources nothing builds up on either side. On egress the figures are
those of `rate_ppm_fast`, because the queue behind the hold-back, not the clock
offset, decides when a gap is shortened. On ingress no gap was shortened, since
the next frame never had 48 bytes buffered when a gap began. The sources fall
behind `clk_tx`, so about one ingress gap in ten came out longer than 12 bytes.

A frame sent through at 200 ppm slow loses at most 0.41 byte against the 32-byte
start level. No frame ran dry, as no frame came out with a stomped FCS where the
model expected a computed or copied one. The largest latency is 2,539 ns (S1), and
no gap on any link was under 11 (S2).

Not covered: the same as `rate_ppm_fast`.
