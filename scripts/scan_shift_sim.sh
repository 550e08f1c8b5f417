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
  bogra_bme)    work_home=build/flow ;;
  bogra_bme_p4) work_home=build/flow_p4 ;;
  bogra_bme_p4_1g1) work_home=build/flow_p4_1g1 ;;
  bogra_bme_p4_eco1) work_home=build/eco1 ;;
  *)            fail "BME_LEVEL is bogra_bme, bogra_bme_p4, bogra_bme_p4_1g1 or bogra_bme_p4_eco1, not '$level'" ;;
esac
# ECO 1 is a revision of bogra_bme_p4 and keeps its cell name
design=$level
[ "$level" = bogra_bme_p4_eco1 ] && design=bogra_bme_p4
netlist=${1:-${BME_NETLIST:-$work_home/results/asap7/$design/base/6_final.v}}
work=${BME_CHECK_DIR:-build/checks}/scan_shift

[[ -r $netlist ]] || fail "$netlist is not readable"
mkdir -p "$work" || fail "cannot create $work"

# ---------------------------------------------------------------------------
# Models and chains
# ---------------------------------------------------------------------------
scripts/cell_models.sh "$work/models" || fail "cell models"

start=$SECONDS
# ECO 1 stitches each of its eight new flops into the chain of the nearest
# flop, so its chains may differ by up to nine, where the flow's chains
# differ by one.
spread=1
[ "$level" = bogra_bme_p4_eco1 ] && spread=9
python3 scripts/scan_shift_tb.py --top "$design" --spread $spread "$netlist" "$work/scan_shift_tb.v" | tee "$work/chains.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "chains do not meet the structure, see $work/chains.log"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "$netlist" macros/*.v \
  "$work/models/asap7_L.v" "$work/models/asap7_SL.v" >"$work/compile.log" 2>&1 \
  || { grep -i -m 10 error "$work/compile.log"; fail "Icarus could not build the netlist, see $work/compile.log"; }

vvp -n "$work/scan_shift.vvp" >"$work/simulation.log" 2>&1
status=$?
grep -E '^chain|^SHIFT' "$work/simulation.log"
echo "simulation: $((SECONDS - start)) s"

[[ $status -eq 0 ]] || fail "vvp exited with $status, see $work/simulation.log"
grep -q '^SHIFT PASS$' "$work/simulation.log" || fail "scan_out differs from the shifted pattern"
echo "scan_shift_sim: PASS"
