#!/bin/sh
# usage: .ci/flow.sh [DESIGN]
set -eu
cd "$(dirname "$0")/.."
DESIGN=${1:-dvmp}
export DESIGN

started=$(date +%s)
step() {
  echo "== $DESIGN $1"
  shift
  "$@"
  echo "   $(( $(date +%s) - started )) s so far"
}

step synthesis make synth
step layout make place
step equivalence make equivalence
step constraints make early
step floorplan make check-floorplan
step scan make check-scan
step "shift resets" make check-shift-resets
echo "$DESIGN flow passed in $(( $(date +%s) - started )) s"
