#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : build and run the gate-level ring update bench
# ----------------------------------------------------------------------------

set -uo pipefail

bench=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench/../.." && pwd)

fail() {
  echo "RING-GATE FAIL $*"
  exit 1
}

# Tree under test, the repository by default
tree=${1:-$root}
[ -d "$tree" ] || fail "no tree at $tree"
tree=$(cd "$tree" && pwd)
[ -f "$tree/design.json" ] || fail "no design.json in $tree"

out=${RING_GATE_WORK:-$root/build/tb/ring_gate}/$(basename "$tree")
seed=${RING_GATE_SEED:-1}
time_limit=${RING_GATE_TIME_LIMIT:-900}

for tool in yosys sta iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
libraries=${RING_GATE_LIBRARIES:-/opt/orfs/flow/platforms/ihp-sg13g2/lib}
declare -A liberty=(
  [slow]=$libraries/sg13g2_stdcell_slow_1p08V_125C.lib
  [fast]=$libraries/sg13g2_stdcell_fast_1p32V_m40C.lib
)
for file in "$models/sg13g2_udp.v" "$models/sg13g2_stdcell.v" "${liberty[slow]}" "${liberty[fast]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# The RTL that the wrapper holds, in the order of design.json
listed=$(python3 - "$tree/design.json" <<'PICK'
import json
import os
import sys

needed = {"tcd_pkg.sv", "tcd_clock_gate.sv", "tcd_sync.sv", "tcd_reset_sync.sv", "tcd_core_reset.sv", "tcd_ring.sv"}
files = [name for name in json.load(open(sys.argv[1]))["files"] if os.path.basename(name) in needed]
if len(files) != len(needed):
    sys.exit(1)
print("\n".join(files))
PICK
) || fail "design.json of $tree does not list the six files of the core reset and the ring"
mapfile -t rtl <<< "$listed"
sources=()
for file in "${rtl[@]}"; do
  [ -f "$tree/$file" ] || fail "missing $tree/$file"
  sources+=("$tree/$file")
done
sources+=("$bench/ring_gate_top.sv")
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
echo "ring-gate: tree $tree, seed $seed, output in $out"

# ============================================================================
# Netlist
# ============================================================================

# One netlist, mapped with the slow library, is timed at both corners
RING_GATE_LIBERTY=${liberty[slow]} RING_GATE_SOURCES="${sources[*]}" RING_GATE_NETLIST=$out/ring_gate_top.v \
TMPDIR=/tmp timeout 600 yosys -q -l "$out/synthesis.log" -c "$bench/synthesis.tcl" > "$out/synthesis.out" 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$out/ring_gate_top.v" ] || { tail -20 "$out/synthesis.out"; fail "synthesis of $tree (status $status)"; }
cells=$(grep -c '^  sg13g2_' "$out/ring_gate_top.v")
echo "ring-gate: netlist of $cells cells"

# Warnings of the kit's cell models on their timing paths go to the log
iverilog -g2012 -gspecify -Tmax -s ring_gate_tb -o "$out/ring_gate.vvp" \
  "$models/sg13g2_udp.v" "$models/sg13g2_stdcell.v" "$out/ring_gate_top.v" "$bench/ring_gate_tb.sv" \
  > "$out/iverilog.log" 2>&1 \
  || { grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/iverilog.log" | tail -20; fail "build"; }

# ============================================================================
# Corners
# ============================================================================

# The two corners run side by side, one thread each
run_corner() {
  local corner=$1
  RING_GATE_LIBERTY=${liberty[$corner]} RING_GATE_NETLIST=$out/ring_gate_top.v RING_GATE_SDF=$out/$corner.timer.sdf \
  RING_GATE_DELAYS=$out/$corner.delays \
    timeout 600 sta -no_init -exit "$bench/timing.tcl" > "$out/$corner.timing.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q '^timing: ' "$out/$corner.timing.log"; then
    echo "RING-GATE FAIL $corner: no SDF from the timer" > "$out/$corner.log"
    tail -5 "$out/$corner.timing.log" >> "$out/$corner.log"
    echo 1 > "$out/$corner.code"
    return
  fi
  if ! python3 "$bench/icarus_sdf.py" --sdf "$out/$corner.timer.sdf" --out "$out/$corner.sdf" \
       > "$out/$corner.sdf.log" 2>&1; then
    cp "$out/$corner.sdf.log" "$out/$corner.log"
    echo 1 > "$out/$corner.code"
    return
  fi
  read -r -a delays < "$out/$corner.delays"
  (cd "$out" && timeout -s KILL "$time_limit" vvp -n ring_gate.vvp +sdf="$corner.sdf" +corner="$corner" \
     +seed="$seed" "${delays[@]}" > "$out/$corner.log" 2>&1)
  echo $? > "$out/$corner.code"
}

for corner in slow fast; do
  run_corner "$corner" &
done
wait

for corner in slow fast; do
  grep -h '^timing: \|^sdf: ' "$out/$corner.timing.log" "$out/$corner.sdf.log" 2>/dev/null | sed "s/^/ring-gate: $corner /"
done

# ============================================================================
# Verdict
# ============================================================================

python3 "$bench/summary.py" --out "$out" --corners slow fast --time-limit "$time_limit" | tee "$out/verdict.log"
exit "${PIPESTATUS[0]}"
