#!/bin/sh
# Link-layer unit testbench: Icarus on three seeds in parallel, then Verilator if asked.
# Usage: tb/unit/mac/run.sh [--verilator]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MAC_UNIT_OUT:-$root/build/mac/unit}
mkdir -p "$out"

sources="$root/tb/unit/mac/tb_mac.v $root/tb/unit/mac/rgmii_sink.v $root/tb/unit/mac/gap_monitor.v \
$root/tb/models/ecp5_io_models.v $root/rtl/io/rgmii_rx_io.v $root/rtl/io/rgmii_tx_io.v \
$root/rtl/mac/crc32_byte.v $root/rtl/mac/crc8_byte.v $root/rtl/mac/mac_rx.v $root/rtl/mac/async_fifo.v \
$root/rtl/mac/rx_port.v $root/rtl/mac/tx_buffer.v $root/rtl/mac/mac_tx.v $root/rtl/mac/tx_port.v \
$root/rtl/mac/ingress_lane.v $root/rtl/mac/stream_slice.v"

status=0

iverilog -g2012 -o "$out/tb_mac.vvp" -s tb_mac $sources
for seed in 1 2 3; do
    rm -f "$out/icarus_$seed.log"
    vvp -n "$out/tb_mac.vvp" +seed=$seed > "$out/icarus_$seed.log" 2>&1 &
done
wait

for seed in 1 2 3; do
    if grep -q '^PASS' "$out/icarus_$seed.log"; then
        echo "icarus seed $seed: PASS"
    else
        echo "icarus seed $seed: FAIL, see $out/icarus_$seed.log"
        status=1
    fi
done

if [ "${1:-}" = "--verilator" ]; then
    verilator --timing --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mac \
        --Mdir "$out/obj_dir" -o tb_mac $sources > "$out/verilator_build.log" 2>&1
    "$out/obj_dir/tb_mac" +seed=1 > "$out/verilator_1.log" 2>&1 || true
    if grep -q '^PASS' "$out/verilator_1.log"; then
        echo "verilator seed 1: PASS"
    else
        echo "verilator seed 1: FAIL, see $out/verilator_1.log"
        status=1
    fi
fi

exit $status
