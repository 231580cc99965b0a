#!/bin/sh
# usage: tests/scan/run.sh [NETLIST [CHAIN_REPORT]]
# Shifts a pattern through every scan chain of the netlist and checks what comes out.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/${DESIGN:-dvmp}/flow/placed.v}
report=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
build=$(realpath -m "${SCAN_BUILD:-$root/build/${DESIGN:-dvmp}/scan}")
started=$(date +%s)

if [ ! -f "$netlist" ]; then
  echo "scan shift FAIL: no netlist $netlist"
  exit 1
fi
mkdir -p "$build/cells"
rm -f "$build/expected.json" "$build/scan_out.txt"

# kit cell models, with copies renamed for the LVT and SLVT cells, which share
# the RVT function
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
list=$build/files.f
: > "$list"
models=""
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
             asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
             asap7sc7p5t_OA_RVT_TT_201020.v empty.v; do
  if [ ! -f "$cells/$model" ]; then
    echo "scan shift FAIL: missing cell model $cells/$model"
    exit 1
  fi
  echo "-v $cells/$model" >> "$list"
  models="$models $cells/$model"
  for flavour in L SL; do
    copy=$build/cells/${model%.v}_$flavour.v
    sed "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$flavour/" "$cells/$model" > "$copy"
    echo "-v $copy" >> "$list"
  done
done
for macro in "$root"/model/macros/*.sv; do
  echo "$macro" >> "$list"
  models="$models $macro"
done
realpath "$netlist" >> "$list"
echo "$root/tests/scan/scan_tb.sv" >> "$list"

# chains from the netlist, and the patterns to shift
settings=$(python3 "$root/tests/scan/chains.py" prepare "$netlist" "$report" "$build" $models)
if [ $? -ne 0 ]; then
  echo "$settings"
  exit 1
fi
eval "$settings"

log=$build/sim.log
timeout 600 "$root/tools/scan_sim.sh" "$list" scan_tb \
  "+patterns=$build/patterns.hex" "+out=$build/scan_out.txt" "+cycles=$cycles" "+warmup=$warmup" \
  > "$log" 2>&1
status=$?

grep '^scan_tb:' "$log"
python3 "$root/tests/scan/chains.py" check "$build"
result=$?
if [ $status -ne 0 ] || ! grep -q "^scan_tb: $cycles cycles shifted" "$log"; then
  tail -20 "$log"
  echo "scan shift FAIL: simulator exited with $status, log in $log"
  result=1
fi
echo "scan shift took $(( $(date +%s) - started )) s"
exit $result
