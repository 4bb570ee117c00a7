#!/bin/sh
# the hop delay blocks testbench against the synth_ecp5 netlist of the counters,
# with the project's DP16KD model; outside make unit, about half an hour
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
build="$build_root/delay_blocks/netlist"
mkdir -p "$build"
cells=$(yosys-config --datdir)/ecp5
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$build/synth.log" -p "
read_verilog $root/rtl/regs/counters.v $root/rtl/regs/counter_delay.v $root/rtl/regs/counter_ram.v
synth_ecp5 -nowidelut -top counters
write_verilog -noattr $build/counters_netlist.v
"

iverilog -g2012 -DNO_INCLUDES -Wno-timescale -o "$build/tb_delay_blocks" -s tb_delay_blocks \
    "$here/tb_delay_blocks.v" "$build/counters_netlist.v" "$root/tb/netlist/ecp5_netlist_models.v" \
    "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"

vvp -n "$build/tb_delay_blocks" | tee "$build/tb_delay_blocks.log"
grep -q "^PASS tb_delay_blocks" "$build/tb_delay_blocks.log"
