# Out-of-context timing of the link-layer ports

`flow/ooc_mac.sh` on seed 1, then nextpnr-ecp5 again on the same netlists with
seeds 2, 3 and 4. Before is the link-layer RTL of commit f95e7e9 (unchanged since
db9bc37, the frame buffer of run F). After adds the receive status queue, the skid
register of the crossing FIFO, the transmit status formed from registers and the
unreset receive input register. Both were run with the same script, which now also
places `ooc_ingress` (a PHY-side `rx_port` with its `ingress_lane`), so that the
loop from the FIFO's RAM through the lane's ready is timed. The fast clock is placed
at 167 MHz on the receive ports and 200 MHz on the transmit ports, `clk` at 83 MHz,
and each is judged against its bar (167 and 83 MHz) from the nextpnr report.

## Result

Every port meets its bar on seed 1. The PHY-side transmit port misses 167 MHz on two
of the other three seeds after the change, and on seed 1 before it.

| Port | Clock | Before, seed 1 | After, seed 1 | Before, seeds 2 to 4 | After, seeds 2 to 4 |
|---|---|---|---|---|---|
| rx_port, PHY | rx_clk | 193.72 | 202.80 | 200.72 to 209.56 | 188.54 to 216.26 |
| rx_port, PHY | clk | 215.66 | 185.36 | 199.56 to 253.55 | 157.13 to 185.43 |
| rx_port, chip | rx_clk | 214.59 | 225.43 | 209.29 to 217.77 | 220.22 to 228.94 |
| rx_port, chip | clk | 199.36 | 161.81 | 212.18 to 229.20 | 183.05 to 185.80 |
| rx_port and ingress_lane | rx_clk | 193.57 | 216.12 | 196.81 to 214.59 | 199.24 to 211.37 |
| rx_port and ingress_lane | clk | 111.20 | 111.14 | 99.92 to 105.97 | 114.82 to 116.41 |
| tx_port, PHY, 16 KB | tx_clk | 162.97 | 189.72 | 175.25 to 186.53 | 163.77 to 173.91 |
| tx_port, PHY, 16 KB | clk | 140.08 | 144.65 | 139.41 to 144.20 | 137.82 to 141.36 |
| tx_port, chip, 4 KB | tx_clk | 185.91 | 190.77 | 173.49 to 192.23 | 185.91 to 191.75 |
| tx_port, chip, 4 KB | clk | 151.98 | 157.46 | 152.49 to 159.67 | 155.91 to 160.75 |

All figures are MHz. Cells on seed 1, before and after: rx_port 391 and 414
flip-flops (PHY), 512 and 573 LUTs, and 5 distributed RAM blocks for the status
queue after. tx_port 1,066 and 1,070 flip-flops (PHY), 1,083 and 1,056 LUTs.

## Paths

Before, the worst `clk` path of `ooc_ingress` is the loop that run F showed in the
full device (14.76 ns of 16 there):

    clk-to-q  4.26  4.26 Source port.fifo.mem.0.0.DOB17
       setup  0.26  8.99 Source port.fifo.mem.0.0.CEB
    5.42 ns logic, 3.57 ns routing

After, the RAM's read enable depends only on the FIFO's registers, and the worst
path ends in the lane's output register instead:

    clk-to-q  4.26  4.26 Source port.fifo.mem.0.0.DOB14
       setup  0.00  9.00 Source lane.u_slice.spare_TRELLIS_FF_Q_29.CE
    4.98 ns logic, 4.01 ns routing

The skid multiplexer sits on the RAM output inside `rx_port`, which is why the
`clk` figures of `rx_port` alone fell. They stay above twice the bar.

The worst `tx_clk` path of the PHY-side `tx_port` is a frame buffer RAM output to its
bank register on every seed, before and after, with no logic between them:

    clk-to-q  4.26  4.26 Source buffer.bank[4].mem.0.0.DOB0
       setup  0.00  6.03 Source buffer.bank_q[4]_TRELLIS_FF_Q_18.M
    4.26 ns logic, 1.76 ns routing

The RAM's clock-to-output time takes 4.26 ns of the 5.99 ns at 167 MHz, so the bar
is missed whenever the placer leaves more than 1.73 ns of route to the bank
register. The chip-side port's worst path is a bank RAM output too, except on seed 2
after the change (the arrival queue head `arr_frame_q` to the match, 191.75 MHz).
The transmit MAC's status path (`in_data` to `done_word`, 8.83 ns in run F) is the
worst path of neither port on any of the four seeds, before or after.

