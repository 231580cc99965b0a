#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# another seed, or another controller source to see the check fail
seed=${SEED:-1}
controller=$(realpath "${OCC_RTL:-$root/rtl/dvmp_occ.sv}")
cd "$root"
work=$root/build/infra/occ
mkdir -p "$work"
result=0

# the top must elaborate from every design file and macro model
design_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dvmp.json'))['files']))")
if [ -z "$design_files" ]; then
  echo "occ top: FAIL  no design files read from designs/dvmp.json"
  result=1
fi
for file in $design_files model/macros/*.sv; do
  if ! grep -qx "\.\./\.\./$file" tests/occ/occ_top.f; then
    echo "occ top: FAIL  tests/occ/occ_top.f lacks $file"
    result=1
  fi
done

# one testbench and the result line of each name
simulate() {
  bench=$1
  shift

  list=$work/$bench.f
  : > "$list"
  while read -r file; do
    case $file in
      */dvmp_occ.sv) echo "$controller" >> "$list" ;;
      *) echo "$(realpath "tests/occ/$file")" >> "$list" ;;
    esac
  done < "tests/occ/$bench.f"

  log=$work/$bench.seed$seed.log
  timeout 300 tools/occ_sim.sh "$list" "${bench}_tb" "$seed" > "$log" 2>&1
  status=$?

  for name in "$@"; do
    line=$(grep "^occ $name: \(PASS\|FAIL\)" "$log")
    count=$(printf '%s' "$line" | grep -c '^')
    if [ "$count" -ne 1 ]; then
      echo "occ $name: FAIL  $count result lines in $log"
      result=1
    else
      echo "$line"
      case $line in
        *": PASS"*) ;;
        *) result=1 ;;
      esac
    fi
  done

  if [ "$status" -ne 0 ]; then
    echo "occ: $bench exited with $status, see $log"
    result=1
  fi
}

simulate occ mesh link fabric
simulate occ_top "top mesh" "top mesh flop" "top link" "top link flop" "top fabric" "top fabric flop"
exit $result
