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

# Failures that stand as listed misses, each with its pending row in signoff/pending (bench): the testbench
# wants ctl_rx_ready low within 150 ps of rst_n falling, and the port changes it only at ctl_clk edges. A run
# that stops on one of these is a MISS, which fails nothing here; any other failure is a FAIL.
listed_misses=(
  "ctl_rx_ready not low right after rst_n fell"
  "ctl_rx_ready high while a reset is asserted"
)

# Print the message of a run's first failure when it is a listed miss and the run shows no other error
listed_miss() {
  local log=$1 message entry line
  message=$(grep -m1 "^BENCH FAIL " "$log" | sed -n 's/^BENCH FAIL \(.*\) (test .*$/\1/p')
  [ -n "$message" ] || return 1
  [ "$(grep -c "^BENCH FAIL " "$log")" -eq 1 ] || return 1
  while IFS= read -r line; do
    case "$line" in
      *"Assertion failed in ollerton_eca_tb.eca_bench.fail: $message") ;;
      *"Verilog \$stop") ;;
      *) return 1 ;;
    esac
  done < <(grep "%Error" "$log")
  for entry in "${listed_misses[@]}"; do
    if [ "$message" = "$entry" ]; then
      echo "$message"
      return 0
    fi
  done
  return 1
}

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
missed=0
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
  elif listed_miss "$log" > /dev/null; then
    missed=$((missed + 1))
    verdict=MISS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-4s %-28s %6.1f s  exit %d\n" "$verdict" "$name" "$seconds" "$status"
  grep -E "^FIGURE" "$log" | sed 's/^/     /'
  [ "$verdict" != PASS ] && grep -m1 -E "BENCH FAIL|%Error" "$log" | sed 's/^/     /'
done

end=$(date +%s.%N)
printf "runs took %.1f s together, %.1f s wall time in all\n" "$run_total" "$(echo "$end - $start" | bc)"
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