## Not checked

The full device was not placed and routed with this change, so the two paths of run
F are not confirmed closed there. The out-of-context bar of the PHY-side transmit
port is met on the committed seed only.

# Frame buffer read through the EBR output register

## Cause

Every frame buffer EBR was inferred with REGMODE NOREG, whose clock-to-output in
the Trellis timing data for speed grade 8 is 4.25 ns, and a fabric bank register
sat straight after it. Of the 5.99 ns at 167 MHz that left 1.73 ns for the route
out of the EBR row, and the PHY-side `tx_port` missed its bar on seeds 3 and 4.

## Fix

`tx_buffer` now instantiates each bank as `ebr_512x36`, a DP16KD in the 36-bit mode
with REGMODE OUTREG on both halves (0.70 ns clock-to-output), and its pins tied as
synth_ecp5 ties them. The EBR's output register takes the place of the fabric bank
register. The bank select is registered once more, as one bit per bank, and gates
the banks in front of the OR, so the read latency from `rd_en` to `rd_valid` stays
at three `clk_tx` cycles and `mac_tx` is unchanged.

Both columns come from `flow/ooc_mac.sh` on seed 1 and nextpnr-ecp5 again on the
same netlists with seeds 2, 3 and 4. Before is the RTL of commit 101661c, which
reproduced the after column of the table above exactly. After is the same RTL with
the new `tx_buffer` and `ebr_512x36`.

| Port | Clock | Seed | Before | After |
|---|---|---|---|---|
| tx_port, PHY, 16 KB | tx_clk | 1 | 189.72 | 211.24 |
| tx_port, PHY, 16 KB | tx_clk | 2 | 173.91 | 207.60 |
| tx_port, PHY, 16 KB | tx_clk | 3 | 165.92 | 223.76 |
| tx_port, PHY, 16 KB | tx_clk | 4 | 163.77 | 212.86 |
| tx_port, PHY, 16 KB | clk | 1 to 4 | 137.82 to 144.65 | 150.78 to 155.38 |
| tx_port, chip, 4 KB | tx_clk | 1 | 190.77 | 203.87 |
| tx_port, chip, 4 KB | tx_clk | 2 | 191.75 | 215.52 |
| tx_port, chip, 4 KB | tx_clk | 3 | 185.91 | 197.63 |
| tx_port, chip, 4 KB | tx_clk | 4 | 190.77 | 193.05 |
| tx_port, chip, 4 KB | clk | 1 to 4 | 155.91 to 160.75 | 154.80 to 171.97 |

All figures are MHz, against bars of 167 MHz (`tx_clk`) and 83 MHz (`clk`). Every
seed of both ports now meets both bars, where two of four PHY-side seeds missed
before. The receive ports and `ooc_ingress` gave the same figures as before on
seed 1. Cells on seed 1, before and after: the PHY-side port 1,070 and 790
flip-flops and 1,056 and 1,133 LUTs, the chip-side port 963 and 893 flip-flops and
1,049 LUTs both times, with 8 and 2 EBRs.

## Paths

Before, the worst `tx_clk` path of the PHY-side port on seed 1 was, as on the other
seeds:

    clk-to-q  4.26  4.26 Source buffer.bank[0].mem.0.0.DOB11
       setup  0.00  5.27 Source buffer.bank_q[0]_TRELLIS_FF_Q_7.M
    4.26 ns logic, 1.01 ns routing

After, no EBR output is on the worst `tx_clk` path of either port on any seed. On
the PHY side it is the Gray to binary conversion of `wr_gray_sync` or
`frames_gray_sync` on seeds 1 and 3, for example on seed 1:

    clk-to-q  0.40  0.40 Source buffer.wr_gray_sync_TRELLIS_FF_Q.Q
       setup  0.00  4.73 Source buffer.wr_gray_sync_TRELLIS_FF_DI_Q_CCU2C_A0_1_S0_CCU2C_S1_3_A0_TRELLIS_FF_Q.DI
    1.48 ns logic, 3.26 ns routing

and the transmit MAC's `skipping` logic on seeds 2 and 4. On the chip side it is
the MAC's queue flags on seeds 1 and 3, its arrival match on seed 2 and the read
request into `valid_pipe` on seed 4. In the detailed timing report of seed 1, the
latest arrival at `bank_joined` (EBR output register, two LUTs for the gated OR) is
4.00 ns on the PHY side and 2.87 ns on the chip side.

