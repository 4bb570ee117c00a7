# Link counters in block RAM

The counters of release 2.1 took 8,040 logic cells out of context, most of them in
the two `counter_rows`: 180 DPR16X4 (6 cells each) holding a whole row of 8 or 7
counters of 48 bits per link, with one 48-bit adder per counter. The link counters
now sit in two `counter_ram` block RAMs with one adder each and are flushed counter
by counter (microarchitecture, section Counter events). The longer rounds (98 and
67 cycles) widen the link accumulators, and the read-inclusion bounds of the link
statistics move from 17 cycles to 102 (receive) and 71 (transmit), which the unit
bench checks (`RX_BOUND`, `TX_BOUND`).

## Steps

Logic cells are TRELLIS_COMB of `nextpnr-ecp5 --out-of-context --pack-only` on the
synth_ecp5 netlist of `rtl/regs/counters.v`, `counter_delay.v` and `counter_ram.v`
with the hierarchy kept; the first and the last rows also come from the placed
runs of `flow/ooc_counters.sh`.

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | DP16KD | FF |
|---|---|---|---|---|---|---|---|
| 56d49bb | release 2.1 | 8,040 | 4,850 | 804 | 204 | 25 | 3,710 |
| 9646aff | link counters in two `counter_ram`, flushed counter by counter | 7,124 | 4,754 | 788 | 24 | 29 | 4,166 |
| b537a05 | narrow counts as xnor shift registers, decoded at the RAM input | 6,045 | 4,777 | 304 | 24 | 29 | 4,220 |
| b14629d | flush as a synchronous reset, the event of the flush cycle added a cycle later; decode moved into `counter_ram` | 5,255 | 3,965 | 464 | 24 | 29 | 4,292 |
| b2e7ef9 | decode through a table of constants | 5,197 | 3,907 | 464 | 24 | 29 | 4,292 |

The accumulators cost most of what the first step left. A binary 5-bit count with
flush and clear took about 12 cells (a carry chain, its feed cells and a next-state
multiplexer), a shift register count about 3, and the byte accumulators lost
their next-state multiplexer once a flush became the flip-flops' synchronous reset.

## Full image

`make pack` on b2e7ef9:

    Info: 	              DP16KD:     176/    208    84%
    Info: 	          TRELLIS_FF:   44100/  83640    52%
    Info: 	        TRELLIS_COMB:   72080/  83640    86%

| Image | TRELLIS_COMB | DP16KD | TRELLIS_FF |
|---|---|---|---|
| release 2.1 (44f1ff8, routed seed 1) | 74,933 (89.6 %) | 172 | 43,518 |
| b2e7ef9, pack only | 72,080 (86.2 %) | 176 | 44,100 |

`make size` on the tree of b2e7ef9:

    | counters | 4411 | 3911 | -11.3% | 10% | 747 | 464 | 3096 | 4292 | 204 | 24 | 18 | 29 |
    unit_size: PASS, egress_rewriter and counters within the bound

## Timing

`flow/ooc_counters.sh` on b2e7ef9, against 87.51 and 91.19 MHz on 56d49bb:

    PASS seed 1: 'clk': 90.60 MHz (PASS at 83.00 MHz)
        from u_sid_ram.mem.0.0.DOB3
    PASS seed 2: 'clk': 87.49 MHz (PASS at 83.00 MHz)
        from u_sid_ram.mem.0.8.DOB1

b537a05 failed out of context at 73.29 and 72.28 MHz (seeds 1 and 2): the decode
sat behind the egress flush multiplexer, after the asynchronous read of the code
RAM (15 LUT levels from `h_read` to `u_egress_ram.r_inc`). b14629d moved it into
the read stage of `counter_ram` and gave 91.20 and 87.88 MHz.

## Checks

`bash tb/unit/regs/run.sh` passes on b2e7ef9 with every planted run caught,
including a new one (`+plant_no_late`) that drops the report deferred past its
counter's flush (4 counter mismatches). `make tb` passed 49 of 49 cases on the RTL
of b14629d (1,615 s, 2 jobs). Run again on the RTL of b2e7ef9, it passed 49 of 49
(2,210 s, 2 jobs). `make lint` passes. The table decode of b2e7ef9
gives the same number as the compare chain of b14629d for every state of 4, 5 and
6 bits (an exhaustive simulation of both, which finds 61 mismatches when the
6-bit feedback tap is moved). Fault F007 follows the clear register into
`counter_ram` and is caught (`scripts/faults/run.py --only F007` on 9646aff).

Not run: `make netlist-smoke`, the block RAM check against the new link RAMs,
`tb/unit/delay_blocks/run.sh` (its files changed only in the list of sources),
place and route of the full image, and the full fault run. The stress run of the
unit bench reads the three RAMs in turn, so no round of the receive RAM meets two
host reads, which the round of 98 cycles allows for.
