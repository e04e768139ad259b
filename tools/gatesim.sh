#!/bin/sh
# ============================================================================
# gatesim.sh  four-state simulation of one testbench
# ============================================================================
# tools/gatesim.sh LOG TOP SEED [-v LIBRARY | SOURCE | +PLUSARG | +define+NAME]...
# Exits with the simulator's status, which is 1 on $error, $fatal or a failed assertion.

set -u
log=$1
top=$2
seed=$3
shift 3
threads=${GATESIM_THREADS:-2}

# The kit's cell models hold only zero delays and zero-width checks in their
# specify blocks, so those are left out. Netlists carry no time unit of their own.
poppy sim -nospecify --timescale 1ns/10ps --threads "$threads" --build-threads "$threads" \
    --top "$top" --seed "$seed" "$@" > "$log" 2>&1
