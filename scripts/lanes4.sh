#!/usr/bin/env bash
# The design at LANES = 4: generic synthesis and the project testbench
#
#   scripts/lanes4.sh [--design FILE] [--run NAME]... [--replace rtl/NAME.v=COPY]
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${LANES4_WORK:-build/checks/lanes4}
design=design.json
runs=()
replacements=()

fail() {
    echo "LANES4 FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --replace) replacements+=("$2"); shift ;;
        --design) design=$2; shift ;;
        --run) runs+=("$2"); shift ;;
        *) fail "unknown argument $1" ;;
    esac
    shift
done
[ ${#runs[@]} -gt 0 ] || runs=(cases limits workload)

for tool in yosys verilator python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf $work
mkdir -p $work

# File lists from design.json. The simulation takes the copy of the top.
python3 - $work "$design" "${replacements[@]}" > $work/files.sh <<'EOF' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[2]))
rtl = design["files"]
tops = [name for name in rtl if os.path.basename(name) == design["top"] + ".v"]
if len(tops) != 1:
    sys.exit("no single %s.v in the file list" % design["top"])
top_index = rtl.index(tops[0])
for pair in sys.argv[3:]:
    original, copy = pair.split("=", 1)
    if original not in rtl:
        sys.exit("not in design.json: " + original)
    rtl[rtl.index(original)] = copy
bench = design["bench"]["files"]
for name in rtl + bench:
    if not os.path.isfile(name):
        sys.exit("missing: " + name)
print("rtl_files=(%s)" % " ".join(rtl))
print("top_source=%s" % rtl[top_index])
print("sim_files=(%s)" % " ".join(sys.argv[1] + "/balalaika_tgr.v" if index == top_index else name for index, name in enumerate(rtl)))
print("bench_files=(%s)" % " ".join(bench))
print("bench_top=%s" % design["bench"]["top"])
print("period_ns=%s" % design["clocks"][0]["period_ns"])
EOF
source $work/files.sh

# Top with LANES = 4
sed 's/^\(\s*parameter LANES = \)8$/\14/' $top_source > $work/balalaika_tgr.v
[ "$(diff $top_source $work/balalaika_tgr.v | grep -c '^>')" = 1 ] \
    || fail "cannot set the LANES default in a copy of rtl/balalaika_tgr.v"
grep -q '^\s*parameter LANES = 4$' $work/balalaika_tgr.v || fail "LANES default not changed"

# Bench copy with the watchdog of every run doubled, because they are sized
# for LANES = 8, where an iteration takes half as long
python3 - $work "${bench_files[@]}" <<'SCRIPT' || fail "cannot scale the bench watchdogs"
import os, re, sys
work = sys.argv[1]
scaled = 0
for name in sys.argv[2:]:
    text = open(name).read()
    text, count = re.subn(r"(\"\w+\":\s*watchdog_ns\s*=\s*)([0-9.]+)(\s*;)",
                          lambda m: "%s%.1f%s" % (m.group(1), 2 * float(m.group(2)), m.group(3)), text)
    scaled += count
    open(os.path.join(work, os.path.basename(name)), "w").write(text)
if scaled == 0:
    sys.exit("no watchdog found in the bench")
print("LANES4: %d bench watchdogs doubled" % scaled)
SCRIPT
bench_copies=()
for name in "${bench_files[@]}"; do
    bench_copies+=($work/$(basename $name))
done

# Generic synthesis. The clock gate and the SRAM are black boxes from the kit's Liberty.
started=$SECONDS
cat > $work/synth.ys <<EOF
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib
read_verilog -defer ${rtl_files[*]}
hierarchy -check -top balalaika_tgr -chparam LANES 4
synth -top balalaika_tgr -flatten
delete t:\$scopeinfo
tee -o $work/stat.txt stat
EOF
timeout 3600 yosys -q -l $work/synth.log -s $work/synth.ys > /dev/null 2>&1 \
    || { tail -n 20 $work/synth.log; fail "synthesis at LANES = 4"; }
grep -q 'Parameter .LANES = 4' $work/synth.log || fail "synthesis log shows no LANES = 4"
cells=$(awk '/ cells$/ {print $1; exit} /Number of cells:/ {print $NF; exit}' $work/stat.txt)
[ -n "$cells" ] || fail "no cell count in $work/stat.txt"
grep -q 'fakeram_256x128' $work/stat.txt || fail "no SRAM in the synthesized design"
latches=$(grep -ciE '\$_(dlatch|sr)' $work/stat.txt || true)
[ "$latches" = 0 ] || fail "$latches latch or set-reset cell types in the synthesized design"
echo "LANES4: generic synthesis, $cells cells ($((SECONDS - started)) s)"

# Clock gate model for the bench: the kit's RVT cell, renamed. Its delayed_*
# nets are assigned directly, since only timing checks would drive them.
sequential_model=$(ls $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -n "$sequential_model" ] || fail "no kit cell models"
{
    echo '`timescale 1ns/10ps'
    awk '/^primitive altos_latch /{found=1} found{print} found && /^endprimitive/{exit}' "$sequential_model"
    awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$sequential_model" \
        | sed -e '/^\s*specify\s*$/,/^\s*endspecify\s*$/d' \
              -e '/^\s*wire delayed_/s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g' \
              -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/'
} > $work/icg.v
grep -q '^module ICGx1_ASAP7_75t_L ' $work/icg.v || fail "no ICGx1 in $sequential_model"

# Project testbench
started=$SECONDS
timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench_top -Mdir $work/obj -o bench \
    $work/icg.v tb/fakeram_256x128.v "${sim_files[@]}" "${bench_copies[@]}" > $work/build.log 2>&1 \
    || { tail -n 20 $work/build.log; fail "bench build at LANES = 4"; }
echo "LANES4: bench built ($((SECONDS - started)) s)"

for run in "${runs[@]}"; do
    started=$SECONDS
    status=0
    timeout 600 $work/obj/bench +test=$run +period_ns=$period_ns > $work/$run.log 2>&1 || status=$?
    figure=$(grep -h '^FIGURE' $work/$run.log | tr '\n' ' ' || true)
    last=$(grep -v '^- \|^\s*$' $work/$run.log | tail -n 1 || true)
    echo "LANES4: +test=$run: $last $figure($((SECONDS - started)) s)"
    grep -q 'BENCH FAIL' $work/$run.log && { grep -m 3 'BENCH FAIL' $work/$run.log; fail "+test=$run"; }
    [ $status -eq 0 ] || fail "+test=$run ended with status $status (124 is the time-out)"
    [ "$last" = "BENCH PASS" ] || fail "+test=$run does not end with BENCH PASS"
done

# One iteration over a tile takes 4,096 / LANES cycles.
iteration=$(awk '/^FIGURE iteration_cycles/ {print $3}' $work/workload.log)
[ "$iteration" = 1024 ] || fail "iteration_cycles is '$iteration', not 1024"
echo "LANES4 PASS: $cells cells, iteration_cycles $iteration"
