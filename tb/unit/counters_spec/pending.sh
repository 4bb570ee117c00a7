#!/bin/sh
# the clear and clk_proc reset boundaries for receive and transmit reports as the
# specification words them, with no allowance for the toggle synchronizer; fails
# on the current RTL (known issues, counter clear boundary)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/counters_spec/pending"
mkdir -p "$build"

iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_counters_spec" \
    -s tb_counters_spec "$here/tb_counters_spec.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v

vvp -n "$build/tb_counters_spec" +strict | tee "$build/tb_counters_spec_strict.log"
grep -q "^PASS tb_counters_spec" "$build/tb_counters_spec_strict.log"
