#!/bin/bash
# cell counts of the units against the golden image's, with the hierarchy kept
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(mkdir -p "${1:-build/size}" && cd "${1:-build/size}" && pwd)
golden=$(cat flow/golden_commit)

# golden tree by its own flow, for the LUT4 columns
if [ "$(cat "$out/golden-src.commit" 2>/dev/null)" != "$golden" ]; then
    rm -rf "$out/golden-src"
    mkdir -p "$out/golden-src"
    git archive "$golden" | tar -x -C "$out/golden-src"
    echo "$golden" > "$out/golden-src.commit"
fi
(cd "$out/golden-src" && TMPDIR=${TMPDIR:-/tmp} flow/synth.sh "$out/golden-synth")

# golden RTL by this tree's flow, the base of the bound
rm -rf "$out/golden-rtl"
mkdir -p "$out/golden-rtl"
git archive "$golden" rtl | tar -x -C "$out/golden-rtl"
cp -r flow "$out/golden-rtl/flow"
(cd "$out/golden-rtl" && TMPDIR=${TMPDIR:-/tmp} flow/synth.sh "$out/golden-rtl-synth")

flow/synth.sh "${BUILD:-build}/synth"

python3 flow/unit_size.py --base "$out/golden-rtl-synth/olinda.json" \
    --base-own-flow "$out/golden-synth/olinda.json" "${BUILD:-build}/synth/olinda.json" \
    | tee "$out/unit_size.md"
