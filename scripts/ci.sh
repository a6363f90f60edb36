#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 4 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "build/ci/$name.log"
  fi
}

# A signoff verdict other than PARTIAL, OPEN or PASS fails the step.
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# FUNCTION
# The slice's function checks run on two cores. Sign-off proves that mutant
# 30 of the slice's default draw (the reset of u_slice_in.lists_ahead)
# changes no output in a step that it limits to 14 s of CPU; its
# configuration's patience does not raise that limit. Where the step ended,
# it took 8.1 to 12.4 s (eight runs, 8.97 s in the one at -j 2); in two runs
# at sign-off's default job count (one in CI, one beside a global route) it
# went over, the mutant counted as a survivor, and the draw fell to 25 of 30,
# under the bar of 26. Fewer jobs leave that step less load beside it, but
# do not make it certain. See the run record *Mutant survivors*.
step slice-function verdict build/ci/slice-function.out \
  signoff run signoff/mle_slice.toml -j 2 --only lock,design,bench,mutants,coverage --out build/ci/slice-function
step top-function verdict build/ci/top-function.out \
  signoff run signoff/mle_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-function
step xcheck scripts/xcheck.sh

# FLOW
step slice-flow make ci-flow
step slice-early verdict build/ci/slice-early.out \
  signoff run signoff/mle_slice.toml --early build/mle_slice/4_place.odb --out build/ci/slice-early
step top-synth make top-synth
step top-early verdict build/ci/top-early.out \
  signoff run signoff/mle_top.toml --early build/mle_top/1_synth.v --out build/ci/top-early

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
