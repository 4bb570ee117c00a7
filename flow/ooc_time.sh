#!/bin/sh
# Out-of-context place and route of the time unit, with both clocks a third
# above their operating frequency (clk_tx 125 MHz, clk_proc 62.5 MHz).
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=${OUT:-$build_root/time/ooc}
seed=${SEED:-1}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
    read_verilog $root/rtl/top/reset_stage.v
    read_verilog $root/rtl/time/time_xfer.v $root/rtl/time/time_regs.v
    read_verilog $root/rtl/time/time_counter.v $root/rtl/time/time_rate.v
    read_verilog $root/rtl/time/time_discipline.v
    read_verilog $root/rtl/time/time_tod_uart.v $root/rtl/time/time_core.v
    read_verilog $root/rtl/time/time_dist.v $root/rtl/time/time_arrival_queue.v $root/rtl/time/time_arrival_front.v
    read_verilog $root/rtl/time/time_arrival.v $root/rtl/time/time_unit.v
    read_verilog $root/rtl/mac/ebr_512x36.v
    synth_ecp5 -nowidelut -top time_unit -run begin:map_gates
    techmap -map $root/flow/short_arith_map.v
    synth_ecp5 -nowidelut -top time_unit -json $out/time_unit.json -run map_gates:
    tee -o $out/synth_stat.txt stat
"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_tx", 166.67)
ctx.addClock("clk", 83.33)
PY

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/time_unit.json" --pre-pack "$out/clocks.py" \
    --seed "$seed" --report "$out/report.json" \
    --log "$out/pnr.log"

grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD" "$out/synth_stat.txt"

# a clock missing from the report or below its constraint fails the run
python3 - "$out/report.json" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
status = 0
for clock in ("clk_tx", "clk"):
    if clock not in report["fmax"]:
        print(f"FAIL {clock}: not in the timing report")
        status = 1
        continue
    fmax = report["fmax"][clock]
    verdict = "PASS" if fmax["achieved"] >= fmax["constraint"] else "FAIL"
    if verdict == "FAIL":
        status = 1
    print(f"{verdict} {clock}: {fmax['achieved']:.1f} MHz against {fmax['constraint']:.1f} MHz")
for kind, use in sorted(report["utilization"].items()):
    if use["used"]:
        print(f"{kind}: {use['used']} of {use['available']}")
sys.exit(status)
PY
