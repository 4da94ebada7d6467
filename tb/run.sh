#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

build=build/tb/verilator
tests="workload reset_core reset_ring flush ring loops slots collide classes window memory random"

compile() {
    mkdir -p "$build"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        --top-module mvp_tb -Mdir "$build" \
        rtl/*.sv rtl/models/*.sv tb/models/icg_cell.sv tb/mvp_tb.sv \
        > "$build/compile.log" 2>&1 || { tail -40 "$build/compile.log"; exit 1; }
}

case "${1:-}" in
build)
    compile
    ;;
all)
    compile
    failed=0
    for test in $tests; do
        start=$(date +%s.%N)
        if "$build/Vmvp_tb" "+test=$test" +period_ns=1.25 > "$build/$test.log" 2>&1 \
            && ! grep -q 'BENCH FAIL\|%Error' "$build/$test.log" \
            && [ "$(grep -v '^- ' "$build/$test.log" | tail -1)" = "BENCH PASS" ]; then
            verdict=pass
        else
            verdict=FAIL
            failed=1
        fi
        end=$(date +%s.%N)
        awk -v test="$test" -v verdict="$verdict" -v start="$start" -v end="$end" \
            'BEGIN { printf "%-12s %s %6.2f s\n", test, verdict, end - start }'
    done
    exit $failed
    ;;
"")
    echo "usage: tb/run.sh build | TEST [PLUSARGS] | all" >&2
    exit 2
    ;;
*)
    [ -x "$build/Vmvp_tb" ] || compile
    test=$1
    shift
    "$build/Vmvp_tb" "+test=$test" "$@" +period_ns=1.25
    ;;
esac
