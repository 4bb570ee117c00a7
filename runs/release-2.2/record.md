# Release 2.2

`make all-results` on a clean clone of commit dfb2721 (`VERSION` 0x00020002), with an
empty `build/` and an empty HOME, started at 17:14 on 23 December 2026. Release 2.2
is not closed: no seed placed, so `flow/pnr.sh` packed no bitstream and `make flash`
has no operational bitstream. Every other release check passes.

    pnr      FAIL   3421 s
    long     pass   7362 s
    checks   pass   4906 s

The pnr stream's four seeds were stopped by hand, which ended that stream early.

## Results

| Stream | Step | Result | Figures |
|---|---|---|---|
| checks | prerequisites | pass | every tool and Python module found for python3 in the empty HOME |
| checks | test command | pass | 1,135 s beside the other streams: lint 7 s, pytest 332 s, pins, docs, unit 698 s, tb 1,135 s (49 of 49 cases), pack 17 s, faults 302 s (11 of 11 active rows caught) |
| checks | holdover | pass | +100 ppm 342 s, -100 ppm 365 s, +37.3 ppm 430 s; at +37.3 ppm -6.413 ns after 1 s of holdover against 45.6 ns, lock 536.850969 ms after the second edge |
| checks | coverage | pass | 3,355 of 3,537 lines of `rtl/`, 94.9 % (time lowest at 91.1 %); `hop_delay_wrap` and `hop_delay_second` not counted |
| checks | netlist-smoke | pass | the smoke case passes on the synthesized netlist with the ECP5 cell models |
| checks | fourstate | pass | no unknown after reset, and the forced unknown is caught |
| checks | size | pass | on logic cells with both RTLs through this flow: rewriter 4,790 against 4,467 (+7.2 %), counters 4,926 against 7,093 (-30.6 %); LUT4 alone against release 1.2 by its own flow 3,770 against 3,191 (+18.1 %) and 3,932 against 4,411 (-10.9 %), on record only |
| long | rate_ppm_fast | pass | egress latency at most 2,490 ns, ingress 738 ns, stamps within 3.999 and 5.993 ns, least gap 11, 1,070 s |
| long | rate_ppm_slow | pass | egress latency at most 2,491 ns, ingress 547 ns, stamps within 3.999 and 6.005 ns, least gap 11, 1,106 s |
| long | rate_transit | pass | egress latency at most 2,490 ns, departure stamps within 1 ps, arrival stamps within 2.006 ns; 15,748 frames through the length decoder and 15,748 hop delay words, no error, 1,176 s |
| long | rate_tail | pass | last TLVs 1 to 8 bytes before header ends 246, 250 and 254 on all six ports: egress latency at most 2,494 ns (2,542 ns in release 2.1), arrival stamps within 2.007 ns, 9,772 frames through the decoder, no error, 935 s |
| long | live_update_full | pass | 4,096 SIDs on the SID table, then removals and additions at full load: 166 to 188 frames a link, no frame missing or wrong, egress latency at most 1,657 ns, stamps within 3.999 ns, 7,011 s |
| pnr | seeds 1, 11, 23, 57 | FAIL | the static placer's strict legalisation of 72,795 cells did not end on any seed; stopped by hand after about 28 minutes (release 2.1 ended it in under 5 minutes on each of its seeds) |
| pnr | flash | FAIL | the golden bitstream rebuilt from bc75328 by its own flow with release 1.2's seed-1 figures (`clk_tx` 130.63, `clk_proc` 78.81 MHz, hold met, crossings and half-cycle pass) and accepted against the recorded digest; then no operational bitstream from seed 1 |

The image packs into 65,352 logic cells (78.1 %), 41,931 flip-flops and 176 DP16KD
(`runs/cells-2.2`). Run Y gives the placements tried on this netlist and those
before it, and run Z the floorplan of centre boxes only.

## Not run or not checked

Nothing was loaded into a device. The crossing list and the half-cycle check need a
routed seed and did not run. No placement picture is kept, because no run of this
netlist wrote a placed netlist.
