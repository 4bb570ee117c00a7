# Logic cells of release 2.2

`flow/cell_account.py` on the netlist of commit dfb2721 (the release 2.2 tree),
packed with `nextpnr-ecp5 --pack-only --write`, against the routed seed 1 of release
2.1 (44f1ff8, `runs/cells-2.1`). A packed netlist has no placement, so the
flip-flops without a LUT are not counted here.

| Kind | Release 2.1 | Release 2.2 |
|---|---|---|
| Logic LUT4 | 51,711 | 54,404 |
| CCU2C cells from synthesis | 12,828 | 5,470 |
| Packer's feed-in cells | 2,292 | 818 |
| Packer's feed-out cells | 2,306 | 268 |
| Distributed RAM cells (DPRAM and RAMW) | 5,796 | 4,392 |
| TRELLIS_COMB, in all | 74,933 (89.6 %) | 65,352 (78.1 %) |
| Flip-flops | 43,518 | 41,931 |
| Carry chains | 1,146 | 409 |
| (clock, set/reset) pairs with fewer than 8 flip-flops, flip-flops in them | 362, 968 | 480, 1,479 |

Release 1.2 closed at 69,982 logic cells (83.7 %).

| Unit | Release 2.1 | Release 2.2 |
|---|---|---|
| six rewriters | 33,029 | 29,315 |
| receive MACs, PHY and chip side | 7,860 | 6,900 |
| transmit MACs, PHY and chip side | 17,250 | 16,512 |
| counters with their sub-units | 8,039 | 5,014 |
| time unit | 4,616 | 3,786 |
| lookup | 1,818 | 1,823 |
| reset control | 1,068 | 748 |

## What each change took out

Each figure is TRELLIS_COMB after `make pack` or `--pack-only`, from the run record
named, on the tree that change was measured on.

| Change | Logic cells | Record |
|---|---|---|
| short arithmetic in LUTs, every unit but the rewriter and counters | 74,933 -> 72,567 (-2,366) | `runs/carry-map` |
| carry outs that nothing reads left unconnected (`flow/carry_out.py`) | 72,567 -> 71,419 (-1,148) | this record, `make pack` on bc3292a |
| short arithmetic in the rewriter and counters as well, under the size rule on logic cells | 71,419 -> 68,917 (-2,502) | `runs/size-cells` |
| counters' link statistics in block RAM, shift-register counts | 74,933 -> 72,080 (-2,853) alone; 8,040 -> 5,201 out of context | `runs/counters-ebr`, `runs/counters-reset` |
| arrival queue head held in block RAM | 4,431 -> 3,838 out of context (-593) | `runs/ooc-time` |
| transmit MAC consume loop | about +10 LUT4 a MAC in synthesis | `runs/ooc-mac` |
| rewriter walk end with the header store's bypass and the start decoders inline | rewriter 4,867 -> 4,790 cells in `make size` | design review, section Rewriter walk review |

The changes overlap (the counters' chains, for instance, are counted both in the
short arithmetic and in their restructure), so the rows do not add up to the
9,581 cells between the two releases.

The counters' small (clock, set/reset) groups grew from 43 to 161 (764 flip-flops),
because the reset fixes of the counter block RAM review leave the sweep positions,
takes and late adds out of the reset. That was not taken further.
