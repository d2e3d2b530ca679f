#!/usr/bin/env bash
# Self-test of the target measurements
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: test_measure_targets.sh FLOORPLAN.odb CTS.odb WORKLOAD.log FOLDER"
  exit 2
fi
floorplan=$1
database=$2
bench_log=$3
folder=$4
cases=$folder/cases
passed=0
failed=0

openroad_python() {
  openroad -no_init -threads 1 -exit -python "$@"
}

# Build the bad inputs
mkdir -p "$cases"
for input in "$floorplan" "$database" "$bench_log"; do
  if [ ! -f "$input" ]; then
    echo "missing input $input"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "=== building bad inputs in $cases"
openroad_python tests/cases/measure_floorplan_cases.py "$floorplan" "$cases" > "$cases/floorplan.log" 2>&1 &
openroad_python tests/cases/measure_cell_cases.py "$database" "$cases" > "$cases/cells.log" 2>&1 &
openroad_python tests/cases/measure_clock_cases.py "$database" "$cases" > "$cases/clock.log" 2>&1 &
python3 tests/cases/measure_header_cases.py "$bench_log" "$cases" > "$cases/header.log" 2>&1
built=$?
for job in $(jobs -p); do
  wait "$job" || built=1
done
grep -h "^Wrote" "$cases"/*.log
if [ $built -ne 0 ]; then
  echo "could not build the bad inputs, see $cases/*.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one case and look for the message it must give
expect() {
  local name=$1 message=$2
  shift 2
  local log=$folder/$name.log
  python3 scripts/measure_targets.py --out "$folder/$name/targets.txt" "$@" > "$log" 2>&1
  local code=$?
  # A bad input must be measured and fail, not fail to be measured
  local unmeasured=0
  case $message in
    *"could not be measured"*) ;;
    *) grep -q "could not be measured" "$log" && unmeasured=1 ;;
  esac
  if [ $code -ne 0 ] && [ $unmeasured -eq 0 ] && grep -qF "FAIL: $message" "$log"; then
    passed=$((passed + 1))
    echo "=== $name: pass, the measurement failed with '$message'"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL, exit $code without 'FAIL: $message', see $log"
  fi
}

none=$folder/none.odb
expect missing_macro "Starting utilization" --only floorplan --floorplan "$cases/missing_macro.odb" \
  --odb "$none" --bench-log "$none"
expect square_die "Aspect ratio" --only floorplan --floorplan "$cases/square_die.odb" --odb "$none" --bench-log "$none"
expect slvt_cells "SLVT share" --only cells --odb "$cases/slvt_cells.odb" --floorplan "$none" --bench-log "$none"
expect hold_buffers "Hold buffers" --only cells --odb "$cases/hold_buffers.odb" --floorplan "$none" --bench-log "$none"
expect no_database "Hold buffers: could not be measured" --only cells --odb "$none" --floorplan "$none" \
  --bench-log "$none"
expect no_figure "Header deadline: no FIGURE header_cycles_max line" --only header --bench-log "$cases/no_figure.log" \
  --odb "$none" --floorplan "$none"
expect late_header "Header deadline: 33 cycles" --only header --bench-log "$cases/late_header.log" \
  --odb "$none" --floorplan "$none"

# Run the clock cases side by side, a timing session each
echo "=== clock cases at SS with placement estimates"
expect late_sram "clk skew, SS" --only clock --corners SS --parasitics placement --jobs 1 \
  --odb "$cases/late_sram.odb" --floorplan "$none" --bench-log "$none" > "$folder/late_sram.result" &
expect late_root "clk insertion, SS" --only clock --corners SS --parasitics placement --jobs 1 \
  --odb "$cases/late_root.odb" --floorplan "$none" --bench-log "$none" > "$folder/late_root.result" &

wait
for name in late_sram late_root; do
  cat "$folder/$name.result"
  if grep -q "^=== $name: pass" "$folder/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
