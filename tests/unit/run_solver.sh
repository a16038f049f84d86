#!/bin/sh
# Solver unit test: model cases, Verilator build and run
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/solver_unit"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build"

# Take the read latencies from the package
package="${SOLVER_PACKAGE:-$root/rtl/eca_pkg.sv}"
acc_latency=$(sed -n 's/.*localparam int ACC_RD_LATENCY = \([0-9]*\);.*/\1/p' "$package")
coef_latency=$(sed -n 's/.*localparam int COEF_RD_LATENCY = \([0-9]*\);.*/\1/p' "$package")
if [ -z "$acc_latency" ] || [ -z "$coef_latency" ]; then
    echo "cannot read the read latencies from $package"
    exit 1
fi

# Generate the cases from the reference model
python3 "$root/tests/unit/gen_solver_cases.py" "$build" "$acc_latency" "$coef_latency"

# Build the bench with the kit's cell models for the clock gate
echo "building solver_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module solver_tb --Mdir "$build/obj" -o solver_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$package" "$root/rtl/eca_clock_gate.sv" \
    "$root/rtl/eca_cmac.sv" "$root/rtl/eca_norm.sv" "$root/rtl/eca_rsqrt.sv" \
    "$root/rtl/eca_solve_seq.sv" "$root/rtl/eca_solver.sv" "$root/tests/unit/solver_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run
echo "running solver_tb"
"$build/obj/solver_tb" +verilator+quiet +cases="$build/solver_cases.hex" | tee "$build/run.log"
# Judge by the bench's own verdict, since the simulator reports its finish after it
grep "^BENCH " "$build/run.log" | tail -1 | grep -q "^BENCH PASS" || exit 1
