#!/bin/bash
# Liberty views against the final timing

set -euo pipefail
CHECK=liberty_arcs
CHECKS_DIR=$(cd "$(dirname "$0")/.." && pwd)
PROJECT_DIR=$(cd "$CHECKS_DIR/.." && pwd)
VIEWS=${1:-$PROJECT_DIR/build/views}
CORNERS=${CORNERS:-slow typ fast}
WORK=${WORK:-${CHECKS_BUILD:-$PROJECT_DIR/build/checks}/$CHECK}
mkdir -p "$WORK"

fail() {
  echo "FAIL $CHECK: $*"
  exit 1
}

# Check the inputs
command -v sta >/dev/null || fail "sta not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
NETLIST=${NETLIST:-$VIEWS/davao_tas.v}
[ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
declare -A CONDITION=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A SRAM_CONDITION=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
for corner in $CORNERS; do
  [ -n "${CONDITION[$corner]:-}" ] || fail "unknown corner $corner"
  # A view can be named for another corner's timing, to see the check fail
  MODEL=$(eval echo "\${MODEL_$corner:-$VIEWS/davao_tas_$corner.lib}")
  for file in "$MODEL" "$VIEWS/davao_tas_$corner.spef"; do
    [ -f "$file" ] || fail "$file not found"
  done
done

# Wrap the block's ports around one instance of the Liberty cell
awk 'BEGIN { print "module model_top (" }
  /^ *(input|output) / { name = $NF; sub(";", "", name); names[++count] = name; lines[count] = $0 }
  END {
    for (i = 1; i <= count; i++) printf "  %s%s\n", names[i], (i < count ? "," : ");")
    for (i = 1; i <= count; i++) print lines[i]
    print "davao_tas u_block ("
    for (i = 1; i <= count; i++) printf "  .%s(%s)%s\n", names[i], names[i], (i < count ? "," : ");")
    print "endmodule"
  }' "$NETLIST" > "$WORK/model_top.v"
echo "$CHECK: $(grep -c '^ *\.' "$WORK/model_top.v") ports wrapped"

# Time each corner in sessions of its own, the final netlist then the view
export DAVAO_CONSTRAINTS=$PROJECT_DIR/constraints
for corner in $CORNERS; do
  export ARCS_CORNER=$corner
  export ARCS_LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_${CONDITION[$corner]}.lib"
  for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    ARCS_LIBS="$ARCS_LIBS $KIT/sg13g2_sram/lib/${macro}_${SRAM_CONDITION[$corner]}.lib"
  done
  export ARCS_NETLIST=$NETLIST ARCS_SPEF=$VIEWS/davao_tas_$corner.spef
  export ARCS_MODEL=$(eval echo "\${MODEL_$corner:-$VIEWS/davao_tas_$corner.lib}") ARCS_WRAPPER=$WORK/model_top.v
  for side in final model; do
    export ARCS_SIDE=$side ARCS_OUT=$WORK/${corner}_$side.txt
    rm -f "$ARCS_OUT"
    timeout 1800 sta -no_init -threads 2 -exit "$CHECKS_DIR/$CHECK/arcs.tcl" > "$WORK/${corner}_$side.log" 2>&1 \
      || fail "sta ended with an error on the $corner $side session, see $WORK/${corner}_$side.log"
    grep -q "^liberty_arcs: $side $corner measured" "$WORK/${corner}_$side.log" \
      || fail "the $corner $side session gave no results, see $WORK/${corner}_$side.log"

    # Refuse a netlist that lacks cells or nets of the SPEF, because the
    # timer then drops their pin capacitance and the wire segments that
    # reach them, and the final side comes out early
    missing=$(grep -c "^Warning [0-9]*: .*\.spef line [0-9]*, \(instance\|net\|pin\) .* not found" \
      "$WORK/${corner}_$side.log" || true)
    [ "$missing" -eq 0 ] \
      || fail "$missing SPEF lines name a cell, net or pin that $NETLIST lacks, see $WORK/${corner}_$side.log"
    echo "$CHECK: $corner $side timed"
  done
done

python3 "$CHECKS_DIR/$CHECK/compare.py" "$WORK" $CORNERS
