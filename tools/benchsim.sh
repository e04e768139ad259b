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
# BENCHSIM_RANDOM_INIT=1 starts every register and memory from its own random
# value, as sign-off's bench build does, so that +verilator+rand+reset+2 holds
if [ "${BENCHSIM_RANDOM_INIT:-0}" = 1 ]; then
    set -- --x-initial unique --x-assign unique "$@"
fi

poppy verilate --binary --timing --timescale "$timescale" -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$top" --Mdir "$folder" -o "$top" "$@" \
    > "$folder/build.log" 2>&1
