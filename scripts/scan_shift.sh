#!/usr/bin/env bash
# Scan shift simulation (Icarus) through every chain of the stitched layout
#
#   scripts/scan_shift.sh [--odb FILE] [--chains FILE] [--netlist FILE]
#
# Without --odb the latest stitched database of FLOW_VARIANT is taken, and the
# chain file beside it. --netlist skips writing the netlist from the database.
# SCAN_WORK names the work folder, build/checks/scan by default.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FLOW_VARIANT=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/balalaika_tgr/$FLOW_VARIANT
work=${SCAN_WORK:-build/checks/scan}
odb=
chains=
netlist=

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --odb) odb=$2; shift ;;
        --chains) chains=$2; shift ;;
        --netlist) netlist=$2; shift ;;
        *) fail "unknown argument $1" ;;
    esac
    shift
done

for tool in iverilog vvp python3 timeout openroad; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# The chains are stitched after global placement, so any later stage will do.
if [ -z "$odb" ] && [ -z "$netlist" ]; then
    for stage in 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
        if [ -f $results/$stage.odb ]; then
            odb=$results/$stage.odb
            break
        fi
    done
    [ -n "$odb" ] || fail "no stitched database in $results"
fi
if [ -z "$chains" ]; then
    chains=$(dirname "${odb:-$netlist}")/scan_chains.txt
fi
[ -f "$chains" ] || fail "no chain file $chains"
[ -z "$odb" ] || [ -f "$odb" ] || fail "no database $odb"
rm -rf $work
mkdir -p $work/models

# Netlist from the database
started=$SECONDS
if [ -z "$netlist" ]; then
    netlist=$work/netlist.v
    cat > $work/write_netlist.tcl <<EOF
read_db $odb
write_verilog $netlist
EOF
    timeout 600 openroad -threads 4 -exit -no_splash $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
        || { tail -n 5 $work/write_netlist.log; fail "cannot write the netlist of $odb"; }
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "SCAN: ${odb:-$netlist} with $chains"

# Chain lengths and flop checks from the chain file
python3 - "$chains" "$netlist" $work <<'EOF' || fail "chain file and netlist do not agree"
import re, sys

chain_file, netlist, work = sys.argv[1:]
lines = open(chain_file).read().splitlines()
if not lines or "every SDFH inverts" not in lines[0]:
    sys.exit("unknown chain file format: %s" % (lines[0] if lines else "empty"))

chains = {}
current = None
for line in lines[1:]:
    if not line.strip():
        continue
    header = re.match(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line)
    if header:
        number, clock, port_in, port_out, length = header.groups()
        number = int(number)
        if int(port_in) != number or int(port_out) != number or number in chains:
            sys.exit("bad chain header: " + line)
        current = {"clock": clock, "length": int(length), "flops": []}
        chains[number] = current
    elif current is None:
        sys.exit("flop before any chain header: " + line)
    else:
        current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))

if sorted(chains) != list(range(18)):
    sys.exit("expected chains 0 to 17, found %s" % sorted(chains))
for number, chain in chains.items():
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        sys.exit("chain %d: header says %d flops, lists %d" % (number, chain["length"], len(chain["flops"])))
    expected_clock = "clk_core" if number < 16 else "clk_fab"
    if chain["clock"] != expected_clock:
        sys.exit("chain %d is on %s" % (number, chain["clock"]))

# Every scan flop of the netlist sits on exactly one chain.
scan_flops = set()
for match in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(netlist).read(), re.M):
    scan_flops.add(match.group(2).lstrip("\\"))
listed = [name for chain in chains.values() for name in chain["flops"]]
if len(set(listed)) != len(listed):
    sys.exit("a flop is listed twice")
missing = [name for name in listed if name not in scan_flops]
if missing:
    sys.exit("%d listed flops are not scan flops of the netlist, e.g. %s" % (len(missing), missing[0]))
unlisted = scan_flops - set(listed)
if unlisted:
    sys.exit("%d scan flops of the netlist are on no chain, e.g. %s" % (len(unlisted), sorted(unlisted)[0]))

def reference(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return "dut." + name + ".QN"
    return "dut.\\" + name + " .QN"

longest = max(chain["length"] for chain in chains.values())
with open(work + "/scan_chains.vh", "w") as out:
    out.write("localparam CHAINS = 18;\n")
    out.write("localparam SHIFT_CYCLES = %d;\n" % (longest + 64))
with open(work + "/scan_flops.vh", "w") as out:
    out.write("task set_lengths;\n    begin\n")
    for number in range(18):
        out.write("        chain_length[%d] = %d;\n" % (number, chains[number]["length"]))
    out.write("    end\nendtask\n\ntask check_flops;\n    begin\n")
    for number in range(18):
        for position, name in enumerate(chains[number]["flops"]):
            out.write("        check_flop(%d, %d, %s);\n" % (number, position, reference(name)))
    out.write("    end\nendtask\n")
print("SCAN: %d flops in 18 chains, %d to %d long" % (len(listed), min(c["length"] for c in chains.values()), longest))
EOF

# The kit's models drive their delayed_* nets only through timing checks, which
# Icarus before version 13 leaves undriven. The copies assign the nets directly
# and drop the specify blocks.
model_edits=(-e '/^\s*specify\s*$/,/^\s*endspecify\s*$/d'
             -e '/^\s*wire delayed_/s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g')

# Kit models, RVT only, renamed to the flavours the netlist uses. Flop outputs
# get 10 ps so that no flop behind a zero-delay clock tree takes a value of the
# same edge.
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
ls $cell_models/asap7sc7p5t_SEQ_RVT_TT_*.v > /dev/null 2>&1 || fail "no kit cell models in $cell_models"
for vt in R L SL; do
    for source in $cell_models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
        sed "${model_edits[@]}" -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
            -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
            "$source" > $work/models/$(basename "$source" .v | sed "s/RVT/${vt}VT/").v
    done
done
for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cell_models/empty.v > $work/models/physical_$vt.v
done
grep -q '^module SDFHx1_ASAP7_75t_L ' $work/models/asap7sc7p5t_SEQ_LVT_*.v || fail "no SDFH model"

# Simulation
iverilog -g2005 -o $work/scan.vvp -s scan_shift_tb -I $work \
    scripts/scan_shift_tb.v tb/fakeram_256x128.v $work/models/*.v "$netlist" > $work/compile.log 2>&1 \
    || { grep -v 'sorry: ifnone' $work/compile.log | tail -n 20; fail "the netlist does not compile"; }
status=0
timeout 1800 vvp -n $work/scan.vvp > $work/scan.log 2>&1 || status=$?
grep '^SCAN' $work/scan.log | grep -v '^SCAN chain' | head -n 40 || true
grep '^SCAN chain' $work/scan.log | grep 'FAIL' || true
[ $status -eq 0 ] || fail "simulation ended with status $status (124 is the time-out)"
[ "$(grep '^SCAN' $work/scan.log | tail -n 1 | cut -c1-10)" = "SCAN PASS:" ] || fail "see $work/scan.log"
echo "SCAN PASS ($((SECONDS - started)) s)"
