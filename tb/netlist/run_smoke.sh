#!/bin/sh
# usage: tb/netlist/run_smoke.sh <olinda.json> [fault]
# Runs the smoke case against the synth_ecp5 netlist on Verilator, after checking
# the block RAM model on planted collisions and against the RTL. Every block RAM
# read that meets a write in the smoke case is logged. Results go to
# build/netlist/: report.txt,
# and the case results in tb/smoke/. With "fault", one block RAM output pair of the
# netlist is swapped, the smoke case must fail, and results go to
# build/netlist-fault/.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
json=${1:-$build_root/synth/olinda.json}
mode=${2:-clean}
work=$build_root/netlist
[ "$mode" = fault ] && work=$build_root/netlist-fault
report=$work/report.txt
mkdir -p "$work"
rm -f "$report"

fail() {
  echo "FAIL: $1" | tee -a "$report"
  exit 1
}

for tool in yosys yosys-config verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -s "$json" ] || fail "no netlist $json, run make synth first"
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] || fail "no ECP5 cell models in $cells"
models="$root/tb/netlist/ecp5_netlist_models.v $cells/common_sim.vh $cells/ccu2c_sim.vh"

# Only the testbench models of cells that stay in the netlist are read, so that a
# model of a cell that synthesis maps is never taken for the device cell.
# NO_INCLUDES keeps out the techmap cells that common_sim.vh would pull in. NETLIST
# is defined for testbench code that reaches into the RTL hierarchy, which the flat
# netlist does not have.
verilate() {
  top=$1 dir=$2
  shift 2
  (cd "$root" && verilator --binary --timing -Itb -DNO_INCLUDES -DNETLIST --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module "$top" \
    -Mdir "$dir/obj" -o "$dir/$top" -j 4 -CFLAGS -O1 "$@") >"$dir/build.log" 2>&1
}

# collisions of the block RAM model, planted at known edges
collide=$work/collision
mkdir -p "$collide"
verilate dp16kd_collision_tb "$collide" "$root/tb/netlist/dp16kd_collision_tb.v" \
  "$root/tb/netlist/ecp5_netlist_models.v" ||
  fail "build of dp16kd_collision_tb, see $collide/build.log"
(cd "$collide" && timeout 60 ./dp16kd_collision_tb +ram_collisions >log.txt 2>&1)
grep -q '^PASS dp16kd_collision' "$collide/log.txt" && ! grep -q '^ERROR' "$collide/log.txt" ||
  fail "block RAM collision model: $(grep -m1 -E '^(ERROR|FAIL)' "$collide/log.txt")"
echo "block RAM collisions: $(grep -E 'edges' "$collide/log.txt"), $(grep -c '^collision' "$collide/log.txt") reads flagged, PASS" >>"$report"

