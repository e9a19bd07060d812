# Equivalence of a mutated RTL copy with the RTL, for tests/mutants/prove.sh,
# which sources this file.

# The candidate is synthesized and proved against a reference of the golden
# in mode replace: every power-up of the candidate must act as one of the
# golden, with scan held off. eqcheck refuses paths through symbolic links and
# inputs in its own folder, so WORK must be a real path and the inputs go one
# folder below it. Prints the verdict line and returns eqcheck's status.
# mutant_equivalence TOP GOLDEN_DIR CANDIDATE_DIR WORK
mutant_equivalence() {
    proof_top=$1
    proof_golden=$2
    proof_candidate=$3
    proof_work=$4
    proof_libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)

    rm -rf "$proof_work"
    mkdir -p "$proof_work/in"
    printf 'create_clock -name clk -period 0.8 [get_ports clk]\n' > "$proof_work/clock.sdc"
    gatesyn "$PWD/tools/synth.tcl" "$proof_top" "$proof_candidate" "$proof_work/clock.sdc" \
        "$proof_work/synth" 4 "RVT" "" > "$proof_work/synth.log" 2>&1 || { echo "synthesis failed"; return 5; }
    cp "$proof_work/synth/$proof_top.v" "$proof_work/in/net.v"
    cp -r "$proof_work/synth/stages" "$proof_work/in/stages"
    gatesyn ref --top "$proof_top" $(printf -- '--lib %s ' $proof_libs) -y "$proof_golden" +libext+.v \
        -o "$proof_work/in/ref.v" --findings "$proof_work/in/ref.found" "$proof_golden/$proof_top.v" \
        > "$proof_work/ref.log" 2>&1 || { echo "reference failed"; return 5; }

    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$proof_top'"
        echo "verilog_design2_top: '$proof_top'"
        echo "liberty_files:"
        printf "  - '%s'\n" $proof_libs
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "constants: {scan_en: 0}"
        echo "hints: ['in/stages']"
        echo "threads: 4"
        echo "budget_wall_s: 300"
    } > "$proof_work/job.yaml"
    ( cd "$proof_work" && eqcheck --config job.yaml > eqcheck.log 2>&1 )
    proof_status=$?
    grep -o 'Verdict: .*' "$proof_work/eqcheck.log" | cut -c1-160
    return $proof_status
}
