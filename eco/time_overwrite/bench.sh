#!/bin/sh
# ============================================================================
# bench.sh  patched bench on the patched and the released RTL
# ============================================================================
# eco/time_overwrite/bench.sh   from the project's root, after make eco-src
# The three cases that the patch extends must fail on release 1.4's RTL at
# the first check of a new bit, and pass on the patched RTL. reset_min starts
# from a random state that only sign-off's own build of the bench gives, so
# its pass on the patched RTL is judged by the ECO's sign-off bench alone.

set -u
src=${ECO_SRC:-build/time_overwrite/src}
out=${ECO_OUT:-build/time_overwrite/bench}
limit_s=${ECO_BENCH_LIMIT_S:-600}

fail() {
    echo "$1"
    echo "ECO BENCH FAIL"
    exit 1
}

# Case, its plusargs, the step at which release 1.4's RTL must fail first, and
# the RTLs that run it
expected="registers||job queue|patched released
epoch_faults||invalid millisecond flag alone|patched released
reset_min|+verilator+rand+reset+2 +verilator+seed+1|core reset alone|released"

[ -n "${PDK_ROOT:-}" ] || fail "eco bench: PDK_ROOT is not set"
[ -f "$src/tb/acq_tb.sv" ] || fail "eco bench: no patched bench in $src (make eco-src)"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.v"
released=$(python3 -c 'import json; print(" ".join(json.load(open("designs/acq_top.json"))["files"]))') \
    || fail "eco bench: designs/acq_top.json could not be read"
patched=$(for file in $released; do printf '%s/%s ' "$src" "$file"; done)
for file in $models $released $patched; do
    [ -f "$file" ] || fail "eco bench: missing $file"
done

rm -rf "$out" && mkdir -p "$out" || fail "eco bench: cannot write $out"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

for rtl in patched released; do
    eval "sources=\$$rtl"
    # shellcheck disable=SC2086
    BENCHSIM_RANDOM_INIT=1 tools/benchsim.sh "$out/$rtl" acq_tb 1ns/1ps +define+FUNCTIONAL +incdir+"$src/tb" \
        $models $sources "$src/tb/acq_tb.sv" \
        || { tail -20 "$out/$rtl/build.log"; fail "eco bench: the $rtl build failed (log $out/$rtl/build.log)"; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
echo "$expected" | while IFS='|' read -r name extra step rtls; do
    for rtl in $rtls; do
        log=$out/${rtl}_$name.log
        # shellcheck disable=SC2086
        timeout "$limit_s" "$out/$rtl/acq_tb" +verilator+seed+1 +test="$name" +cases="$src/tests/cases" +period_ns=7.843 $extra \
            > "$log" 2>&1
        first=$(grep -m 1 '^BENCH FAIL' "$log")
        last=$(grep '^BENCH ' "$log" | tail -n 1)
        if [ "$rtl" = patched ]; then
            if [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
                echo "eco bench: $name passes on the patched RTL"
            else
                echo "eco bench: $name does not pass on the patched RTL: ${first:-$last} (log $log)"
                echo 1 > "$out/failed"
            fi
        else
            case "$first" in
                "BENCH FAIL $name [$step"*)
                    echo "eco bench: $name fails on release 1.4's RTL at [$step], as it must" ;;
                *)
                    echo "eco bench: $name does not fail on release 1.4's RTL at [$step]: ${first:-$last} (log $log)"
                    echo 1 > "$out/failed" ;;
            esac
        fi
    done
done
[ -f "$out/failed" ] && failed=1

if [ "$failed" -ne 0 ]; then
    fail "eco bench: see the logs in $out"
fi
echo "ECO BENCH PASS"