# block RAM model against the RTL, clean and with a swapped output pair in the first
# block RAM, in a 2-bit one and in a 4-bit one
ram=$work/ram_check
mkdir -p "$ram"
ram_rtl="$root/rtl/lookup/table_ram.v $root/rtl/lookup/table_ram_rw.v $root/rtl/lookup/table_ram_split.v"
ram_rtl="$ram_rtl $root/rtl/regs/counter_ram.v"
ram_rtl="$ram_rtl $root/rtl/mac/async_fifo.v $root/tb/netlist/ram_check.v"
(cd "$root" && yosys -q -l "$ram/synth.log" -p "
    read_verilog $ram_rtl
    synth_ecp5 -top ram_check -nowidelut
    rename ram_check ram_check_netlist
    delete t:\$scopeinfo
    write_verilog -noattr $ram/ram_check_netlist.v
") || fail "synthesis of ram_check"
python3 "$root/tb/netlist/plant_fault.py" "$ram/ram_check_netlist.v" "$ram/ram_check_fault.v" \
  >"$ram/fault.txt" || fail "fault not planted in ram_check"
for width in 2 4; do
  python3 "$root/tb/netlist/plant_fault.py" "$ram/ram_check_netlist.v" \
    "$ram/ram_check_fault_$width.v" $width >"$ram/fault_$width.txt" ||
    fail "fault not planted in a $width-bit block RAM of ram_check"
done

for variant in clean fault fault_2 fault_4; do
  mkdir -p "$ram/$variant"
  netlist=$ram/ram_check_netlist.v
  [ $variant != clean ] && netlist=$ram/ram_check_$variant.v
  verilate ram_check_tb "$ram/$variant" "$root/tb/netlist/ram_check_tb.v" $ram_rtl $netlist $models ||
    fail "build of ram_check_tb ($variant), see $ram/$variant/build.log"
  (cd "$ram/$variant" && timeout 600 ./ram_check_tb >log.txt 2>&1)
done
grep -q '^PASS ram_check' "$ram/clean/log.txt" && ! grep -q '^FAIL ram_check' "$ram/clean/log.txt" ||
  fail "block RAM model differs from the RTL: $(grep -m1 ERROR "$ram/clean/log.txt")"
echo "block RAM model: $(grep mismatches "$ram/clean/log.txt"), PASS" >>"$report"
for variant in fault fault_2 fault_4; do
  grep -q '^FAIL ram_check' "$ram/$variant/log.txt" && ! grep -q '^PASS ram_check' "$ram/$variant/log.txt" ||
    fail "block RAM check misses a $(cat "$ram/$variant.txt")"
  echo "with $(cat "$ram/$variant.txt"): $(grep mismatches "$ram/$variant/log.txt"), caught" >>"$report"
done

# flat Verilog netlist of the whole design
python3 "$root/tb/netlist/carry_nets.py" "$json" "$work/olinda_read.json" >>"$report" ||
  fail "carry outs of $json"
netlist=$work/olinda_netlist.v
yosys -q -l "$work/netlist.log" -p "
    read_json $work/olinda_read.json
    hierarchy -top olinda_top
    flatten
    delete t:\$scopeinfo
    tee -q -o $work/cells.txt stat
    write_verilog -noattr $netlist
" || fail "netlist from $json"
if [ "$mode" = fault ]; then
  python3 "$root/tb/netlist/plant_fault.py" "$netlist" "$work/olinda_fault.v" >"$work/fault.txt" ||
    fail "fault not planted"
  netlist=$work/olinda_fault.v
fi

# testbench on the netlist
start=$(date +%s)
mkdir -p "$work/build"
verilate olinda_tb "$work/build" "$root/tb/olinda_tb.v" "$root/tb/traffic_path.v" \
  "$root/tb/models/ecp5_io_models.v" "$root/tb/models/ehxplll_model.v" $netlist $models || {
  grep -A4 '%Error' "$work/build/build.log" | cut -c1-200 | head -40
  fail "build of the netlist testbench, see $work/build/build.log"
}
built=$(date +%s)

BUILD=$work TB_BINARY=$work/build/olinda_tb TIME_LIMIT=${TIME_LIMIT:-14400} PLUSARGS=+ram_collisions \
  "$root/tb/run_case.sh" smoke verilator >"$work/smoke.txt" 2>&1
status=$?
finished=$(date +%s)

{
  echo "netlist $json, $(awk '/cells$/ { print $1 " cells" }' "$work/cells.txt" | head -1)"
  echo "synthesis stamp $(cut -c1-12 "$(dirname "$json")/synth.stamp" 2>/dev/null)," \
    "tree $(cd "$root" && git describe --always --dirty 2>/dev/null || echo "no git checkout")"
  grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$' "$work/cells.txt"
  echo "build $((built - start)) s, smoke case $((finished - built)) s"
  grep -h 'Verilator: \$finish' "$work/tb/smoke/log.txt"
  grep -hE '^(port |case )' "$work/tb/smoke/log.txt" | head -14
  echo "block RAM reads meeting a write, by instance:"
  grep -h '^collision' "$work/tb/smoke/log.txt" | sed 's/^collision \([^:]*\):.*/\1/' | sort | uniq -c
  cat "$work/smoke.txt"
} >>"$report"

if [ "$mode" = fault ]; then
  echo "with $(cat "$work/fault.txt")" >>"$report"
  if [ $status -ne 0 ]; then
    echo "PASS: the smoke case fails on the faulty netlist" | tee -a "$report"
    exit 0
  fi
  fail "the smoke case passes on the faulty netlist"
fi
if [ $status -ne 0 ]; then
  fail "smoke case on the netlist"
fi
echo "PASS: smoke case on the netlist" | tee -a "$report"
