# Full place and route B

Commit be838ca (synthesis with the hierarchy kept, `-noflatten`; registered crossing
FIFO full flag; no multiplier), `make pnr-seeds`, same tools and options as run A.
Seeds 1, 11 and 23 completed. Seed 57 was still in placement after 30 minutes (EBR
overlap 18.9%) and was stopped, because run C had started on a later commit.

Result: FAIL, clk_tx and the receive clock of PHY link 1 on every completed seed.
clk_proc now meets 62.5 MHz on all three. No hold violation was reported.

| Resource | Run A | Run B |
|---|---|---|
| TRELLIS_COMB | 58,300 | 62,379 (74%) |
| TRELLIS_FF | 31,026 | 34,754 (41%) |
| DP16KD | 175 | 175 |

Keeping the hierarchy costs 4,079 logic cells, because yosys no longer optimizes
across unit boundaries, and synthesis took 9.5 minutes instead of 12.

| Clock (MHz) | Target | Seed 1 | Seed 11 | Seed 23 |
|---|---|---|---|---|
| clk_tx | 125 | 102.98 | 111.62 | 69.80 |
| clk_proc | 62.5 | 68.06 | 62.97 | 62.58 |
| rx_clk[1] (PHY link 1) | 125 | 118.08 | 112.74 | 147.67 |
| other receive clocks, worst | 125 | 135.21 | 124.84 | 133.21 |

## Causes

clk_proc no longer has a register shared by the six rewriters, which was the cause on
seeds 1 and 11 of run A.

clk_tx, seeds 1 and 11: the PHY frame buffer's EBR output (clock-to-out 4.1 to 4.3 ns)
reaches its fabric register `bank_q[n]` over 4.9 to 5.5 ns of route, because the placer
puts that register beside the 8-way bank multiplexer. Yosys maps the read without the
EBR's own output register.

clk_tx, seed 23: the transmit reset `u_reset.rst_tx` feeds the chip-side MAC's CRC
logic through 13.65 ns of route, from one flip-flop across the device.

rx_clk[1]: in `mac_rx`, `gray_next` to `fifo_wr` and to `frame_no`, with 7.35 to 7.93 ns
of route. `frame_no` also feeds the time unit's synchronizer, which pulls it away.

## Fixes for the next runs

The transmit MAC's consume logic (run A's cause) was restructured after this run's
commit and is in run C. The EBR output register, a local reset stage per transmit
port, a separate `frame_no` register for the crossing and a registered FIFO write port
follow in run D.
