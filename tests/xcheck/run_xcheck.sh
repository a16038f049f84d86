#!/usr/bin/env bash
# Four-state simulation after reset

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Simulate the synthesized netlist by default, because Icarus 13 cannot read the RTL
netlist=${1:-build/flow/results/sky130hd/ollerton_eca/base/1_2_yosys.v}
shift $(( $# > 0 ? 1 : 0 ))
build=build/xcheck/$(basename "$netlist" .v)
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv
start=$(date +%s)

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"
echo "xcheck: netlist $netlist, work in $build"

# Compile with the kit's cell models
echo "xcheck: compiling with iverilog"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$build/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv "$netlist" "$sram_model" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "compile, see $build/compile.log"
fi
compiled=$(date +%s)
echo "xcheck: compiled in $((compiled - start)) s"

# Run, with any plusargs given after the netlist
vvp -n "$build/xcheck.vvp" "$@" 2>&1 | tee "$build/run.log"
status=$?
finished=$(date +%s)
echo "xcheck: simulated in $((finished - compiled)) s"

[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q "^xcheck: PASS" "$build/run.log" || fail "see $build/run.log"
grep -q -e "FAIL" -e "^ERROR" "$build/run.log" && fail "see $build/run.log"
echo "xcheck: PASS"
