#!/bin/sh
# Weight table reads against a busy tile with one facet pipeline
# Usage: tests/weight_read/run.sh [BUILD_DIR] [--rtl DIR] [--period NS]
# Exits 1 when the run fails, and 2 when an input is missing or the
# simulation gives no verdict.
set -u
cd "$(dirname "$0")/../.."

out=build/weight_read
rtl=rtl
period=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        -*) echo "weight read: unknown option $1"; exit 2 ;;
        *) out=$1; shift ;;
    esac
done
mkdir -p "$out" || { echo "weight read: cannot make $out"; exit 2; }

[ -f "$rtl/dsg_tile.v" ] || { echo "weight read: no RTL in $rtl"; exit 2; }
[ -f tests/weight_read/weight_read_tb.sv ] || { echo "weight read: the bench is missing"; exit 2; }

# The design's files, each taken from the RTL folder, and the macro and
# cell models
files=$(python3 - "$rtl" <<'PYTHON'
import json
import os
import sys

files = [os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open("design.json"))["files"]]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(files))
PYTHON
) || { echo "weight read: cannot list the RTL files"; exit 2; }
models=$(echo sim/macros/*.v sim/cells/*.v)
for model in $models; do
    [ -f "$model" ] || { echo "weight read: no model $model"; exit 2; }
done

log=$out/run.log
rm -f "$log"
args=
[ -n "$period" ] && args=+period_ns=$period
start=$(date +%s)
timeout 600 make --no-print-directory -s -f tests/weight_read/weight_read.mk WEIGHT_READ_LOG="$log" \
    WEIGHT_READ_FILES="$files $models" WEIGHT_READ_ARGS="$args" run > /dev/null 2>&1
finished=$(date +%s)

if ! grep -q "^BENCH" "$log" 2> /dev/null; then
    tail -5 "$log" 2> /dev/null
    echo "weight read: the simulation gave no verdict, see $log"
    exit 2
fi
grep "^trial" "$log"
if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
    echo "weight read bench: BENCH PASS ($((finished - start)) s)"
    exit 0
fi
grep -m 10 "ERROR" "$log"
echo "weight read bench: failed, see $log"
exit 1
