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

if grep -q "^SCAN PASS" "$out_dir/run.log" && ! grep -q "FAIL" "$out_dir/run.log"; then
    echo "scan-sim: PASS (8 chains, build ${build_seconds} s, run ${run_seconds} s)"
    exit 0
fi
fail "$(grep -m1 "^SCAN FAIL" "$out_dir/run.log" | sed 's/^SCAN FAIL //'), log $out_dir/run.log"
