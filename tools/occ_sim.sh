#!/bin/sh
# usage: tools/occ_sim.sh FILE_LIST TOP SEED [simulator words]
set -eu

if ! command -v poppy >/dev/null 2>&1; then
  echo "occ_sim: poppy is not installed" >&2
  exit 2
fi

list=$1
top=$2
seed=$3
shift 3

# kit cell models, zero delay
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for model in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
  if [ ! -f "$model" ]; then
    echo "occ_sim: missing cell model $model" >&2
    exit 2
  fi
done

exec poppy sim -F "$list" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -nospecify --timescale 1ns/1ps --threads 1 --build-threads 2 \
  --top "$top" --seed "$seed" "$@"
