# Full place and route F

Commit db9bc37 (run E's frame buffer with one gated register per bank beside its EBR
and the join registered after the OR), `flow/pnr.sh` on seeds 1 (committed), 11, 23,
57, 2 and 3 side by side, same tools and options as run A. Synthesis: 42,838 LUT4,
37,128 flip-flops, 175 EBRs, no multiplier.

Seeds 1 and 11 routed. Seeds 23, 57, 2 and 3 placed, and router2's overuse fell and
grew again; they were stopped after about 30 minutes:

| Seed | Least overuse | At iteration | Overuse when stopped | At iteration |
|---|---|---|---|---|
| 23 | 710 | 25 | 1,818 | 52 |
| 57 | 271 | 27 | 2,150 | 81 |
| 2 | 549 | 28 | 2,846 | 58 |
| 3 | 727 | 24 | 3,111 | 54 |

Result on the routed seeds: FAIL on clk_tx only. clk_proc, every receive clock and
spi_sck meet their targets, and no hold violation was reported.

| Clock (MHz) | Target | Seed 1 | Seed 11 |
|---|---|---|---|
| clk_tx | 125 | 113.21 | 107.63 |
| clk_proc | 62.5 | 67.74 | 66.74 |
| worst receive clock | 125 | 133.14 | 145.79 |
| spi_sck | 25 | 106.00 | 116.63 |

Utilization: 62,056 logic cells (74%), 37,128 flip-flops, 175 of 208 EBRs, 15
globals. `fmax.txt` has every clock.

## Causes left

| Clock | Seed | Path | Delay | Routing |
|---|---|---|---|---|
| clk_tx | 1 | chip-side `mac.in_data` to `mac.done_word` | 8.83 ns | 7.72 ns |
| clk_tx | 11 | `u_reset.rst_time` to an arrival queue's `frame_sync_2` | 9.29 ns | 8.61 ns |
| clk_proc | 1 | receive FIFO EBR output through the ingress lane's ready to the FIFO's read enable | 14.76 ns of 16 | |

The time unit takes `rst_time` from the single source flop, as the other units did
before run D, and the chip-side transmit MAC's end-of-frame status still sits a long
route from its byte path. Both are the kind of fix made in runs C and D and were not
made in this session.
