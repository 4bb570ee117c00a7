#!/bin/sh
# Link-layer unit testbench on Icarus and on Verilator, three seeds each, after the
# testbench of the DP16KD model, the three reset benches, the runt burst bench, the
# equivalence proof of mac_tx and a planted early FIFO read on Icarus.
# Usage: tb/unit/mac/run.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=${MAC_UNIT_OUT:-$build_root/mac/unit}
mkdir -p "$out"

sources="$root/tb/unit/mac/tb_mac.v $root/tb/unit/mac/rgmii_sink.v $root/tb/unit/mac/gap_monitor.v $root/tb/unit/mac/status_monitor.v \
$root/tb/models/ecp5_io_models.v $root/tb/models/dp16kd_model.v $root/rtl/io/rgmii_rx_io.v $root/rtl/io/rgmii_tx_io.v \
$root/rtl/mac/crc32_byte.v $root/rtl/mac/crc8_byte.v $root/rtl/mac/mac_rx.v $root/rtl/mac/async_fifo.v \
$root/rtl/mac/rx_port.v $root/rtl/mac/ebr_512x36.v $root/rtl/mac/tx_buffer.v $root/rtl/mac/mac_tx.v $root/rtl/mac/tx_port.v \
$root/rtl/mac/ingress_lane.v $root/rtl/mac/stream_slice.v"

for tool in iverilog vvp verilator; do
    if ! command -v $tool > /dev/null; then
        echo "$tool not found, the testbench cannot run"
        exit 1
    fi
done

status=0
rm -f "$out"/icarus_*.log "$out"/verilator_*.log "$out/verilator_build.status" "$out/dp16kd_model.log"

# the model's collision cases need four-state values, so this bench runs on Icarus only
if iverilog -g2012 -o "$out/dp16kd_model_tb.vvp" -s dp16kd_model_tb "$root/tb/unit/mac/dp16kd_model_tb.v" \
    "$root/tb/models/dp16kd_model.v" "$root/rtl/mac/ebr_512x36.v" > "$out/dp16kd_model.log" 2>&1; then
    vvp -n "$out/dp16kd_model_tb.vvp" >> "$out/dp16kd_model.log" 2>&1 || true
fi
if grep -q '^PASS' "$out/dp16kd_model.log"; then
    echo "dp16kd model: $(grep '^PASS' "$out/dp16kd_model.log")"
else
    echo "dp16kd model: FAIL, see $out/dp16kd_model.log"
    status=1
fi

# reset cases on Icarus: a frame at receive edge 1 after a receive reset, and a
# transmitter flushed at each of a frame's last bytes
rm -f "$out/tb_rx_reset.log" "$out/tb_tx_cut.log" "$out/tb_lane_cut.log" "$out/tb_arrival_runts.log"
if iverilog -g2012 -o "$out/tb_rx_reset.vvp" -s tb_rx_reset "$root/tb/unit/mac/tb_rx_reset.v" \
    "$root/tb/models/ecp5_io_models.v" "$root/rtl/io/rgmii_rx_io.v" "$root/rtl/top/reset_ctrl.v" \
    "$root/rtl/mac/crc32_byte.v" "$root/rtl/mac/mac_rx.v" "$root/rtl/mac/async_fifo.v" \
    "$root/rtl/mac/rx_port.v" > "$out/tb_rx_reset.log" 2>&1; then
    vvp -n "$out/tb_rx_reset.vvp" >> "$out/tb_rx_reset.log" 2>&1 || true
fi
if iverilog -g2012 -o "$out/tb_tx_cut.vvp" -s tb_tx_cut "$root/tb/unit/mac/tb_tx_cut.v" \
    "$root/tb/models/dp16kd_model.v" "$root/rtl/mac/crc32_byte.v" "$root/rtl/mac/crc8_byte.v" \
    "$root/rtl/mac/ebr_512x36.v" "$root/rtl/mac/tx_buffer.v" "$root/rtl/mac/mac_tx.v" \
    "$root/rtl/mac/tx_port.v" > "$out/tb_tx_cut.log" 2>&1; then
    vvp -n "$out/tb_tx_cut.vvp" >> "$out/tb_tx_cut.log" 2>&1 || true
fi
# a receive reset at each byte of a PHY frame's start, through the ingress lane
if iverilog -g2012 -o "$out/tb_lane_cut.vvp" -s tb_lane_cut "$root/tb/unit/mac/tb_lane_cut.v" \
    "$root/tb/models/ecp5_io_models.v" "$root/tb/models/dp16kd_model.v" "$root/rtl/io/rgmii_rx_io.v" \
    "$root/rtl/top/reset_ctrl.v" "$root/rtl/mac/crc32_byte.v" "$root/rtl/mac/crc8_byte.v" \
    "$root/rtl/mac/mac_rx.v" "$root/rtl/mac/async_fifo.v" "$root/rtl/mac/rx_port.v" \
    "$root/rtl/mac/stream_slice.v" "$root/rtl/mac/ingress_lane.v" "$root/rtl/mac/ebr_512x36.v" \
    "$root/rtl/mac/tx_buffer.v" "$root/rtl/mac/mac_tx.v" "$root/rtl/mac/tx_port.v" > "$out/tb_lane_cut.log" 2>&1; then
    vvp -n "$out/tb_lane_cut.vvp" >> "$out/tb_lane_cut.log" 2>&1 || true
