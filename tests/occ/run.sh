#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# another seed, or another controller source to see the check fail
seed=${SEED:-1}
controller=$(realpath "${OCC_RTL:-$root/rtl/dvmp_occ.sv}")
cd "$root"
work=$root/build/infra/occ
mkdir -p "$work"

list=$work/occ.f
: > "$list"
while read -r file; do
  case $file in
    */dvmp_occ.sv) echo "$controller" >> "$list" ;;
    *) echo "$(realpath "tests/occ/$file")" >> "$list" ;;
  esac
done < tests/occ/occ.f

log=$work/seed$seed.log
tools/occ_sim.sh "$list" occ_tb "$seed" > "$log" 2>&1
status=$?

result=0
for name in mesh link fabric; do
  line=$(grep "^occ $name: \(PASS\|FAIL\)" "$log")
  if [ -z "$line" ]; then
    echo "occ $name: FAIL  no result in $log"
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
  echo "occ: simulation exited with $status, see $log"
  result=1
fi
exit $result
