#!/bin/bash
# usage: tools/ctrl_benches.sh [poppy|verilator|both] [bench ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/ctrl
build=${CTRL_BUILD:-$root/build/units/ctrl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mode=${1:-both}
shift || true
benches=${*:-wrappers axil_regs re_ring desc_queue job_ingest}
seed=${SEED:-1}
mkdir -p "$build"

passed=0
failed=0

for bench in $benches; do
  top=tb_$bench

  if [ "$mode" != verilator ]; then
    log=$build/$bench.poppy.log
    poppy sim -F "$here/$bench.f" -v "$cells" --timescale 1ps/1ps --top "$top" --seed "$seed" >"$log" 2>&1
    status=$?
    summary=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 failed'; then
      passed=$((passed + 1))
      echo "poppy $bench: $summary"
    else
      failed=$((failed + 1))
      echo "poppy $bench: FAILED (exit $status) $summary, see $log"
    fi
  fi

  if [ "$mode" != poppy ]; then
    log=$build/$bench.verilator.log
    objdir=$build/verilator_$bench
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --timescale 1ps/1ps --top-module "$top" -Mdir "$objdir" -F "$here/$bench.f" -v "$cells" \
      >"$log" 2>&1 && "$objdir/V$top" +verilator+seed+$seed +verilator+error+limit+100 >>"$log" 2>&1
    status=$?
    summary=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
    if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 failed'; then
      passed=$((passed + 1))
      echo "verilator $bench: $summary"
    else
      failed=$((failed + 1))
      echo "verilator $bench: FAILED (exit $status) $summary, see $log"
    fi
  fi
done

echo "ctrl benches: $passed passed, $failed failed"
[ $failed -eq 0 ]
