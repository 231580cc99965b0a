#!/bin/sh
# Unit runs of the AHB-Lite bridge and register block, with the mesh units
# modelled by the bench.
# Usage: tests/unit/regs.sh [SEED...]
set -eu
cd "$(dirname "$0")/../.."
[ $# -eq 0 ] && set -- 1 2 3
work=build/unit/regs
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module dvmp_regs_tb -Mdir "$work" \
  rtl/dvmp_sync.sv rtl/dvmp_ahb_bridge.sv rtl/dvmp_regs.sv tests/unit/dvmp_regs_tb.sv \
  > "$work/build.log" 2>&1
passed=0
failed=0
for seed in "$@"; do
  if "$work/Vdvmp_regs_tb" +verilator+seed+"$seed" > "$work/seed_$seed.log" 2>&1 \
    && grep -q "^REGS PASS" "$work/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: seed $seed ($work/seed_$seed.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
