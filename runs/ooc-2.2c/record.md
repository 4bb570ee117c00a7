# Out-of-context timing after the mends of the time unit's windows and the rewriter's counts

The out-of-context scripts were run in the working tree of commit 799ee57, with the
tools of the machine and each script's own seeds and bars. The figures of the tree
before it (e4c0a61) were run from the same scripts in the same session.

| Unit | Script | Bar (MHz) | Seeds | e4c0a61 | 799ee57 |
|---|---|---|---|---|---|
| rewriter, `clk` | `flow/ooc_rewriter.sh` | 110 | 1, 2, 3 | 108.97, 115.63, 110.83 (run here) | 111.25, 116.54, 114.21 |
| time unit, `clk_tx` | `flow/ooc_time.sh` | 167 | 1, 2, 3 | 155.42, 167.50, 184.03 (run here) | 177.84, 168.55, 174.06 |
| time unit, `clk` | `flow/ooc_time.sh` | 83 | 1, 2, 3 | | 254.52, 250.13, 243.72 |
| PHY receive port, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | | 197.75 |
| chip receive port, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | | 214.32 |
| ingress lane, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | | 203.62 |
| PHY transmit port, `tx_clk` | `flow/ooc_mac.sh` | 167 | 1 | | 219.49 |
| chip transmit port, `tx_clk` | `flow/ooc_mac.sh` | 167 | 1 | | 189.36 |

Every `clk` side of the link-layer ports passes 83 MHz (112.21 to 185.56 MHz). The
rewriter at 4e79918 (before the word counts were widened), seed 1, gave 110.49 MHz
here, the figure of `runs/ooc-2.2`. The counters and the lookup were not run again:
their RTL is that of dfb2721, whose figures `runs/ooc-2.2` gives.

## Worst paths

Rewriter, e4c0a61, seed 1: `word_index` through the word index's comparisons, the
parse enable and the pop into the enable of `bank_at` (10 LUT levels, 2.19 ns logic,
6.98 ns route). At 799ee57 the parser reads an 8-bit word index and the frame's
16-bit word count is a register of its own:

    seed 1   9 LUT levels, 2.02 ns logic, 6.97 ns routing   pair_data -> walk_memory write data
    seed 2   9 LUT levels, 2.02 ns logic, 6.57 ns routing   pair_data -> walk_memory write data
    seed 3   8 LUT levels, 1 carry chain, 2.02 ns logic, 6.74 ns routing   queue0 -> bank_walking

The rewriter packs into 4,899 TRELLIS_COMB (4,894 at e4c0a61, 4,830 at 4e79918).

Time unit, `clk_tx`, at 799ee57, where the label and step windows compare the
nanoseconds with constant bounds for a late and an early edge and `pps_fall`
chooses the result:

    seed 1   6 LUT levels, 1.48 ns logic, 4.15 ns routing   arrival queue 4 write_ptr -> its enable
    seed 2   6 LUT levels, 1.48 ns logic, 4.46 ns routing   sec[36] -> label window -> a 1PPS decision flag
    seed 3   6 LUT levels, 1.73 ns logic, 4.01 ns routing   arrival queue 3 fetch_ptr -> RAM read enable

The counter's nanoseconds no longer appear on a worst path. The time unit packs into
3,755 TRELLIS_COMB and 3,582 flip-flops.
