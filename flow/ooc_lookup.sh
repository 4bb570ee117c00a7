#!/bin/sh
# out-of-context synthesis, placement and routing of sid_lookup and counters at
# 83 MHz; exits non-zero if either misses it or a tool fails. SEED picks the
# placer's seed (1 unless given), and each seed has a folder of its own.
root=$(cd "$(dirname "$0")/.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
seed=${SEED:-1}
build="$build_root/lookup/ooc-seed$seed"
mkdir -p "$build"
export TMPDIR=/tmp
status=0

# the hierarchy is kept, as in flow/synth.sh, because a flat netlist merges the
# slot RAM's group registers into one
run() {
    top=$1
    shift
    # the counters keep their carry chains, as in flow/synth.sh
    short_arith="techmap -map $root/flow/short_arith_map.v;"
    [ "$top" = counters ] && short_arith=""
    yosys -q -l "$build/$top.yosys.log" \
        -p "read_verilog $*; synth_ecp5 -nowidelut -noflatten -top $top -run begin:map_gates; \
        $short_arith synth_ecp5 -nowidelut -noflatten -top $top -json $build/$top.json -run map_gates:" || return 1
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 83 --seed "$seed" \
        --json "$build/$top.json" --log "$build/$top.nextpnr.log" --quiet
    result=$?
    echo "$top:"
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$build/$top.nextpnr.log" | tail -4
    grep "Max frequency for clock" "$build/$top.nextpnr.log" | tail -1
    grep -q "Max frequency for clock" "$build/$top.nextpnr.log" || return 1
    return $result
}

run sid_lookup "$root"/rtl/lookup/*.v || status=1
run counters "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v || status=1
exit $status
