#!/bin/sh
# counters against the bench's own reference counts on seeds 1 and 2, then three
# planted faults in the stimulus (a receive report lost, an extra refused frame, a
# per-SID byte count one short) that must each fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/counters_spec/unit"
mkdir -p "$build"

iverilog -g2005-sv -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/tb_counters_spec" \
    -s tb_counters_spec "$here/tb_counters_spec.v" "$root/rtl/regs/counters.v" "$root"/rtl/regs/counter_*.v

for seed in 1 2; do
    vvp -n "$build/tb_counters_spec" +seed=$seed | tee "$build/tb_counters_spec_seed$seed.log"
    grep -q "^PASS tb_counters_spec" "$build/tb_counters_spec_seed$seed.log"
done

for plant in plant_drop plant_extra plant_sid; do
    log="$build/tb_counters_spec_$plant.log"
    if vvp -n "$build/tb_counters_spec" +short +$plant > "$log" 2>&1 || grep -q "^PASS" "$log"; then
        echo "FAIL: $plant was not caught"
        exit 1
    fi
    grep -q "^FAIL .*outside" "$log" || {
        echo "FAIL: $plant stopped without a counter outside its bounds"
        cat "$log"
        exit 1
    }
    echo "$plant caught: $(grep -m1 '^FAIL .*outside' "$log")"
done
