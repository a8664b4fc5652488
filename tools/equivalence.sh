#!/bin/bash
set -euo pipefail
top=$1 netlist=$2 stages=$3 folder=$4 libs=$5 boxes=$6 resets=$7
shift 7

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
libs=$(for lib in $libs; do realpath "$lib"; done | tr '\n' ' ')

# The scan outputs are driven only in the layout, so both sides lose them.
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index("module " + top)
head_end = text.index(";", start)
head = text[start:head_end]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = text[head_end:]
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;", lambda m: "wire" + (m.group(1) or "") + " scan_out;", body, count=1)
open(target, "w").write(text[:start] + head + body)
PY
# Several stage folders may guide the search, such as an ECO's own
# synthesis and the synthesis that its layout came from.
hints=""
index=0
for stage in $stages; do
    cp -r "$stage" "$folder/in/stages_$index"
    hints="$hints${hints:+, }'in/stages_$index'"
    index=$((index + 1))
done

lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
box_flags=""
for box in $boxes; do box_flags="$box_flags --blackbox $box"; done
gatesyn ref --top "$top" $lib_flags $box_flags --remove-port scan_out \
    --findings "$folder/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# An x that the RTL leaves (a read past the end of an array) may take any
# value in the netlist.
golden_x=free
if grep -q "^x\b" "$folder/findings.txt"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: [$hints]"
    echo "threads: ${NUM_CORES:-4}"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    # Registers behind the top's reset synchronizers and its free-running
    # divider are related only once both resets have acted.
    if [ -n "$resets" ]; then
        echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
        echo "reset_cycles: 8"
    fi
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
