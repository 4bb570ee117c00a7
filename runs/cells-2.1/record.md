# Logic cells of release 2.1

The release 2.1 image fills 74,933 of the 83,640 logic cells (TRELLIS_COMB) of the
device. This record counts where they go. The main figures come from the routed
seed 1 of the release run (commit 44f1ff8, `build/pnr/seed-1/routed.json` and its
`pnr.log`), read by `flow/cell_account.py`:

    python3 flow/cell_account.py --counters routed.json pnr.log

The same script run on a netlist packed from the release synthesis
(`nextpnr-ecp5 ... --pack-only --write packed.json`, which works) gives the same
counts, except that flip-flops without a LUT need a placement and are reported as not
available. The tools were Yosys 0.69 and nextpnr-0.11.1.

## How the cells are counted

A cell belongs to the unit whose instance path starts its name (`g_port[3].u_egress`
is the rewriter of port 3, `g_rx[7].u_port` the chip-side receive MAC of link 7).
A logic cell is one of five kinds, taken from its `MODE` and name:

| Kind | How it is recognised |
|---|---|
| Logic LUT4 | no mode, or `LOGIC` |
| CCU2C cells | mode `CCU2`, two cells for each CCU2C of synthesis |
| Feed-in | a packer CCU2C (`$nextpnr_CCU2C_*`) whose first half takes the carry-in on A and whose second half injects it into the chain |
| Feed-out | a packer CCU2C whose first half takes the chain's carry on FCI and gives it out on F |
| DPRAM and RAMW | modes `DPRAM` and `RAMW_BLOCK`, six cells for each TRELLIS_DPR16X4 |

A feed-in or feed-out belongs to the unit of the CCU2C it is chained to. The ECP5
packer of nextpnr-0.11.1 adds a feed-in to every chain whose carry-in has a net, and
a constant carry-in has one, so every one of the 1,146 chains has a feed-in (602 for a
constant one, 544 for a constant zero). It adds a feed-out at every chain end whose
carry out has a net, whether anything reads it or not, and a loop-through feed-out
where a carry is read in the middle of a chain (7 of them). Of the 1,153 feed-outs,
385 give a carry that something reads and 768 drive nothing.

A flip-flop without a LUT is one placed at `SLICEx.FFn` with no logic cell at
`SLICEx.Kn`. A (clock, set/reset) pair is the flip-flop's clock net and polarity, its
LSR net and polarity and its set/reset mode, and a pair is counted as small in a row
when fewer than 8 of that row's flip-flops use it.

The script fails on a cell type or logic cell mode it does not know, a cell name that
matches no unit, a packer carry cell that is neither a feed-in nor a feed-out, a unit
with no cells, and a total that differs from the utilisation's TRELLIS_COMB in the log.
`flow/test_cell_account.py` shows each failure on a hand-written netlist.

## By unit

Routed seed 1. Rows of several instances are summed (six rewriters are listed one by
one, every MAC row holds six ports).

