#!/usr/bin/env bash
# Build and run the command and status crossing testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${CDC_BUILD:-build/unit/ctl_cdc}
rtl=${CDC_RTL:-rtl}

runs=(
  cmd_hold_ctl_reset
  status_hold_core_reset
  cmd_idle_ctl_reset_odd
  cmd_idle_ctl_reset_even
  status_toggle_core_reset
)

# Keep only the runs named on the command line, if any
if [ $# -gt 0 ]; then
  for wanted in "$@"; do
    case " ${runs[*]} " in
      *" $wanted "*) ;;
      *) echo "no run named $wanted"; exit 1 ;;
    esac
  done
  runs=("$@")
fi

mkdir -p "$build/logs"

# Build from the chosen RTL folder
echo "building crossing testbench from $rtl in $build/obj"
if ! verilator --binary --timing --assert -j 3 --build-jobs 3 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
    --top-module ctl_cdc_tb --Mdir "$build/obj" -o ctl_cdc_tb \
    "$rtl/eca_pkg.sv" "$rtl/eca_sync.sv" "$rtl/eca_reset_sync.sv" "$rtl/eca_ctl_cdc.sv" \
    tests/unit/ctl_cdc_tb.sv > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

# Run each test, judged by its own verdict line
passed=0
failed=0
for name in "${runs[@]}"; do
  log="$build/logs/$name.log"
  timeout 300 "$build/obj/ctl_cdc_tb" "+test=$name" > "$log" 2>&1
  status=$?
  if [ "$(grep "^$name: " "$log" | tail -1)" = "$name: PASS" ] && ! grep -qE "^FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-4s %-26s exit %d\n" "$verdict" "$name" "$status"
  [ "$verdict" = FAIL ] && grep -m3 -E "^FAIL|%Error|Assertion failed" "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
