# Run Y: where the static placer's legalisation stops

The changes that take logic cells out of the device (short arithmetic in LUTs,
unread carry outs left unconnected, the transmit MAC's consume loop, the time
counter's enables) were placed together before their release run. Every static
placement of that netlist stopped in strict legalisation, although it holds 3,361
fewer logic cells than release 2.1. These runs look for the cause. All are seed
runs of `nextpnr-ecp5` with the flow's options, started by hand beside the other
work, each stopped by hand once it had stayed in strict legalisation far longer than
a placement that ends there (under 5 minutes on the same machine).

## Runs

The x1 netlist is release 2.1's tree (56d49bb) with the short arithmetic map in
every unit but the rewriter and the counters, the carry outs that nothing reads left
unconnected, the transmit MAC's consume loop (efe223d) and the time counter's
enables (9a99296): 71,572 logic cells after pack against 74,933.

| Netlist | Floorplan | Placer | Seeds | Result |
|---|---|---|---|---|
| x1 | release | static | 1, 11, 23, 57 | strict legalisation of 72,846 cells not ended after 25 to 30 min |
| 56d49bb with the carry outs cut (73,397 cells) | release | static | 1 | not ended after 33 min |
| 56d49bb with the short arithmetic map (72,567 cells) | release | static | 1 | not ended after 33 min |
| 56d49bb with the consume loop only | release | static | 1 | ended in under 6 min, routed, router2 diverged (least overuse 269 wires at iteration 37) |
| release 2.1 netlist (44f1ff8) | release | static | 2 | not ended after 22 min |
| release 2.1 netlist (44f1ff8) | release | static | 3 | ended, routed, router2 diverged (4,047 overused wires at iteration 99) |
| x1 | release | HeAP | 1 | no legal bel for `g_port[0].u_phy_tx.mac.a_en...`, a LUT that feeds the CRC register (asynchronous set), after 87.5 million tries |
| x1 | release | HeAP, density 0.8 | 1 | the same cell |
| x1 | MAC halves of 34 columns | static | 1 | not ended after 12 min |
| x1 | release | static | 2 | not ended after 12 min |
| x1 | carry chains and distributed RAMs of the units without a rule held to columns 31 to 95 | static | 1, 2 | not ended after 12 min |
| x1 | as above, and the rewriters' and counters' flip-flops held there too | static | 1, 2 | not ended after 15 min |
| x1 | as above | HeAP | 1, 2 | no legal bel for a distributed RAM cell of the arrival queue of port 3 (`u_time.u_arrival.g_port[3].u_queue.ahead`) |
| 264162a (every unit mapped, 68,532 cells) | release | static | 1 | not ended after 34 min |
| 264162a | release | HeAP | 1 | no legal bel for a feed-in carry cell after 10,001 tries |
| dfb2721 (release 2.2, 65,352 cells) | release, with the rewriters' and counters' flip-flops held to columns 31 to 95 | static | 1 | not ended after 18 min |
| dfb2721 | release | static | 1, 11, 23, 57 | the release run: not ended after about 28 min, stopped by hand |
| dfb2721 | lookup, SID and time counter boxes only | static | 1 | ended; router2 overuse 4,397 wires at iteration 17 and 9,125 at 27, growing |
| dfb2721 | no floorplan | static | 1 | ended; stopped in annealing to free the core |

## Reading

nextpnr-ecp5 lets the flip-flops of one logic tile share their clock, set/reset
signal and set/reset mode, and its legaliser rips up only cells that belong to no
cluster (carry chains, distributed RAMs and a LUT packed with its flip-flop). A
clustered cell whose region holds no tile that its clock and set/reset allow, after
one cell is ripped up, is tried without end by the static placer and given up by
HeAP. The MAC halves mix the transmit MACs (`clk_tx`, asynchronous resets), three
receive clocks and the rewriters that spread into them (`clk_proc`, synchronous
resets); the centre mixes `clk_proc` with the `clk_tx` distributed RAMs of the time
unit. Release 2.1 ended on all four of its seeds, but seed 2 of the same netlist
does not, so the stop is a matter of where the spreading leaves each clock's cells,
and fewer cells alone do not remove it. What each change did to the cluster and
control-set mix was not measured cell by cell.

## Run Z

Commit 5897193 keeps only the lookup's, SID and time counter boxes, the one
floorplan that ended legalisation on the release 2.2 netlist. `make pnr-seeds` on
it (the release 2.2 netlist, same RTL):

| Seed | Result |
|---|---|
| 1 | placed; router2 reached its least overuse, 4,265 wires, at iteration 16 and 13,637 at iteration 31, when `flow/pnr.sh` stopped it after 4,000 s (`PNR_TIME_LIMIT`); at the last heatmap 8,880 of the overused wire-tiles lie in the lookup's box and 12,499 in the six SID boxes, of 27,095 in all |
| 11, 23, 57 | "Unable to find legal placement for all cells, design is probably at utilisation limit" from the static placer's legaliser |

So fewer logic cells (65,352 against 74,933) did not make the image place: the
floorplan that placed release 2.1 no longer legalises, and the centre boxes alone
place one seed in four and leave a routing problem, on a device 78 % full of logic
cells. What was not tried: resets of one kind across the MACs and their neighbours
(every transmit MAC flip-flop with an asynchronous reset beside synchronous
`clk_proc` resets), per-port MAC boxes sized from the 2.2 figures, and HeAP with a
larger cell placement timeout.