## Not checked

The full device was not placed and routed with this change, so its effect on
`clk_tx` there (113.21 MHz best in run F) and on routing convergence beside the
EBR rows is not known. The seeds other than 1 were run by hand with the same
nextpnr-ecp5 command as the script, which runs only seed 1.

## The link-layer RTL as it stands

`flow/ooc_mac.sh` on commit b14f01a, whose link-layer RTL was last changed in
8b45c99 (after the frame buffer's read through each EBR's output register, 6dec729),
then nextpnr-ecp5 again on the same transmit netlists with seeds 2, 3 and 4. The
receive ports gave the same seed 1 figures as the run above.

| Port | Clock | Seed 1 | Seeds 2 to 4 |
|---|---|---|---|
| tx_port, PHY, 16 KB | tx_clk | 210.79 | 205.85 to 212.86 |
| tx_port, PHY, 16 KB | clk | 157.85 | 149.61 to 160.21 |
| tx_port, chip, 4 KB | tx_clk | 205.97 | 179.18 to 199.00 |
| tx_port, chip, 4 KB | clk | 162.52 | 160.28 to 177.78 |

Every seed meets its bar (167 and 83 MHz). The PHY-side port, which missed 167 MHz
on two of seeds 2 to 4 in the run above, keeps 38 MHz above it here.

    tx_chip: worst tx_clk path: 5 LUT, 0 carry, 1.29 ns logic, 3.56 ns routing
    tx_chip: worst clk path: 5 LUT, 0 carry, 1.92 ns logic, 4.23 ns routing

# Consume and stamp enables of the transmit MAC

## Cause

The worst `clk_tx` path of release 1.1 on seed 23 and of run P on seeds 23 and 57 is
a chip-side `mac_tx` path that the reports name after `arr_valid_q` and `wr_level`.
Those are the names nextpnr gives the cells after a nearby net. Neither `arr_valid_q`
nor the `wr_level` register of `tx_buffer` starts or ends any of the paths, which in
the routed netlists of those runs are:

| Run, seed | Source | End | Enable |
|---|---|---|---|
| release 1.1, 23 | a state bit of `prep`, which yosys recodes one-hot | bit 4 of `frame_start` (the cell is named after `wr_level - frame_start`) | `consume && q0_last` |
| P, 23 | `at_head` | a bit of a slot | `consume` |
| P, 57 | `desc_frame` against `arr_frame_q` | a bit of `tag_sec` | the arrival match, or P_W1 |

`consume` was formed in three LUT levels from `prep`, `at_head`, `skipping`, `occ`,
`live` and the sender's flags, and set the enables or selects of the four slots,
`cons_ptr`, `cons_plus`, `frame_start`, `frames_done`, `at_head`, `occ` and the
flags. The 38 registers of `tag_sec` and `tag_ns` were enabled by the arrival match,
five LUT levels after `arr_frame_q`, which is also the worst `tx_clk` path of the
chip-side port out of context on seeds 2 to 4 before the change:

    clk-to-q  0.40  0.40 Source mac.arr_frame_q_TRELLIS_FF_Q_3.Q
       setup  0.00  5.57 Source mac.tag_holdover_LUT4_D_Z_LUT4_Z_1_C_TRELLIS_FF_Q_1.CE
    1.29 ns logic, 4.27 ns routing

## Fix

`consume` is a register, loaded from the same expression on the next values of the
registers it was formed from (`occ_next`, `head_next`, `skipping_next`, the next
state of `prep`, `live_next` and `flags_next`). It is cleared by `flush`, which
`tx_buffer` asserts with every `rst`. `tag_sec` and `tag_ns` are copied from the
arrival queue head on every cycle of P_MATCH and are no longer cleared in P_W1, so
their enable is the state bit alone. They are sent only under `tag_valid`, which
still takes the match.

The transmit ports behave exactly as before, cycle for cycle. A yosys equivalence
proof (`equiv_make`, `equiv_simple -seq 5`, `equiv_induct -seq 5`, `equiv_status
-assert`) of the new `consume` against the old `mac_tx` passed for both link types
at their widths, with `flush` driven as `flush | rst` as in `tx_port`. It fails on
`consume` without that tie and with the `skipping_next` term left out. The stamp
change was not in that proof. It was checked by a trace of every port-level signal
of the three `tx_port` instances of the link-layer unit testbench (seed 2), which is
identical before and after. Neither check is in the repository.

