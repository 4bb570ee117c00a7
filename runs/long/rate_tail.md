# rate_tail

Run with `LONG_CASES=rate_tail tb/long/run_long.sh` (Verilator 5.046, seed 1) on the RTL
of commit 2d6873e, with the case generator that adds `rate_tail`, alone, in 709 s of
wall time on a shared machine for 6 ms of traffic. The other long cases were not run.

Every chip link sends back to back for 6 ms at 200 ppm fast, with a gap of 12 bytes
plus the growth of the frame before. Most frames have a header that ends at byte 246,
250 or 254, behind zero to two VLAN tags, with a last TLV that starts 1 to 8 bytes
before the header end. The model gives 3,619 `REWRITE_FILL`, 3,259 `REWRITE_INSERT`,
2,533 `REWRITE_APPEND` and 361 `LOOKUP_MISS`. `TRANSIT_CTRL` is 0x0001, so hop delay
is off.

| Direction | Frames a link | Missing | Mismatches | Latency | Stamp error | Least gap | Backlog |
|---|---|---|---|---|---|---|---|
| egress | 1,627 to 1,630 | 0 | 0 | 2,654 ns | 1 ps | 11 | 328 bytes |
| ingress | 1,093 to 1,120 | 0 | 0 | 738 ns | 2,007 ps | 11 | 76 bytes |

    egress: frames 1627 to 1630 a link, max latency 2654 ns, max stamp error 1 ps, min gap 11, max backlog 328 bytes
    ingress: frames 1093 to 1120 a link, max latency 738 ns, max stamp error 2007 ps, min gap 11, max backlog 76 bytes
    9772 frames, 6 files checked against their input, 0 failures

The case passed. No frame was dropped, every frame matched the model and every length
field passed the length decoder. The largest egress latency, 2,654 ns against the
3 us limit, is 84 ns above the 2,570 ns of `rate_transit` and the 2,571 ns that the
pipeline term of the latency budget was derived from. That is the 5 `clk_proc` cycles
(80 ns) by which the rewriter decides a header whose last TLV starts in its last
bytes later than other headers (known issues, Latency of a header that ends in a
short TLV). Measured as the budget measures it, the pipeline term would read 606 ns
(2,654 ns less the 2,048 ns hold-back of a header that ends at byte 254), and the sum
3,054 ns, above the limit, although no frame of this run reached it.

The 2,048 ns above is the hold-back figure from before design review P4. The
specification's section Latency budget now gives 2,032 ns for a header that ends at
byte 254, the largest that can occur, which makes that pipeline term 622 ns and the
sum unchanged.
