#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# reference model and stored cases
step model_checks python3 model/test_renderer_model.py
step model_replay python3 model/renderer_model.py

# bench and mutants at both levels
step signoff_renderer signoff run signoff/renderer.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_renderer"
step signoff_ray_engine signoff run signoff/ray_engine.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_ray_engine"

# partition through global placement, then early checks of both levels
step flow make ci-flow
step floorplan make check-floorplan-ray_engine
step early_ray_engine signoff run signoff/ray_engine.toml --early build/ray_engine/global_place.odb -j 4 --out "$out/early_ray_engine"
step synth_renderer make synth-renderer
step early_renderer signoff run signoff/renderer.toml --early build/renderer/synth.v -j 4 --out "$out/early_renderer"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
