#!/bin/bash
# ----------------------------------------------------------------------------
# reset_memory.sh : core reset in capture, gate-level with delays
# ----------------------------------------------------------------------------

set -uo pipefail

fail() {
  echo "RESET-MEMORY FAIL $*"
  exit 1
}

[ $# -eq 1 ] || { echo "usage: reset_memory.sh DATABASE.odb|NETLIST.v" >&2; exit 2; }
database=$(realpath -m "$1")

bench=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench/../.." && pwd)
work=${RESET_MEMORY_WORK:-$root/build/tb/reset_memory}
corner=${RESET_MEMORY_CORNER:-slow}
jobs=${RESET_MEMORY_JOBS:-4}
offset_first=${RESET_MEMORY_OFFSET_FIRST:-0.1}
offset_step=${RESET_MEMORY_OFFSET_STEP:-0.2}
offset_count=${RESET_MEMORY_OFFSET_COUNT:-36}
time_limit=${RESET_MEMORY_TIME_LIMIT:-21600}
tile_views=${RESET_MEMORY_TILE_VIEWS:-$root/build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

for tool in openroad sta python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not installed"
done
[ -s "$database" ] || fail "no database $database"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "RESET_MEMORY_JOBS must be 1 to 4"
[ "$offset_count" -ge "$jobs" ] || fail "fewer offsets than jobs"
rm -rf "$work"
mkdir -p "$work"
echo "reset-memory: $database, corner $corner, $offset_count offsets from $offset_first ns in steps of $offset_step ns"

# ============================================================================
# Netlist and SDF
# ============================================================================

case $database in
  *.odb) timer=openroad ;;
  *.v)   timer=sta ;;
  *)     fail "$database is neither a database (.odb) nor a netlist (.v)" ;;
esac

RESET_MEMORY_DB=$database RESET_MEMORY_CORNER=$corner RESET_MEMORY_OUT=$work/timer \
RESET_MEMORY_TILE_VIEWS=$tile_views \
  $timer -no_init -exit "$bench/netlist_sdf.tcl" > "$work/netlist.log" 2>&1
status=$?
grep '^netlist' "$work/netlist.log"
[ $status -eq 0 ] && grep -q '^netlist: .* written to' "$work/netlist.log" \
  || { tail -20 "$work/netlist.log"; fail "netlist and SDF not written"; }

python3 "$bench/netlist_names.py" \
  --netlist "$work/timer/tcd_top.v" --sdf "$work/timer/tcd_top.sdf" \
  --arrival "$work/timer/clock_arrival.tsv" \
  --netlist-out "$work/tcd_top.v" --sdf-out "$work/tcd_top.sdf" \
  --macros-out "$work/macros.svh" --map-out "$work/names.tsv" --arrival-out "$work/arrival.tsv" \
  || fail "names"

arrivals=()
while read -r index macro arrival cells gate; do
  arrivals+=("+arrival$index=$arrival" "+cells$index=$cells")
  echo "timer: clk to $macro/A_CLK $arrival ns over $cells cells"
done < "$work/arrival.tsv"

# ============================================================================
# Build
# ============================================================================

# The tiles run from their RTL without delays, in the order of the tile's
# design description. The macro model is built without FUNCTIONAL, so that
# its specify block is elaborated.
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/tcd_tile.json")
[ ${#rtl[@]} -gt 0 ] || fail "no tile RTL in designs/tcd_tile.json"
sources=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for file in "${rtl[@]}"; do sources+=("$root/$file"); done
sources+=("$work/tcd_top.v" "$bench/sram_monitor.sv" "$bench/reset_memory.sv")

# -Tmax takes the timer's late values from each SDF triple
iverilog -g2012 -gspecify -ginterconnect -Tmax -I "$work" -s reset_memory -o "$work/reset_memory.vvp" \
  "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -v 'Timing checks are not supported\|ifnone' "$work/build.log" | tail -20; fail "build"; }

# ============================================================================
# Simulation
# ============================================================================

echo "reset-memory: Icarus evaluates no timing check, so sram_monitor.sv applies the macro model's checks"
echo "reset-memory: the tiles run from their RTL without delays"

# The offsets are dealt out in turn, so that every process gets early and
# late ones. Each process annotates the whole SDF first, which takes minutes.
logs=()
codes=()
for ((job = 0; job < jobs; job++)); do
  count=$(( (offset_count - job + jobs - 1) / jobs ))
  first=$(python3 -c "print(round($offset_first + $job * $offset_step, 6))")
  step=$(python3 -c "print(round($offset_step * $jobs, 6))")
  logs+=("$work/simulation.$job.log")
  codes+=("$work/simulation.$job.code")
  (
    cd "$work" && timeout -s KILL "$time_limit" vvp -n reset_memory.vvp +sdf=tcd_top.sdf \
      +offset_first="$first" +offset_step="$step" +offset_count="$count" \
      +trial_first=$((job + 1)) +trial_step="$jobs" +seed=$((job + 1)) "${arrivals[@]}" \
      > "$work/simulation.$job.log" 2>&1
    echo $? > "$work/simulation.$job.code"
  ) &
done
wait

grep -h '^RESET-MEMORY ANNOTATION' "${logs[@]}" | sort -u

# ============================================================================
# Verdict
# ============================================================================

grep -h '^RESET-MEMORY VIOLATION' "${logs[@]}" > "$work/violations.txt"
python3 "$bench/summary.py" --logs "${logs[@]}" --codes "${codes[@]}" --trials "$offset_count" \
  --table "$work/summary.txt" | tee "$work/verdict.log"
exit "${PIPESTATUS[0]}"
