#!/bin/sh
# Unit runs of dvmp_mesh against a link and requester model, with the
# register block replaced by a stub that the bench drives.
# Usage: tests/unit/mesh.sh [NUM_TARGETS [SEED...]]
set -eu
cd "$(dirname "$0")/../.."
targets=${1:-16}
[ $# -ge 1 ] && shift
[ $# -eq 0 ] && set -- 1 2 3
work=build/unit/mesh_${targets}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_mesh -GNUM_TARGETS="$targets" -Mdir "$work" \
  rtl/dvmp_clock_gate.sv rtl/dvmp_entry_pick.sv rtl/dvmp_queues.sv rtl/dvmp_collector.sv \
  rtl/dvmp_sync_lane.sv rtl/dvmp_fanout.sv rtl/dvmp_tracker.sv rtl/dvmp_scheduler.sv \
  rtl/dvmp_ingress.sv rtl/dvmp_response.sv rtl/dvmp_mesh.sv rtl/dvmp_limiter.sv \
  rtl/dvmp_payload_ram.sv rtl/dvmp_mask_ram.sv model/macros/fakeram_256x64.sv \
  model/macros/fakeregfile_128x64.sv tests/unit/mesh_regs_stub.sv tests/unit/mesh_tb.sv \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/build.log" 2>&1
passed=0
failed=0
for seed in "$@"; do
  if "$work/Vtb_mesh" +seed="$seed" > "$work/seed_$seed.log" 2>&1 \
    && grep -q "^TEST PASS" "$work/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: seed $seed ($work/seed_$seed.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
