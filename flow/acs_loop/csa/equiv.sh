#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : the compare variant against the design's tcd_acs
# ----------------------------------------------------------------------------

# Usage: flow/acs_loop/csa/equiv.sh [VARIANT.sv] [WORK]
# Both modules are flattened with the clock gate modelled as an AND of the
# clock with its enables, and proved equal register by register (yosys
# equiv_make, equiv_simple). Prints ACS VARIANT EQUIVALENT and exits 0 only
# when every equivalence cell is proven.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
variant=${1:-$here/tcd_acs.sv}
work=${2:-$root/build/acs_loop/equiv}
YOSYS=${YOSYS:-yosys}
mkdir -p "$work"

cat > "$work/gate_model.sv" <<'MODEL'
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
MODEL

rtl="$root/rtl/tcd_pkg.sv $root/rtl/tcd_clock_gate.sv $work/gate_model.sv $root/rtl/tcd_bank.sv"
for side in gold gate; do
  source_file=$root/rtl/tcd_acs.sv
  [ "$side" = gate ] && source_file=$variant
  $YOSYS -q -l "$work/$side.log" -p "read_slang $rtl $source_file --top tcd_acs; hierarchy -top tcd_acs; proc; flatten; opt_clean; rename tcd_acs $side; write_rtlil $work/$side.il" \
    > /dev/null 2>&1 || { echo "ACS VARIANT: elaboration of the $side side failed ($work/$side.log)"; exit 1; }
done
$YOSYS -l "$work/equiv.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; async2sync; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_status -assert" \
  > /dev/null 2>&1
status=$?
grep -E "Of those cells|unproven \\\$equiv cells in module" "$work/equiv.log" | tail -n 1
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "ACS VARIANT EQUIVALENT"
  exit 0
fi
echo "ACS VARIANT NOT PROVEN ($work/equiv.log)"
exit 1
