# Out-of-context timing of the release 2.2 tree

The out-of-context scripts were run on commit dfb2721, the release 2.2 tree, in a
clean worktree beside the release run, each on its committed seeds. Each unit has
the short arithmetic map of the flow.

| Unit | Script | Bar | Seeds | Achieved (MHz) | Logic cells |
|---|---|---|---|---|---|
| rewriter | `flow/ooc_rewriter.sh` | 110 (script), 83 (a third over `clk_proc`) | 1, 2, 3 | 110.49, 111.71, 110.20 | 4,830 |
| counters | `flow/ooc_counters.sh` | 83 | 1, 2 | 89.45, 90.67 | 5,125 |
| counters | `flow/ooc_lookup.sh` | 83 | 1, 2, 3 | 89.45, 90.67, 91.93 | |
| lookup (`sid_lookup`) | `flow/ooc_lookup.sh` | 83 | 1, 2, 3 | 102.93, 111.53, 104.48 | |
| time unit, `clk_tx` | `flow/ooc_time.sh` | 167 | 1, 2, 3 | 185.56, 186.0, 176.6 | 3,523 |
| PHY receive port, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | 197.75 | |
| chip receive port, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | 214.32 | |
| ingress lane, `rx_clk` | `flow/ooc_mac.sh` | 167 | 1 | 205.38 | |
| PHY transmit port, `tx_clk` | `flow/ooc_mac.sh` | 167 | 1 | 217.06 | |
| chip transmit port, `tx_clk` | `flow/ooc_mac.sh` | 167 | 1 | 194.40 | |

Every `clk_proc` side of the ports passes 83 MHz (111.71 to 185.56 MHz). The time
unit's first line in each log is the placer's estimate (166.47 MHz on seed 1) and
the figure above is the routed one. These runs time each unit alone;
the full device is given in runs Y and Z.
