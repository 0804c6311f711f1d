#!/bin/sh
# Build and run the list mailbox testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=/tmp/tas_control_path/list_mailbox
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "list_mailbox: building in $build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module list_mailbox_tb -Mdir "$build" -o list_mailbox_tb \
  "$root/rtl/tas_pkg.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/tests/models/sg13g2_cells.sv" \
  "$root/rtl/tas_sync.sv" \
  "$root/rtl/tas_clock_mux.sv" \
  "$root/rtl/tas_reset_sync.sv" \
  "$root/rtl/tas_clock_gate.sv" \
  "$root/rtl/tas_sram_1p_256x32.sv" \
  "$root/rtl/tas_list_memory.sv" \
  "$root/rtl/tas_mbist.sv" \
  "$root/rtl/tas_config_sync.sv" \
  "$root/tests/unit/list_mailbox/list_mailbox_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "list_mailbox: running"
"$build/list_mailbox_tb"
