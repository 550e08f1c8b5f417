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
  "$work/models/asap7_L.v" "$work/models/asap7_SL.v" "$work/models/asap7_R.v" >"$work/compile.log" 2>&1 \
  || { grep -i -m 10 error "$work/compile.log"; fail "Icarus could not build the netlist, see $work/compile.log"; }

# Four runs side by side, with core_rst_n and axi_rst_n each held asserted
# (0) or inactive (1), named core then AXI level (01: core reset asserted,
# AXI reset inactive). An asserted reset forces the functional clock gate
# enables of its domain on, so only a run with that reset inactive shows a
# gate whose SE has lost scan_en.
declare -A runs
cases="00 01 10 11"
for levels in $cases; do
  timeout "$time_limit" vvp -n "$work/scan_shift.vvp" +core_reset=${levels:0:1} +axi_reset=${levels:1:1} \
    >"$work/simulation_reset_$levels.log" 2>&1 &
  runs[$levels]=$!
done

failed=""
for levels in $cases; do
  log=$work/simulation_reset_$levels.log
  wait "${runs[$levels]}"
  status=$?
  grep -E '^resets|^chain|^SHIFT' "$log"
  if [[ $status -eq 124 ]]; then
    echo "scan_shift_sim: resets at $levels: vvp passed the limit of $time_limit s, see $log"
    failed="$failed $levels"
  elif [[ $status -ne 0 ]]; then
    echo "scan_shift_sim: resets at $levels: vvp exited with $status, see $log"
    failed="$failed $levels"
  elif ! grep -q '^SHIFT PASS$' "$log"; then
    echo "scan_shift_sim: resets at $levels: scan_out differs from the shifted pattern"
    failed="$failed $levels"
  fi
done
echo "simulation: $((SECONDS - start)) s"

[[ -z $failed ]] || fail "shift failed with the resets (core, AXI) held at${failed}"
echo "scan_shift_sim: PASS (resets (core, AXI) held at 00, 01, 10 and 11)"
