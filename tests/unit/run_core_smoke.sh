#!/bin/bash
# Build and run the core smoke test with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/core_smoke}
cells=${PDK_ROOT:?PDK_ROOT must name the sky130 PDK}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

echo "core_smoke: building in $build"
verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
    --top-module core_smoke_tb --Mdir "$build" -o core_smoke \
    "$root/rtl/eca_pkg.sv" \
    "$root/rtl/eca_sram_512x32.sv" \
    "$root/rtl/eca_clock_gate.sv" \
    "$root/rtl/eca_sync.sv" \
    "$root/rtl/eca_reset_sync.sv" \
    "$root/rtl/eca_ingest.sv" \
    "$root/rtl/eca_lane.sv" \
    "$root/rtl/eca_coef_store.sv" \
    "$root/rtl/eca_core_ctrl.sv" \
    "$root/rtl/eca_ctl_cdc.sv" \
    "$root/rtl/eca_ctl_port.sv" \
    "$root/sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
    "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v" \
    "$root/tests/unit/core_smoke_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "core_smoke: running"
"$build/core_smoke" | tee "$build/run.log"
grep -q "^core_smoke: PASS" "$build/run.log"
