#!/bin/sh
# Build and run the transmit descriptor crossing testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=/tmp/tx_descriptor_crossing/bench
mkdir -p "$build"

echo "tx_descriptor_crossing: building in $build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --top-module tx_descriptor_crossing_tb -Mdir "$build" -o tx_descriptor_crossing_tb \
  "$root/rtl/tas_pkg.sv" \
  "$root/rtl/tas_sync.sv" \
  "$root/rtl/tas_copy_reg.sv" \
  "$root/rtl/tas_async_fifo.sv" \
  "$root/rtl/tas_clock_gate.sv" \
  "$root/rtl/tas_tx_aggregator.sv" \
  "$root/rtl/tas_tx_selector.sv" \
  "$root/tests/models/sg13g2_cells.sv" \
  "$root/tests/unit/tx_descriptor_crossing/tx_descriptor_crossing_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "tx_descriptor_crossing: running"
"$build/tx_descriptor_crossing_tb" +verilator+quiet | grep -v "Verilog \$finish"
