#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and run the ring reset testbench
# ----------------------------------------------------------------------------

set -uo pipefail

bench=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench/../.." && pwd)

fail() {
  echo "RING-RESET FAIL $*"
  exit 1
}

# Tree under test, the repository by default
tree=${1:-$root}
[ -d "$tree" ] || fail "no tree at $tree"
tree=$(cd "$tree" && pwd)
[ -f "$tree/design.json" ] || fail "no design.json in $tree"

out=${RING_RESET_WORK:-$root/build/tb/ring_reset}/$(basename "$tree")
mkdir -p "$out" || fail "cannot create $out"
seed=${RING_RESET_SEED:-1}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Kit models first, then the RTL in the order of design.json
models=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$tree/design.json") || fail "cannot read the file list of $tree/design.json"
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $tree/design.json"
for file in "${rtl[@]}"; do
  sources+=("$tree/$file")
done
sources+=("$bench/ring_reset_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Warnings of the kit's cell models on their timing paths go to the log
iverilog -g2012 -DFUNCTIONAL -o "$out/ring_reset.vvp" -s ring_reset_tb "${sources[@]}" 2> "$out/iverilog.log" \
  || { grep -v 'sorry: ifnone' "$out/iverilog.log"; fail "build of $tree"; }

echo "tree $tree, seed $seed"
timeout 1200 vvp -n "$out/ring_reset.vvp" +seed="$seed" > "$out/ring_reset.log" 2>&1
status=$?
# Failures, the first twelve of them, then the summary
failures=$(grep -c '^FAIL ' "$out/ring_reset.log")
grep '^FAIL ' "$out/ring_reset.log" | head -n 12
[ "$failures" -gt 12 ] && echo "... $((failures - 12)) more FAIL lines in $out/ring_reset.log"
grep -v '^FAIL \|^pass ' "$out/ring_reset.log"
verdict=$(grep '^RING-RESET ' "$out/ring_reset.log" | tail -n 1)
[ $status -eq 124 ] && fail "time-out after 1200 s, log in $out/ring_reset.log"
[ -n "$verdict" ] || fail "simulation ended without a verdict (status $status), log in $out/ring_reset.log"
[[ $verdict == "RING-RESET PASS"* ]] && [ $status -eq 0 ]
