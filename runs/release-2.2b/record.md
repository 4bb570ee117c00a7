# Release 2.2, second run

`make all-results` on a clean clone of commit 26be780 (`VERSION` 0x00020002), with an
empty `build/` and an empty HOME, started at 17:09 on 24 December 2026. The tree is
release 2.2 with six defects mended: the time-of-day label window, the hop delay
word of frames with 1 to 4 bytes behind the tag, chip frames over 8,192 bytes through
the rewriter, cut frames with fewer than four bytes of stomp or none, the I/O paths
left out of the stamps, and the frame number route into the arrival fronts, which
had no bound of its own. The arrival fronts are held in PHY-side regions again.

    pnr      FAIL   6097 s
    long     pass   8106 s
    checks   FAIL   5062 s

8,354 s in all. The pnr stream fails because no seed routed and `make flash` then has
no operational bitstream. The checks stream fails on two testbench defects that the
new cases and pin delays exposed, mended after the run without a change to the RTL
(below).

## Place and route

The static placer's strict legalisation ended on all four seeds (it ended on none in
the first release run and on seed 1 alone in run Z), and router2 converged on none.
Each seed was stopped by `flow/pnr.sh` after 4,800 s, so no seed wrote a routed
netlist, an SDF or a bitstream, and the crossing, half-cycle and routed stamp budget
checks did not run.

| Seed | Least overuse (iteration) | Overuse when stopped (iteration) | Cells outside their region | `clk_tx` estimate | `clk_proc` estimate | Worst receive clock estimate |
|---|---|---|---|---|---|---|
| 1 | 291 (40) | 13,094 (78) | 30 of 10,694 | 108.05 MHz | 71.12 MHz | 113.52 MHz |
| 11 | 384 (47) | 12,459 (94) | 21 | 101.61 MHz | 69.29 MHz | 111.17 MHz |
| 23 | 1,658 (20) | 13,952 (47) | 19 | 115.21 MHz | 72.07 MHz | 111.17 MHz |
| 57 | 2,308 (20) | 5,099 (34) | 30 | 107.00 MHz | 73.35 MHz | 102.74 MHz |

The estimates are the placer's, before routing, against 125, 62.5 and 125 MHz. Every
seed's last congestion map has most of its overused wires in the lookup's box and
the SID boxes:

    seed 1   heatmap: 25978 overused wires over 128 x 97 tiles
             heatmap: region lookup         9398
             heatmap: region sid_0          4006
             heatmap: region sid_1          3505
             heatmap: region front_top      2632

The floorplan check gives the placer's estimate of each PHY link's longest frame
number route (wire alone, no clock to output) against the 3.01 ns that the arrival
stamp's budget leaves:

| Seed | Link 0 | Link 1 | Link 2 | Link 3 | Link 4 | Link 5 |
|---|---|---|---|---|---|---|
| 1 | 4.53 | 2.29 | 1.30 | 4.40 | 3.66 | 3.04 |
| 11 | 4.09 | 2.36 | 1.24 | 4.59 | 3.60 | 2.11 |
| 23 | 4.28 | 2.85 | 1.74 | 4.22 | 3.29 | 1.98 |
| 57 | 4.34 | 3.22 | 1.43 | 5.15 | 3.60 | 2.23 |

Links 0, 3 and 4 are over the bound on every seed, so the frame number route is a
miss even before routing. `placement-seed1.png` is seed 1's placement, written by a
second run of the same command with `--no-route` (same netlist, floorplan and seed),
because the stopped run wrote no netlist.

## Checks

| Step | Result | Figures |
|---|---|---|
| prerequisites | pass | every tool and Python module found for python3 in the empty HOME |
| test command | FAIL | lint, pytest 479 s, pins, docs, budget, tb 55 of 55 cases, pack 36 s and faults 11 of 11 pass; unit fails on the rewriter bench alone, whose `case_tod_label_keep` and `case_tod_label_set` stop with "event tod is not modelled by this testbench" and "events.txt line 2 unparsed", because the bench read each event line as three integers and the label is hexadecimal. Commit d244f59 mends the bench (92 of 92 runs pass); the RTL is that of this run |
| budget | pass | worst stamp error 7.995 ns before routing (arrival, discipline off) |
| holdover | pass | +100 ppm 476 s, -100 ppm 487 s, +37.3 ppm 590 s; at +37.3 ppm 7.587 ns after 1 s of holdover against 45.6 ns, worst locked error 1.121 ns, lock 536.851 ms after the second edge |
| coverage | pass | 3,426 of 3,580 lines of `rtl/`, 95.7 %; `hop_delay_wrap`, `hop_delay_second` and `hop_delay_short` (short settle mark) not counted |
| netlist-smoke | pass | the smoke case passes on the synthesized netlist with the ECP5 cell models |
| fourstate | FAIL | "TXD or TX_CTL changes 0 ps after a TXC edge" at 2 ns on every PHY link in the clean run: with the PHY transmit pins delayed by 2.328 ns, TXC and TXD leave their unknown level together after time zero on Icarus. Commit 309d770 takes no TXC step out of an unknown level as an edge, and the run then passes and still catches the forced unknown |
| size | pass | on logic cells with both RTLs through this flow: rewriter 4,819 against 4,467 (+7.9 %), counters 4,926 against 7,093 (-30.6 %); LUT4 alone against release 1.2 by its own flow 3,769 against 3,191 (+18.1 %) and 3,932 against 4,411, on record only |

## Long runs

The testbench adds the device's I/O delays to the pins, as in CI.

| Run | Result | Figures |
|---|---|---|
| `rate_ppm_fast` | pass | egress latency at most 2,492 ns, ingress 738 ns, stamps within 1.671 ns (departure) and 2.007 ns (arrival), least gap 11, 1,375 s |
| `rate_ppm_slow` | pass | egress latency at most 2,493 ns, ingress 547 ns, stamps within 1.671 and 2.005 ns, least gap 11, 1,365 s |
| `rate_transit` | pass | egress latency at most 2,492 ns, stamps within 1.671 and 2.006 ns; 15,748 frames through the length decoder and 15,748 hop delay words, no error, 1,496 s |
| `rate_tail` | pass | egress latency at most 2,497 ns, stamps within 1.671 and 2.007 ns, 9,772 frames through the decoder, no error, 1,107 s |
| `live_update_full` | pass | 4,096 SIDs on the SID table, then removals and additions at full load: 166 to 188 frames a link, no frame missing or wrong, egress latency at most 1,659 ns, stamps within 1.671 ns, 7,595 s |

## Flash

The golden bitstream was rebuilt from bc75328 by its own flow with release 1.2's
seed-1 figures (`clk_tx` 130.63, `clk_proc` 78.81 MHz, every clock met, worst
crossing 3.26 ns, half-cycle path 1.84 ns), and its SHA-256 equals the recorded one
(compared by hand after the run, because `make flash` stops before its own
comparison). Then `make flash` failed with "seed 1 gave no operational bitstream".

## Not run or not checked

Nothing was loaded into a device. No seed routed, so the crossing list, the
half-cycle check and `flow/stamp_budget.py --routed` did not run, and the frame
number route has placement estimates only.
