#!/bin/sh
# k-induction proof that the time counter and every port's time bus equal a
# reference time kept as one sum, then the same check on a copy whose bus wrap
# misses the carry into the upper bits, which must fail
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/time/formal"
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

for tool in sby yosys-smtbmc yices-smt2; do
    if ! command -v $tool > /dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

write_sby() {
    cat > "$build/$1.sby" <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS -D FORMAL time_counter.v time_dist.v time_bus_check.sv --top time_bus_check
prep -top time_bus_check
async2sync
opt_clean

[files]
$root/rtl/time/time_counter.v
$4
$here/time_bus_check.sv
SBY
}

write_sby bus prove 6 "$root/rtl/time/time_dist.v"
(cd "$build" && sby -f bus.sby) > "$build/bus.log" 2>&1 || true
if ! grep -q "DONE (PASS" "$build/bus.log"; then
    tail -5 "$build/bus.log"
    echo "FAIL: time counter and time bus not proved against the reference time"
    exit 1
fi
echo "time counter and time bus equal the reference time: $(grep -m1 'successful proof' "$build/bus.log" | sed 's/.*summary: //')"

plant="$build/no_carry_rtl"
mkdir -p "$plant"
sed -e "s/^\(    wire *at_last = (ns_1\[29:9\] == UPPER_BILLION\) - 21'd1);/\1);/" \
    "$root/rtl/time/time_dist.v" > "$plant/time_dist.v"
if cmp -s "$root/rtl/time/time_dist.v" "$plant/time_dist.v"; then
    echo "FAIL: wrap without the low carry not planted, the at_last line has changed"
    exit 1
fi
write_sby no_carry bmc 12 "$plant/time_dist.v"
(cd "$build" && sby -f no_carry.sby) > "$build/no_carry.log" 2>&1 || true
if ! grep -q "DONE (FAIL" "$build/no_carry.log"; then
    tail -5 "$build/no_carry.log"
    echo "FAIL: planted wrap without the low carry not found by the proof's check"
    exit 1
fi
echo "planted wrap without the low carry found: $(grep -m1 'failed assertion' "$build/no_carry.log" | sed 's/.* at //')"
