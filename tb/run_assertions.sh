#!/bin/sh
# Builds the top-level bench with the assertions of tb/dsg_checks.sv bound
# into the RTL, and runs the smoke, ring, reset, workload, period, samebin and
# weightread programs with clk at 800 ps. The sign-off bench may not bind into the design, so these
# assertions run here.
# Usage: tb/run_assertions.sh [build folder, default build/assertions]
set -e
cd "$(dirname "$0")/.."
. tools/bench.sh
out=${1:-build/assertions}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_build dsg_tb "$out/obj" 2 \
    $files sim/macros/*.v sim/cells/*.v tb/dsg_checks.sv tb/dsg_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
for test in smoke ring reset workload period samebin weightread; do
    "$out/obj/dsg_tb" +test=$test +period_ns=0.8 > "$out/$test.log" 2>&1 || true
    if grep -qx "BENCH PASS" "$out/$test.log" && ! grep -q "BENCH FAIL\|%Error" "$out/$test.log"; then
        echo "$test: BENCH PASS"
    else
        grep -m 5 "Error\|ERROR\|BENCH FAIL" "$out/$test.log" || tail -5 "$out/$test.log"
        echo "$test: failed"
        exit 1
    fi
done
