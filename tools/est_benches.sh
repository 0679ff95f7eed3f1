#!/bin/bash
# usage: tools/est_benches.sh [poppy|verilator|both] [bench ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/est
build=$root/build/units/est
mode=${1:-both}
shift || true
benches=${*:-sincos dmrs_gold dmrs_gen chan_est}
seed=${SEED:-1}
mkdir -p "$build"

passed=0
failed=0

check() {
  local tool=$1 bench=$2 status=$3 log=$4 summary
  summary=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ "$status" -eq 0 ] && echo "$summary" | grep -q ' 0 failed'; then
    passed=$((passed + 1))
    echo "$tool $bench: $summary"
  else
    failed=$((failed + 1))
    echo "$tool $bench: FAILED (exit $status) $summary, see $log"
  fi
}

for bench in $benches; do
  top=${bench}_tb

  if [ "$mode" != verilator ]; then
    log=$build/$bench.poppy.log
    timeout 1200 poppy sim -F "$here/$bench.f" --timescale 1ns/1ps --top "$top" --seed "$seed" >"$log" 2>&1
    check poppy "$bench" $? "$log"
  fi

  if [ "$mode" != poppy ]; then
    log=$build/$bench.verilator.log
    objdir=$build/verilator_$bench
    timeout 1200 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$objdir" -F "$here/$bench.f" >"$log" 2>&1 \
      && timeout 1200 "$objdir/V$top" +verilator+seed+$seed +verilator+error+limit+100 >>"$log" 2>&1
    check verilator "$bench" $? "$log"
  fi
done

echo "est benches: $passed passed, $failed failed"
[ $failed -eq 0 ]
