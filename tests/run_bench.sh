#!/usr/bin/env bash
# Build and run the top-level testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb_dev
period_ns=12.207
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

runs=(
  "+test=workload"
  "+test=converge"
  "+test=saturate"
  "+test=empty"
  "+test=pacing"
  "+test=readout"
  "+test=commands"
  "+test=start_race"
  "+test=core_reset"
  "+test=ctl_reset"
  "+test=reset_min +seed=1"
  "+test=reset_min +seed=2"
  "+test=start_launch"
  "+test=swap_delay"
  "+test=reset_solve"
)

# Keep only the runs named on the command line, if any
if [ $# -gt 0 ]; then
  selected=()
  for wanted in "$@"; do
    found=0
    for entry in "${runs[@]}"; do
      if [ "${entry%% *}" = "+test=$wanted" ]; then
        selected+=("$entry")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "no run named $wanted"
      exit 1
    fi
  done
  runs=("${selected[@]}")
fi

start=$(date +%s.%N)
mkdir -p "$build/logs"

# Collect sources, package first
sources=(rtl/eca_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/eca_pkg.sv ] || sources+=("$file")
done
sources+=(sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/eca_tb_pkg.sv tb/ollerton_eca_tb.sv)

# Build; the kit's cell models are read as libraries for the clock gate
echo "building testbench in $build/obj"
if ! verilator --binary --timing --assert -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    --top-module ollerton_eca_tb --Mdir "$build/obj" -o ollerton_eca_tb \
    "${sources[@]}" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
built=$(date +%s.%N)
printf "built in %.1f s\n" "$(echo "$built - $start" | bc)"

# Run every entry with the clock period last
passed=0
failed=0
run_total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/ollerton_eca_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  run_end=$(date +%s.%N)
  seconds=$(echo "$run_end - $run_start" | bc)
  run_total=$(echo "$run_total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-4s %-28s %6.1f s  exit %d\n" "$verdict" "$name" "$seconds" "$status"
  grep -E "^FIGURE" "$log" | sed 's/^/     /'
  [ "$verdict" = FAIL ] && grep -m1 -E "BENCH FAIL|%Error" "$log" | sed 's/^/     /'
done

end=$(date +%s.%N)
printf "runs took %.1f s together, %.1f s wall time in all\n" "$run_total" "$(echo "$end - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
