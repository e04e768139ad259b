#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck of a level's netlist against its RTL
# ============================================================================

# Usage: equiv.sh SYNTH TOP OUT LIBS...
# A netlist with scan chains (EQUIV_NETLIST, EQUIV_SCAN=1) is proved against a
# reference written again from EQUIV_RTL without the scan outputs, with the
# inputs of EQUIV_HELD (name=value, scan_en=0 unless set) held.

set -euo pipefail

synth=$1
top=$2
out=$3
shift 3

netlist=${EQUIV_NETLIST:-$synth/$top.v}
scan=${EQUIV_SCAN:-0}
clocks=${EQUIV_CLOCKS-clk}
expect=${EQUIV_EXPECT:-equivalent}
budget=${EQUIV_BUDGET_S:-900}
held=${EQUIV_HELD:-scan_en=0}
threads=${EQUIV_THREADS:-${THREADS:-2}}
scan_outputs=scan_out

if [ -z "$clocks" ]; then
    echo "equiv: no clock named" >&2
    exit 1
fi

# eqcheck refuses paths through links and inputs in its own folder
netlist=$(realpath "$netlist")
libs=()
for lib in "$@"; do
    libs+=("$(realpath "$lib")")
done
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in"
cp -r "$synth/stages" "$out/in/stages"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

constants=""
if [ "$scan" = 1 ]; then
    if [ -z "${EQUIV_RTL:-}" ]; then
        echo "equiv: EQUIV_RTL names no source" >&2
        exit 1
    fi
    options=(--top "$top" --ignore-assertions --remove-port "$scan_outputs" --threads "$threads")
    for lib in "${libs[@]}"; do
        options+=(--lib "$lib")
    done
    for module in ${EQUIV_BLACKBOXES:-}; do
        options+=(--blackbox "$module")
    done
    for parameter in ${EQUIV_PARAMETERS:-}; do
        options+=(-G "$parameter")
    done
    gatesyn ref "${options[@]}" -o "$out/in/reference.v" --findings "$out/in/reference.findings" \
        $EQUIV_RTL > "$out/reference.log" 2>&1 || { tail -20 "$out/reference.log"; exit 1; }
    for input in $held; do
        constants+="${constants:+, }${input%%=*}: ${input#*=}"
    done
    constants="constants: {$constants}"
else
    cp "$synth/reference.v" "$synth/reference.v.boxes" "$out/in/"
fi

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The scan outputs leave the port list and stay as wires, so the chains' last
# flops still load them
if [ "$scan" = 1 ]; then
    python3 - "$netlist" "$out/in/netlist.v" "$top" "$scan_outputs" <<'EDIT'
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.search(r'^module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S | re.M)
if not header:
    sys.exit(f'equiv: no module {top} in {source}')
ports = [name.strip() for name in header.group(1).split(',')]
if port not in ports:
    sys.exit(f'equiv: {top} has no port {port}')
ports.remove(port)
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]

text, count = re.subn(r'^(\s*)output(\s*\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;',
                      r'\1wire\2 ' + port + ';', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'equiv: no output declaration of {port}')
open(target, 'w').write(text)
EDIT
else
    cp "$netlist" "$out/in/netlist.v"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)

# Registers whose reset sets them to 1 are stored inverted, since every flop of
# the kit but one scan flop has a clear and no set; they have no partner of
# their own, so the rule on clock and reset glitches is off. The same rule
# would have to be off for a level of several clocks in any case.
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/stages']
control_rule: off
$constants
threads: $threads
budget_wall_s: $budget
report_json: report.json
JOB

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof, and only exit 1 is a difference found; a run out of
# budget, or a netlist or job refused, fails either way
cd "$out"
start=$SECONDS
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "$((SECONDS - start)) s" > equiv.time

case "$expect:$status" in
    equivalent:0 | different:1)
        grep "Verdict" equiv.log | tee verdict.txt
        ;;
    different:0)
        grep "Verdict" equiv.log
        echo "equiv: the edited netlist was proved equal to the RTL" >&2
        exit 1
        ;;
    *)
        tail -5 equiv.log
        echo "equiv: eqcheck exit $status where $expect was expected" >&2
        exit 1
        ;;
esac
