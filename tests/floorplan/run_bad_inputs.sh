#!/usr/bin/env bash
# Floorplan check on bad inputs

set -u
set -o pipefail
unset CHECK_POWER_TOML CHECK_PENDING

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

database=${1:-build/flow/results/sky130hd/ollerton_eca/base/3_place.odb}
outline=${ECA_OUTLINE:-derivative}
reports=$(dirname "$database" | sed 's|/results/|/reports/|')
work=build/floorplan_test
threads=${FLOW_THREADS:-2}
failed=0

fail() {
  echo "floorplan_test: FAIL, $*"
  exit 1
}

# Run the check on one bad input: it must exit non-zero with the expected FAIL line
expect_fail() {
  local name=$1 pattern=$2 placed=$3 log=$work/$1.log
  shift 3
  echo "floorplan_test: $name"
  env "$@" openroad -threads "$threads" -python -exit flow/check_targets.py "$placed" > "$log" 2>&1
  local code=$?
  local line
  line=$(grep -m1 -E "^check_targets: FAIL $pattern" "$log")
  if [ "$code" -ne 0 ] && [ -n "$line" ]; then
    echo "floorplan_test: pass $name, exit $code: ${line#check_targets: }"
  else
    echo "floorplan_test: FAIL $name, exit $code, no line 'FAIL $pattern' in $log"
    tail -5 "$log"
    failed=1
  fi
}

# Check tools and inputs
command -v openroad > /dev/null || fail "openroad is not on PATH"
for file in "$database" "$reports/synth_stat.txt" "$reports/power_sources.csv" \
    "signoff/ollerton_eca.power.$outline.toml" signoff/pending; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"
echo "floorplan_test: $database at the $outline outline, work in $work"

# Die of neither outline: widen the die by 10 um
mkdir -p "$work/die/results/base" "$work/die/reports/base"
cp "$reports/synth_stat.txt" "$reports/power_sources.csv" "$work/die/reports/base/"
openroad -python -exit tests/floorplan/move_die.py "$database" "$work/die/results/base/3_place.odb" 10 \
  > "$work/move_die.log" 2>&1 || fail "move_die, see $work/move_die.log"
expect_fail die "die .* are those of" "$work/die/results/base/3_place.odb" ECA_OUTLINE="$outline"

# Feed point off the die: move the first point to x = 0
sed '0,/\["met5", [0-9.]*,/s//["met5", 0.000,/' "signoff/ollerton_eca.power.$outline.toml" > "$work/power.toml"
cmp -s "$work/power.toml" "signoff/ollerton_eca.power.$outline.toml" && fail "no feed point to move"
expect_fail feed_points "[0-9]+ feed points in" "$database" ECA_OUTLINE="$outline" CHECK_POWER_TOML="$work/power.toml"

if [ "$outline" = spec ]; then
  # Utilization off 46%: scale the synthesized cell areas by 0.9
  mkdir -p "$work/area/results/base" "$work/area/reports/base"
  ln -s "$(realpath "$database")" "$work/area/results/base/3_place.odb"
  cp "$reports/power_sources.csv" "$work/area/reports/base/"
  awk '$3 ~ /^sky130_/ && NF == 3 { $2 = sprintf("%.3f", $2 * 0.9); $0 = "     " $0 } { print }' \
    "$reports/synth_stat.txt" > "$work/area/reports/base/synth_stat.txt"
  expect_fail utilization "utilization .* is 46%" "$work/area/results/base/3_place.odb" ECA_OUTLINE=spec
else
  # Miss not listed: drop the outline_utilization_46 row
  grep -v '^outline_utilization_46[[:space:]]' signoff/pending > "$work/pending"
  cmp -s "$work/pending" signoff/pending && fail "no outline_utilization_46 row to drop"
  expect_fail pending "outline_utilization_46 is listed in" "$database" ECA_OUTLINE="$outline" \
    CHECK_PENDING="$work/pending"
fi

[ "$failed" -eq 0 ] || fail "the check missed a bad input"
echo "floorplan_test: PASSED, the check failed every bad input"
