#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the testbench in Verilator and runs every bench run
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb_dev}
jobs=${JOBS:-3}
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")
mkdir -p "$build"
cd "$root"

# Design files, macro and clock-gate models, then the bench, as design.json lists them
mapfile -t sources < <(python3 - "$root/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
for name in ["models/ICGx1_ASAP7_75t_L.v", "models/fakeram_256x64.v", "models/fakeregfile_128x64.v"]:
    print(name)
for name in design["bench"]["files"]:
    print(name)
PY
)
mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")

if [ "${1:-}" != "--no-build" ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique --top-module boxfish_mte_tb \
        --Mdir "$build/obj" -j "$jobs" -o bench "${sources[@]}" > "$build/build.log" 2>&1 \
        || { tail -30 "$build/build.log"; exit 1; }
fi

# One log a run, judged as sign-off judges it
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    read -r -a words <<< "$run"
    start=$(date +%s.%N)
    "$build/obj/bench" +verilator+seed+1 "${words[@]}" "+period_ns=$period" > "$build/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^$' "$build/$name.log" | grep -v '^SIGNOFF\|^- ' | tail -1)
    verdict=PASS
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|ERROR' "$build/$name.log"; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %-5s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep '^FIGURE' "$build/$name.log" | tr '\n' ' ')"
done
exit $((failed > 0))
