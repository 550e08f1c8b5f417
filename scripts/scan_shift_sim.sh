#!/usr/bin/env bash
# ===========================================================================
# scan_shift_sim.sh : scan shift through every chain of a netlist
# ===========================================================================
# Usage: scripts/scan_shift_sim.sh [NETLIST]
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift_sim: FAIL ($1)"
  exit 1
}

level=${BME_LEVEL:-bogra_bme}
case $level in
  bogra_bme)        work_home=build/flow ;;
  bogra_bme_p4)     work_home=build/flow_p4 ;;
  bogra_bme_p4_1g1) work_home=build/flow_p4_1g1 ;;
  *)                fail "BME_LEVEL is bogra_bme, bogra_bme_p4 or bogra_bme_p4_1g1, not '$level'" ;;
esac
netlist=${1:-${BME_NETLIST:-$work_home/results/asap7/$level/base/6_final.v}}
work=${BME_CHECK_DIR:-build/checks}/scan_shift
time_limit=1800

[[ -r $netlist ]] || fail "$netlist is not readable"
mkdir -p "$work" || fail "cannot create $work"

# ---------------------------------------------------------------------------
# Models and chains
# ---------------------------------------------------------------------------
scripts/cell_models.sh "$work/models" || fail "cell models"

start=$SECONDS
python3 scripts/scan_shift_tb.py --top "$level" "$netlist" "$work/scan_shift_tb.v" | tee "$work/chains.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "chains do not meet the structure, see $work/chains.log"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "$netlist" macros/*.v \
  "$work/models/asap7_L.v" "$work/models/asap7_SL.v" >"$work/compile.log" 2>&1 \
  || { grep -i -m 10 error "$work/compile.log"; fail "Icarus could not build the netlist, see $work/compile.log"; }

# Two runs side by side, both resets held asserted (0) in one and inactive
# (1) in the other. Asserted resets force every functional clock gate
# enable on, so only the second run shows a gate whose SE has lost scan_en.
declare -A runs
for reset_level in 0 1; do
  timeout "$time_limit" vvp -n "$work/scan_shift.vvp" +reset_level=$reset_level \
    >"$work/simulation_reset_$reset_level.log" 2>&1 &
  runs[$reset_level]=$!
done

failed=""
for reset_level in 0 1; do
  log=$work/simulation_reset_$reset_level.log
  wait "${runs[$reset_level]}"
  status=$?
  grep -E '^resets|^chain|^SHIFT' "$log"
  if [[ $status -eq 124 ]]; then
    echo "scan_shift_sim: resets at $reset_level: vvp passed the limit of $time_limit s, see $log"
    failed="$failed $reset_level"
  elif [[ $status -ne 0 ]]; then
    echo "scan_shift_sim: resets at $reset_level: vvp exited with $status, see $log"
    failed="$failed $reset_level"
  elif ! grep -q '^SHIFT PASS$' "$log"; then
    echo "scan_shift_sim: resets at $reset_level: scan_out differs from the shifted pattern"
    failed="$failed $reset_level"
  fi
done
echo "simulation: $((SECONDS - start)) s"

[[ -z $failed ]] || fail "shift failed with the resets held at${failed}"
echo "scan_shift_sim: PASS (resets held at 0 and at 1)"
