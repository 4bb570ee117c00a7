#!/bin/sh
# out-of-context synthesis and placement of one egress rewriter, well above clk_proc
# because routing in the full device costs far more per logic level than here
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=${OUT:-$build_root/rewriter/ooc}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_verilog $root/rtl/egress/egress_header_store.v $root/rtl/egress/egress_rewriter.v $root/rtl/egress/sid_hash.v
synth_ecp5 -nowidelut -top egress_rewriter -run begin:map_gates
techmap -map $root/flow/short_arith_map.v
synth_ecp5 -nowidelut -top egress_rewriter -json $out/egress_rewriter.json -run map_gates:
tee -o $out/stat.txt stat
"

# nextpnr is single-threaded, so the seeds run side by side
seeds=${SEEDS:-1 2 3}
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq ${FREQ:-110} \
        --json "$out/egress_rewriter.json" --report "$out/report$seed.json" \
        --log "$out/pnr$seed.log" --seed "$seed" > /dev/null 2>&1 &
done
set +e
wait

failed=0
for seed in $seeds; do
    line=$(grep "Max frequency for clock 'clk'" "$out/pnr$seed.log" 2>/dev/null | tail -1)
    if [ -z "$line" ]; then
        echo "FAIL seed $seed: no frequency in $out/pnr$seed.log"
        failed=1
    elif echo "$line" | grep -q "PASS at"; then
        echo "PASS seed $seed: ${line#*Max frequency for clock }"
    else
        echo "FAIL seed $seed: ${line#*Max frequency for clock }"
        failed=1
    fi
    python3 "$root/flow/critical_path.py" "$out/pnr$seed.log" clk | sed 's/^/    /' || failed=1
done
first=$(echo "$seeds" | cut -d' ' -f1)
grep -A 30 "Device utilisation" "$out/pnr$first.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW"
exit $failed
