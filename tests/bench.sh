#!/bin/bash
# Build the testbench with Verilator and run every run of the bench.
# RTL=<file list> replaces the RTL sources (for example a port-list stub).
# DESIGN=dvmp16 builds the RTL with the defines of designs/dvmp16.json.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN:-dvmp}
build=$root/build/$design/tb
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=retry"
  "+test=reset_mesh"
  "+test=reset_link"
  "+test=reset_fab"
  "+test=late_acks"
  "+test=flush"
  "+test=empty_sets"
  "+test=throttle"
  "+test=sync"
  "+test=ahb"
)

if [ -n "${RTL:-}" ]; then
  rtl=($RTL)
else
  rtl=($(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/$design.json'))['files']))") \
       $(ls "$root"/model/macros/*.sv))
fi

# kit cells instantiated in the RTL (clock gates, controller gates)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=()
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
             asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v; do
  if [ ! -f "$cells/$model" ]; then
    echo "missing cell model $cells/$model"
    exit 1
  fi
  libraries+=(-v "$cells/$model")
done

defines=($(cd "$root" && python3 -c "import json; print(' '.join('+define+%s=%s' % item for item in json.load(open('designs/$design.json')).get('defines', {}).items()))"))

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dvmp_tb -Mdir "$build/obj" -o dvmp_tb "${defines[@]}" \
  -Itb model/dvmp_model.sv tb/dvmp_link_partner.sv "${rtl[@]}" tb/dvmp_tb.sv "${libraries[@]}" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  t0=$(date +%s.%N)
  timeout 120 "$build/obj/dvmp_tb" $run +period_ns=1.0 > "$log" 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v "^- " "$log" | tail -n 1)
  printf '%-22s %6.1f s  %s\n' "$name" "$(echo "$t1 - $t0" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
  fi
done
end=$(date +%s.%N)
printf 'total %.1f s, %d of %d runs failed\n' "$(echo "$end - $start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
