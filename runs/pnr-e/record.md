# Full place and route E

Commit 9a34e12 (run D plus the bank select applied at each frame-buffer bank
register), `make pnr-seeds` and two more seeds (2 and 3) with `flow/pnr.sh`, same
tools and options as run A. Synthesis: 42,838 LUT4, 38,880 flip-flops, 175 EBRs.

Result: no seed routed. Every seed placed, and router2's overused wires fell and
then grew again until the run was stopped after about 30 minutes:

| Seed | Least overuse | At iteration | Overuse when stopped | At iteration |
|---|---|---|---|---|
| 1 | 726 | 19 | 5,366 | 68 |
| 11 | 141 | 37 | 2,240 | 124 |
| 23 | 174 | 31 | 4,402 | 98 |
| 57 | 1,719 | 16 | 5,559 | 44 |
| 2 | 2,845 | 14 | 4,944 | 32 |
| 3 | 1,778 | 17 | 5,568 | 46 |

No timing figures exist for this run. No placement picture is kept, because nothing
was routed.

## Cause, as far as read

Routing converged on every seed of runs A and B, on three of four seeds of run C,
on one of four in run D and on none here. Each of runs C, D and E added flops and
logic beside the frame buffers' EBRs, whose rows are 84% used: run D a near
register per bank (72 flops per EBR with the bank register), run E a select gate
on each. The congestion was not located in the router's reports, which give no
positions.

## Fix for run F

One gated register per bank beside its EBR, with the join registered after the OR
(commit db9bc37).