| Unit | Logic LUT4 | CCU2C cells | Feed-in | Feed-out | DPRAM | RAMW | TRELLIS_COMB | FF | FF without LUT | Small control sets | FF in them |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rewriter, port 0 | 3467 | 968 | 218 | 220 | 416 | 208 | 5497 | 2044 | 77 | 27 | 51 |
| rewriter, port 1 | 3482 | 968 | 218 | 220 | 416 | 208 | 5512 | 2044 | 93 | 27 | 51 |
| rewriter, port 2 | 3476 | 968 | 218 | 220 | 416 | 208 | 5506 | 2044 | 76 | 27 | 51 |
| rewriter, port 3 | 3474 | 968 | 218 | 220 | 416 | 208 | 5504 | 2044 | 43 | 27 | 51 |
| rewriter, port 4 | 3476 | 968 | 218 | 220 | 416 | 208 | 5506 | 2044 | 98 | 27 | 51 |
| rewriter, port 5 | 3474 | 968 | 218 | 220 | 416 | 208 | 5504 | 2044 | 28 | 27 | 51 |
| receive MAC, PHY side | 3108 | 600 | 120 | 120 | 120 | 60 | 4128 | 2580 | 83 | 12 | 24 |
| receive MAC, chip side | 2808 | 528 | 108 | 108 | 120 | 60 | 3732 | 2442 | 170 | 12 | 24 |
| transmit MAC, PHY side | 7806 | 1692 | 204 | 204 | 0 | 0 | 9906 | 7680 | 110 | 30 | 48 |
| transmit MAC, chip side | 6108 | 924 | 156 | 156 | 0 | 0 | 7344 | 6090 | 137 | 18 | 36 |
| ingress lanes | 594 | 0 | 0 | 0 | 0 | 0 | 594 | 474 | 0 | 6 | 42 |
| lookup | 1806 | 8 | 2 | 2 | 0 | 0 | 1818 | 2338 | 353 | 3 | 6 |
| counters: own logic | 2672 | 664 | 132 | 132 | 96 | 48 | 3744 | 2069 | 165 | 43 | 251 |
| counters: counter_rows, receive | 674 | 384 | 16 | 16 | 384 | 192 | 1666 | 187 | 0 | 1 | 2 |
| counters: counter_rows, transmit | 578 | 336 | 14 | 14 | 336 | 168 | 1446 | 171 | 0 | 1 | 2 |
| counters: counter_ram, egress | 181 | 48 | 2 | 2 | 0 | 0 | 233 | 281 | 22 | 1 | 5 |
| counters: counter_ram, per SID | 362 | 72 | 4 | 4 | 0 | 0 | 442 | 417 | 41 | 1 | 5 |
| counters: counter_delay | 384 | 104 | 10 | 10 | 0 | 0 | 508 | 585 | 46 | 3 | 8 |
| time unit | 2618 | 1256 | 136 | 138 | 312 | 156 | 4616 | 4492 | 323 | 1 | 2 |
| register bus | 416 | 40 | 4 | 4 | 0 | 0 | 464 | 223 | 7 | 2 | 5 |
| host SPI | 130 | 28 | 4 | 4 | 0 | 0 | 166 | 251 | 36 | 1 | 6 |
| RGMII I/O | 24 | 0 | 0 | 0 | 0 | 0 | 24 | 240 | 3 | 0 | 0 |
| reset control | 588 | 336 | 72 | 72 | 0 | 0 | 1068 | 614 | 14 | 64 | 192 |
| reset stages | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 108 | 6 | 1 | 4 |
| top level | 3 | 0 | 0 | 0 | 0 | 0 | 3 | 12 | 1 | 0 | 0 |
| constants | 2 | 0 | 0 | 0 | 0 | 0 | 2 | 0 | 0 | 0 | 0 |
| total | 51711 | 12828 | 2292 | 2306 | 3864 | 1932 | 74933 | 43518 | 1932 | 362 | 968 |

On the routed seed 23 every count is the same except the flip-flops without a LUT,
2,033 in all. The six rewriters hold 44 % of the logic cells and the twelve transmit
and receive MACs 34 %. Carry cells are 17,426 (23 %), of which 4,598 are the packer's
feed cells. Distributed RAM takes 5,796 cells. Per memory, in TRELLIS_DPR16X4:
`walk_memory` 51 in each rewriter (1,836 cells in all), the counter rows' `mem` 96 and
84 (1,080 cells), the arrival queues' `ahead` 78, the receive MACs' `stat_queue` 60,
the rewriters' `body_queue` and `out_queue` 54 each and their `bank_*` arrays 9 to 36
each.

## Carry chains

Chains of synthesis by length in CCU2C and by unit kind, routed seed 1. Cells counts
both halves of every CCU2C and the chain's feed cells. The LUT-only estimate is one
LUT4 for each sum bit that something reads and one for each carry stage below the
highest read bit, or below the chain's end where its carry out is read. It is a
ripple-carry count that ignores what ABC could share with the surrounding logic.

| CCU2C in chain | rewriter | receive MAC | transmit MAC | ingress | lookup | counters | time | register bus | other | Chains | CCU2C cells | Feed cells | Cells | LUT-only estimate |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 18 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 18 | 36 | 72 | 108 | 36 |
| 2 | 12 | 0 | 0 | 0 | 0 | 2 | 0 | 0 | 12 | 26 | 104 | 104 | 208 | 141 |
| 3 | 48 | 12 | 0 | 0 | 0 | 27 | 10 | 2 | 0 | 99 | 594 | 396 | 990 | 844 |
| 4 | 336 | 24 | 0 | 0 | 1 | 13 | 8 | 0 | 0 | 382 | 3056 | 1542 | 4598 | 3950 |
| 5 to 6 | 198 | 66 | 90 | 0 | 0 | 1 | 21 | 0 | 12 | 388 | 4210 | 1552 | 5762 | 6397 |
| 7 to 8 | 36 | 12 | 60 | 0 | 0 | 25 | 2 | 0 | 12 | 147 | 2134 | 588 | 2722 | 3657 |
| 9 to 12 | 6 | 0 | 30 | 0 | 0 | 2 | 5 | 1 | 0 | 44 | 1008 | 176 | 1184 | 1664 |
| 13 to 16 | 0 | 0 | 0 | 0 | 0 | 1 | 11 | 0 | 0 | 12 | 356 | 48 | 404 | 643 |
| 17 to 32 | 0 | 0 | 0 | 0 | 0 | 18 | 11 | 1 | 0 | 30 | 1330 | 120 | 1450 | 2584 |
| all | 654 | 114 | 180 | 0 | 1 | 89 | 68 | 4 | 36 | 1146 | 12828 | 4598 | 17426 | 19916 |

