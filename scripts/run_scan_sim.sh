#!/bin/bash
# ==========================================================================
# run_scan_sim.sh : scan shift simulation of a netlist in Verilator
# ==========================================================================

set -o pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE [OUT_DIR]"
    exit 2
fi

# The chain file is the clock stage's table of chain, position, instance,
# cell and clock, with a row for every flip-flop and lockup latch.
netlist=$1
chain_file=$2
out_dir=${3:-build/verif/scan}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build_jobs=4
run_seconds=300

fail() {
    echo "scan-sim: FAIL ($1)"
    [ -n "$2" ] && [ -f "$2" ] && tail -20 "$2" | sed 's/^/    /'
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_file" ] || fail "no chain file $chain_file"
rm -rf "$out_dir"
mkdir -p "$out_dir"

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

# A lockup latch passes its bit within the cycle, so a chain is as long as
# its flip-flops. Their positions must run from 0 without a gap.
python3 - "$chain_file" > "$out_dir/lengths.txt" <<'EOF' || fail "chain file $chain_file" "$out_dir/lengths.txt"
import csv, sys

positions = {}
with open(sys.argv[1]) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith("sg13g2_sdf"):
            positions.setdefault(int(row["chain"]), []).append(int(row["position"]))

if sorted(positions) != list(range(8)):
    print(f"chains {sorted(positions)}, expected 0 to 7")
    sys.exit(1)
for chain in range(8):
    if sorted(positions[chain]) != list(range(len(positions[chain]))):
        print(f"chain {chain}: positions are not 0 to {len(positions[chain]) - 1}")
        sys.exit(1)
    print(f"+length{chain}={len(positions[chain])}")
EOF

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# The shift test sees only the lengths, so each chain is traced in the
# netlist from scan_out back to scan_in, through buffers and delay cells, and
# must hold exactly the chain file's rows in their order. Flip-flops resized
# after the clock stage wrote the file are only counted. The shift test runs
# even if the order differs, to show which chains still shift.
order_status=0
python3 - "$netlist" "$chain_file" > "$out_dir/order.txt" <<'EOF' || order_status=1
import csv, re, sys

def stop(message):
    print(message)
    sys.exit(1)

def plain(name):
    return name[1:] if name.startswith("\\") else name

text = open(sys.argv[1]).read()
cells = {}
pins = {}
drivers = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
    if match.group(1) in ("module", "input", "output", "wire"):
        continue
    name = plain(match.group(2))
    cells[name] = match.group(1)
    pins[name] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3))}
    for pin in ("Q", "X", "Y", "Q_N", "GCLK", "L_HI", "L_LO"):
        if pins[name].get(pin):
            drivers[pins[name][pin]] = (name, pin)
aliases = {plain(target): plain(source)
           for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M)}

def element_behind(net):
    for _ in range(len(cells)):
        net = aliases.get(net, net)
        if net not in drivers:
            return net
        name, pin = drivers[net]
        if pin == "X" and re.match(r"sg13g2_(buf|dlygate|dlyb)", cells[name]):
            net = pins[name].get("A", "")
        elif pin == "Q":
            return name
        else:
            stop(f"scan net {net} is driven by {cells[name]} {name}")
    stop(f"scan net {net}: the buffer path has no end")

listed = {}
with open(sys.argv[2]) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        listed.setdefault(int(row["chain"]), []).append((row["instance"].replace("\\", ""), row["cell"]))

failed = 0
elements = 0
resized = 0
for chain in sorted(listed):
    traced = []
    element = element_behind(f"scan_out[{chain}]")
    while element != f"scan_in[{chain}]":
        cell = cells.get(element, "")
        if cell.startswith("sg13g2_sdf"):
            scan_input = "SCD"
        elif cell.startswith("sg13g2_dll"):
            scan_input = "D"
        else:
            stop(f"chain {chain}: {element} ({cell or 'no cell'}) on the scan path")
        traced.insert(0, (element, cell))
        if len(traced) > len(cells):
            stop(f"chain {chain}: the scan path runs in a loop")
        element = element_behind(pins[element].get(scan_input, ""))
    names = [name for name, _ in listed[chain]]
    if names != [name for name, _ in traced]:
        row = next((index for index, (a, b) in enumerate(zip(names, traced)) if a != b[0]),
                   min(len(names), len(traced)))
        print(f"order of chain {chain}: differs from the chain file at row {row}, {len(traced)} elements "
              f"in the netlist and {len(names)} in the file")
        failed += 1
        continue
    print(f"order of chain {chain}: {len(traced)} elements as in the chain file")
    elements += len(traced)
    resized += sum(a[1] != b[1] for a, b in zip(listed[chain], traced))
if failed:
    stop(f"{failed} chain(s) differ from the chain file")
print(f"chain order as in the netlist, {elements} elements, {resized} flip-flops resized since the file was written")
EOF
if [ $order_status -eq 0 ]; then
    tail -1 "$out_dir/order.txt" | sed 's/^/scan-sim: /'
else
    sed 's/^/scan-sim: /' "$out_dir/order.txt"
fi

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

yosys -q -l "$out_dir/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out_dir/cells.v" > /dev/null 2>&1 \
    || fail "read_liberty, log $out_dir/cells.log" "$out_dir/cells.log"

macros=$(grep -o "RM_IHPSG13_[A-Za-z0-9_]*" "$netlist" | sort -u)
models=("$out_dir/cells.v" tests/scan/sg13g2_slgcp_1.v
        "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $macros; do
    models+=("$sram_dir/$macro.v")
done

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

start_time=$(date +%s)
verilator --binary --timing -j $build_jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module mlseg_scan_tb --Mdir "$out_dir/obj" -o scan_sim \
    "${models[@]}" "$netlist" tests/scan/mlseg_scan_tb.sv > "$out_dir/build.log" 2>&1 \
    || fail "Verilator build, log $out_dir/build.log" "$out_dir/build.log"
build_seconds=$(( $(date +%s) - start_time ))

start_time=$(date +%s)
timeout $run_seconds "$out_dir/obj/scan_sim" $(cat "$out_dir/lengths.txt") > "$out_dir/run.log" 2>&1
status=$?
run_seconds=$(( $(date +%s) - start_time ))

grep "^chain " "$out_dir/run.log" | sed 's/^/scan-sim: /'
[ $status -eq 124 ] && fail "no verdict in time, log $out_dir/run.log" "$out_dir/run.log"
[ $status -ne 0 ] && fail "simulation exited with $status, log $out_dir/run.log" "$out_dir/run.log"
[ $order_status -ne 0 ] && fail "chain order of $chain_file, log $out_dir/order.txt"

if grep -q "^SCAN PASS" "$out_dir/run.log" && ! grep -q "FAIL" "$out_dir/run.log"; then
    echo "scan-sim: PASS (8 chains, build ${build_seconds} s, run ${run_seconds} s)"
    exit 0
fi
fail "$(grep -m1 "^SCAN FAIL" "$out_dir/run.log" | sed 's/^SCAN FAIL //'), log $out_dir/run.log"
