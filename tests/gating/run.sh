#!/bin/sh
# ============================================================================
# run.sh  open share of every clock gate over the workload
# ============================================================================
# tests/gating/run.sh [--case DIR | --plusargs ARGS | --bad]   from the project's root
# With --case, DIR/design.json stands for the design, and with --plusargs, ARGS are added to
# the workload's run. With --bad, every bad case is run so, and each must be refused; the last
# line is then GATING BAD CASES REFUSED.

set -u
mode=${1:-}
argument=${2:-}
out=${GATING_OUT:-build/gating}
limit_s=${GATING_LIMIT_S:-900}
started=$(date +%s)

fail() {
    echo "$1"
    echo "GATING FAIL"
    exit 1
}

# A case that cannot be set up is no refusal
unusable() {
    echo "$1"
    echo "GATING FAIL"
    exit 2
}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case with the reason that must refuse it: a design whose one gate is
# tied open, and the workload with its watchdog cut to 5 ms, so that the bench
# ends in BENCH FAIL while every gate still counts.
if [ "$mode" = --bad ]; then
    bad_out=${out}_bad
    rm -rf "$bad_out" && mkdir -p "$bad_out/cases/workload" || fail "gating: cannot write $bad_out"
    awk '/^\/\// || NF == 0 { print; next } { words++ } words == 11 { $0 = sprintf("%08x", 5000) } { print }' \
        tests/cases/workload/case.hex > "$bad_out/cases/workload/case.hex" \
        || unusable "gating: cannot copy the workload's case file"
    cases=0
    refused=0
    for entry in "held_open|--case|tests/cases/gating_bad|always open" \
                 "watchdog|--plusargs|+cases=$bad_out/cases|did not end in BENCH PASS"; do
        name=$(echo "$entry" | cut -d'|' -f1)
        option=$(echo "$entry" | cut -d'|' -f2)
        value=$(echo "$entry" | cut -d'|' -f3)
        reason=$(echo "$entry" | cut -d'|' -f4)
        log=$bad_out/$name.log
        cases=$((cases + 1))
        status=0
        GATING_OUT=$bad_out/$name "$0" "$option" "$value" > "$log" 2>&1 || status=$?
        if [ "$status" -eq 1 ] && grep -q "^gating: .*$reason" "$log"; then
            refused=$((refused + 1))
            echo "gating: $name refused: $(grep "^gating: .*$reason" "$log" | head -1 | cut -c9-)"
        else
            echo "gating: $name was not refused for '$reason' (status $status, log $log)"
        fi
    done
    if [ "$refused" -ne "$cases" ]; then
        fail "gating: $refused of $cases bad cases refused"
    fi
    echo "GATING BAD CASES REFUSED"
    exit 0
fi

case_dir=
extra=
case $mode in
    "")         ;;
    --case)     case_dir=$argument ;;
    --plusargs) extra=$argument ;;
    *)          fail "usage: tests/gating/run.sh [--case DIR | --plusargs ARGS | --bad]" ;;
esac

# ----------------------------------------------------------------------------
# Design and bench
# ----------------------------------------------------------------------------

# The sources, the bench and the workload's plusargs are those of the
# sign-off configuration, and the clock period is its first clock's
config=signoff/acq_top.toml
settings=$(python3 - "$config" "$case_dir" <<'EOF'
import json, shlex, sys, tomllib

config, case_dir = sys.argv[1], sys.argv[2]
if case_dir:
    design_path = f"{case_dir}/design.json"
else:
    with open(config, "rb") as stream:
        design_path = tomllib.load(stream)["design"]
with open(design_path) as stream:
    design = json.load(stream)
bench = design["bench"]
workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
if len(workload) != 1:
    sys.exit(f"gating: {design_path} has {len(workload)} workload runs")
values = {
    "design_path": design_path,
    "bench_top": bench["top"],
    "sources": " ".join(design["files"] + bench["files"]),
    "includes": " ".join(f"+incdir+{folder}" for folder in bench.get("inc") or []),
    "timescale": bench.get("timescale") or "1ns/1ps",
    "plusargs": f"{workload[0]} +period_ns={design['clocks'][0]['period_ns']}",
}
for name, value in values.items():
    print(f"{name}={shlex.quote(str(value))}")
EOF
) || unusable "gating: the design could not be read"
eval "$settings"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.v"
counters="tests/gating/gate_counter.sv tests/gating/gate_bind.sv"
for file in $models $sources $counters; do
    [ -f "$file" ] || fail "gating: missing $file"
