#!/bin/bash
# ============================================================================
# eq_tile.sh : eqcheck of a tile netlist against the RTL
# ============================================================================
# tools/eq_tile.sh NETLIST WORK_DIR HINTS_DIR BUDGET_S SOURCE...
# HINTS_DIR is the synthesis stages folder, or - for none. Only eqcheck's
# exit 0 (equivalent) passes.
set -euo pipefail

netlist=$1
work=$2
hints=$3
budget=$4
shift 4

for file in "$netlist" "$@"; do
    [[ -f $file ]] || { echo "eq_tile: missing $file" >&2; exit 2; }
done

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log"

libs=$(tclsh <<<'source flow/common/platform.tcl; puts $slow_libs')
lib_args=()
quoted=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
    quoted+=("'$lib'")
done

# Reference without the scan outputs, which the chains drive
gatesyn ref --top xbar_tile "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

# Netlist with the scan outputs taken off its ports
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(";")
head = re.sub(r"\s*\bscan_out\b\s*,", "", text[:head_end], count=1)
head = re.sub(r",\s*\bscan_out\b(?=\s*\))", "", head, count=1)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[head_end:], count=1)
if count != 1 or "scan_out" in head:
    sys.exit("eq_tile: scan_out port not found in the netlist header")
open(sys.argv[2], "w").write(head + body)
PY

hint_list=""
if [[ $hints != - ]]; then
    cp -r "$hints" "$work/in/stages"
    hint_list="'in/stages'"
fi

liberty=$(IFS=,; echo "${quoted[*]}")
sed -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$hint_list|" -e "s|@BUDGET@|$budget|" \
    tools/eq_tile.job.in > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [[ $status -ne 0 ]]; then
    echo "eq_tile: eqcheck exit $status, not equivalent or undecided" >&2
    exit 1
fi
