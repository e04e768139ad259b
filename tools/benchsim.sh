#!/bin/sh
# ============================================================================
# benchsim.sh  two-state build of a testbench
# ============================================================================
# tools/benchsim.sh FOLDER TOP TIMESCALE [+define+NAME | +incdir+DIR | SOURCE]...
# Builds FOLDER/TOP, which runs the bench with its plusargs, in the simulator's
# Verilator mode, as sign-off runs the bench. The build's output is FOLDER/build.log.

set -u
folder=$1
top=$2
timescale=$3
shift 3
threads=${BENCHSIM_THREADS:-4}

mkdir -p "$folder" || exit 1

# A real plusarg, such as the bench's period_ns, makes the simulator fall back
# to its slower program form: the workload takes about 240 s here, where
# sign-off's Verilator build takes 35 s. Its results are the same.
poppy verilate --binary --timing --timescale "$timescale" -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$top" --Mdir "$folder" -o "$top" "$@" \
    > "$folder/build.log" 2>&1
