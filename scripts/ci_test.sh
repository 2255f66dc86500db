#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s)"
    tail -n 25 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  report "$name" $? $((SECONDS - started))
}

# bench and mutants of both levels run beside the flow, four threads each
background() {
  local name=$1
  shift
  ( local started=$SECONDS
    "$@" >"$out/$name.log" 2>&1
    echo "$? $((SECONDS - started))" >"$out/$name.status" ) &
}

background signoff_renderer signoff run signoff/renderer.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff_renderer"
background signoff_ray_engine signoff run signoff/ray_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff_ray_engine"

# reference model and stored cases
step model_checks python3 model/test_renderer_model.py
step model_replay python3 model/renderer_model.py
step four_state bash scripts/four_state.sh
step eco_rule tclsh scripts/eco_rule_test.tcl
step drc_clip_verdict python3 scripts/drc_partition_clip_test.py
step antenna_gds_verdict python3 scripts/antenna_gds_test.py

# partition through global placement, then early checks of both levels
step flow make ci-flow THREADS=6
step early_ray_engine signoff run signoff/ray_engine.toml --early build/ray_engine/global_place.odb -j 3 --out "$out/early_ray_engine"
step synth_renderer make synth-renderer THREADS=6
step early_renderer signoff run signoff/renderer.toml --early build/renderer/synth.v -j 3 --out "$out/early_renderer"

wait
for name in signoff_renderer signoff_ray_engine; do
  if [ -f "$out/$name.status" ]; then
    read -r status seconds <"$out/$name.status"
  else
    status=1
    seconds=0
  fi
  report "$name" "$status" "$seconds"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
