#!/usr/bin/env bash
# Scan shift simulation of every chain

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/results/sky130hd/ollerton_eca/base/6_final.v}
seed=${SEED:-1}
build=build/scan_sim/$(basename "$netlist" .v)
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check tools and inputs
for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"
echo "scan_shift: netlist $netlist, work in $build"

# Trace the chains in the netlist
python3 tests/scan/scan_chains.py "$netlist" \
    --simulation-netlist "$build/netlist.v" --plusargs "$build/chains.plusargs" \
  || fail "chain trace"
traced=$(date +%s)

# Compile the testbench with the kit's cell models
echo "scan_shift: compiling with iverilog"
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$build/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$build/netlist.v" "$sram_model" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "compile, see $build/compile.log"
fi
compiled=$(date +%s)
echo "scan_shift: compiled in $((compiled - traced)) s"

# Shift every chain. Random scan data makes the SRAM model flag port collisions, which are counted and not judged.
# shellcheck disable=SC2046
vvp -n "$build/scan_shift.vvp" $(cat "$build/chains.plusargs") "+seed=$seed" 2>&1 \
  | tee "$build/run.log" \
  | grep --line-buffered -v -e "reads address .* while port 0 writes it" -e "^ *Time: .* Scope: "
status=$?
finished=$(date +%s)
collisions=$(grep -c "reads address .* while port 0 writes it" "$build/run.log")
echo "scan_shift: $collisions SRAM port collisions during shift (not judged)"
echo "scan_shift: trace $((traced - start)) s, compile $((compiled - traced)) s, shift $((finished - compiled)) s"

[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q "^scan_shift: PASS" "$build/run.log" || fail "see $build/run.log"
if grep -v -e "reads address .* while port 0 writes it" -e "^ *Time: .* Scope: " "$build/run.log" \
    | grep -q -e "FAIL" -e "^ERROR" ; then
  fail "see $build/run.log"
fi
echo "scan_shift: PASS"
