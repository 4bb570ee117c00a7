#!/bin/sh
# Equivalence of mac_tx against the one before the consume loop rework (56d49bb),
# for both link types at the widths that tx_port gives them, the PHY side's status
# report aside, then the same proof on a copy with lane_next reset to 0, which must
# fail. Both sides are wrapped so that flush is driven as flush | rst, as in tx_port.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build_root=$(cd "$root" && mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)
out=${MAC_EQUIV_OUT:-$build_root/mac/equiv}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

if ! command -v yosys > /dev/null; then
    echo "FAIL: yosys not found"
    exit 1
fi

# Previous mac_tx and its CRC units from git, the MAC renamed. A copy of the tree
# without its history, such as those of the planted faults, names the checkout in
# MAC_EQUIV_REPO.
previous=56d49bb
repo=${MAC_EQUIV_REPO:-$root}
mkdir -p "$out/previous"
for file in mac_tx crc32_byte crc8_byte; do
    if ! git -C "$repo" show "$previous:rtl/mac/$file.v" > "$out/previous/$file.v"; then
        echo "FAIL: rtl/mac/$file.v of $previous not found in git"
        exit 1
    fi
done
sed 's/^module mac_tx #(/module mac_tx_prev #(/' "$out/previous/mac_tx.v" > "$out/mac_tx_prev.v"
if [ "$(grep -c '^module mac_tx_prev #(' "$out/mac_tx_prev.v")" != 1 ]; then
    echo "FAIL: module of $previous not renamed"
    exit 1
fi

# planted mutant
sed 's/^\( *lane_next *<= *\)2'"'"'d1;/\12'"'"'d0;/' "$root/rtl/mac/mac_tx.v" > "$out/mac_tx_mutant.v"
if cmp -s "$root/rtl/mac/mac_tx.v" "$out/mac_tx_mutant.v"; then
    echo "FAIL: lane_next reset not planted, its line has changed"
    exit 1
fi

# Only ports, registers and two nets of unchanged meaning are matched by name.
# send_ok and lane_next are nets in the previous mac_tx and registers in the
# current one. Every other net loses its name, because several (occ_kept,
# occ_next, consume_next, send_next) keep a name and change meaning.
# On a PHY link the report of a frame of up to four bytes now waits for its hop
# delay, so there the report (stat_toggle, stat_word, delay_word and the registers
# that time and hold it) is left out, and the sender, the buffer reads, the
# arrival match and the delay arithmetic are still proven.
# CRC folder, mac_tx file, its module, side, CHIP_LINK, ADDR_BITS
read_side() {
    cat <<YS
design -reset
read_verilog $1/crc32_byte.v $1/crc8_byte.v $2
read_verilog -DMAC_TX_CORE=$3 $root/tb/unit/mac/mac_tx_tied.v
hierarchy -top mac_tx_tied -chparam CHIP_LINK $5 -chparam ADDR_BITS $6
proc
flatten
select -set registers t:\$*dff* %x:+[Q] t:\$*dff* %d
rename -hide w:* @registers %d i:* %d o:* %d w:core.send_ok %d w:core.lane_next %d
YS
    if [ "$5" = 0 ]; then
        cat <<YS
delete -port w:stat_toggle w:stat_word w:delay_word
rename -hide w:stat_toggle w:stat_word w:delay_word w:core.stat_toggle w:core.stat_word w:core.delay_word w:core.done_word w:core.done_counted w:core.done_ready
YS
    fi
    cat <<YS
async2sync
rename mac_tx_tied $4
design -stash $4
YS
}

# The induction step (equiv_induct) shows that matched signals equal for five
# cycles stay equal. The base case is a bounded run of eight cycles from a reset,
# with every register of both sides starting at zero, in which every matched
# signal must be equal. Registers without a reset therefore start equal on both
# sides, which holds because they are the same registers in both.
# name, current mac_tx, CHIP_LINK, ADDR_BITS
prove() {
    {
        read_side "$out/previous" "$out/mac_tx_prev.v" mac_tx_prev gold $3 $4
        read_side "$root/rtl/mac" "$2" mac_tx gate $3 $4
        cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert gold gate base
hierarchy -top base
tee -q -o $out/$1.asserts.txt select -count t:\$assert
sat -seq 8 -set-init-zero -set-at 1 rst 1 -prove-asserts -verify
YS
    } > "$out/$1.base.ys"
    {
        read_side "$out/previous" "$out/mac_tx_prev.v" mac_tx_prev gold $3 $4
        read_side "$root/rtl/mac" "$2" mac_tx gate $3 $4
        cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
select -assert-count $(( 2 * $4 + ($3 ? 78 : 13) )) o:* %ci1 t:\$equiv %i
tee -q -o $out/$1.matched.txt select -list t:\$equiv %co1 w:* %i
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
    } > "$out/$1.induct.ys"
    rm -f "$out/$1.base.log" "$out/$1.induct.log" "$out/$1.asserts.txt" "$out/$1.matched.txt"
    yosys -q -l "$out/$1.base.log" "$out/$1.base.ys" > /dev/null 2>&1 &
    yosys -q -l "$out/$1.induct.log" "$out/$1.induct.ys" > /dev/null 2>&1 || true
    wait || true
}

# matched signals, then $equiv cells found and unproven, from the last equiv_status
summary() {
    wc -l < "$out/$1.matched.txt" | tr '\n' ' '
    sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$out/$1.induct.log" | tail -n 1 | tr '\n' ' '
    sed -n 's/^ *Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p' "$out/$1.induct.log" | tail -n 1
}

base_pass="SAT proof finished - no model found: SUCCESS!"
base_fail="SAT proof finished - model found: FAIL!"

status=0
for link in 0 1; do
    if [ $link = 1 ]; then bits=10; else bits=12; fi
    name=chip_link_$link
    prove $name "$root/rtl/mac/mac_tx.v" $link $bits
    set -- $(summary $name) x x x

    # the base case must compare the same signals as the induction
    if grep -q "$base_pass" "$out/$name.base.log" && grep -q "Equivalence successfully proven!" "$out/$name.induct.log" \
        && [ "$(sed -n 's/^\([0-9]*\) objects\.$/\1/p' "$out/$name.asserts.txt")" = "$1" ] && [ "$3" = 0 ]; then
        echo "CHIP_LINK $link, ADDR_BITS $bits: PASS, $1 signals equal for 8 cycles from reset, $2 \$equiv cells proven"
    else
        echo "CHIP_LINK $link, ADDR_BITS $bits: FAIL, see $out/$name.base.log and $out/$name.induct.log"
        grep -hE "Unproven \\\$equiv|ERROR|FAIL" "$out/$name.base.log" "$out/$name.induct.log" | head -n 20 || true
        status=1
    fi
done

# the mutant must fail each half, and for no other reason
name=mutant_lane_next
prove $name "$out/mac_tx_mutant.v" 0 12
set -- $(summary $name) x x x
if grep -q "$base_fail" "$out/$name.base.log" && grep -q "ERROR: Called with -verify and proof did fail!" "$out/$name.base.log"; then
    echo "planted lane_next reset 0, base case: caught"
else
    echo "planted lane_next reset 0, base case: FAIL, not caught, see $out/$name.base.log"
    status=1
fi
if grep -q "ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$out/$name.induct.log" && [ "$3" -gt 0 ] 2> /dev/null; then
    echo "planted lane_next reset 0, induction: caught, $3 of $2 \$equiv cells unproven"
else
    echo "planted lane_next reset 0, induction: FAIL, not caught, see $out/$name.induct.log"
    status=1
fi

exit $status
