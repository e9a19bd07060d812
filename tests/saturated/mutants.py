"""Mutants of the saturation flag's logic, each of which run.sh must fail on."""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl")

CLEAR = "write_now && is_status && request_data[3]"


def chain(reset="!rst_n", clamp="add_clamped", clear=CLEAR, clear_first=False, hold=None):
    """The flag's if/else-if chain as dsg_tile_regs.v writes it, with one part changed."""
    set_branch = [f"else if ({clamp})", "    saturated <= 1'b1;"]
    clear_branch = [f"else if ({clear})", "    saturated <= 1'b0;"]
    lines = [f"if ({reset})", "    saturated <= 1'b0;"]
    lines += clear_branch + set_branch if clear_first else set_branch + clear_branch
    if hold:
        lines += ["else", f"    saturated <= {hold};"]
    return "".join(" " * 8 + line + "\n" for line in lines)


FLAG = chain()
CLAMP = "assign add_clamped = sum_valid & (total_low[32] | total_high[32]);"
STATUS = "value = {28'd0, saturated, bank_busy, tile_done, busy};"

# One operator, term or constant each of the flag, of add_clamped and of the
# STATUS read: name, file, text in rtl/, replacement. The flag holds through
# the chain's missing else, so flag_hold_lost adds one that sets it.
MUTANTS = [
    ("clamp_valid_inverted", "dsg_bank.v", CLAMP,
     "assign add_clamped = !sum_valid & (total_low[32] | total_high[32]);"),
    ("clamp_low_half_lost", "dsg_bank.v", CLAMP,
     "assign add_clamped = sum_valid & (1'b0 | total_high[32]);"),
    ("clamp_high_half_lost", "dsg_bank.v", CLAMP,
     "assign add_clamped = sum_valid & (total_low[32] | 1'b0);"),
    ("clamp_halves_and", "dsg_bank.v", CLAMP,
     "assign add_clamped = sum_valid & (total_low[32] & total_high[32]);"),
    ("clamp_valid_or", "dsg_bank.v", CLAMP,
     "assign add_clamped = sum_valid | (total_low[32] | total_high[32]);"),
    ("clamp_carry_bit_31", "dsg_bank.v", CLAMP,
     "assign add_clamped = sum_valid & (total_low[31] | total_high[31]);"),
    ("flag_reset_lost", "dsg_tile_regs.v", FLAG, chain(reset="1'b0")),
    ("flag_reset_inverted", "dsg_tile_regs.v", FLAG, chain(reset="rst_n")),
    ("flag_set_stuck_0", "dsg_tile_regs.v", FLAG, chain(clamp="1'b0")),
    ("flag_hold_lost", "dsg_tile_regs.v", FLAG, chain(hold="1'b1")),
    ("flag_clear_inverted", "dsg_tile_regs.v", FLAG, chain(clear=f"!({CLEAR})")),
    ("clear_on_read", "dsg_tile_regs.v", FLAG, chain(clear="1'b1 && is_status && request_data[3]")),
    ("clear_any_address", "dsg_tile_regs.v", FLAG, chain(clear="write_now && 1'b1 && request_data[3]")),
    ("clear_bit_2", "dsg_tile_regs.v", FLAG, chain(clear="write_now && is_status && request_data[2]")),
    ("clear_wins_over_clamp", "dsg_tile_regs.v", FLAG, chain(clear_first=True)),
    ("status_bit_4", "dsg_tile_regs.v", STATUS,
     "value = {27'd0, saturated, 1'b0, bank_busy, tile_done, busy};"),
    ("status_inverted", "dsg_tile_regs.v", STATUS,
     "value = {28'd0, !saturated, bank_busy, tile_done, busy};"),
]


# The mutant "assign add_clamped = (total_low[32] | total_high[32]);" is kept
# out of the runs and proved equivalent instead. A power that is not a valid
# add is zeroed on its way into the sum stage, so the carry rises without
# sum_valid only in the first cycle after a core reset of one edge. The top's
# core reset lasts at least 24 ns (27 edges), and the reset branch of the
# flag's chain comes ahead of the clamp. The proof takes the carry out on a
# port of its own, and must fail when one-edge resets are allowed.
EQUIVALENT = "clamp_valid_ignored"

PROOF_SCRIPT = """[tasks]
specified
one_edge

[options]
mode prove
depth 12
multiclock on
one_edge: expect fail

[engines]
smtbmc yices

[script]
read_verilog -sv -formal clamp_check.sv
read_verilog -sv dsg_bank.v dsg_clock_gate.v dsg_regfile_128x64.v ICGx1_ASAP7_75t_R.v
read_verilog -formal regfile_free.v
one_edge: chparam -set MIN_RESET_EDGES 1 bank_clamp_check
prep -top bank_clamp_check

[files]
{files}
"""


