#!/usr/bin/env bash
# CI steps: each runs to the end, and the summary line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# every step places the chip on views of the partition's clock tree, which
# saves routing the partition in CI
export ABSTRACT_STAGE=cts

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF" "build/ci/$name.log" | sed 's/^/   /' || true
}

# The RTL checks need no layout, so they run beside the flow; their lines are
# printed when they end.
background() {
  local name=$1
  shift
  ( start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then status=pass; else status=FAIL; fi
    echo "$status $(( $(date +%s) - start ))" > "build/ci/$name.status" ) &
}

collect() {
  local name=$1
  wait "$2"
  echo "== $name (beside the flow)"
  if [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status" && [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "   pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF" "build/ci/$name.log" | sed 's/^/   /' || true
}

rm -f build/ci/*.status
background signoff_chip signoff run signoff/joplin_fsc.toml --only ${CI_CHIP_CHECKS:-lock,design,bench,coverage} -j ${CI_SIGNOFF_CORES:-6} --out build/ci/signoff_joplin_fsc
chip_job=$!
background signoff_partition signoff run signoff/motion_est.toml --only lock,design --out build/ci/signoff_motion_est
partition_job=$!
step flow make ci-flow THREADS=${THREADS:-8}
step early_partition signoff run signoff/motion_est.toml --early build/motion_est/5_place.odb --out build/ci/early_motion_est
step early_chip signoff run signoff/joplin_fsc.toml --early build/joplin_fsc/5_place.odb --out build/ci/early_joplin_fsc
step floorplan make check-floorplan
step floorplan_selftest make check-floorplan-selftest
step four_state make four-state
step four_state_selftest make four-state-selftest
step scan_shift make scan-shift
step scan_shift_selftest make scan-shift-selftest
step bonding make bonding
step bonding_selftest make bonding-selftest
step handoff_manifest_selftest make handoff-manifest-selftest
step kit_drc_selftest make kit-drc-selftest THREADS=2
step wide_space_selftest make wide-space-selftest
collect signoff_chip $chip_job
collect signoff_partition $partition_job

# The chip's mutants run last, on a machine that the flow no longer loads,
# because a mutant whose equivalence proof runs out of time counts as a
# survivor. Nothing else runs then, so they take every core.
step mutants_chip signoff run signoff/joplin_fsc.toml --only mutants -j ${CI_MUTANT_CORES:-$(nproc)} --out build/ci/mutants_joplin_fsc

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
