#!/usr/bin/env bash
set -uo pipefail

usage="usage: checks/assertions.sh OUT [--patch FILE] [--test NAME]..."
out=${1:?$usage}
shift
patch_file=
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --test) selected+=("$2"); shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
jobs=${ASSERTIONS_JOBS:-4}
run_timeout=${ASSERTIONS_TIMEOUT:-300}
mkdir -p "$out"/logs || exit 2
out=$(cd "$out" && pwd)
[ -z "$patch_file" ] || patch_file=$(realpath "$patch_file") || exit 2
cd "$project" || exit 2

rm -f "$out"/report.txt "$out"/results.txt "$out"/logs/*.log
report=$out/report.txt
check_start=$SECONDS

finish() {
  {
    [ -f "$out"/results.txt ] && cat "$out"/results.txt
    echo "runtime: build ${build_seconds:-0} s, runs ${run_seconds:-0} s, total $((SECONDS - check_start)) s"
    echo "$1"
  } > "$report"
  cat "$report"
  case $1 in PASS*) exit 0 ;; *) exit 1 ;; esac
}

# BENCH SETTINGS
# The runs, the bench top, its files and the clock period are taken from
# design.json, so that this build follows the bench that signoff runs.
settings=$(${PYTHON:-python3} - <<'EOF'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
for path in bench["files"]:
    print("file", path)
for path in bench.get("inc") or []:
    print("inc", path)
for define in bench.get("defines") or []:
    print("define", define)
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF
) || finish "FAIL clamp_enable_assertion design.json has no readable bench entry"

bench_top=$(sed -n 's/^top //p' <<< "$settings")
timescale=$(sed -n 's/^timescale //p' <<< "$settings")
period_ns=$(sed -n 's/^period //p' <<< "$settings")
mapfile -t bench_files < <(sed -n 's/^file //p' <<< "$settings")
mapfile -t bench_includes < <(sed -n 's/^inc /-I/p' <<< "$settings")
mapfile -t bench_defines < <(sed -n 's/^define /+define+/p' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$settings")

if [ ${#selected[@]} -gt 0 ]; then
  chosen=()
  for name in "${selected[@]}"; do
    found=0
    for plusargs in "${runs[@]}"; do
      if [[ " $plusargs " == *" +test=$name "* ]]; then
        chosen+=("$plusargs")
        found=1
      fi
    done
    [ $found = 1 ] || finish "FAIL clamp_enable_assertion test $name not among the bench runs"
  done
  runs=("${chosen[@]}")
fi
[ ${#runs[@]} -gt 0 ] || finish "FAIL clamp_enable_assertion no bench runs in design.json"

# RTL
# A bad case is applied to a copy of rtl/, never to rtl/ itself.
rtl=rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out"/rtl
  mkdir -p "$out"/rtl
  cp rtl/*.sv "$out"/rtl/
  patch -p1 --batch --forward -d "$out" < "$patch_file" > "$out"/logs/patch.log 2>&1 \
    || finish "FAIL clamp_enable_assertion $patch_file does not apply, see $out/logs/patch.log"
  rtl=$out/rtl
fi
[ -f "$rtl"/ore_pkg.sv ] || finish "FAIL clamp_enable_assertion $rtl/ore_pkg.sv missing"
rtl_files=("$rtl"/ore_pkg.sv)
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl"/ore_pkg.sv ] || rtl_files+=("$file")
done

# The clamp enable check is the first assertion after its section label in
# the top, and Verilator names it by file and line when it fails.
clamp_line=$(awk '/\/\/ CLAMP ENABLE CHECK/ { inside = 1 } inside && /assert *\(/ { print FNR; exit }' "$rtl"/ore.sv)
[ -n "$clamp_line" ] || finish "FAIL clamp_enable_assertion no clamp enable assertion found in $rtl/ore.sv"
clamp_message="%Error: ore.sv:$clamp_line: Assertion failed in $bench_top.dut:"

# KIT CELLS
# The RTL instantiates two kit cells. Their models are copied here without
# the timing blocks, whose delayed_ nets Verilator leaves undriven.
{
  awk '/^primitive altos_latch /,/^endprimitive/' "$cells"/asap7sc7p5t_INVBUF_RVT_*.v
  awk '/^module AND2x2_ASAP7_75t_R /,/^endmodule/' "$cells"/asap7sc7p5t_SIMPLE_RVT_*.v
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells"/asap7sc7p5t_SEQ_RVT_*.v
} 2> /dev/null | sed -E '/^\s*\/\/ Timing/,/^\s*endspecify/d; s/delayed_//g' > "$out"/kit_cells.v
for cell in AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R; do
  grep -q "^module $cell " "$out"/kit_cells.v || finish "FAIL clamp_enable_assertion kit model of $cell not found in $cells"
done
grep -q '^endprimitive' "$out"/kit_cells.v || finish "FAIL clamp_enable_assertion kit latch primitive not found in $cells"

# BUILD
# The bench's tests are inlined into one large function, which takes about
# ten minutes to compile at -Os and one minute at -O0. The runs are short,
# so the build is left unoptimized.
version=$(verilator --version 2> /dev/null | awk '{ print $2 }')
[ "${version%%.*}" = 5 ] || finish "FAIL clamp_enable_assertion Verilator 5 not found (got '${version:-none}')"
step_start=$SECONDS
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -MAKEFLAGS "OPT_FAST=-O0" \
  --top-module "$bench_top" --timescale "$timescale" "${bench_includes[@]}" "${bench_defines[@]}" \
  -Mdir "$out"/obj -o "$bench_top" \
  "${rtl_files[@]}" models/*.v "$out"/kit_cells.v "${bench_files[@]}" > "$out"/logs/build.log 2>&1
status=$?
build_seconds=$((SECONDS - step_start))
[ $status -eq 0 ] && [ -x "$out"/obj/"$bench_top" ] \
  || finish "FAIL clamp_enable_assertion bench build failed, see $out/logs/build.log"
grep -qF "ore.sv:$clamp_line: Assertion failed" "$out"/obj/*.cpp \
  || finish "FAIL clamp_enable_assertion rtl/ore.sv:$clamp_line not compiled into the bench"
echo "clamp enable assertion rtl/ore.sv:$clamp_line compiled in" > "$out"/results.txt

# RUNS
# Each run is judged on its own log. Verilator stops at the first failed
# assertion, so a run that trips one never reaches its pass line.
judge() {
  local name=$1 status=$2 seconds=$3 log=$4 seed
  seed=$(sed -n 's/^test [^ ]* seed \([0-9]*\) .*/\1/p' "$log" | head -n 1)
  if grep -qF "$clamp_message" "$log"; then
    echo "$name FAIL clamp enable assertion (rtl/ore.sv:$clamp_line) failed at $(grep -F "$clamp_message" "$log" | head -n 1 | sed 's/^\[ *\([^]]*\)\].*/\1/')"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "$name FAIL bench reported errors: $(grep -m 1 '^ERROR' "$log")"
  elif grep -q 'Assertion failed' "$log"; then
    echo "$name FAIL $(grep -m 1 'Assertion failed' "$log" | sed 's/^\[[^]]*\] *//')"
  elif [ "$status" -eq 124 ]; then
    echo "$name FAIL no end within $run_timeout s"
  elif [ "$status" -ne 0 ]; then
    echo "$name FAIL exit status $status: $(grep -m 1 '%Error' "$log")"
  elif [ -z "$seed" ]; then
    echo "$name FAIL run header missing"
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "$name FAIL last bench line is not BENCH PASS"
  else
    echo "$name PASS seed $seed, $seconds s"
  fi
}

run() {
  local plusargs=$1 name log start status
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  log=$out/logs/$name.log
  start=$SECONDS
  timeout "$run_timeout" "$out"/obj/"$bench_top" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  judge "$name" $status $((SECONDS - start)) "$log" > "$out"/logs/"$name".result
}

step_start=$SECONDS
rm -f "$out"/logs/*.result
for plusargs in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run "$plusargs" &
done
wait
run_seconds=$((SECONDS - step_start))

for plusargs in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs")
  if [ -s "$out"/logs/"$name".result ]; then
    cat "$out"/logs/"$name".result >> "$out"/results.txt
  else
    echo "$name FAIL no result" >> "$out"/results.txt
  fi
done

failed=$(grep -c '^[^ ]* FAIL' "$out"/results.txt)
if [ "$failed" -eq 0 ]; then
  finish "PASS assertions"
fi
if grep -q ' FAIL clamp enable assertion' "$out"/results.txt; then
  finish "FAIL clamp_enable_assertion fails in $(grep ' FAIL clamp enable assertion' "$out"/results.txt | cut -d' ' -f1 | paste -sd, -), $failed of ${#runs[@]} runs failed"
fi
finish "FAIL clamp_enable_assertion $failed of ${#runs[@]} runs failed for other reasons"
