#!/bin/sh
# unit testbenches of counters, spi_slave and reg_bus; the planted runs overload
# the counter events, drop the counter bypass, lose an outcome or a report
# deferred past a flush, never count ALLOC_CUT, keep code counts over a clear and
# answer a register read late, and must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/lookup/unit"
mkdir -p "$build"

iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_counters" -s tb_counters \
    "$here/tb_counters.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v
iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -I "$root/tb/unit" -o "$build/tb_spi_regs" -s tb_spi_regs \
    "$here/tb_spi_regs.v" "$root"/rtl/regs/*.v "$root"/rtl/lookup/*.v

cd "$here"
vvp -n "$build/tb_counters" | tee "$build/tb_counters.log"
grep -q "^PASS tb_counters" "$build/tb_counters.log"
vvp -n "$build/tb_spi_regs" | tee "$build/tb_spi_regs.log"
grep -q "^PASS tb_spi_regs" "$build/tb_spi_regs.log"

if vvp -n "$build/tb_counters" +plant_overload > "$build/tb_counters_planted.log" 2>&1; then
    echo "FAIL: planted counter overload was not caught"
    exit 1
fi
grep -q "counter event lost" "$build/tb_counters_planted.log"
echo "planted counter overload caught"

if vvp -n "$build/tb_counters" +plant_no_bypass > "$build/tb_counters_no_bypass.log" 2>&1; then
    echo "FAIL: planted counter read meeting its write was not caught"
    exit 1
fi
grep -q "unknown counter word" "$build/tb_counters_no_bypass.log"
echo "planted counter read meeting its write caught"

if vvp -n "$build/tb_counters" +plant_no_defer > "$build/tb_counters_no_defer.log" 2>&1; then
    echo "FAIL: planted outcome lost at a flush was not caught"
    exit 1
fi
grep -q "FAIL .*: counter values" "$build/tb_counters_no_defer.log"
echo "planted outcome lost at a flush caught"

if vvp -n "$build/tb_counters" +plant_no_late > "$build/tb_counters_no_late.log" 2>&1; then
    echo "FAIL: planted report lost at its counter's flush was not caught"
    exit 1
fi
grep -q "FAIL .*: counter values" "$build/tb_counters_no_late.log"
echo "planted report lost at its counter's flush caught"

if vvp -n "$build/tb_counters" +plant_no_cut > "$build/tb_counters_no_cut.log" 2>&1; then
    echo "FAIL: planted ALLOC_CUT never counted was not caught"
    exit 1
fi
grep -q "FAIL .*: counter values" "$build/tb_counters_no_cut.log"
echo "planted ALLOC_CUT never counted caught"

if vvp -n "$build/tb_counters" +plant_no_epoch > "$build/tb_counters_no_epoch.log" 2>&1; then
    echo "FAIL: planted code counts kept over a clear were not caught"
    exit 1
fi
grep -q "egress counts after a clear under load" "$build/tb_counters_no_epoch.log"
echo "planted code counts kept over a clear caught"

if vvp -n "$build/tb_spi_regs" +plant_slow_time > "$build/tb_spi_regs_planted.log" 2>&1; then
    echo "FAIL: planted late read data was not caught"
    exit 1
fi
grep -q "read data not back before its first bit" "$build/tb_spi_regs_planted.log"
echo "planted late read data caught"
