#!/bin/sh
# usage: tools/bench_poppy.sh [plusargs]
# One run of the top-level testbench in the four-state simulator, against the
# RTL listed in designs/$DESIGN.json (dvmp unless set). Without plusargs it
# runs +test=empty_sets.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if ! command -v poppy >/dev/null 2>&1; then
  echo "bench_poppy: poppy is not installed" >&2
  exit 2
fi

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=""
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
             asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v; do
  if [ ! -f "$cells/$model" ]; then
    echo "bench_poppy: missing cell model $cells/$model" >&2
    exit 2
  fi
  libraries="$libraries -v $cells/$model"
done

design=${DESIGN:-dvmp}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/$design.json'))['files']))")
defines=$(python3 -c "import json; print(' '.join('+define+%s=%s' % item for item in json.load(open('designs/$design.json')).get('defines', {}).items()))")
if [ $# -eq 0 ]; then
  set -- +test=empty_sets
fi

mkdir -p build/$design/tb/poppy
# shellcheck disable=SC2086
poppy sim --timescale 1ns/1ps --top dvmp_tb --build-threads 4 -Itb -nospecify $defines \
  model/dvmp_model.sv tb/dvmp_link_partner.sv $rtl model/macros/*.sv tb/dvmp_tb.sv $libraries \
  "$@" +period_ns=1.0 > build/$design/tb/poppy/run.log 2>&1 || true
grep -v ': warning: ' build/$design/tb/poppy/run.log | tail -n 3
tail -n 20 build/$design/tb/poppy/run.log | grep -qx 'BENCH PASS'
