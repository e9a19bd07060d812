#!/bin/sh
# Saturation flag tests on the RTL, or on a tile netlist
# Usage: tests/saturated/run.sh [BUILD_DIR] [--rtl DIR] [--netlist FILE] [--coverage]
# Exits 1 when a run fails, and 2 when a build fails or an input is missing.
set -u
cd "$(dirname "$0")/../.."
. tools/bench.sh

out=build/saturated
rtl=rtl
netlist=
coverage=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --coverage) coverage=--coverage; shift ;;
        -*) echo "saturated: unknown option $1"; exit 2 ;;
        *) out=$1; shift ;;
    esac
done
threads=4
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

[ -f "$rtl/dsg_tile_regs.v" ] || { echo "saturated: no RTL in $rtl"; exit 2; }

# Bench files: the design's list, each file taken from the RTL folder. A
# netlist replaces the files of the modules that it defines.
files=$(python3 - "$rtl" "$netlist" <<'EOF'
import json
import os
import re
import sys

rtl, netlist = sys.argv[1], sys.argv[2]
module = re.compile(r"^\s*module\s+(\w+)", re.M)
defined = set(module.findall(open(netlist).read())) if netlist else set()
files = []
for name in json.load(open("design.json"))["files"]:
    path = os.path.join(rtl, os.path.basename(name))
    if not defined & set(module.findall(open(path).read())):
        files.append(path)
print(" ".join(files + ([netlist] if netlist else [])))
EOF
) || { echo "saturated: cannot list the bench files"; exit 2; }

# Netlist: the program alone, in the four-state simulator. The unit bench
# needs the register block's own ports, which a netlist does not keep.
if [ -n "$netlist" ]; then
    # Cell models as the scan flush takes them: the kit's RVT models, copied
    # under the LVT and SLVT names
    cells=$out/cells
    mkdir -p "$cells"
    kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
    cat "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/empty.v" > "$cells/cells_R.v" \
        || { echo "saturated: the kit's cell models are missing"; exit 2; }
    for flavour in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/cells_R.v" > "$cells/cells_$flavour.v"
    done
    log=$out/netlist/saturated.log
    rm -f "$log"
    start=$(date +%s)
    make --no-print-directory -s -f tests/saturated/saturated.mk NETLIST_LOG="$log" \
        NETLIST_FILES="$files $cells/cells_R.v $cells/cells_L.v $cells/cells_SL.v $(echo sim/macros/*.v)" \
        netlist > /dev/null 2>&1
    finished=$(date +%s)
    if grep -qx "BENCH PASS" "$log" 2>/dev/null && ! grep -q "BENCH FAIL" "$log"; then
        echo "saturated program on $netlist: BENCH PASS ($((finished - start)) s)"
        exit 0
    fi
    grep -m 10 "ERROR\|error\|BENCH FAIL" "$log" 2>/dev/null || tail -5 "$log" 2>/dev/null
    echo "saturated program on $netlist: failed, see $log"
    exit 1
fi

# Locked bench on the RTL, with line coverage under BUILD_DIR/coverage
# if asked. The simulator's own build counts no coverage, so Verilator
# builds the coverage run (see tools/README.rst).
bench=$out/bench
rm -rf "$bench/obj"
mkdir -p "$bench"
bench_files="$files sim/macros/*.v sim/cells/*.v tb/dsg_tb.sv"
start=$(date +%s)
if [ -n "$coverage" ]; then
    verilator --binary --timing -j $threads --build-jobs $threads -Wno-fatal -Wno-lint -Wno-style --coverage \
        --top-module dsg_tb --Mdir "$bench/obj" -o dsg_tb $bench_files > "$bench/build.log" 2>&1
else
    bench_build dsg_tb "$bench/obj" $threads $bench_files > "$bench/build.log" 2>&1
fi || { tail -20 "$bench/build.log"; echo "saturated: the bench does not build"; exit 2; }
built=$(date +%s)
run_options=
if [ -n "$coverage" ]; then
    rm -f "$bench/coverage.dat"
    run_options=+verilator+coverage+file+$bench/coverage.dat
fi
"$bench/obj/dsg_tb" +test=saturated $run_options > "$bench/saturated.log" 2>&1
finished=$(date +%s)
status=0
if grep -qx "BENCH PASS" "$bench/saturated.log" && ! grep -q "BENCH FAIL\|%Error" "$bench/saturated.log"; then
    echo "saturated program: BENCH PASS (build $((built - start)) s, run $((finished - built)) s)"
else
    grep -m 10 "ERROR\|%Error\|BENCH FAIL" "$bench/saturated.log" || tail -5 "$bench/saturated.log"
    echo "saturated program: failed, see $bench/saturated.log"
    status=1
fi

if [ -n "$coverage" ]; then
    verilator_coverage --annotate "$out/coverage" "$bench/coverage.dat" > "$bench/coverage.log" 2>&1 \
        || { tail -5 "$bench/coverage.log"; echo "saturated: no coverage data"; exit 2; }
    echo "coverage annotated in $out/coverage"
fi

# Unit bench, four-state
unit_log=$out/unit/unit.log
rm -f "$unit_log"
make --no-print-directory -s -f tests/saturated/saturated.mk RTL_DIR="$rtl" UNIT_LOG="$unit_log" unit \
    > /dev/null 2>&1
if grep -q "^SATURATED UNIT PASS" "$unit_log" 2>/dev/null && ! grep -q "FAIL\|ERROR" "$unit_log"; then
    echo "unit bench: SATURATED UNIT PASS"
else
    grep -m 10 "ERROR\|FAIL\|error" "$unit_log" 2>/dev/null || tail -5 "$unit_log" 2>/dev/null
    echo "unit bench: failed, see $unit_log"
    status=1
fi

exit $status
