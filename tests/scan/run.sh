#!/bin/sh
# ============================================================================
# run.sh  scan shift simulation of one level's final netlist
# ============================================================================
# tests/scan/run.sh LEVEL [--case DIR | --bad]   from the project's root
# With --case, DIR/LEVEL.edit is applied to a copy of the netlist, and the run must fail.
# With --bad, every tests/cases/scan_*/LEVEL.edit is run so, and each must be refused by the shift;
# the last line is then SCAN BAD CASES REFUSED.

set -u
level=${1:-}
mode=${2:-}
case_dir=${3:-}
seed=${SCAN_SEED:-1}
started=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# A case that cannot be applied is no refusal
unusable() {
    echo "$1"
    echo "SCAN FAIL"
    exit 2
}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

if [ "$mode" = --bad ]; then
    cases=0
    refused=0
    for edit in tests/cases/scan_*/"$level".edit; do
        [ -f "$edit" ] || continue
        directory=$(dirname "$edit")
        log=build/scan_sim/$level/case_$(basename "$directory").log
        mkdir -p "build/scan_sim/$level"
        cases=$((cases + 1))
        status=0
        "$0" "$level" --case "$directory" > "$log" 2>&1 || status=$?
        if [ "$status" -eq 1 ] && grep -q "SHIFT FAIL" "$log"; then
            refused=$((refused + 1))
            echo "scan: $directory refused ($(grep -c "SHIFT FAIL" "$log") of the shifts, $(grep -c "^chains: .*broken" "$log") broken chains traced)"
        else
            echo "scan: $directory was not refused by the shift (status $status, log $log)"
        fi
    done
    [ "$cases" -gt 0 ] || fail "scan: no bad case for $level"
    if [ "$refused" -ne "$cases" ]; then
        fail "scan: $refused of $cases bad cases of $level refused"
    fi
    echo "SCAN BAD CASES REFUSED"
    exit 0
fi
[ -z "$mode" ] || [ "$mode" = --case ] || fail "scan: unknown option $mode"
if [ "$mode" != --case ]; then
    case_dir=
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

case $level in
    acq_cluster) blocks= ;;
    acq_top|acq_top_rect) blocks=build/acq_cluster/final/acq_cluster.v ;;
    *)           fail "usage: tests/scan/run.sh acq_cluster|acq_top|acq_top_rect [--case DIR | --bad]" ;;
esac
# The derivative's netlist runs on the top's bench under its own module name
bench=$level
dut_define=
if [ "$level" = acq_top_rect ]; then
    bench=acq_top
    dut_define=+define+ACQ_TOP_MODULE=acq_top_rect
fi
# SCAN_NETLIST and SCAN_OUT take another final netlist of the level, such as an ECO's
netlist=${SCAN_NETLIST:-build/$level/final/$level.v}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $netlist $blocks $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v; do
    [ -f "$file" ] || fail "scan: missing $file"
done

out=${SCAN_OUT:-build/scan_sim/$level}
if [ -n "$case_dir" ]; then
    [ -f "$case_dir/$level.edit" ] || unusable "scan: no $case_dir/$level.edit"
    out=$out/case_$(basename "$case_dir")
fi
rm -rf "$out/sim" "$out/chains.txt" "$out/lengths.mem" "$out/intact_chains.txt" "$out/intact_lengths.mem"
mkdir -p "$out/sim" || fail "scan: cannot write $out"

simulated=$netlist
if [ -n "$case_dir" ]; then
    simulated=$out/$level.v
    python3 tests/scan/netlist_edit.py "$netlist" "$simulated" "$case_dir/$level.edit" \
        || unusable "scan: case $case_dir does not apply"
fi

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

libraries="--library $cells/sg13g2_stdcell.v --library $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           --library $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
block_option=
if [ -n "$blocks" ]; then
    block_option="--block acq_cluster=$blocks"
fi

trace_failed=0
python3 tests/scan/chains.py --netlist "$simulated" --top "$level" $libraries $block_option \
    --report "$out/chains.txt" --lengths "$out/lengths.mem" || trace_failed=1
cat "$out/chains.txt" 2>/dev/null

# A bad case is also shifted with the lengths of the intact netlist, so that
# the simulation is seen to refuse the cut chain on its own.
lengths=$out/lengths.mem
if [ "$trace_failed" -ne 0 ]; then
    [ -n "$case_dir" ] || fail "scan: the chains of $level could not be traced"
    python3 tests/scan/chains.py --netlist "$netlist" --top "$level" $libraries $block_option \
        --report "$out/intact_chains.txt" --lengths "$out/intact_lengths.mem" \
        || fail "scan: the intact netlist of $level could not be traced either"
    lengths=$out/intact_lengths.mem
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# At the top the clusters are their own final netlist, and axi_clk and smp_clk
# are also run at the tester's 0.5 ns skew either way from clk.
if [ "$bench" = acq_top ]; then
    skews="0:0 0.5:-0.5 -0.5:0.5"
else
    skews="0:0"
fi

sources="-v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
         -v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
         -v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v -v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
         $blocks $simulated tests/scan/scan_shifter.sv tests/scan/${bench}_scan_tb.sv"

shift_failed=0
for skew in $skews; do
    axi_skew=${skew%%:*}
    smp_skew=${skew##*:}
    log=$out/sim/shift_axi${axi_skew}_smp${smp_skew}.log
    status=0
    tools/gatesim.sh "$log" "${bench}_scan_tb" "$seed" +define+FUNCTIONAL $dut_define $sources \
        +lengths="$lengths" +axi_skew_ns="$axi_skew" +smp_skew_ns="$smp_skew" || status=$?
    grep -E "^scan_shifter: chain [ 0-9]+ cycle|mismatches +[1-9]|SHIFT|rror" "$log" | head -40
    if [ "$status" -ne 0 ] || ! grep -q "^SHIFT PASS" "$log"; then
        echo "scan: shift with axi_clk skew $axi_skew ns and smp_clk skew $smp_skew ns failed (log $log)"
        shift_failed=1
    fi
done

echo "scan: $level, seed $seed, $(($(date +%s) - started)) s"
if [ "$trace_failed" -ne 0 ] || [ "$shift_failed" -ne 0 ]; then
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
