# Two-state testbench builds in Poppy's Verilator mode, for the scripts that
# source this file: tb/run_latency.sh, tb/run_assertions.sh and
# tests/saturated/run.sh

# Build TOP into the folder DIR as the program DIR/TOP:
# bench_build TOP DIR THREADS [OPTIONS] FILES...
bench_build() {
    build_top=$1
    build_dir=$2
    build_threads=$3
    shift 3
    poppy verilate --binary --timing -j "$build_threads" --build-jobs "$build_threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$build_top" --Mdir "$build_dir" -o "$build_top" "$@"
}
