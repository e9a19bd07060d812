#!/bin/bash
# Proofs that two surviving mutants of the top change no output, each beside a control mutant that must fail
set -u
cd "$(dirname "$0")/../.."
. tools/mutant_proof.sh
work=$(realpath -m build/mutants)
failures=0

# Copy of rtl/ in FOLDER, with TEXT in FILE replaced: mutate FOLDER FILE TEXT REPLACEMENT
mutate() {
    rm -rf "$1"
    mkdir -p "$1"
    cp rtl/*.v tests/mutants/seq_tile3.v "$1/"
    python3 - "$1/$2" "$3" "$4" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
assert text.count(old) == 1, f"{old!r} not found once in {path}"
open(path, "w").write(text.replace(old, new))
PY
}

# expect VERDICT NAME STATUS, where VERDICT is pass or fail
expect() {
    if { [ "$1" = pass ] && [ "$3" -ne 0 ]; } || { [ "$1" = fail ] && [ "$3" -ne 1 ]; }; then
        echo "$2: exit $3, expected to $1"
        failures=$((failures + 1))
    fi
}

# u_tile3.tile_number[0] stuck at 1: tile 3's number is tied to 3, so the
# bit is 1 from the first edge on. The sequencer is the register's only load.
tile_id=".tile_id        (tile_number),"
mutate "$work/tile3/golden" seq_tile3.v "$tile_id" "$tile_id"
mutate "$work/tile3/mutant" seq_tile3.v "$tile_id" ".tile_id        ({tile_number[1], 1'b1}),"
mutate "$work/tile3/control" seq_tile3.v "$tile_id" ".tile_id        ({1'b0, tile_number[0]}),"
echo "tile_number[0] stuck at 1, tile 3:"
mutant_equivalence seq_tile3 "$work/tile3/golden" "$work/tile3/mutant" "$work/tile3/proof"
expect pass "tile_number[0] stuck at 1" $?
echo "control, tile_number[1] stuck at 0:"
mutant_equivalence seq_tile3 "$work/tile3/golden" "$work/tile3/control" "$work/tile3/proof_control"
expect fail "control tile_number[1] stuck at 0" $?

# g_bank[2].g_slot[15].u_gate.enable without !rst_n: the slot is not loaded
# during a reset, and nothing reads it before its first write after one.
slot_enable=".enable      (take0 || take1 || !rst_n),"
mutate "$work/slot/mutant" dsg_merge.v "$slot_enable" \
    ".enable      (take0 || take1 || ((bank == 2 && slot == 15) ? 1'b0 : !rst_n)),"
mutate "$work/slot/control" dsg_merge.v "$slot_enable" \
    ".enable      (take0 || ((bank == 2 && slot == 15) ? 1'b0 : take1) || !rst_n),"
for name in mutant control; do
    folder=$work/slot/proof_$name
    rm -rf "$folder"
    mkdir -p "$folder"
    python3 tests/mutants/merge_formal.py rtl/dsg_merge.v merge_golden "$folder/merge_golden.v"
    python3 tests/mutants/merge_formal.py "$work/slot/$name/dsg_merge.v" merge_mutant "$folder/merge_mutant.v"
    cp tests/mutants/merge_miter.sv tests/mutants/merge_slot.sby "$folder/"
    # The control's difference needs the slot's first write, 8 cycles after
    # a reset, so it is searched for from zeros to a depth of 10.
    if [ $name = control ]; then
        sed -i 's/^mode prove/mode bmc/; s/^depth 2/depth 10/' "$folder/merge_slot.sby"
    fi
    echo "slot enable, $name:"
    ( cd "$folder" && timeout 900 sby -f merge_slot.sby > sby.log 2>&1 )
    status=$?
    grep -o 'DONE .*\|summary: successful.*\|summary:   failed assertion.*\|Assert failed in .*' "$folder/sby.log"
    [ $status -eq 2 ] && status=1
    if [ $name = mutant ]; then expect pass "slot enable without reset" $status; else expect fail "control slot without take1" $status; fi
done

if [ $failures -ne 0 ]; then
    echo "MUTANT PROOFS FAIL ($failures)"
    exit 1
fi
echo "MUTANT PROOFS PASS"
