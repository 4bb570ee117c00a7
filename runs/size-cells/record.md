# Size rule in logic cells

## Cause

`make size` compared each unit's LUT4 in this tree's synthesis with the LUT4 of the
golden commit bc75328 synthesized by its own flow. The golden flow keeps every carry
chain, so a chain that `flow/short_arith_map.v` moves into LUTs counted as growth
although the unit then takes fewer logic cells. With the map in every unit, the
rewriter gave 3,843 LUT4 against 3,191 and the counters 5,015 against 4,411, so the
two units had been left on their chains.

## Fix

`flow/unit_size.sh` now also synthesizes the golden commit's `rtl/` with a copy of
this tree's `flow/`, and `flow/unit_size.py` bounds each unit's logic cells against
that netlist: LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. The LUT4 of the golden tree
by its own flow stays beside them as a second set of columns with no bound. The
short arithmetic map then runs on every unit, in `flow/synth.sh` and in the
out-of-context scripts of the rewriter, the counters and the lookup.

The weights were checked by packing small designs alone (`nextpnr-ecp5 --pack-only`,
`--write`) and reading the TRELLIS_COMB cells of the packed netlist by mode and name:

| Design | Synthesis | TRELLIS_COMB | Of which the packer's own |
|---|---|---|---|
| 8-bit logic | 8 LUT4 | 9 | `$PACKER_GND` |
| 24-bit counter | 12 CCU2C, 1 LUT4 | 31 | 4 feed-in and feed-out, `$PACKER_GND`, `$PACKER_VCC` |
| 16 x 8 distributed RAM | 2 TRELLIS_DPR16X4 | 13 | `$PACKER_GND` |

Each DPR16X4 packs into 4 cells in DPRAM mode and 2 in RAMW_BLOCK mode, and each
CCU2C into 2 cells in CCU2 mode. `test_weights_match_a_pack` in
`flow/test_unit_size.py` repeats this on a design with all three kinds on every
`make pytest`. With the DPR16X4 weight set to 4 it failed (`assert (51 - 6) == 41`).
The feed-in and feed-out cells and the two constant drivers are in neither count.

## Results

`make size` on 076bd5c, with the golden RTL through this flow as the base of the
bound and the golden tree by its own flow for the LUT4 columns:

    The bound is on logic cells (LUT4 + 2 x CCU2C + 6 x DPR16X4), with the base RTL through this flow. LUT4 alone, each tree by its own flow, is on record only.
    | egress_rewriter | 4467 | 4867 | +9.0% | 10% | 3191 | 3843 | +20.4% | 1918 | 2044 | 1 | 1 |
    | counters | 7093 | 7641 | +7.7% | 10% | 4411 | 5015 | +13.7% | 3096 | 3710 | 18 | 25 |
    unit_size: PASS, egress_rewriter and counters within the bound

| Unit | Cells, golden RTL, this flow | Cells now | Growth | LUT4, golden flow | LUT4 now | LUT4 growth |
|---|---|---|---|---|---|---|
| egress_rewriter | 4,467 | 4,867 | +9.0% | 3,191 | 3,843 | +20.4% |
| counters | 7,093 | 7,641 | +7.7% | 4,411 | 5,015 | +13.7% |
| mac_tx, PHY side | 832 | 993 | +19.4% | 737 | 845 | +14.7% |
| mac_tx, chip side | 924 | 919 | -0.5% | 828 | 883 | +6.6% |
| time_unit | 4,180 | 4,210 | +0.7% | 2,564 | 2,822 | +10.1% |
| reg_bus | 444 | 444 | +0.0% | 403 | 410 | +1.7% |

The same measure on c935dcb, whose flow keeps the chains of the two units, with the
golden RTL through that flow (run by hand with `flow/unit_size.py`):

| Build | Rewriter cells, base | Rewriter cells | Growth | Counters cells, base | Counters cells | Growth |
|---|---|---|---|---|---|---|
| c935dcb, chains kept | 4,633 | 5,072 | +9.5% | 7,120 | 7,674 | +7.8% |
| 076bd5c, every unit mapped | 4,467 | 4,867 | +9.0% | 7,093 | 7,641 | +7.7% |

The golden RTL through this flow has 1,918 rewriter flip-flops where its own flow has
1,919. That was not looked into.

Before and after the map in the rewriter and counters, `make synth pack`, and the
units in `flow/unit_size.py` with no base (before is c935dcb):

| Build | TRELLIS_COMB after pack | LUT4 | CCU2C | Rewriter cells | Counters cells |
|---|---|---|---|---|---|
| rewriter and counters on chains | 71,419 | 53,531 | 4,890 | 5,072 | 7,674 |
| every unit mapped | 68,917 | 55,841 | 3,083 | 4,867 | 7,641 |

Flip-flops (43,518), DPR16X4 (966) and DP16KD (172) are unchanged. The time unit and
the register bus, mapped in both builds, came out 21 and 6 cells apart.

## Out of context

`flow/ooc_rewriter.sh` (script bar 110 MHz, clk_proc bar 83 MHz) and
`flow/ooc_counters.sh` (83 MHz), both with the map:

| Unit | Seed | Before | After | Worst path after |
|---|---|---|---|---|
| rewriter | 1 | 110.18 | 117.47 | header store DOA1 to `out_queue`, 5 LUT levels |
| rewriter | 2 | 112.50 | 111.09 | header store DOB9 to `out_queue`, 5 LUT levels |
| rewriter | 3 | 109.79 | 115.11 | header store DOA8 to `out_queue`, 5 LUT levels |
| counters | 1 | 87.51 | 91.46 | `u_sid_ram` DOB1 to `w_data`, 4 LUT levels, 1 chain |
| counters | 2 | 91.19 | 87.58 | `u_sid_ram` DOB1 to `w_data`, 4 LUT levels, 1 chain |

Before is the release 2.1 figures for the rewriter and the 2bfdf6f figures for the
counters, both without the map. The rewriter packs into 4,869 logic cells out of
context and the counters into 7,893. Every seed passes, and seed 3 of the rewriter
now also passes the script's 110 MHz.

## Checks

`make size`, `make lint` and `make pytest` (570 passed) pass. `make netlist-smoke`
failed at first: yosys `read_json` refused the CCU2C carry outs that
`flow/carry_out.py` ties to x (`Output port ... COUT (CCU2C) is connected to
constants: 1'x`). The netlist of c935dcb has such carry outs too, so the test
would fail there the same way (not run).
`tb/netlist/carry_nets.py` now gives each such carry out a fresh net in a copy that
the smoke test reads. Deleting the connection instead was tried on the counter design
and stops nextpnr (`std::out_of_range`).

Full place and route was not run with the map, so its effect on `clk_tx` in the
full device is not known. `make unit`, `make tb` and `make faults` were not run,
because no RTL and no planted fault changed.
