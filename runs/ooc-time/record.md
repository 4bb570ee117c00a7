# Holdover flag on a discipline disable

Clearing `TIME_CTRL` bit 2 while the time unit was acquiring or locked left it in
free-run with the holdover flag clear, so stamps of a time that was no longer
disciplined claimed full quality. `time_discipline` now sets the flag when it
leaves the loop for free-run because the enable was cleared, and keeps the integral
term as it does after a loss (specification, section Time). The time unit bench's
`disable` run failed on the previous RTL, where no stamp carried the flag, and
passes now, with the flag on the time bus 112 ns after the write in both states.

Before is commit 2d6873e, after is commit 456a62c. Both were run with the same
tools (Yosys 0.69, nextpnr-0.11.1). Seeds 4 to 9 of the before column ran on an
export of 2d6873e's `rtl/` and `flow/`.

## Timing

`flow/ooc_time.sh`, bar 166.67 MHz for `clk_tx`:

| Seed | Before | After |
|---|---|---|
| 1 | 184.60 | 176.99 |
| 2 | 169.12 | 178.51 |
| 3 | 165.59 | 153.87 |
| 4 | 179.15 | 170.65 |
| 5 | 152.93 | 184.33 |
| 6 | 164.28 | 164.55 |
| 7 | 164.04 | 167.34 |
| 8 | 167.81 | 151.91 |
| 9 | 163.00 | 164.02 |

Seed 3 falls from 165.59 to 153.87 MHz. Its worst path is the same before and after,
from the discipline's `incr` register through the 42-bit fraction sum of
`time_counter` and three LUTs into the counter's upper bits, 2.70 ns of logic with
3.34 ns of route before and 3.80 ns after. None of the worst paths of the 18 runs
passes through the logic that the change touches, and the synthesized unit has
2,473 LUT4 after against 2,478 before, with 593 CCU2C and 3,534 flip-flops in both. Seeds 4 to 9
were run to tell the change from the spread between placements. Over the nine
seeds the mean is 167.8 MHz before and 168.0 MHz after, and 4 and 5 seeds reach the
bar. The loss on seed 3 is therefore taken as placement spread, and the miss stays
listed in the known issues.

`clk_proc` passes on every run, at 247.6 MHz or more against 83.33 MHz.

# Time counter enables from the carry chain

The known issues gave the misses of seeds 2 and 3 after the time bus copies
(b5eb893) to the distribution's sums, because nextpnr names the cells of the path
after the nets of `u_dist.frac_sum`. The source lines of the path give its cause.
On seeds 1 to 3 of commit 56d49bb it runs from `frac` or `incr` through the 42-bit
low sum of `time_counter` (`time_counter.v` line 25) and three LUTs into the
counter's upper bits and `upper_last`, the path that seed 3 missed before, with
routes of 0.9 to 1.3 ns between the LUTs:

```
seed 2  frac -> low_sum (21 CCU2C) -> 3 LUT -> upper_last  2.54 ns logic, 3.71 ns routing  160.13 MHz
seed 3  frac -> low_sum (21 CCU2C) -> 3 LUT -> upper_last  2.54 ns logic, 3.60 ns routing  163.08 MHz
```

Two attempts that kept the carry out of the chain failed. With the low nine bits
summed for both values of the fraction carry and the carry picked in a LUT, seeds 2
and 3 gave 161.24 and 162.79 MHz, on the same path with two LUTs behind the
fraction sum on seed 2, and on `time_dist`'s wrap compare into its 78 multiplexers
on seed 3 (four LUTs, 4.85 ns of route). With the wrap registered and the two
sums kept apart, synthesis built the sum with the carry as a second chain behind
the first, and seeds 2 and 3 gave 161.52 and 155.84 MHz, each with two LUTs and
about 4 ns of route between the chain and the clock enables.