fi
# arrival stamps of a PHY link through the time unit's arrival logic and the chip
# transmitter, with runt bursts that leave frames waiting
if iverilog -g2012 -o "$out/tb_arrival_runts.vvp" -s tb_arrival_runts "$root/tb/unit/mac/tb_arrival_runts.v" \
    "$root/tb/models/dp16kd_model.v" "$root/rtl/mac/crc32_byte.v" "$root/rtl/mac/crc8_byte.v" \
    "$root/rtl/mac/mac_rx.v" "$root/rtl/mac/async_fifo.v" "$root/rtl/mac/rx_port.v" \
    "$root/rtl/mac/stream_slice.v" "$root/rtl/mac/ingress_lane.v" "$root/rtl/mac/ebr_512x36.v" \
    "$root/rtl/mac/tx_buffer.v" "$root/rtl/mac/mac_tx.v" "$root/rtl/mac/tx_port.v" \
    "$root/rtl/time/time_arrival_front.v" "$root/rtl/time/time_arrival_queue.v" \
    "$root/rtl/time/time_arrival.v" > "$out/tb_arrival_runts.log" 2>&1; then
    vvp -n "$out/tb_arrival_runts.vvp" >> "$out/tb_arrival_runts.log" 2>&1 || true
fi
for bench in tb_rx_reset tb_tx_cut tb_lane_cut tb_arrival_runts; do
    if grep -q "^PASS $bench" "$out/$bench.log"; then
        echo "$bench: PASS"
    else
        echo "$bench: FAIL, see $out/$bench.log"
        status=1
    fi
done

# mac_tx against the one before the consume loop rework, with its planted mutant
if MAC_EQUIV_OUT="$out/equiv" sh "$root/tb/unit/mac/prove_equiv.sh" > "$out/prove_equiv.log" 2>&1; then
    sed 's/^/mac_tx equivalence: /' "$out/prove_equiv.log"
else
    cat "$out/prove_equiv.log"
    echo "mac_tx equivalence: FAIL, see $out/prove_equiv.log"
    status=1
fi

# Icarus seeds beside a single-job Verilator build, four jobs in all
iverilog -g2012 -o "$out/tb_mac.vvp" -s tb_mac $sources

# a crossing FIFO read that meets the write of its word must stop the run
rm -f "$out/plant_fifo_early.log"
vvp -n "$out/tb_mac.vvp" +seed=1 +plant_fifo_early > "$out/plant_fifo_early.log" 2>&1 || true
if grep -q "read too soon after its write" "$out/plant_fifo_early.log" && ! grep -q '^PASS' "$out/plant_fifo_early.log"; then
    echo "planted early FIFO read: caught"
else
    echo "planted early FIFO read: FAIL, not caught, see $out/plant_fifo_early.log"
    status=1
fi
# a transmit reset that flush does not cover must stop the run
rm -f "$out/plant_flush_low.log"
vvp -n "$out/tb_mac.vvp" +seed=1 +plant_flush_low > "$out/plant_flush_low.log" 2>&1 || true
if grep -q "transmit rst without flush" "$out/plant_flush_low.log" && ! grep -q '^PASS' "$out/plant_flush_low.log"; then
    echo "planted flush held low: caught"
else
    echo "planted flush held low: FAIL, not caught, see $out/plant_flush_low.log"
    status=1
fi
for seed in 1 2 3; do
    vvp -n "$out/tb_mac.vvp" +seed=$seed > "$out/icarus_$seed.log" 2>&1 &
done
(
    if verilator --timing --binary -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_mac \
        --Mdir "$out/obj_dir" -o tb_mac $sources > "$out/verilator_build.log" 2>&1; then
        echo 0 > "$out/verilator_build.status"
    else
        echo 1 > "$out/verilator_build.status"
    fi
) &
wait

built=0
if [ "$(cat "$out/verilator_build.status" 2>/dev/null)" = 0 ]; then
    built=1
    for seed in 1 2 3; do
        "$out/obj_dir/tb_mac" +seed=$seed > "$out/verilator_$seed.log" 2>&1 &
    done
    wait
else
    echo "verilator build failed, see $out/verilator_build.log"
    status=1
fi

for seed in 1 2 3; do
    if grep -q '^PASS' "$out/icarus_$seed.log"; then
        echo "icarus seed $seed: PASS"
    else
        echo "icarus seed $seed: FAIL, see $out/icarus_$seed.log"
        status=1
    fi
done

for seed in 1 2 3; do
    if [ $built = 1 ] && grep -q '^PASS' "$out/verilator_$seed.log"; then
        echo "verilator seed $seed: PASS"
    else
        echo "verilator seed $seed: FAIL, see $out/verilator_$seed.log"
        status=1
    fi
done

exit $status
