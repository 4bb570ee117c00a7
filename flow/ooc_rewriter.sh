#!/bin/sh
# out-of-context synthesis and placement of one egress rewriter
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/rewriter/ooc}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_verilog $root/rtl/egress/egress_header_store.v $root/rtl/egress/egress_tlv_step.v $root/rtl/egress/egress_rewriter.v
synth_ecp5 -nowidelut -top egress_rewriter -json $out/egress_rewriter.json
tee -o $out/stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83 \
    --json "$out/egress_rewriter.json" --report "$out/report.json" \
    --log "$out/pnr.log" --seed 1

grep -A 30 "Device utilisation" "$out/pnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW"
grep "Max frequency" "$out/pnr.log" | tail -1
