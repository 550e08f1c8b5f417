#!/usr/bin/env bash
# ===========================================================================
# ci.sh : landing checks, counted
# ===========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# Each check's log goes to build/ci and its result to NAME.status; the last
# lines of the log are printed.
run_check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    tail -n 3 "build/ci/$name.log"
    echo "=== $name: PASS"
  else
    echo fail > "build/ci/$name.status"
    tail -n 40 "build/ci/$name.log"
    echo "=== $name: FAIL"
  fi
}

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------
run_check model_selftest python3 tests/test_model.py
run_check case_files     python3 tests/gen_cases.py --check
run_check p4_top         scripts/gen_p4_top.sh --check
run_check proof_sequencer make proof-sequencer

# ---------------------------------------------------------------------------
# Each level: function, then the flow through placement
# ---------------------------------------------------------------------------
# The three levels run side by side, each sign-off run on a share of the
# cores. Placement keeps the flow's thread count, since its result can
# differ with it and the speed grade's pins are compared with bogra_bme_p4's
# placement. The speed grade's top differs from bogra_bme_p4's only in its
# name and SATURATION = 0 (p4_top), which bogra_bme's runs cover, so its
# coverage and mutants are left to those two levels and its bench runs here.
jobs=${CI_JOBS:-5}

level_checks() {
  local level=$1 suffix=$2 groups=$3
  run_check "function$suffix" signoff run "signoff/$level.toml" -j "$jobs" \
    --only "$groups" --out "build/signoff/ci_function$suffix"
  run_check "place$suffix" make place LEVEL="$level"
}

level_checks bogra_bme        ""      lock,design,bench,coverage,mutants > build/ci/level.out     2>&1 &
level_checks bogra_bme_p4     _p4     lock,design,bench,coverage,mutants > build/ci/level_p4.out  2>&1 &
level_checks bogra_bme_p4_1g1 _p4_1g1 lock,design,bench                  > build/ci/level_1g1.out 2>&1 &
wait
cat build/ci/level.out build/ci/level_p4.out build/ci/level_1g1.out

# ---------------------------------------------------------------------------
# Placed levels: floorplan rules and early sign-off
# ---------------------------------------------------------------------------
# The speed grade's rules compare its pins with bogra_bme_p4's placement.
for entry in bogra_bme:build/flow: bogra_bme_p4:build/flow_p4:_p4 bogra_bme_p4_1g1:build/flow_p4_1g1:_p4_1g1; do
  IFS=: read -r level work suffix <<< "$entry"
  run_check "floorplan_rules$suffix" make check-floorplan LEVEL="$level"
  run_check "early$suffix" signoff run "signoff/$level.toml" -j "${NUM_CORES:-8}" \
    --early "$work/results/asap7/$level/base/3_place.odb" --out "build/signoff/ci_early$suffix"
done

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
expected=16
passed=$(grep -l '^pass$' build/ci/*.status 2>/dev/null | wc -l)
failures=$(grep -l '^fail$' build/ci/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
failed=$(( expected - passed ))
if [ $failed -gt 0 ]; then
  echo "failed or not run: ${failures:-none reported}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
