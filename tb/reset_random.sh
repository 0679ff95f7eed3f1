#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_RANDOM_DIR:-$root/build/reset_random}
# seed and start order of each run: both resets together, the core first, the configuration slave first
runs=${RESET_RANDOM_RUNS:-"11:0 12:1 13:2 14:0"}
jobs=${RESET_RANDOM_JOBS:-4}
test_args=${RESET_RANDOM_TEST:-"+test=resets"}

mkdir -p "$out"
cd "$root"

# sources from design.json, with the clock gate cell and the macro models named in the sign-off configuration
python3 - > "$out/files.f" <<'EOF'
import json
import tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/pucch_rx.toml", "rb"))
print("tb/models/ICGx1_ASAP7_75t_R.sv")
for macro in config.get("macro", []):
    for model in macro["model"]:
        print(model)
for name in design["files"] + design["bench"]["files"]:
    print(name)
EOF
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# build again only when a source has changed
stamp=$( (cat "$out/files.f"; echo tb/reset_random.sh) | xargs sha256sum | sha256sum | cut -d" " -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Irtl -Imodel -Itb --Mdir "$out/obj" -o bench --top-module "$top" -f "$out/files.f" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  echo "$stamp" > "$out/stamp"
fi

# Runs side by side. Assertions in the RTL are judged from the fourth clk_core edge on, since until the leaf
# resets act a unit's reset input is as random as the rest of its state.
status=0
for run in $runs; do
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+"${run%:*}" +verilator+error+limit+100000 \
    +start="${run#*:}" $test_args > "$out/run_${run/:/_}.log" 2>&1 &
done
wait
for run in $runs; do
  log=$out/run_${run/:/_}.log
  late=$(awk -F'[][]' '/%Error/ && $2 + 0 >= 2000' "$log" | head -5)
  last=$(grep -v -E '^(-|\[[0-9]+\] %Error)' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ -z "$late" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed ${run%:*}, start order ${run#*:}: pass"
  else
    echo "seed ${run%:*}, start order ${run#*:}: FAIL"
    { echo "$late"; grep -m 10 -E '^ERROR' "$log"; echo "$last"; } | grep -v '^$'
    status=1
  fi
done
exit $status
