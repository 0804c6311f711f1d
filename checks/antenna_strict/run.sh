#!/bin/bash
# Antenna ratios on the GDS, each diffusion counted from the first metal that
# joins it to the gate

set -euo pipefail
CHECK=antenna_strict
CHECKS_DIR=$(cd "$(dirname "$0")/.." && pwd)
PROJECT_DIR=$(cd "$CHECKS_DIR/.." && pwd)
GDS=${1:-$PROJECT_DIR/build/flow/results/ihp-sg13g2/davao_tas/eco/6_final.gds}
TOPCELL=${TOPCELL:-davao_tas}
THREADS=${THREADS:-4}
WORK=${WORK:-${CHECKS_BUILD:-$PROJECT_DIR/build/checks}/$CHECK}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

fail() {
  echo "FAIL $CHECK: $*"
  exit 1
}

command -v klayout >/dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
DECKS=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$DECKS/antenna.drc" ] || fail "the kit's antenna deck $DECKS/antenna.drc not found"
[ -f "$GDS" ] || fail "layout $GDS not found"
GDS=$(realpath "$GDS")

# The kit's antenna deck counts a net's whole metal against its gates unless
# a diffusion joins the net on any layer. The copy made here, in the build
# folder, counts a layer's metal only while no diffusion is joined to the
# gate through that layer and those below it, and drops the net-wide diode
# flag, so a gate that a driver or diode joins only on a higher metal is
# counted as unprotected up to that metal. The limits stay the kit's.
DECK=$WORK/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" "$DECKS/antenna.drc" > "$DECK"
# Each edit must have taken, or the copy is the kit's deck
grep -q "put('has_diode', 0)" "$DECK" || fail "the diode flag edit did not apply to the kit's deck"
grep -q '{ "d" => diode, var =>' "$DECK" || fail "the per-layer diode edit did not apply to the kit's deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$DECK" || fail "the ratio edit did not apply to the kit's deck"
grep -q "^ *script_dir = '$DECKS'" "$DECK" || fail "the rule file edit did not apply to the kit's deck"

REPORT=$WORK/antenna_strict.lyrdb
rm -f "$REPORT"
echo "$CHECK: $GDS, top cell $TOPCELL, $THREADS threads"
start=$(date +%s)
timeout "${TIMEOUT:-7200}" klayout -b -r "$DECK" -rd input="$GDS" -rd topcell="$TOPCELL" \
  -rd report="$REPORT" -rd threads="$THREADS" > "$WORK/klayout.log" 2>&1 ||
  fail "klayout ended with an error or ran out of time, see $WORK/klayout.log"
echo "$CHECK: the deck ran in $(( $(date +%s) - start )) s"
[ -f "$REPORT" ] || fail "no report $REPORT"

python3 "$CHECKS_DIR/$CHECK/report.py" "$REPORT"
