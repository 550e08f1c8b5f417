#!/usr/bin/env bash
# ===========================================================================
# ci.sh : landing checks, counted
# ===========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Each check's log goes to build/ci; its last lines are printed.
run_check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "=== $name: FAIL"
  fi
}

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------
run_check model_selftest python3 tests/test_model.py
run_check case_files     python3 tests/gen_cases.py --check

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
run_check function signoff run signoff/bogra_bme.toml -j "${NUM_CORES:-8}" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Four-panel level
run_check p4_top      scripts/gen_p4_top.sh --check
run_check function_p4 signoff run signoff/bogra_bme_p4.toml -j "${NUM_CORES:-8}" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_p4

# ---------------------------------------------------------------------------
# Flow through placement
# ---------------------------------------------------------------------------
run_check place           make place
run_check floorplan_rules make check-floorplan
run_check early signoff run signoff/bogra_bme.toml -j "${NUM_CORES:-8}" \
  --early build/flow/results/asap7/bogra_bme/base/3_place.odb --out build/signoff/ci_early

# Four-panel level
run_check place_p4           make place LEVEL=bogra_bme_p4
run_check floorplan_rules_p4 make check-floorplan LEVEL=bogra_bme_p4
run_check early_p4 signoff run signoff/bogra_bme_p4.toml -j "${NUM_CORES:-8}" \
  --early build/flow_p4/results/asap7/bogra_bme_p4/base/3_place.odb --out build/signoff/ci_early_p4

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