def prove_equivalent(out, rtl):
    """The formal check of EQUIVALENT: True when it holds and fails on one-edge resets."""
    folder = os.path.join(out, "proof")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(rtl, "dsg_bank.v")) as handle:
        bank = handle.read()
    port = "    output        add_clamped\n);"
    if bank.count(port) != 1 or bank.count(CLAMP) != 1:
        print("proof: the bank's clamp output is not where the proof expects it")
        return False
    bank = bank.replace(port, "    output        add_clamped,\n    output        carry_clamp\n);")
    bank = bank.replace(CLAMP, CLAMP + "\n    assign carry_clamp = total_low[32] | total_high[32];")
    with open(os.path.join(folder, "dsg_bank.v"), "w") as handle:
        handle.write(bank)
    files = [os.path.join(folder, "dsg_bank.v"), os.path.join(rtl, "dsg_clock_gate.v"),
             os.path.join(rtl, "dsg_regfile_128x64.v"), os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_R.v"),
             os.path.join(ROOT, "tests", "saturated", "clamp_check.sv"),
             os.path.join(ROOT, "tests", "saturated", "regfile_free.v")]
    with open(os.path.join(folder, "clamp.sby"), "w") as handle:
        handle.write(PROOF_SCRIPT.format(files="\n".join(files)))
    result = subprocess.run(["sby", "-f", "clamp.sby"], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=900)
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout)
    return result.returncode == 0


def run(out, rtl=None):
    """run.sh on one RTL folder: (exit status, {run: passed}, seconds)."""
    command = ["sh", os.path.join(ROOT, "tests", "saturated", "run.sh"), out]
    if rtl:
        command += ["--rtl", rtl]
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "run.log"), "w") as handle:
        handle.write(result.stdout)
    verdicts = {}
    for line in result.stdout.splitlines():
        for name, prefix in (("program", "saturated program:"), ("unit", "unit bench:")):
            if line.startswith(prefix):
                verdicts[name] = "PASS" in line
    return result.returncode, verdicts, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default=os.path.join(ROOT, "build", "saturated-mutants"),
                        help="build folder")
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    known = {name for name, _, _, _ in MUTANTS}
    unknown = set(arguments.names) - known
    if unknown:
        sys.exit(f"unknown mutants: {' '.join(sorted(unknown))}")
    selected = [mutant for mutant in MUTANTS if not arguments.names or mutant[0] in arguments.names]

    # Each mutant must change its text at exactly one place of rtl/.
    unusable = []
    for name, source, text, replacement in selected:
        with open(os.path.join(RTL, source)) as handle:
            found = handle.read().count(text)
        if found != 1:
            unusable.append(f"{name}: its text is found {found} times in {source}, not once")
        elif replacement == text:
            unusable.append(f"{name}: the replacement changes nothing")
    if unusable:
        print("\n".join(unusable))
        print("MUTANTS FAIL")
        return 2

    # The unchanged copy must pass, or no verdict below means anything.
    baseline = os.path.join(out, "baseline")
    os.makedirs(baseline, exist_ok=True)
    status, verdicts, seconds = run(baseline)
    if status != 0 or verdicts != {"program": True, "unit": True}:
        print(f"baseline: run.sh gave {status} {verdicts}, see {baseline}/run.log")
        return 2
    print(f"baseline: both runs pass ({seconds:.0f} s)")

    if prove_equivalent(out, RTL):
        print(f"{EQUIVALENT}: kept out, proved equivalent for resets of two edges or more, "
              "and the proof fails at one edge")
    else:
        print(f"{EQUIVALENT}: the equivalence proof failed, see {out}/proof/sby.log")
        return 2

    tried = len(selected)
    survivors = []
    broken = []
    lines = []
    for name, source, text, replacement in selected:
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(RTL, os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", source)
        with open(path) as handle:
            content = handle.read()
        with open(path, "w") as handle:
            handle.write(content.replace(text, replacement))

        status, verdicts, seconds = run(folder, os.path.join(folder, "rtl"))
        caught_by = [run_name for run_name, passed in sorted(verdicts.items()) if not passed]
        if status == 2 or set(verdicts) != {"program", "unit"}:
            verdict = f"no verdict (run.sh exit {status})"
            broken.append(name)
        elif caught_by:
            verdict = "caught by " + " and ".join(caught_by)
        else:
            verdict = "SURVIVED"
            survivors.append(name)
        line = f"{name:24s} {source:16s} {verdict} ({seconds:.0f} s)"
        lines.append(line)
        print(line, flush=True)

    with open(os.path.join(out, "mutants.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{tried - len(survivors) - len(broken)} of {tried} mutants caught")
    if survivors:
        print("survivors: " + " ".join(survivors))
    if broken:
        print("without a verdict: " + " ".join(broken))
    if survivors or broken:
        print("MUTANTS FAIL")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
