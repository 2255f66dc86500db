#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# RECORD=1 renews runs/signoff.csv from both sign-offs, after a change that
# moves their figures
record=$([ "${RECORD:-0}" = 1 ] && echo --record)
out=build/signoff_all
mkdir -p "$out"
failed=0

# a step passes on exit 0. The sign-off command also exits 0 on OPEN, so
# its verdict line is printed beside the step.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s) $(grep -h '^SIGNOFF' "$out/$name.log" | tail -n 1)"
  else
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -n 20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# a failed flow ends the run. The steps after it need its results, and
# make would build the flow again behind them (make views did so beside
# another run in the same build folder).
stop_after_flow() {
  wait
  echo "not run after the failed flow: $*"
  echo "$((failed + $#)) steps failed"
  exit 1
}

# partition, then the top with its views. The partition's sign-off, which
# reads only the partition's results, runs beside the top's flow on
# SIGNOFF_THREADS of its own; its status comes back through a file, since a
# step in the background cannot count into $failed.
step flow_ray_engine make final-ray_engine abstract-ray_engine THREADS="$threads"
[ "$failed" -eq 0 ] || stop_after_flow signoff_ray_engine flow_renderer signoff_renderer views flat_timing_slow \
  flat_timing_fast clock_budget_ray_engine clock_budget_renderer antenna_gds_ray_engine antenna_gds_renderer scan_shift_ray_engine scan_shift_renderer four_state requirements
rm -f "$out/signoff_ray_engine.status"
( step signoff_ray_engine signoff run signoff/ray_engine.toml -j "${SIGNOFF_THREADS:-4}" $record
  echo "$failed" >"$out/signoff_ray_engine.status" ) &
partition_signoff=$!
step flow_renderer make final-renderer THREADS="$threads" -o build/ray_engine/abstract.stamp
flow_failed=$failed
wait "$partition_signoff"
if [ -s "$out/signoff_ray_engine.status" ]; then
  failed=$((failed + $(cat "$out/signoff_ray_engine.status")))
else
  echo "FAIL signoff_ray_engine (no status)"
  failed=$((failed + 1))
fi
[ "$flow_failed" -eq 0 ] || stop_after_flow signoff_renderer views flat_timing_slow flat_timing_fast \
  clock_budget_ray_engine clock_budget_renderer antenna_gds_ray_engine antenna_gds_renderer scan_shift_ray_engine scan_shift_renderer four_state requirements
step signoff_renderer signoff run signoff/renderer.toml -j "$threads" $record
step views make views THREADS="$threads"

# own checks
for corner in slow fast; do
  step "flat_timing_$corner" env CORNER=$corner sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
done
for level in ray_engine renderer; do
  step "clock_budget_$level" make "clock-budget-$level" THREADS="$threads"
done
for level in ray_engine renderer; do
  step "antenna_gds_$level" make "antenna-gds-$level" THREADS="$threads"
done
step scan_shift_ray_engine scripts/scan_shift_sim.sh ray_engine
step scan_shift_renderer scripts/scan_shift_sim.sh renderer
step four_state bash scripts/four_state.sh
step requirements python3 scripts/check_requirements.py --engine-signoff build/signoff/ray_engine --top-signoff build/signoff/renderer

echo "$failed steps failed"
[ "$failed" -eq 0 ]
