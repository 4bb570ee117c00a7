# Release 2.2, third run

`make all-results` on a clean clone of commit 18d351c (`VERSION` 0x00020002), with an
empty `build/` and an empty HOME, started at 22:17 on 24 December 2026. Against the
second run (26be780, `runs/release-2.2b`) the RTL differs in two places (commit
799ee57): the time unit's label and step windows compare the nanoseconds with
constant bounds for a late and an early edge, and the rewriter's parser reads an
8-bit word index apart from the frame's 16-bit word count. The testbench mends of
d244f59 and 309d770 are in the tree. Constraints, floorplan and flow are those of
the second run.

    pnr      FAIL   6155 s
    long     pass   7805 s
    checks   pass   4891 s

8,046 s in all. The pnr stream fails because no seed routed and `make flash` then has
no operational bitstream.

## Place and route

The static placer's strict legalisation ended on all four seeds, and router2
converged on none. Each seed was stopped by `flow/pnr.sh` after 4,800 s, so no seed
wrote a routed netlist, an SDF or a bitstream, and the crossing, half-cycle and
routed stamp budget checks did not run on them.

| Seed | Least overuse (iteration) | Overuse when stopped (iteration) | Cells outside their region | `clk_tx` estimate | `clk_proc` estimate | Worst receive clock estimate |
|---|---|---|---|---|---|---|
| 1 | 4,981 (16) | 8,445 (28) | 11 of 10,699 | 104.23 MHz | 68.12 MHz | 111.94 MHz |
| 11 | 3,908 (14) | 9,321 (30) | 22 | 116.25 MHz | 71.75 MHz | 103.40 MHz |
| 23 | 7,499 (12) | 13,632 (23) | 36 | 107.00 MHz | 64.57 MHz | 104.74 MHz |
| 57 | 365 (30) | 10,439 (72) | 12 | 103.87 MHz | 71.43 MHz | 121.20 MHz |

The estimates are the placer's, before routing, against 125, 62.5 and 125 MHz. Every
seed's last congestion map has most of its overused wires in the lookup's box and
the SID boxes:

    seed 1   heatmap: 16816 overused wires over 128 x 97 tiles
             heatmap: region lookup         5716
             heatmap: region sid_0          2720
             heatmap: region sid_1          2458
             heatmap: region elsewhere      1962
    seed 57  heatmap: 20744 overused wires over 128 x 97 tiles
             heatmap: region lookup         8960
             heatmap: region sid_0          3459
             heatmap: region sid_1          2498

Against the second run, the least overuse rose on seeds 1, 11 and 23 (291, 384 and
1,658 wires there) and fell on seed 57 (2,308 there). The netlist differs from the
second run's by the two RTL changes above, so the placement of every seed differs.

The floorplan check gives the placer's estimate of each PHY link's longest frame
number route (wire alone, no clock to output) against the 3.01 ns that the arrival
stamp's budget leaves:

| Seed | Link 0 | Link 1 | Link 2 | Link 3 | Link 4 | Link 5 |
|---|---|---|---|---|---|---|
| 1 | 4.22 | 2.11 | 1.92 | 4.71 | 2.05 | 1.80 |
| 11 | 4.59 | 1.55 | 1.74 | 4.96 | 2.42 | 3.29 |
| 23 | 4.84 | 2.79 | 1.43 | 4.96 | 3.04 | 1.36 |
| 57 | 4.22 | 2.60 | 1.67 | 3.91 | 1.80 | 1.67 |

Links 0 and 3 are over the bound on every seed, link 4 on seed 23 and link 5 on
seed 11. `placement-seed1.png` is seed 1's placement, written by a second run of the
same command with `--no-route` (same netlist, floorplan and seed; its `clk_tx`
estimate is the same 104.23 MHz), because the stopped run wrote no netlist.

## Checks

| Step | Result | Figures |
|---|---|---|
| prerequisites | pass | every tool and Python module found for python3 in the empty HOME |
| test command | pass | lint, pytest 605 passed in 447 s, pins (324 lines equal to bc75328), docs, budget, unit 879 s, tb 55 of 55 cases (942 s), pack, faults 11 of 11 caught; 1,421 s |
| budget | pass | worst stamp error 7.995 ns before routing (arrival, discipline off) |
| holdover | pass | +100 ppm 467 s, -100 ppm 463 s, +37.3 ppm 580 s; after 1 s of holdover 2.861, -8.590 and 7.587 ns against 45.6 ns; lock 536.817, 536.925 and 536.851 ms after the second edge |
| coverage | pass | 3,430 of 3,584 lines of `rtl/`, 95.7 % |
| netlist-smoke | pass | the smoke case passes on the synthesized netlist with the ECP5 cell models |
| fourstate | pass | no unknown control output after reset, and the forced unknown is caught |
| size | pass | on logic cells with both RTLs through this flow: rewriter 4,828 against 4,467 (+8.1 %), counters 4,926 against 7,093 (-30.6 %); LUT4 alone against release 1.2 by its own flow 3,778 against 3,191 (+18.4 %) and 3,932 against 4,411, on record only |

## Long runs

The testbench adds the device's I/O delays to the pins, as in CI.

| Run | Result | Figures |
|---|---|---|
| `rate_ppm_fast` | pass | egress latency at most 2,492 ns, ingress 738 ns, stamps within 1.671 ns (departure) and 2.007 ns (arrival), least gap 11, 1,253 s |
| `rate_ppm_slow` | pass | egress latency at most 2,493 ns, ingress 547 ns, stamps within 1.671 and 2.005 ns, least gap 11, 1,229 s |
| `rate_transit` | pass | egress latency at most 2,492 ns, stamps within 1.671 and 2.006 ns; 15,748 frames through the length decoder and 15,748 hop delay words, no error, 1,367 s |
| `rate_tail` | pass | egress latency at most 2,497 ns, stamps within 1.671 and 2.007 ns, 9,772 frames through the decoder, no error, 1,064 s |
| `live_update_full` | pass | 4,096 SIDs on the SID table, then removals and additions at full load: 166 to 188 frames a link, no frame missing or wrong, egress latency at most 1,659 ns, stamps within 1.671 ns, 7,323 s |

## Flash

The golden bitstream was rebuilt from bc75328 by its own flow with release 1.2's
seed-1 figures (`clk_tx` 130.63 MHz, worst crossing 3.26 ns, half-cycle path
1.84 ns), and its SHA-256 equals the recorded one (compared by hand after the run,
because `make flash` stops before its own comparison). Then `make flash` failed with
"seed 1 gave no operational bitstream".

## Not run or not checked

Nothing was loaded into a device. No seed routed, so the crossing list, the
half-cycle check and `flow/stamp_budget.py --routed` did not run on this netlist, and
the frame number route has placement estimates only. No ECO or metal-change script
exists in the tree, so none was kept or run.
