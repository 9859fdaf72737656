#!/usr/bin/env bash
# Four-state run after reset in Icarus, on the RTL and on the synthesized netlist
#
#   scripts/xcheck.sh [--rtl-only] [--design FILE] [--netlist FILE] [--replace rtl/NAME.v=COPY]
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FLOW_VARIANT=${FLOW_VARIANT:-base}
work=${XCHECK_WORK:-build/checks/xcheck}
netlist=build/flow/results/asap7/balalaika_tgr/$FLOW_VARIANT/1_2_yosys.v
run_netlist=1
design=design.json
replacements=()

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl-only) run_netlist=0 ;;
        --netlist) netlist=$2; shift ;;
        --design) design=$2; shift ;;
        --replace) replacements+=("$2"); shift ;;
        *) fail "unknown argument $1" ;;
    esac
    shift
done

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential_model=$(ls $cell_models/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -n "$sequential_model" ] || fail "no kit cell models in $cell_models"
[ -f tb/fakeram_256x128.v ] || fail "tb/fakeram_256x128.v missing"
mkdir -p $work

# RTL file list from design.json, with any copies swapped in
python3 - "$design" "${replacements[@]}" > $work/rtl_files.txt <<'EOF' || fail "cannot read $design"
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
for pair in sys.argv[2:]:
    original, copy = pair.split("=", 1)
    if original not in files:
        sys.exit("not in design.json: " + original)
    files[files.index(original)] = copy
for name in files:
    if not os.path.isfile(name):
        sys.exit("missing: " + name)
    print(name)
EOF

# The kit's models drive their delayed_* nets only through timing checks, which
# Icarus before version 13 leaves undriven. The copies assign the nets directly
# and drop the specify blocks.
model_edits=(-e '/^\s*specify\s*$/,/^\s*endspecify\s*$/d'
             -e '/^\s*wire delayed_/s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g')

# The kit ships RVT models only. Flop and latch outputs get 10 ps so that no
# flop behind a zero-delay clock gate or buffer samples a value of the same edge.
make_models() {
    local vt=$1
    local source
    for source in $cell_models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
        sed "${model_edits[@]}" -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
            -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
            "$source" > $work/models/$(basename "$source" .v | sed "s/RVT/${vt}VT/").v
    done
}

# ICG models for the RTL, from the kit's RVT cell. In RTL an X pulse on a gated
# clock loads the flop as if reset were low, which hides a gate that reset
# never opens. The second model keeps the gate closed while its latch is
# unknown, and the RTL runs once with each.
mkdir -p $work/models
{
    echo '`timescale 1ns/10ps'
    awk '/^primitive altos_latch /{found=1} found{print} found && /^endprimitive/{exit}' "$sequential_model"
    awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$sequential_model" \
        | sed "${model_edits[@]}" -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/'
} > $work/models/icg_rtl.v
grep -q '^module ICGx1_ASAP7_75t_L ' $work/models/icg_rtl.v || fail "no ICGx1 in $sequential_model"
grep -q '^primitive altos_latch ' $work/models/icg_rtl.v || fail "no altos_latch in $sequential_model"
sed 's/and (GCLK, delayed_CLK, int_fwire_IQ);/assign GCLK = delayed_CLK \& (int_fwire_IQ === 1'"'"'b1);/' \
    $work/models/icg_rtl.v > $work/models/icg_rtl_closed.v
grep -q '^\s*assign GCLK' $work/models/icg_rtl_closed.v || fail "cannot make the closed ICG model"

simulate() {
    local name=$1
    shift
    local log=$work/$name.log
    local started=$SECONDS
    iverilog -g2012 -o $work/$name.vvp -s xcheck_tb "$@" > $work/$name.compile.log 2>&1 \
        || { tail -n 20 $work/$name.compile.log; fail "$name does not compile"; }
    local status=0
    timeout 1200 vvp -n $work/$name.vvp > $log 2>&1 || status=$?
    grep 'XCHECK' $log | head -n 25 || true
    [ $status -eq 0 ] || fail "$name simulation ended with status $status (124 is the time-out)"
    [ "$(grep 'XCHECK' $log | tail -n 1 | cut -c1-12)" = "XCHECK PASS:" ] || fail "$name"
    echo "$name: $((SECONDS - started)) s"
}

mapfile -t rtl_files < $work/rtl_files.txt
simulate rtl tb/xcheck_tb.v tb/fakeram_256x128.v $work/models/icg_rtl.v "${rtl_files[@]}"
simulate rtl_gate_closed tb/xcheck_tb.v tb/fakeram_256x128.v $work/models/icg_rtl_closed.v "${rtl_files[@]}"

if [ $run_netlist -eq 1 ]; then
    if [ ! -f "$netlist" ]; then
        echo "XCHECK NOTE: no netlist at $netlist, RTL only"
    else
        make_models L
        make_models SL
        vts="L,SL"
        # a routed netlist can hold RVT cells from the hold ECO
        if grep -q '_ASAP7_75t_R ' "$netlist"; then
            make_models R
            vts="L,SL,R"
        fi
        grep -q "module fakeram_256x128" "$netlist" && fail "netlist defines the SRAM itself"
        simulate netlist tb/xcheck_tb.v tb/fakeram_256x128.v $(eval echo $work/models/asap7sc7p5t_*_{$vts}VT_*.v) "$netlist"
    fi
fi
echo "XCHECK PASS"
