#!/bin/sh
# the clear and clk_proc reset boundaries for receive and transmit reports as the
# specification words them, with no allowance for the toggle synchronizer, on seeds
# 1 and 2; both fail on the current RTL (known issues, report boundary of a clear
# and a clk_proc reset)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/counters_spec/pending"
mkdir -p "$build"

iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_counters_spec" \
    -s tb_counters_spec "$here/tb_counters_spec.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v

status=0
for run in "+strict +seed=1" "+strict +seed=2"; do
    log="$build/tb_counters_spec_$(echo $run | tr -d '+ =').log"
    vvp -n "$build/tb_counters_spec" $run > "$log" 2>&1 || true
    if grep -q "^PASS tb_counters_spec" "$log"; then
        echo "$run: pass"
    else
        echo "$run: FAIL"
        grep "^FAIL" "$log" || true
        status=1
    fi
done
exit $status
