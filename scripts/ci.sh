#!/usr/bin/env bash
# every step runs, so one failure does not hide the next; the run fails if any step failed
set -u
threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# a check that must fail on its bad input
fails() {
  "$@"
  [ $? -eq 1 ]
}

out=build/signoff
step "reference model" python3 -B model/test_model.py
step "partition sources, bench and coverage" signoff run signoff/wrb_part.toml --only lock,design,bench,mutants,coverage -j "$threads" --out $out/ci_wrb_part
step "top sources with the ECO patch" make eco_src
step "top sources, bench and coverage" signoff run signoff/wrb_top_eco.toml --only lock,design,bench,mutants,coverage -j "$threads" --out $out/ci_wrb_top
step "partition through placement" make THREADS="$threads" build/wrb_part/detail_place.odb
step "partition equivalence" make THREADS="$threads" equiv
step "partition constraints" signoff run signoff/wrb_part.toml --early build/wrb_part/detail_place.def -j "$threads" --out $out/early_wrb_part
step "top synthesis" make THREADS="$threads" build/synth_top_eco/wrb_top.v
step "top constraints" signoff run signoff/wrb_top_eco.toml --early build/synth_top_eco/wrb_top.v -j "$threads" --out $out/early_wrb_top
step "partition floorplan and scan" make floorplan_check
step "floorplan check on a bad case" fails python3 -B scripts/check_floorplan.py wrb_part tests/cases/floorplan_bad/wrb_part.def \
  --lef tests/cases/floorplan_bad/cells.lef --flow tests/cases/floorplan_bad/flow.tcl
step "layout figures on a bad case" make figures-bad
step "flat timing on a bad case" make THREADS=1 flat_timing-bad
step "scan shift on a bad case" make scan_sim-bad

echo "ci: $passed passed, $failed failed"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