The fix takes each enable as the carry out of its own copy of the sum, with the
load (against a constant 1) and, for the seconds, `upper_last` (against a 0) as
bit positions on top, so that no LUT stands between the chain and the 70 enables.
`time_dist` registers its wrap with the sum, from the carry of the low nine bits
and two compares of `ns_1`. The transition function of both blocks is unchanged.
`yosys equiv_make`, `equiv_simple` and `equiv_induct` against the files of 56d49bb
proved the counter equal register for register, and the distribution equal on
every output, and both fail on a planted carry fault. `tb/unit/time/prove.sh`
proves both blocks against a reference time by k-induction, and the same proof
passes on the files of 56d49bb.

Before is commit 56d49bb (seed 1 from an export of its `rtl/` and `flow/`), after
is 8985683, with `flow/ooc_time.sh` and the same tools (Yosys 0.69,
nextpnr-0.11.1). Seeds 4 to 9 after were run on an export of 92a08e8, whose RTL
is that of 8985683.

| Seed | Before | After |
|---|---|---|
| 1 | 172.92 | 180.93 |
| 2 | 160.13 | 171.88 |
| 3 | 163.08 | 182.65 |
| 4 | not run | 182.68 |
| 5 | not run | 174.92 |
| 6 | not run | 182.32 |
| 7 | not run | 185.74 |
| 8 | not run | 168.52 |
| 9 | not run | 180.05 |

All nine seeds after the change reach the 166.67 MHz bar, with a mean of 178.9
MHz, and `clk_proc` passes on each at 217.96 MHz or more. The counter and the
distribution are no longer the worst path on any of seeds 1 to 9. Seeds 2, 5 and
8 end in `time_core`'s load selection (`synced`, the load parts, six LUTs and 4.2
to 4.5 ns of route), and seeds 3 and 4 in the rate unit's `running` into its
window count. Seed 1 ends on an arrival queue's read enable.

The synthesized unit grows from 2,428 to 2,479 LUT4 and from 593 to 605 CCU2C
with the same 3,535 flip-flops (3,534 before). Synthesized alone, the counter has
143 LUT4 and 86 CCU2C against 145 and 80, and the distribution 78 LUT4 and 62
CCU2C against 69 and 56, so most of the LUT4 growth is the mapping of the rest of
the flattened unit. The full device, which keeps the hierarchy, was not
synthesized or placed again.

The time unit bench (13 runs and the proof), `time_disable`, `time_reset`,
`tod_settled` and `make lint` pass on 8985683. `make tb` and `make holdover` were
not run for this change.

# Arrival queue head in block RAM

Each arrival queue held four prefetch slots of 52 bits in distributed RAM ahead of
its two-edge block RAM read, 13 TRELLIS_DPR16X4 (78 logic cells) a queue. The head
is now the block RAMs' output register and the entry behind it waits in their read
latch, loaded by the read and output enables (microarchitecture manual, section
Time unit). Before is 8985683 (the same RTL as the after column of the run above),
after is the working tree over 9a99296 that became the next commit, with
`flow/ooc_time.sh` and the same tools.

| | Seed 1 | Seed 2 | Seed 3 | Logic cells | Flip-flops | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|
| Before | 180.93 MHz | 171.88 MHz | 182.65 MHz | 4,431 | 3,535 | 78 | 12 |
| After | 181.75 MHz | 171.91 MHz | 171.70 MHz | 3,838 | 3,493 | 0 | 12 |

Logic cells are TRELLIS_COMB after packing. The 593 cells are the 468 of the
distributed RAMs and 123 LUT4 of their pointers, count and read. Seed 3 after ends
on a queue's read enable:

```
fetch_ptr -> 6 LUT (fetch_ptr != written_ptr, advance) -> fetch -> u_ram_high CEB  1.73 ns logic, 4.09 ns routing
```

The pop input and the head outputs are ports of the unit, so the out-of-context
run does not time the paths from the chip transmit MAC to the RAMs' enables and
from the output register to that MAC. The full device was not placed. The time
unit bench with its proof, `time_disable`, `time_reset`, the mac folder's benches
(both simulators, three seeds each, `tb_arrival_runts`), `make lint` and
`make tb` (49 of 49 cases on Verilator, 1,679 s) pass on the change. `make
holdover` and the netlist smoke test were not run.