done

rm -rf "$out" && mkdir -p "$out" || fail "gating: cannot write $out"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# shellcheck disable=SC2086
tools/benchsim.sh "$out/sim" "$bench_top" "$timescale" +define+FUNCTIONAL $includes \
    $models $sources $counters \
    || { tail -20 "$out/sim/build.log"; fail "gating: the bench of $design_path did not build (log $out/sim/build.log)"; }
built=$(date +%s)

log=$out/workload.log
status=0
# shellcheck disable=SC2086
timeout "$limit_s" "$out/sim/$bench_top" $plusargs $extra > "$log" 2>&1 || status=$?
ran=$(date +%s)
grep -E "^BENCH|^workload: " "$log"
echo "gating: $plusargs${extra:+ $extra}, build $((built - started)) s, run $((ran - built)) s"

# ----------------------------------------------------------------------------
# Checks and table
# ----------------------------------------------------------------------------

failed=0
if [ "$status" -ne 0 ]; then
    echo "gating: the simulation failed with status $status (log $log)"
    failed=1
fi
verdict=$(grep "^BENCH " "$log" | tail -1)
if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "gating: the workload did not end in BENCH PASS (log $log)"
    failed=1
fi

cycles=$(sed -n 's/^workload:.* \([0-9][0-9]*\) cycles$/\1/p' "$log" | tail -1)
if [ -z "$cycles" ]; then
    echo "gating: the workload printed no cycle count (log $log)"
    failed=1
fi

# Gates inside a cluster are listed but not judged, since the cluster's own
# gate stops on every idle stretch of its passes by design. Each share is of
# the edges of the gate's own clock.
table=$out/gating.txt
grep "^gate_counter:" "$log" | awk -v cycles="${cycles:-unknown}" -v table="$table" '
    {
        if ($0 !~ /^gate_counter: [^ ]+ open [0-9]+ of [0-9]+ edges( \([0-9.]+%\))?$/) {
            print "gating: cannot parse: " $0
            bad = 1
            next
        }
        instance = $2
        sub(/\.u_gate_counter$/, "", instance)
        open = $4
        total = $6
        if (total == 0) {
            print "gating: " instance " saw no clock edge"
            bad = 1
            next
        }
        gates++
        name[gates] = instance
        opened[gates] = open
        edges[gates] = total
        if (length(instance) > width) {
            width = length(instance)
        }
        if (instance ~ /\.u_cluster_[0-9]+\./) {
            next
        }
        if (open == 0) {
            print "gating: " instance " was never open in " total " edges"
            bad = 1
        } else if (open == total) {
            print "gating: " instance " was always open in " total " edges"
            bad = 1
        }
    }
    END {
        if (gates == 0) {
            print "gating: no clock gate printed its edges"
            exit 1
        }
        printf "Open share of every clock gate over the workload of %s clk cycles\n\n", cycles > table
        printf "%-" width "s  %12s  %12s  %8s\n", "instance", "open edges", "total edges", "open %" > table
        for (gate = 1; gate <= gates; gate++) {
            printf "%-" width "s  %12.0f  %12.0f  %8.3f\n", name[gate], opened[gate], edges[gate],
                   100.0 * opened[gate] / edges[gate] > table
        }
        exit bad
    }' || failed=1

[ -f "$table" ] && cat "$table"
echo "gating: $(grep -c "^gate_counter:" "$log") gates, $(($(date +%s) - started)) s, table $table"
if [ "$failed" -ne 0 ]; then
    echo "GATING FAIL"
    exit 1
fi
echo "GATING PASS"
