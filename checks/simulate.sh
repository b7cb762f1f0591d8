#!/usr/bin/env bash
set -uo pipefail

kind=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
case $kind in
  power) bench=$here/power_sim_tb.sv ;;
  reset) bench=$here/reset_x_tb.sv ;;
  scan) bench=$here/scan_shift_tb.sv ;;
  *) echo "unknown simulation $kind"; exit 2 ;;
esac
top_module=$(basename "$bench" .sv)

mkdir -p "$out"
rm -f "$out"/report.txt "$out"/*.log "$out"/sim.vvp
report=$out/report.txt
result=FAIL
step_start=$SECONDS

finish() {
  {
    echo "check: $(basename "$out")"
    echo "bench: ${bench#$project/}"
    grep -h '^FIGURE' "$out"/setup.log "$out"/sim.log 2>/dev/null | sed 's/^FIGURE /figure: /'
    grep -h '^ERROR' "$out"/setup.log "$out"/sim.log 2>/dev/null | head -40 | sed 's/^ERROR /error: /'
    grep -h 'error' "$out"/compile.log 2>/dev/null | head -20 | sed 's/^/compile: /'
    echo "runtime: setup ${setup_seconds:-0} s, compile ${compile_seconds:-0} s, simulation ${sim_seconds:-0} s"
    echo "$1"
    echo "$result"
  } > "$report"
  cat "$report"
  [ "$result" = PASS ]
  exit
}

# CELL MODELS
# The kit has Verilog for RVT only, so LVT and SLVT copies are made by name.
# Timing checks and the gates that only feed them are left out, because
# Icarus does not evaluate them and they cost most of the run time. Flop
# outputs get 20 ps, so that a zero-delay clock tree of any depth never races
# the data it launches. Clock gate outputs stay at zero delay.
sed -E '/^\s*\/\/ Timing/,/^\s*endspecify/d; s/delayed_//g; s/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' \
  "$cells"/asap7sc7p5t_AO_RVT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_*.v "$cells"/asap7sc7p5t_OA_RVT_*.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_*.v "$cells"/asap7sc7p5t_SIMPLE_RVT_*.v "$cells"/empty.v > "$out"/cells_R.v \
  || finish "note: cell models not found in $cells"
if ! grep -q 'buf #(0.02) (QN, int_fwire_IQN)' "$out"/cells_R.v || grep -q 'specify' "$out"/cells_R.v \
  || [ "$(grep -c '^module' "$out"/cells_R.v)" -lt 200 ]; then
  finish "note: cell models in $cells not in the expected form"
fi
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out"/cells_R.v > "$out"/cells_$vt.v
done

# NETLISTS AND PROBES
if ! ${PYTHON:-python3} "$here"/sim_setup.py "$kind" --out "$out" "$@" > "$out"/setup.log 2>&1; then
  setup_seconds=$((SECONDS - step_start))
  finish "note: netlist setup failed, see $out/setup.log"
fi
setup_seconds=$((SECONDS - step_start))

# COMPILE
step_start=$SECONDS
if ! iverilog -g2012 -s "$top_module" -I "$out" -o "$out"/sim.vvp "$bench" -f "$out"/sources.f \
  "$project"/models/fakeram_256x128.v "$project"/models/fakeram7_64x256.v \
  "$out"/cells_R.v "$out"/cells_L.v "$out"/cells_SL.v > "$out"/compile.log 2>&1; then
  compile_seconds=$((SECONDS - step_start))
  finish "note: compilation failed, see $out/compile.log"
fi
compile_seconds=$((SECONDS - step_start))

# SIMULATE
step_start=$SECONDS
timeout "${SIM_TIMEOUT:-1800}" vvp -n "$out"/sim.vvp > "$out"/sim.log 2>&1
status=$?
sim_seconds=$((SECONDS - step_start))
if [ $status -eq 124 ]; then
  finish "note: simulation stopped after ${SIM_TIMEOUT:-1800} s"
fi
if grep -q '^RESULT PASS' "$out"/sim.log && ! grep -q '^ERROR' "$out"/sim.log; then
  result=PASS
  finish "note: simulation passed"
fi
finish "note: simulation failed or did not finish, see $out/sim.log"
