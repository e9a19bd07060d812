#!/bin/sh
# Builds the latency bench in the simulator under build/latency and runs it,
# on the RTL in RTL_DIR (default rtl/).
set -e
cd "$(dirname "$0")/.."
. tools/bench.sh
out=build/latency
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"
bench_build dsg_latency_tb "$out/obj" 2 \
    "$rtl"/*.v sim/macros/*.v sim/cells/*.v tb/dsg_latency_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/dsg_latency_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
