#!/bin/bash
# ==========================================================================
# run_xcheck.sh : four-state reset check of the RTL in Icarus
# ==========================================================================

set -o pipefail

# A modified copy of the RTL can be checked in place of rtl/. Revision 2 is
# the final revision, built into build/final/src/rtl.
rtl_dir=${1:-rtl}
out_dir=${2:-build/verif/xcheck}
revision=${3:-1}
stepping=${4:-0}
bench=tests/xcheck/mlseg_xcheck_tb.sv
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
run_seconds=120

fail() {
    echo "xcheck: FAIL ($1)"
    [ -n "$2" ] && [ -f "$2" ] && grep -v "sorry:" "$2" | tail -20 | sed 's/^/    /'
    exit 1
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

case $revision in
    1) design=design.json ;;
    2) design=eco/design_final.json ;;
    *) fail "revision $revision is not 1 or 2" ;;
esac

rm -rf "$out_dir"
mkdir -p "$out_dir/rtl"

design_list() {
    python3 -c "import json, os; print(' '.join(os.path.basename(f) for f in json.load(open('$design'))['$1']))"
}
files=$(design_list files) || fail "cannot read $design"
macros=$(design_list macros) || fail "cannot read $design"

sources=()
for file in $files; do
    cp "$rtl_dir/$file" "$out_dir/rtl/$file" || fail "missing $rtl_dir/$file"
    sources+=("$out_dir/rtl/$file")
done

# Icarus 13 cannot elaborate a constant part-select written through a loop
# index into a packed array, nor a conditional between two enum constants
# assigned to an enum. Both are rewritten in the copy into forms that have
# the same four-state meaning. A rewrite whose text is gone stops the run.
python3 - "$out_dir/rtl/mlseg_stats.sv" <<'EOF' || fail "Icarus rewrite of mlseg_stats.sv no longer matches"
import sys

path = sys.argv[1]
text = open(path).read()

loop_head = "    for (int layer = 0; layer < 2; layer++) begin\n      rmw_word[layer][20:0]"
start = text.find(loop_head)
if start < 0:
    sys.exit(1)
end = text.index("    end\n", start) + len("    end\n")
body = text[start:end].splitlines()[1:-1]
unrolled = "".join(line.replace("[layer]", f"[{layer}]")[2:] + "\n" for layer in (0, 1) for line in body)
text = text[:start] + unrolled + text[end:]

enum_select = "pass_state <= copy_mode ? PASS_COPY : PASS_READ;"
if text.count(enum_select) != 1:
    sys.exit(1)
text = text.replace(enum_select, "pass_state <= pass_state_t'(copy_mode ? PASS_COPY : PASS_READ);")

open(path, "w").write(text)
EOF

models=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
for macro in $macros; do
    models+=("$sram_dir/$macro.v")
done

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s mlseg_xcheck_tb -P mlseg_xcheck_tb.REVISION=$revision -P mlseg_xcheck_tb.STEPPING=$stepping -o "$out_dir/xcheck.vvp" \
    "${models[@]}" "${sources[@]}" "$bench" > "$out_dir/compile.log" 2>&1 \
    || fail "compile errors, log $out_dir/compile.log" "$out_dir/compile.log"

start_time=$(date +%s)
timeout $run_seconds vvp -n "$out_dir/xcheck.vvp" > "$out_dir/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start_time ))

[ $status -eq 124 ] && fail "no verdict after $run_seconds s, log $out_dir/run.log" "$out_dir/run.log"
[ $status -ne 0 ] && fail "vvp exited with $status, log $out_dir/run.log" "$out_dir/run.log"
grep -q "VVP ERROR" "$out_dir/run.log" && fail "vvp reported errors, log $out_dir/run.log" "$out_dir/run.log"
grep -qx "revision: $revision" "$out_dir/run.log" || fail "the bench did not run as revision $revision" "$out_dir/run.log"

traffic=$(grep -m1 "^traffic:" "$out_dir/run.log" | cut -c10-)
summary="revision $revision, $traffic; $(grep -m1 "samples of the control outputs" "$out_dir/run.log")"
if grep -q "^XCHECK PASS$" "$out_dir/run.log" && ! grep -q "^XCHECK FAIL\|^ERROR" "$out_dir/run.log"; then
    echo "xcheck: PASS ($summary, ${seconds} s)"
    exit 0
fi
fail "$summary, log $out_dir/run.log" "$out_dir/run.log"
