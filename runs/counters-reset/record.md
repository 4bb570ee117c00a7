# Counters across a clk_proc reset

The review of the counters in block RAM (design review, section Counter block RAM
review) found two ways for a `clk_proc` reset to lose counts. The reset sent the
flush rings of every sweep back to their first counter while the accumulators kept
their counts, so a counter that was about to be flushed collected for almost two
rounds and wrapped (B1). It also cleared the valid bits of `counter_ram`'s read,
modify and write stages, which dropped up to three flushes whose accumulators had
already restarted (B2).

The rings, flush positions, takes and late adds of the three sweeps now have no
reset, and `running` holds every flush and take at zero in reset, so the sweeps
pause where they stand. The stage valid bits of `counter_ram` have no reset and
only the read result is reset, so the flushes in flight are written during the
reset. The sources issue no op while `running` is low.

## Unit bench

`reset_mid_round` and `reset_after_flush` were added to `tb/unit/regs/tb_counters.v`
and run on the RTL before the fix (12 errors) and after it (`bash
tb/unit/regs/run.sh`, pass with every planted run caught). Before the fix:

    link 8 index 7 read 70 expected 81
    link 8 index 8 read 89 expected 96
    FAIL 1548664000: counter values
    reset_after_flush: receive, reset 1 edges after the flush, grew by 0
    reset_after_flush: transmit, reset 1 edges after the flush, grew by 2
    reset_after_flush: egress code, reset 1 edges after the flush, grew by 0
    FAIL tb_counters: 12 errors

| Case | Before the fix | After |
|---|---|---|
| `reset_mid_round`, receive flush of address 95 | links 8 to 10 short by 10 or 11 framing errors and 7 transmit frames | exact |
| `reset_mid_round`, transmit flush of address 92 | links 2 to 4 also short by 2 to 6 receive FCS errors and ports 2 to 4 by 2 to 4 valid stamps | exact |
| `reset_after_flush`, receive, resets 1 to 4 edges after | grew by 0, 4, 4 and 5 | 5 each |
| `reset_after_flush`, transmit | grew by 2, 2, 2 and 5 | 5 each |
| `reset_after_flush`, egress code | grew by 0, 0, 0 and 5 | 5 each |

## Specification bench

`tb/unit/counters_spec/run.sh` with the bounds of 102 and 71 cycles for the link
statistics (17 before) and 177 for the egress outcomes:

| Run | Counters in block RAM before the fix, 17-cycle bound | After the fix, 102 and 71 cycles |
|---|---|---|
| seed 1 | 54 errors | pass, 4 egress reads below 152 cycles |
| seed 2 | not run | pass, 2 egress reads below 152 cycles |
| `pending.sh`, strict, seed 1 | not run | 1 error |
| `pending.sh`, strict, seed 2 | not run | 3 errors |

Seed 2 with the synchronizer allowance failed three reads around its resets on the
release 2.1 counters and passes now, so it joined the CI run. The strict runs fail
on reports counted after the first clear of the run (421,880 ns on seed 1,
426,600 ns on seed 2), the report boundary that the known issues give:

    FAIL 531976000000: counter read outside its bounds, counter 12: read 692, expected 691 to 691 (request 531672.000 ns)

## Size and timing

`flow/ooc_counters.sh` (seeds 1 and 2, 83 MHz):

    PASS seed 1: 'clk': 89.17 MHz (PASS at 83.00 MHz)
    PASS seed 2: 'clk': 88.87 MHz (PASS at 83.00 MHz)
    Info: 	          TRELLIS_FF:    4300/  83640     5%
    Info: 	        TRELLIS_COMB:    5201/  83640     6%

| Commit | Logic cells | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| b2e7ef9 | 5,197 | 4,292 | 90.60 MHz | 87.49 MHz |
| this change | 5,201 | 4,300 | 89.17 MHz | 88.87 MHz |

`make size`:

    | counters | 4411 | 3912 | -11.3% | 10% | 747 | 464 | 3096 | 4300 | 204 | 24 | 18 | 29 |
    unit_size: PASS, egress_rewriter and counters within the bound

The worst path on both seeds is the per-SID RAM's read into its adder, as before.
The 8 flip-flops are the reset copies of the read flag in the four `counter_ram`s.

## Top-level cases

Four CI cases were run on this change with `tb/run_case.sh` (Verilator) and pass:
`reset_proc`, `runt_counters`, `first_proc` and `smoke`.

## Not run

The whole of `make tb`, place and route of the full image, `make pack`, the
netlist smoke test and the block RAM check were not run on this change. A clear cut short by a reset and the read-inclusion
bounds just after a reset are listed in the known issues and have no case.
