#!/bin/sh
# the bench with the byte counts of every link and of one per-SID entry carried past
# 2^32, about 14 minutes, outside CI
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/counters_spec/wrap"
mkdir -p "$build"

iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_counters_spec" \
    -s tb_counters_spec "$here/tb_counters_spec.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v

vvp -n "$build/tb_counters_spec" +wrap | tee "$build/tb_counters_spec_wrap.log"
grep -q "^PASS tb_counters_spec" "$build/tb_counters_spec_wrap.log"
grep -q "^wrap run: " "$build/tb_counters_spec_wrap.log"