Chains of up to four CCU2C (adders of up to 8 bits) cost more cells than the
estimate, 5,904 against 4,971, because every chain pays four feed cells. Longer chains
cost less. Yosys maps an `$alu` of up to 4 bits to LUTs and a wider one to a chain.
336 of the 382 four-CCU2C chains are in the rewriters, 56 in each.

## Flat synthesis

The hierarchy is kept because a flat netlist lets yosys merge the six ports' identical
configuration registers. In a flat synthesis of this tree (same sources, `synth_ecp5
-nowidelut` without `-noflatten`) those are `telemetry_type`, `telemetry_enable` and
`transit_enable` of `egress_rewriter`, which the six rewriters load from the same
inputs. Merged registers were found as flip-flop outputs that carry the same register
name in more than one instance of the flat netlist and not of the hierarchical one.
To keep the six ports' copies apart, `setattr -set keep 1` was put on their `$dff`
cells after `proc` and before `synth_ecp5`:

    read_verilog <rtl/**/*.v>
    hierarchy -top olinda_top
    proc
    setattr -set keep 1 w:telemetry_type w:telemetry_enable w:transit_enable %u %u %ci1:+$dff[Q] t:$dff %i
    synth_ecp5 -top olinda_top -nowidelut -json olinda.json
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json olinda.json \
        --lpf constraints/olinda.lpf --pack-only --write packed.json --log pack.log

In a small test a `keep` on the wire (`(* keep *)` on a `reg`) did not stop the merge,
and one on the `$dff` did. A first try selected only `transit_enable`'s cells (the two
other wires were left unioned outside `%ci1`), so its row is given too.

| Netlist | LUT4 | CCU2C | FF | TRELLIS_COMB | of which feed cells |
|---|---|---|---|---|---|
| release 2.1, hierarchy kept | 51,707 | 6,414 | 43,518 | 74,933 | 4,598 |
| flat | 49,323 | 6,203 | 41,291 | 71,917 | 4,388 |
| flat, `transit_enable` kept apart | 49,357 | 6,201 | 41,296 | 71,947 | 4,388 |
| flat, the three registers kept apart | 49,299 | 6,219 | 41,341 | 71,933 | 4,396 |

The flat netlist with the configuration registers kept apart is 3,000 logic cells
(4.0 %) and 2,177 flip-flops smaller. That is not all a cost of the hierarchy that can
be taken back, because the flat synthesis also merges copies that the design makes on
purpose, none of which the attribute covered: every `reset_stage` of a kind (108 of
their flip-flops fall to 5), the six transmit ports' reset and flush flops, the per-port
registers of `time_dist` and of the arrival queues, and the group address registers of
the lookup's SID and slot tables (5 and 2 copies fall to one). The per-unit rows of the
flat netlist are not comparable with the hierarchical ones, because logic moves
between instances when flattened (the register bus falls from 464 to 55 cells, the
time unit rises from 4,616 to 5,385), so the 3,000 cells were not split further.

## Counters

`--counters` splits the counters' cells by function. Cells of `counter_rows`,
`counter_ram` and `counter_delay` go by instance (5,936 cells). A carry cell of the
counters' own logic goes by the signal assigned on its `src` line of
`rtl/regs/counters.v` (920 cells). The rest go by the signal that names the cell
(4,893 cells). Every cell was attributed. Note that yosys names a LUT after a
neighbouring named signal, often an input, so the split of LUTs between the counters'
own functions is approximate (247 cells carry `h_status` in their name).

| Counters function | Logic LUT4 | CCU2C cells | Feed cells | DPRAM and RAMW | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| per-link accumulators | 1096 | 384 | 96 | 0 | 1576 | 804 |
| egress code RAM | 333 | 36 | 24 | 144 | 537 | 2 |
| per-port accumulators | 107 | 204 | 120 | 0 | 431 | 229 |
| flush rings and multiplexers | 618 | 18 | 12 | 0 | 648 | 83 |
| status capture | 29 | 0 | 0 | 0 | 29 | 575 |
| per-SID capture and sweep | 191 | 12 | 4 | 0 | 207 | 175 |
| host read path | 298 | 10 | 8 | 0 | 316 | 201 |
| counter_rows | 1252 | 720 | 60 | 1080 | 3112 | 358 |
| counter_ram | 543 | 120 | 12 | 0 | 675 | 698 |
| counter_delay | 384 | 104 | 20 | 0 | 508 | 585 |
| total | 4851 | 1608 | 356 | 1224 | 8039 | 3710 |

