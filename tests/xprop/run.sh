#!/bin/sh
# ============================================================================
# run.sh  four-state reset simulation of one level
# ============================================================================
# tests/xprop/run.sh LEVEL [--case DIR | --bad]   from the project's root
# With --case, DIR/LEVEL.edit is applied to a copy of the netlist, and the run must fail.
# With --bad, every tests/cases/xprop_*/LEVEL.edit is run so, and each must be refused by the
# testbench; the last line is then XPROP BAD CASES REFUSED.

set -u
level=${1:-}
mode=${2:-}
case_dir=${3:-}
seed=${XPROP_SEED:-1}
started=$(date +%s)

fail() {
    echo "$1"
    echo "XPROP FAIL"
    exit 1
}

# A case that cannot be applied is no refusal
unusable() {
    echo "$1"
    echo "XPROP FAIL"
    exit 2
}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

if [ "$mode" = --bad ]; then
    cases=0
    refused=0
    for edit in tests/cases/xprop_*/"$level".edit; do
        [ -f "$edit" ] || continue
        directory=$(dirname "$edit")
        log=build/scan_sim/xprop/$level.case_$(basename "$directory").log
        mkdir -p build/scan_sim/xprop
        cases=$((cases + 1))
        status=0
        "$0" "$level" --case "$directory" > "$log" 2>&1 || status=$?
        if [ "$status" -eq 1 ] && grep -q "XPROP FAIL: [0-9]* unknown" "$log"; then
            refused=$((refused + 1))
            echo "xprop: $directory refused: $(grep -o "XPROP FAIL: .*" "$log" | head -1)"
        else
            echo "xprop: $directory was not refused by the testbench (status $status, log $log)"
        fi
    done
    [ "$cases" -gt 0 ] || fail "xprop: no bad case for $level"
    if [ "$refused" -ne "$cases" ]; then
        fail "xprop: $refused of $cases bad cases of $level refused"
    fi
    echo "XPROP BAD CASES REFUSED"
    exit 0
fi
[ -z "$mode" ] || [ "$mode" = --case ] || fail "xprop: unknown option $mode"
if [ "$mode" != --case ]; then
    case_dir=
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

case $level in
    acq_cluster) blocks=         rtl="rtl/common/*.sv rtl/cluster/*.sv" ;;
    acq_top|acq_top_rect)
                 blocks=build/acq_cluster/final/acq_cluster.v
                 rtl="rtl/common/*.sv rtl/cluster/*.sv rtl/top/*.sv" ;;
    *)           fail "usage: tests/xprop/run.sh acq_cluster|acq_top|acq_top_rect [--case DIR | --bad]" ;;
esac
# The derivative's netlist and RTL run on the top's bench under its own module name
bench_level=$level
dut_define=
if [ "$level" = acq_top_rect ]; then
    bench_level=acq_top
    dut_define=+define+ACQ_TOP_MODULE=acq_top_rect
fi
# XPROP_NETLIST, XPROP_RTL and XPROP_OUT take another final netlist of the
# level with its RTL folder, such as an ECO's and its patched copy
netlist=${XPROP_NETLIST:-build/$level/final/$level.v}
rtl_dir=${XPROP_RTL:-rtl}
rtl=$(echo "$rtl" | sed "s#rtl/#$rtl_dir/#g")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $netlist $blocks $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v; do
    [ -f "$file" ] || fail "xprop: missing $file"
done

out=${XPROP_OUT:-build/scan_sim/xprop/$level}
if [ -n "$case_dir" ]; then
    [ -f "$case_dir/$level.edit" ] || unusable "xprop: no $case_dir/$level.edit"
    out=$out/case_$(basename "$case_dir")
fi
rm -rf "$out" && mkdir -p "$out" || fail "xprop: cannot write $out"

simulated=$netlist
if [ -n "$case_dir" ]; then
    simulated=$out/$level.v
    python3 tests/scan/netlist_edit.py "$netlist" "$simulated" "$case_dir/$level.edit" \
        || unusable "xprop: case $case_dir does not apply"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The SRAMs run as the kit's functional models in both runs.
models="+define+FUNCTIONAL -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
        -v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        -v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v -v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
bench=tests/xprop/${bench_level}_xprop_tb.sv

runs="netlist rtl"
if [ -n "$case_dir" ]; then
    runs=netlist
fi

failed=0
for run in $runs; do
    if [ "$run" = netlist ]; then
        sources="$blocks $simulated $bench"
    else
        sources="$rtl $bench"
    fi
    log=$out/$run.log
    status=0
    # shellcheck disable=SC2086
    tools/gatesim.sh "$log" "${bench_level}_xprop_tb" "$seed" $models $dut_define $sources || status=$?
    grep -E "_xprop_tb: |XPROP|rror" "$log" | sed "s/^/$run: /" | head -30
    if [ "$status" -ne 0 ] || ! grep -q "^XPROP CHECKED" "$log"; then
        echo "xprop: the $run run of $level failed (log $log)"
        failed=1
    fi
done

echo "xprop: $level, seed $seed, $(($(date +%s) - started)) s"
if [ "$failed" -ne 0 ]; then
    echo "XPROP FAIL"
    exit 1
fi
echo "XPROP PASS"
