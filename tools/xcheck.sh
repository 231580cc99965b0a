#!/bin/sh
# usage: tools/xcheck.sh [RTL_DIR]
# Four-state simulation of the top from unknown state through each reset.
# DESIGN=dvmp16 builds the RTL with the defines of designs/dvmp16.json.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
design=${DESIGN:-dvmp}
build=${XCHECK_BUILD:-$root/build/$design/xcheck}
defines=$(python3 -c "import json; print(' '.join('+define+%s=%s' % item for item in json.load(open('$root/designs/$design.json')).get('defines', {}).items()))")
mkdir -p "$build"

if ! command -v poppy >/dev/null 2>&1; then
  echo "xcheck: poppy is not installed" >&2
  exit 2
fi

# kit cells instantiated in the RTL, zero delay
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
list=$build/files.f
: > "$list"
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
             asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v; do
  if [ ! -f "$cells/$model" ]; then
    echo "xcheck: missing cell model $cells/$model" >&2
    exit 2
  fi
  echo "-v $cells/$model" >> "$list"
done

sources=$(ls "$rtl"/*.sv "$root"/model/macros/*.sv 2>/dev/null)
if [ -z "$sources" ]; then
  echo "xcheck: no sources in $rtl" >&2
  exit 2
fi
for source in $sources "$root/tests/xcheck/dvmp_xcheck_tb.sv"; do
  echo "$source" >> "$list"
done

log=$build/xcheck.log
# shellcheck disable=SC2086
poppy sim -f "$list" $defines -nospecify --timescale 1ns/1ps --threads 1 --build-threads 2 \
  --top dvmp_xcheck_tb --seed 1 > "$log" 2>&1
status=$?
grep -E "XCHECK|rror" "$log" | head -30

# only a finished run with its pass line passes
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  echo "xcheck: failed (simulator exit $status), log in $log"
  exit 1
fi
echo "xcheck: passed"
