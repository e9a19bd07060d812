#!/bin/sh
# The locked runs with clk at 799 ps on routed netlists
# Usage: tests/phase/run.sh BUILD_DIR TILE_NETLIST [TOP_NETLIST]
# With the tile's netlist alone, the tiles are routed inside the RTL top;
# with both, the whole block is routed. Exits 1 when a run fails, and 2 when
# an input is missing.
set -u
cd "$(dirname "$0")/../.."
out=$1
tile=$2
top=${3:-}
period=0.799
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for netlist in "$tile" $top; do
    [ -s "$netlist" ] || { echo "phase runs: no netlist $netlist"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# Cell models as the scan flush takes them: the kit's RVT models, copied
# under the LVT and SLVT names
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/empty.v" > "$out/cells_R.v" \
    || { echo "phase runs: the kit's cell models are missing"; exit 2; }
for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" > "$out/cells_$flavour.v"
done

# Design files that no netlist defines, then the netlists
files=$(python3 - "$tile" "$top" <<'PYTHON'
import json
import re
import sys

module = re.compile(r"^\s*module\s+(\w+)", re.M)
netlists = [name for name in sys.argv[1:] if name]
defined = set()
for name in netlists:
    defined |= set(module.findall(open(name).read()))
files = [name for name in json.load(open("design.json"))["files"]
         if not defined & set(module.findall(open(name).read()))]
print(" ".join(files + netlists))
PYTHON
) || { echo "phase runs: cannot list the bench files"; exit 2; }

# The bench's own runs, each with the period ahead of any that follows
python3 -c 'import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    print(args)' > "$out/runs.txt" || { echo "phase runs: cannot read the bench's runs"; exit 2; }
[ -s "$out/runs.txt" ] || { echo "phase runs: the bench has no runs"; exit 2; }

status=0
count=0
while read -r args; do
    name=$(echo "$args" | sed -e 's/+//g; s/ /,/g; s/=/-/g')
    log=$out/$name.log
    make --no-print-directory -s -f tests/phase/phase.mk PHASE_LOG="$log" PHASE_ARGS="$args +period_ns=$period" \
        PHASE_FILES="$files $out/cells_R.v $out/cells_L.v $out/cells_SL.v $(echo sim/macros/*.v)" run > /dev/null 2>&1
    count=$((count + 1))
    if ! head -1 "$log" 2>/dev/null | grep -q "clk period 799 ps"; then
        echo "$name: the run did not take clk at 799 ps, see $log"
        status=1
    elif grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "$name: BENCH PASS"
    else
        grep -m 5 "ERROR\|error\|BENCH FAIL" "$log" 2>/dev/null || tail -5 "$log" 2>/dev/null
        echo "$name: failed, see $log"
        status=1
    fi
done < "$out/runs.txt"
[ $count -gt 0 ] || { echo "phase runs: no run was made"; exit 2; }
[ $status -eq 0 ] && echo "PHASE RUNS PASS: $count runs at 799 ps" || echo "PHASE RUNS FAIL"
exit $status