The per-port accumulators spend 120 feed cells on 204 CCU2C cells, because each of
the 30 slot counters of 6 or 8 bits is a chain of its own.

## Two measurements of the carry cost

Both were packed only, on the release synthesis, with nothing else changed.

Unread carry outs. Every CCU2C carry out that nothing in the flattened release netlist
reads (768) was set unconnected in the JSON before packing, its `COUT` connection
replaced by `x` (a script in `build/`, outside the repository). The packer then adds no feed-out for them:

    TRELLIS_COMB: 73397/ 83640    87%      (74,933 before, 1,536 fewer)
    TRELLIS_FF:   43518/ 83640    52%      (unchanged)

No logic changes, because the removed feed-outs drove nothing, but the flow has no step
that does this, and it was not placed or routed.

Small adders in LUTs. The hierarchical synthesis of `flow/synth.sh` was run with every
`$alu` of at most 8 bits (727 of the 1,103 `$alu` cells of the design's modules)
mapped by Yosys's generic techmap before the carry mapping (`synth_ecp5 -run
begin:map_gates`, `techmap -map +/techmap.v t:$alu r:Y_WIDTH<=8 %i`, `synth_ecp5 -run
map_gates:`):

| Netlist | LUT4 | CCU2C | Chains | TRELLIS_COMB | Rewriter, port 0 |
|---|---|---|---|---|---|
| release 2.1 | 51,707 | 6,414 | 1,146 | 74,933 | 5,497 |
| small adders in LUTs | 53,417 | 5,104 | 767 | 72,495 | 5,197 |

The 2,438 cells are mostly the rewriters' (300 each). Out of context, with the
commands of `flow/ooc_mac.sh` and `flow/ooc_rewriter.sh` and each unit synthesized
both ways:

| Unit | Stock | Small adders in LUTs |
|---|---|---|
| chip transmit port, `tx_clk` placed at 200 MHz, seed 1 | 194.70 MHz, 1,235 cells | 210.26 MHz, 1,231 cells |
| rewriter, `clk` placed at 110 MHz, seeds 1, 2, 3 | 110.18, 112.50, 109.79 MHz, 5,281 cells | 113.10, 109.75, 106.25 MHz, 4,962 cells |

Every figure is above the third margin of its clock (167 and 83 MHz), but the
rewriter loses about 1 MHz on average against the script's own 110 MHz target. Its
worst path on seed 3 is 9 LUT levels and no carry (`insert_last` to the enable of
`insert_index`, 2.02 ns logic, 7.40 ns routing). The chip transmit port barely
changes, so its gain is one seed's spread. The two changes overlap, because after the
second 511 unread feed-outs are left (1,022 cells).

## Reading

What can come out with every function kept whole, largest first:

| Cost | Cells | What it takes |
|---|---|---|
| kept hierarchy, measured against a flat netlist | up to 3,000 | partly the deliberate copies, which the flat netlist loses, so this is an upper bound |
| carry chains of adders of 8 bits or less | 2,438 measured | a synthesis setting, timed out of context on two units only, the rewriter about 1 MHz slower |
| feed-outs on carry outs that nothing reads | 1,536 measured | a flow step between synthesis and nextpnr |
| `walk_memory` in distributed RAM | 1,836 in six rewriters | a storage change (202 by 8 fits one DP16KD a port, 36 are free) |
| counter rows in distributed RAM | 1,080 | a storage change |

The first three change no RTL. The two measured ones take from the feed cells (4,598
in release 2.1) and the chains of up to four CCU2C (5,904 cells with their feed cells).
The last two change a unit's storage and pipeline and would go to review first. The
transmit MACs (17,250 cells) and reset control (1,068 cells in 36 carry chains and
588 LUTs for twelve links) were not looked into further.

## Not run or not checked

Nothing here was placed and routed in the full device except the release's own seed 1,
so no full-device timing or congestion figure exists for any of the changes above. The
flat netlists were not simulated. Every flat synthesis of the counters, with or
without the added `proc`, warns of conflicting drivers (the loop variable
`link_index`, which three always blocks assign, and 32-bit flops with constant bits),
where the synthesis with the hierarchy kept warns of none. The warnings were not
looked into. The small-adder synthesis was timed out of context on the chip transmit
port (one seed) and the rewriter (three seeds), not on the time unit, counters or
receive MACs, and it was not checked for equivalence. The LUT-only estimate in the
chain table is a model, not a synthesis.
