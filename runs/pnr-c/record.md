# Full place and route C

Commit 9b80993 (run B plus the restructured transmit MAC and the rewriter's pipelined
TLV decode and emitter), `make pnr-seeds`, same tools and options as run A. Seeds 11,
23 and 57 completed. Seed 1 placed but did not route: router2's overused wires fell
to 740 at iteration 20 and then rose to 4,100 by iteration 104, so it was stopped.

Result: FAIL, clk_tx on every completed seed and clk_proc on seed 11. No hold
violation was reported.

| Clock (MHz) | Target | Seed 11 | Seed 23 | Seed 57 |
|---|---|---|---|---|
| clk_tx | 125 | 96.38 | 85.84 | 103.06 |
| clk_proc | 62.5 | 59.68 | 73.62 | 72.94 |
| worst receive clock | 125 | 146.26 | 119.80 | 128.92 |
| spi_sck | 25 | 86.58 | 117.95 | 102.73 |

Utilization: 62,412 logic cells (74%), 34,838 flip-flops, 175 EBRs.

## Causes

The transmit MAC's consume logic, run A's clk_tx cause, no longer appears. The
failing paths are now resets and RAM outputs:

| Clock | Seed | Path | Delay | Routing |
|---|---|---|---|---|
| clk_tx | 11, 57 | `u_reset.rst_tx` to a frame buffer's `tx_flush` | 9.7 to 10.4 ns | 8.8 to 9.5 ns |
| clk_tx | 23 | PHY frame buffer EBR to `bank_q[2]` | 11.65 ns | 7.39 ns |
| clk_proc | 11 | `u_reset.rst_proc` to a rewriter's `request_sid` | 16.76 ns | 15.64 ns |
| clk_proc | 23 | lookup `pick_valid` to `s1_sid` (the six rewriters' SID registers) | 13.58 ns | 11.75 ns |
| clk_proc | 57 | receive FIFO EBR through the ingress lane to a chip frame buffer | 13.71 ns | 7.99 ns |
| rx_clk[4] | 23 | `mac.gray_next` to `mac.fifo_data` | 8.35 ns | 7.23 ns |

## Fixes for run D

| Cause | Fix |
|---|---|
| domain resets used synchronously from one flop | a two-flop `reset_stage` per unit instance in the top level, and a local transmit reset in each `tx_port` |
| EBR output to a far bank register | a near register with a single load per bank |
| lookup pick multiplexer | each port's SID taken into a local register on its request |
| ingress lane combinational | a two-entry register slice at the lane's output |
| receive FIFO write | registered write port |

The routing failure of seed 1 was not investigated further. It is listed in the
known issues.
