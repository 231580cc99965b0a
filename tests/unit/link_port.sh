#!/bin/sh
# Unit runs of dvmp_link_port against a link partner model.
# Usage: tests/unit/link_port.sh [NUM_TARGETS PORT [TEST...]]
set -eu
cd "$(dirname "$0")/../.."
targets=${1:-16}
port=${2:-0}
[ $# -ge 2 ] && shift 2 || set --
[ $# -eq 0 ] && set -- traffic burst retry window marker status errors link_reset mesh_reset
work=build/unit/link_${targets}_${port}
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_link_port -GNUM_TARGETS="$targets" -GPORT="$port" -Mdir "$work" \
  rtl/dvmp_link_port.sv rtl/dvmp_tx_fifo.sv rtl/dvmp_link_tx.sv rtl/dvmp_link_rx.sv \
  rtl/dvmp_link_cross.sv rtl/dvmp_event_cross.sv rtl/dvmp_sync.sv rtl/dvmp_fifo_ram.sv \
  rtl/dvmp_replay_ram.sv rtl/dvmp_reset_sync.sv rtl/dvmp_reset_ctrl.sv rtl/dvmp_reset_partner.sv \
  tests/unit/fakeregfile_32x46.sv tests/unit/fakeram_256x128.sv tests/unit/link_port_tb.sv \
  > "$work/build.log" 2>&1
passed=0
failed=0
for test in "$@"; do
  if "$work/Vtb_link_port" +test="$test" +verilator+seed+7 +verilator+rand+reset+2 > "$work/$test.log" 2>&1 \
    && grep -q "^TEST PASS" "$work/$test.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $test ($work/$test.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