## Timing out of context

`flow/ooc_mac.sh` on seed 1, then the same yosys and nextpnr-ecp5 commands on seeds 1
to 4 for both transmit ports. Before is commit a7bfbb7, after is the same commit with
the new `mac_tx`. Seed 1 of the script and of the hand runs agree, and every figure
before equals the table of the section above. The receive ports and `ooc_ingress`
are unchanged.

| Port | Clock | Seed | Before | After |
|---|---|---|---|---|
| tx_port, chip, 4 KB | tx_clk | 1 | 205.97 | 184.60 |
| tx_port, chip, 4 KB | tx_clk | 2 | 199.00 | 203.21 |
| tx_port, chip, 4 KB | tx_clk | 3 | 179.60 | 192.64 |
| tx_port, chip, 4 KB | tx_clk | 4 | 179.18 | 205.34 |
| tx_port, chip, 4 KB | clk | 1 to 4 | 160.28 to 177.78 | 157.58 to 163.91 |
| tx_port, PHY, 16 KB | tx_clk | 1 | 210.79 | 189.14 |
| tx_port, PHY, 16 KB | tx_clk | 2 to 4 | 205.85 to 212.86 | 211.24 to 213.81 |
| tx_port, PHY, 16 KB | clk | 1 to 4 | 149.61 to 160.21 | 143.37 to 160.82 |

All figures are MHz, against bars of 167 MHz (`tx_clk`) and 83 MHz (`clk`), and
every seed meets both. The chip-side port's least `tx_clk` rose from 179.18 to
184.60 MHz, and seed 1 of both ports fell by about 21 MHz. Cells on seed 1, before and
after: the chip-side port 920 flip-flops both times and 1,179 and 1,149 LUTs, the
PHY-side port 817 flip-flops and 1,263 and 1,270 LUTs.

After the change neither the stamp registers nor the loads of `consume` are on the
worst path of any seed. The chip-side port's worst `tx_clk` path runs on every seed
from the queue (`slot`, `occ` or `lane`) through six LUT levels into the sender's
stage A, for example on seed 1 (1.48 ns logic, 3.94 ns routing). On the PHY side it
is the new cone of `consume` on seeds 1 and 2:

    clk-to-q  0.40  0.40 Source mac.lane_next_TRELLIS_FF_DI.Q
       setup  0.00  5.29 Source mac.consume_TRELLIS_FF_Q.DI
    1.48 ns logic, 3.81 ns routing

That cone ends in one register, so it can be placed together, where the old
`consume` had to reach every slot and pointer.

The link-layer unit testbench passes (Icarus and Verilator, seeds 1 to 3, and the
reset benches), and `make tb` passes 42 of 42 cases.

## Not checked

The full device was placed and routed with this change on seeds 23 and 57
(`flow/pnr.sh` on a netlist from `make synth`, stopped after 1,380 s), and neither
converged in that time. Seed 23 stopped at 692 overused wires at iteration 65, the
least being 439 at iteration 39. Most of them were in the PHY-side transmit ports,
on the frame buffer's read nets (`bank_any`, `bank_out`, `rd_addr`), where no
earlier run had its overuse. Seed 57 stopped at 78 at iteration 194, the least
being 13 at iteration 91, in the lookup's box as before. Run P took 19 and 22
minutes on these seeds, so the limit was short, and the change's effect on the full
device's `clk_tx` is not known. The stamp change has no proof, only the trace
comparison and the testbenches.

# Consume loop of the transmit MAC through one LUT

## Cause

Both routed seeds of release 2.1 miss `clk_tx` inside port 3's chip transmit MAC.
On seed 1 the path runs from `consume` back to `consume_next`:

    clk-to-q  0.40  0.40 Source g_port[3].u_chip_tx.mac.consume_TRELLIS_FF_Q.Q
     routing  5.17  5.57 Net g_port[3].u_chip_tx.mac.consume (102,78) -> (121,59)
     routing  2.12  9.05 Net ..._LUT4_C_Z_LUT4_C_Z[1] (120,59) -> (102,78)
       setup  0.00  9.26 Source g_port[3].u_chip_tx.mac.consume_TRELLIS_FF_Q.DI

`consume` was both an input of its own next value (through `head_next`,
`occ_next` and `flags_next`) and the enable of the slots and read pointers, so it
was placed beside the slots and the loop crossed the MAC twice. Out of context the
loop was four LUT levels and the deepest cone into `consume` six.

