#!/bin/sh
# Build and run the Davao-TAS top-level testbench

set -e
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-/tmp/davao_tas_bench}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RUNS="workload figures preempt resets power tap ahb review switch frames schedule"

# Pick the runs
if [ $# -gt 0 ] && [ "$1" != "all" ]; then
  RUNS="$*"
fi

# Regenerate the vectors for the class count of the build
CLASSES=$(sed -n 's/^ *localparam int NUM_CLASSES = \([0-9]*\);.*/\1/p' rtl/tas_pkg.sv)
python3 model/tas_model.py --classes "$CLASSES" --out tb/vectors

# Collect the sources, packages first
RTL="rtl/tas_pkg.sv rtl/tas_crc_pkg.sv"
for file in rtl/*.sv; do
  case "$file" in
    rtl/tas_pkg.sv|rtl/tas_crc_pkg.sv) ;;
    *) RTL="$RTL $file" ;;
  esac
done
BENCH="tb/tas_tb_pkg.sv tb/tas_tb_ahb_master.sv tb/tas_tb_tap_driver.sv tb/tas_tb_tx_source.sv tb/tas_tb_rx_sink.sv tb/tas_tb_gmii_port.sv tb/davao_tas_tb.sv"

# Build
echo "run.sh: building into $BUILD"
mkdir -p "$BUILD"
verilator --binary --timing -j "${BENCH_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module davao_tas_tb --Mdir "$BUILD" -o davao_tas_tb \
  $RTL tests/models/sg13g2_cells.sv \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $BENCH > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

# Run each selected run and keep its log
status=0
for run in $RUNS; do
  echo "run.sh: +test=$run"
  start=$(date +%s.%N)
  "$BUILD/davao_tas_tb" +test=$run +period_ns=8 > "$BUILD/$run.log" 2>&1 || true
  end=$(date +%s.%N)
  grep -v "^- " "$BUILD/$run.log" | tail -3
  echo "run.sh: $run took $(echo "$end - $start" | bc) s"
  if [ "$(grep -v "^- " "$BUILD/$run.log" | tail -1)" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
