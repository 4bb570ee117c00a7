# Short arithmetic in LUTs

## Cause

nextpnr's packer puts a feed-in CCU2C ahead of every carry chain, the chains with a
constant carry in included, and a feed-out CCU2C behind the last one whether or not
its carry out is read. In the routed seed 1 of release 2.1 (44f1ff8) there are 1,146
feed-ins and 1,153 feed-outs, 4,598 logic cells on 1,146 chains of 6,414 CCU2C. A
chain of n CCU2C therefore costs 2n + 4 cells, and most chains are 3 to 7 CCU2C long.

Small test designs, each synthesized both ways and packed alone (`--pack-only`,
TRELLIS_COMB), showed where LUT logic is cheaper. Those designs were not kept.

| Width | Counter, carry | Counter, LUT | Compare, carry | Compare, LUT | Sum of two, carry | Sum of two, LUT |
|---|---|---|---|---|---|---|
| 6 | 13 | 8 | 13 | 10 | 12 | 11 |
| 8 | 15 | 11 | 15 | 12 | 14 | 17 |
| 12 | 19 | 16 | 19 | 18 | 18 | 27 |
| 16 | 23 | 21 | 23 | 24 | 22 | 39 |

## Fix

`flow/short_arith_map.v` maps an `$alu` to ripple logic in LUTs when one operand is
constant and the result is at most 16 bits, or when both are variable and the result
is at most 6 bits. `flow/synth.sh` runs it between the coarse and the gate stages of
`synth_ecp5`. The rewriter and the counters keep their carry chains, because the
size rule counts their LUT4 alone (see Size). `flow/test_short_arith_map.py` proves
the map equal to `$alu` with `equiv_opt`, and a wrong carry term fails the proof.

## Results

`make synth pack` on the full design, each bound run once:

| Build | TRELLIS_COMB after pack | CCU2C | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| release 2.1 (44f1ff8) | 74,933 | 6,414 | 51,707 | 43,518 |
| constant 12, variable 6, every unit | 70,727 | 3,832 | 55,135 | 43,518 |
| constant 16, variable 6, every unit | 69,491 | 3,083 | 55,841 | 43,518 |
| constant 16, variable 8, every unit | 69,390 | 2,923 | 56,220 | 43,518 |
| constant 24, variable 6, every unit | 69,390 | 2,873 | 56,232 | 43,458 |
| constant 16, variable 6, rewriter and counters kept (committed) | 72,567 | 4,890 | 53,531 | 43,518 |

The bounds of 8 and 24 gained 101 cells each over 16 and 6 and lengthen the LUT
ripple, whose timing was not measured, so they were not taken.

## Size

`make size` passes on the committed flow. With the map in every unit it failed:
rewriter 3,843 LUT4 against a bound of 3,510, counters 5,015 against 4,852. The
golden image is synthesized by its own flow with its carry chains, so the LUT4
measure grows with every chain that moves to LUTs, while the logic cells fall. The
rule was not changed. The same units counted as LUT4 plus two cells a CCU2C:

| Unit | Golden | Release 2.1 | Map in every unit | Committed |
|---|---|---|---|---|
| egress_rewriter, LUT4 | 3,191 | 3,482 (+9.1%) | 3,843 (+20.4%) | 3,480 (+9.1%) |
| egress_rewriter, LUT4 + carry | 4,073 | 4,450 (+9.3%) | 4,243 (+4.2%) | 4,448 (+9.2%) |
| counters, LUT4 | 4,411 | 4,851 (+10.0%) | 5,015 (+13.7%) | 4,842 (+9.8%) |
| counters, LUT4 + carry | 5,905 | 6,459 (+9.4%) | 6,417 (+8.7%) | 6,450 (+9.2%) |

The pack's feed-in and feed-out cells are in neither column. Keeping the two units
on their carry chains costs 3,076 of the 5,442 cells that the map saves.

## Out of context

Seed 1 unless given, in MHz against the bar. Before is the RTL and scripts of 56d49bb
run here the same day for the ports, and the release 2.1 figures in the README for
the lookup and the time unit.

| Unit | Clock | Bar | Before | After |
|---|---|---|---|---|
| rx_port, PHY side | rx_clk | 167 | 188.47 | 197.75 |
| rx_port, chip side | rx_clk | 167 | 205.09 | 214.32 |
| ingress | rx_clk | 167 | 168.95 | 205.38 |
| tx_port, PHY side | tx_clk | 167 | 199.40 | 204.96 |
| tx_port, chip side | tx_clk | 167 | 194.70 | 188.18 |
| time_unit, seeds 1 to 3 | clk_tx | 167 | 172.92, 160.13, 163.08 | 167.4, 174.6, 174.6 |
| sid_lookup | clk | 83 | 115.23 | 102.93 |
| counters (no map, same netlist) | clk | 83 | not run | 88.70 |

Every `clk` of the ports stays above 110 MHz against 83. The lookup loses 12 MHz on seed 1 and keeps 24% of margin, and seeds 2 and 3 were not run. The chip-side transmit
port's worst path after the change is the `frame_byte` count from `a_en`, 7 LUT levels
(1.65 ns logic, 3.66 ns routing), where before it was the arrival match over a carry
chain. Its cells fall from 1,235 to 1,174. The rewriter and counters are unchanged
and were not run again.

## Checks

`make size`, `make lint` and `make pytest` (552 passed) pass. `make netlist-smoke` passes on the committed netlist (Verilator build 1,228 s on one
core, smoke case 247 s, every frame on every port matched).
Full place and route was not
run, so the effect on `clk_tx` in the full device is not known. The delay_blocks
netlist bench was not run, because the counters' netlist does not change.