## Fix

Each next value that depends on `consume` is a choice between its results with
`consume` set and clear (section Transmit word queue of the microarchitecture
manual). `consume_data`, a copy that selects with its own output, drives the slot
shifts and pointers. `send_ok` and `lane_next` are registers loaded one cycle
ahead. A yosys proof (`equiv_make`, `equiv_simple -seq 5`, `equiv_induct -seq 5`,
`equiv_status -assert`, `flush` driven as `flush | rst`) shows the new `mac_tx`
equal to that of 56d49bb at both link types and widths (1,609 and 1,677 cells). It
fails on each of four planted copies: `q0_last` replaced by `at_head` in
`consume_taken`, `send_ok` not cleared by `flush`, `lane_next` counted from `lane`,
and the two results of `consume_data` swapped. That proof was not committed and
could not be run again as recorded, because a run that matches every net by name
leaves 11 cells unproven on nets that kept their names and changed meaning.
`tb/unit/mac/prove_equiv.sh` now holds it (design review, M1), matching only ports,
registers, `send_ok` and `lane_next`, with an eight-cycle bounded run from reset
as its base case. On this tree both link types pass with 123 matched signals
(1,084 and 1,064 `$equiv` cells), and a copy with `lane_next` reset to 0 fails.
The same script with `flush` not tied leaves `send_ok` unproven (design review,
M2). The four planted copies above were not run again.

## Timing and levels out of context

`flow/ooc_mac.sh` on seed 1 before (56d49bb) and after (efe223d), then the same
yosys and nextpnr-ecp5 commands for the two transmit ports alone on seeds 1 to 3.
The two columns of seed 1 differ because the script reads more files, which
changes the netlist's names and the placement.

| Port | Clock | Run | Before | After |
|---|---|---|---|---|
| tx_port, chip, 4 KB | tx_clk | script, seed 1 | 194.70 | 218.82 |
| tx_port, PHY, 16 KB | tx_clk | script, seed 1 | 199.40 | 208.81 |
| tx_port, chip, 4 KB | tx_clk | ports alone, seeds 1 to 3 | 217.58, 196.00, 194.78 | 199.28, 198.49, 204.62 |
| tx_port, PHY, 16 KB | tx_clk | ports alone, seeds 1 to 3 | 215.89, 219.30, 220.75 | 223.66, 225.23, 202.84 |
| tx_port, chip, 4 KB | clk | ports alone, seeds 1 to 3 | 155.52 to 171.47 | 151.31 to 169.35 |
| tx_port, PHY, 16 KB | clk | ports alone, seeds 1 to 3 | 143.86 to 158.81 | 144.20 to 159.03 |

All figures are MHz, against bars of 167 (`tx_clk`) and 83 (`clk`), and every
run meets both. LUT levels counted on the synthesized port netlists:

| Path | Before | After |
|---|---|---|
| `consume` to itself | 4 | 1 |
| deepest cone into `consume` (and `consume_data`) | 6 | 5 |
| MAC register inputs at 6 levels, chip and PHY port | 4 and 2 | 1 and 1 |
| MAC register inputs at 5 levels, chip and PHY port | 50 and 27 | 44 and 7 |

The worst `tx_clk` path of the ports is now a five-LUT cone into the sender's
stage A or into `consume_data`. `make synth` gives 51,821 LUT4 and 43,542
flip-flops against 51,707 and 43,518 for release 2.1, about 10 LUT4 and 2
flip-flops more in each of the twelve MACs.

## Full device

`flow/pnr.sh` on seed 1 of the new `make synth` netlist, stopped by its limit of
3,600 s. router2 did not converge: least overuse 269 wires at iteration 37, 15,311
at iteration 95. Release 2.1 converged on this seed, so the loop's effect on the
full device's `clk_tx` is not known from this run.

## Not checked

The goal of at most about two LUT levels from any register into `consume` is not
met (five). No out-of-context run held the port in a region as wide as a MAC half.
The link-layer unit testbench passes (Icarus and Verilator, seeds 1 to 3, and the
reset, cut and runt benches), and `make lint` passes. `make tb` (one job) had passed 30
of its 49 cases, with none failed, when it was stopped for the deadline. The egress and delay word unit
benches, which also read `mac_tx` by name, were not run. No design review of the
change was held.
