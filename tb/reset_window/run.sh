#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and run the window reset testbench
# ----------------------------------------------------------------------------

set -uo pipefail

bench=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench/../.." && pwd)

fail() {
  echo "RESET-WINDOW FAIL $*"
  exit 1
}

# Tree under test, the repository by default
tree=${1:-$root}
[ -d "$tree" ] || fail "no tree at $tree"
tree=$(cd "$tree" && pwd)
[ -f "$tree/design.json" ] || fail "no design.json in $tree"

out=${RESET_WINDOW_WORK:-$root/build/tb/reset_window}/$(basename "$tree")
mkdir -p "$out" || fail "cannot create $out"
seed=${RESET_WINDOW_SEED:-1}
trials=${RESET_WINDOW_TRIALS:-8}
time_limit=${RESET_WINDOW_TIME_LIMIT:-900}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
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
sources+=("$bench/reset_window_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Warnings of the kit's cell models on their timing paths go to the log
iverilog -g2012 -DFUNCTIONAL -o "$out/reset_window.vvp" -s reset_window_tb "${sources[@]}" 2> "$out/iverilog.log" \
  || { grep -v 'sorry: ifnone' "$out/iverilog.log"; fail "build of $tree"; }

echo "tree $tree, seed $seed, $trials trials"
timeout "$time_limit" vvp -n "$out/reset_window.vvp" +seed="$seed" +trials="$trials" > "$out/reset_window.log" 2>&1
status=$?

# Failures, the first twelve of them, then the summary
failures=$(grep -c '^FAIL ' "$out/reset_window.log")
grep '^FAIL ' "$out/reset_window.log" | head -n 12
[ "$failures" -gt 12 ] && echo "... $((failures - 12)) more FAIL lines in $out/reset_window.log"
grep -v '^FAIL \|^VCD\|^\$finish\|finish called' "$out/reset_window.log"
verdict=$(grep '^RESET-WINDOW ' "$out/reset_window.log" | tail -n 1)
[ $status -eq 124 ] && fail "time-out after $time_limit s, log in $out/reset_window.log"
[ -n "$verdict" ] || fail "simulation ended without a verdict (status $status), log in $out/reset_window.log"
[[ $verdict == "RESET-WINDOW PASS"* ]] && [ $status -eq 0 ]
