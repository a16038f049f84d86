#!/usr/bin/env bash
# Build and run the meeting-request testbench

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${MEET_BUILD:-build/tb_meet}
rtl=${MEET_RTL:-rtl}
period_ns=12.207
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

runs=(
  "+test=held_swap"
  "+test=flip_swap"
  "+test=status_reset"
  "+test=ready_reset"
  "+test=status_reset_sweep"
)

# Keep only the runs named on the command line, if any
if [ $# -gt 0 ]; then
  selected=()
  for wanted in "$@"; do
    case " ${runs[*]} " in
      *" +test=$wanted "*) selected+=("+test=$wanted") ;;
      *) echo "no run named $wanted"; exit 1 ;;
    esac
  done
  runs=("${selected[@]}")
fi

mkdir -p "$build/logs"

# Collect sources, package first
sources=("$rtl/eca_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/eca_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/eca_tb_pkg.sv tb/ollerton_eca_meet_tb.sv)

# Build; the kit's cell models are read as libraries for the clock gate
echo "building meeting-request testbench from $rtl in $build/obj"
if ! verilator --binary --timing --assert -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY=#0 \
    --top-module ollerton_eca_meet_tb --Mdir "$build/obj" -o ollerton_eca_meet_tb \
    "${sources[@]}" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

# Run every entry with the clock period last
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/ollerton_eca_meet_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-4s %-28s %6.1f s  exit %d\n" "$verdict" "$name" "$seconds" "$status"
  [ "$verdict" = FAIL ] && grep -m3 -E "BENCH FAIL|%Error|Assertion failed" "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
