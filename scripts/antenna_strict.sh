#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh : the kit's antenna deck, crediting diffusion by layer
# ----------------------------------------------------------------------------

# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
#
# The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
# decides once, over the whole net, whether a diffusion of more than
# 0.16 um2 (an antenna diode or a driver's source and drain) protects a
# gate, and then holds every layer to the protected limit. A gate that a
# long wire reaches before any diffusion is joined, because only a higher
# metal joins the driver or the diode, therefore passes. The tile's
# abstract and the SRAM's carry no antenna values, so neither the router's
# check nor the sign-off command sees the gates behind their pins, and the
# sign-off command's DRC runs the kit's deck as it is.
#
# This check runs a copy of the kit's deck, written into OUTDIR at run
# time, in which each layer's ratio counts only the diffusion joined to the
# gate through that layer and those below it, and every layer is held to
# the unprotected limit of 200 where none is.
#
# The summary (scripts/antenna_summary.py) lists every gate polygon over
# 200 and fails on any over 220; a missing tool, deck, GDS or report, a
# deck whose text no longer matches the edits, or a report that cannot be
# read fails as well.

set -u

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:-4}

here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KLAYOUT=${KLAYOUT:-klayout}

fail() {
  echo "antenna-strict $top: FAIL: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck at $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v "$KLAYOUT" > /dev/null || fail "no $KLAYOUT"

# KLayout reads a relative report path from the deck's folder, so every
# path is made absolute.
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/klayout.log" "$out/summary.txt"

# The net-wide diode flag is cleared, each layer's ratio reads the
# diffusion joined at that layer and is zero where it exceeds 0.16 um2, and
# the deck's own folder is named, since the copy runs from elsewhere.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

edited=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
[ "$edited" -eq 4 ] || fail "the kit's antenna deck no longer matches the edits ($edited lines changed, 4 expected)"

"$KLAYOUT" -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/antenna.log" \
  > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log"; fail "klayout stopped (see $out/klayout.log)"; }

python3 "$here/antenna_summary.py" "$out/antenna.lyrdb" --top "$top" --limit 200 --tolerance 220 \
  | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
