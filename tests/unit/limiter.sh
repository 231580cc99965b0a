#!/bin/sh
# Unit runs of dvmp_limiter behind a transmit FIFO and link port model.
# Usage: tests/unit/limiter.sh [SEED...]
set -eu
cd "$(dirname "$0")/../.."
[ $# -eq 0 ] && set -- 1 2 3
work=build/unit/limiter
mkdir -p "$work"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module dvmp_limiter_tb -Mdir "$work" \
  rtl/dvmp_limiter.sv tests/unit/dvmp_limiter_tb.sv > "$work/build.log" 2>&1
passed=0
failed=0
for seed in "$@"; do
  if "$work/Vdvmp_limiter_tb" +seed="$seed" > "$work/seed_$seed.log" 2>&1 \
    && grep -q "^LIMITER PASS" "$work/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: seed $seed ($work/seed_$seed.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
