#!/bin/sh
# Time unit testbench on Icarus, then the proof of the time counter and bus.
# --long adds the 2 ms holdover runs, lock at +/-100 ppm and the time-of-day UART
# at its real bit rate.
# Usage: tb/unit/time/run.sh [--long]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=$build_root/time/unit
mkdir -p "$out"

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

sources="$root/tb/unit/time/tb_time_unit.v $root/rtl/top/reset_stage.v $root/rtl/time/time_xfer.v \
$root/rtl/time/time_regs.v $root/rtl/time/time_counter.v $root/rtl/time/time_rate.v \
$root/rtl/time/time_discipline.v $root/rtl/time/time_tod_uart.v $root/rtl/time/time_core.v \
$root/rtl/time/time_dist.v $root/rtl/time/time_arrival_queue.v $root/rtl/time/time_arrival_front.v $root/rtl/time/time_arrival.v \
$root/rtl/time/time_unit.v $root/rtl/mac/ebr_512x36.v $root/tb/models/dp16kd_model.v"

# the short UART bit (64 cycles) keeps the CI run of the message test brief
iverilog -g2005 -s tb_time_unit -o "$out/tb.vvp" $sources
iverilog -g2005 -s tb_time_unit -P tb_time_unit.UART_BIT_CYCLES=64 -o "$out/tb_fast_uart.vvp" $sources

# runs go two at a time, the longest first, and report in order
names=""

run() {
    image=$1
    name=$2
    shift 2
    names="$names $name"
    (
        log="$out/$name.log"
        if vvp -n "$out/$image" "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
            echo "$name: PASS" > "$out/$name.result"
        else
            echo "$name: FAIL, see $log" > "$out/$name.result"
        fi
    ) &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
        wait
        running=0
    fi
}

running=0
rm -f "$out"/*.result
run tb.vvp relock +TEST=relock +PPM=37.3
run tb.vvp holdover_plus50 +TEST=holdover +PPM=50 +HOLD_US=300
run tb.vvp rate_offgrid +TEST=rate +PPM=-73.61 +SEED=4
run tb.vvp lock_plus50 +TEST=lock +PPM=50 +SETTLE_US=50
run tb.vvp lock_minus50 +TEST=lock +PPM=-50 +SETTLE_US=50
run tb.vvp load_1 +TEST=load +SEED=1
run tb.vvp load_2 +TEST=load +SEED=2
run tb.vvp arrival_1 +TEST=arrival +SEED=1
run tb.vvp arrival_2 +TEST=arrival +SEED=2
run tb_fast_uart.vvp uart +TEST=uart
run tb_fast_uart.vvp label_window +TEST=label_window
run tb.vvp io_delay +TEST=io_delay +SEED=7
run tb.vvp reset +TEST=reset
run tb.vvp proc_reset +TEST=proc_reset +PPM=-23.9 +SETTLE_US=20 +SEED=5
run tb.vvp disable_directed +TEST=disable_directed +PPM=37.3 +SEED=6

if [ "${1:-}" = "--long" ]; then
    run tb.vvp holdover_plus50_long +TEST=holdover +PPM=50 +HOLD_US=2000
    run tb.vvp holdover_minus50_long +TEST=holdover +PPM=-50 +HOLD_US=2000 +SEED=3
    run tb.vvp lock_plus100 +TEST=lock +PPM=100 +SETTLE_US=1500
    run tb.vvp lock_minus100 +TEST=lock +PPM=-100 +SETTLE_US=1500
    run tb.vvp uart_full_rate +TEST=uart
fi
wait

# counter and bus against the reference time, a proof of about a minute
names="$names prove"
if sh "$root/tb/unit/time/prove.sh" > "$out/prove.log" 2>&1; then
    echo "prove: PASS" > "$out/prove.result"
else
    echo "prove: FAIL, see $out/prove.log" > "$out/prove.result"
fi

status=0
for name in $names; do
    if [ -f "$out/$name.result" ]; then
        cat "$out/$name.result"
        grep -q ': PASS$' "$out/$name.result" || status=1
    else
        echo "$name: FAIL, no result"
        status=1
    fi
done

exit $status
