#!/bin/bash
# ============================================================================
# eqcheck.sh : a placed or routed netlist against the RTL
# ============================================================================
#
# Usage: tools/eqcheck.sh NETLIST WORK_DIR
# The reference and the job are written below WORK_DIR. eqcheck refuses
# paths through symbolic links and inputs in its own working folder, so it
# runs in the real build folder with its inputs one level down.
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
base=$(dirname "$work")
name=$(basename "$work")
stages=$(realpath "$SYNTH_STAGES")
mkdir -p "$work"

# ---- hints -----------------------------------------------------------------------
# eqcheck took no hints from a folder beside its working folder (../its/...):
# the tall outline's proof ended undecided at its budget, and passed in four
# minutes with a copy of the same stages below the working folder.
case "$stages" in
    "$base"/*) ;;
    *)
        rm -rf "$base/synth_stages"
        cp -r "$stages" "$base/synth_stages"
        stages="$base/synth_stages"
        ;;
esac

# ---- reference -----------------------------------------------------------------
# The RTL drives the scan outputs low; the chains drive them in the layout.
# Both sides are compared without them.
lib_args=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$TOP" --threads "$EQ_THREADS" "${lib_args[@]}" \
    -G "TRACKER_ENTRIES=$TRACKER_ENTRIES" --remove-port scan_out \
    --findings "$work/ref.findings" -o "$work/ref.v" $RTL_FILES 2> "$work/ref.log"

# ---- netlist copy ----------------------------------------------------------------
# Scan outputs become inner wires, and cells without logic (taps) go.
python3 - "$netlist" "$work/its.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out;", r"wire\1scan_out;", body)
body = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\s*$", "", body, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON

# ---- job -------------------------------------------------------------------------
libs=$(printf "'%s', " $SYNTH_LIBS $MACRO_LIBS)
stage_dir=$(realpath --relative-to="$base" "$stages")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['$name/ref.v', '$name/ref.v.boxes']
  - ['$name/its.v', '$name/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['$stage_dir']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
report_json: '$name/report.json'
log_file: '$name/eqcheck.log'
YAML

cd "$base"
eqcheck --config "$name/job.yaml"
