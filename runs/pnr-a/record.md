# Full place and route A

Commit 39c94e1, `make pnr-seeds` (yosys 0.69 `synth_ecp5 -nowidelut`, flat netlist;
nextpnr-ecp5 0.11.1, LFE5U-85F CABGA756 speed 8, `--placer static`, router2, no
allow-fail or allow-unconstrained option), seeds 1 (committed), 11, 23 and 57 side by
side, about 21 minutes each after a 12-minute synthesis.

Result: FAIL on every seed. No hold violation was reported.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 58,300 | 83,640 (69%) |
| TRELLIS_FF | 31,026 | 83,640 (37%) |
| DP16KD | 175 | 208 (84%) |
| DCCA (globals) | 15 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 154 | 365 |
| MULT18X18D | 1 | 156 |

Achieved frequency in MHz (`fmax.txt` has every clock):

| Clock | Target | Seed 1 | Seed 11 | Seed 23 | Seed 57 |
|---|---|---|---|---|---|
| clk_tx | 125 | 91.89 | 89.94 | 92.30 | 98.45 |
| clk_proc | 62.5 | 57.21 | 54.68 | 64.64 | 60.90 |
| worst PHY receive clock | 125 | 116.52 | 122.26 | 127.05 | 111.45 |
| worst chip receive clock | 125 | 150.90 | 130.11 | 147.06 | 145.20 |
| spi_sck | 25 | 127.36 | 117.76 | 114.10 | 107.41 |

## Causes

clk_tx fails inside the transmit MAC. On seed 23 the path runs from `u_chip_tx.mac.a_first`
through the word-consume logic and the buffer's `valid_pipe` back to `a_first`: 10 LUT
levels, 2.38 ns of logic and 8.46 ns of routing. Out of context the same block reached
180 MHz, so the full device's spread costs about 0.9 ns of routing for every LUT level.

clk_proc fails in two places. On seeds 1 and 11 one register drives all six rewriters
(`g_port[1].u_egress.verdict_disabled`, routed 6.9 ns from (71,48) to (116,72)). Yosys
had merged the identical configuration registers of the six ports in the flat netlist.
On seeds 23 and 57 the rewriter's emitter path (`insert_index` or `phase` through
`growth_words` and `source_word` to `event_flags`) takes 15.5 to 16.4 ns.

The PHY-side receive clocks fail in `mac_rx` and the crossing FIFO's write side: the full
flag was a 10-bit subtract in front of the write enable, 8.6 ns on `rx_clk[5]`.

The one MULT18X18D came from a times-six in the counters' event picker.

## Fixes taken into the next run

| Cause | Fix |
|---|---|
| merged configuration registers | synthesis keeps the hierarchy (`-noflatten`) |
| crossing FIFO full flag | registered, set two words early |
| times-six in the counters | shifts and adds; synthesis now fails on any MULT18X18D |
| transmit MAC consume logic | restructured to fewer LUT levels (in progress) |
| rewriter emitter and TLV decode | pipelined further (in progress) |

Not checked in this run: the routed crossing delays (`scripts/list_crossings.py` was run
on an earlier diagnostic routing, see the clock and reset plan), and the bitstream, which
`flow/pnr.sh` packs only after timing is met.
