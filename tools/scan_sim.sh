#!/bin/sh
# usage: tools/scan_sim.sh FILE_LIST TOP [plusargs]
# Zero-delay, four-state simulation of a netlist with its cell and macro models.
set -eu

if ! command -v poppy >/dev/null 2>&1; then
  echo "scan_sim: poppy is not installed" >&2
  exit 2
fi

list=$1
top=$2
shift 2

exec poppy sim -f "$list" -nospecify --timescale 1ns/1ps \
  --threads "${SCAN_SIM_THREADS:-4}" --build-threads 4 \
  --top "$top" --seed 1 "$@"
