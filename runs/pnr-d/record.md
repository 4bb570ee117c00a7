# Full place and route D

Commit 8cf1ca8 (run C plus a local reset stage per unit, the near bank register, a
registered receive FIFO write port and ingress lane output, and the lookup's local
SID registers), `make pnr-seeds`, same tools and options as run A.

Seed 1 placed and routed (router2 converged in about 40 iterations). Seeds 11, 23
and 57 placed but their routing diverged: overused wires fell to between 445 and
3,581 and then rose again, to 3,947 to 5,957 at iterations 26 to 78, where they were
stopped.

Result on seed 1: FAIL on clk_tx only. clk_proc, every receive clock and spi_sck
meet their targets. No hold violation was reported.

| Clock (MHz) | Target | Seed 1 | Slack |
|---|---|---|---|
| clk_tx | 125 | 110.53 | -1.047 ns |
| clk_proc | 62.5 | 70.50 | 1.815 ns |
| worst receive clock (rx_clk[0]) | 125 | 142.76 | 0.995 ns |
| spi_sck | 25 | 122.43 | 31.832 ns |

Utilization: 62,572 LUT4 of 83,640, 38,904 flip-flops, 175 of 208 EBRs, 15 globals,
no MULT18X18D.

## Causes

clk_tx: `g_port[1].u_phy_tx.buffer.select_2` drives the 8-way bank multiplexer over
2.30 ns of route, and the bank registers `bank_q[7]` reach it over 3.70 ns, 9.05 ns in
all (1.12 ns of logic). The near registers of run D keep each bank register beside
its EBR, so the banks of one buffer are spread and the select has to reach all of
them.

The routing divergence of three seeds was not investigated in this run. Logic use
is 75%, 4,000 cells more than the flat netlist of run A.

## Fix for run E

The bank select is applied at each bank register and only a two-level OR of the
banks crosses to `rd_data` (commit 9a34e12).
