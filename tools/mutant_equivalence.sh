#!/bin/bash
set -euo pipefail
top=$1 patch_file=$2 folder=$3 libs=$4 resets=$5 reset_cycles=$6
shift 6

# The golden is the design's own RTL and the candidate is the mutated copy,
# synthesized, both under the same proof harness. eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below.
rm -rf "$folder"
mkdir -p "$folder/in" "$folder/mutant"
folder=$(realpath "$folder")
patch_file=$(realpath "$patch_file")
libs=$(for lib in $libs; do realpath "$lib"; done | tr '\n' ' ')
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

# mutated copy
for source in "$@"; do
    mkdir -p "$folder/mutant/$(dirname "$source")"
    cp "$source" "$folder/mutant/$source"
done
(cd "$folder/mutant" && patch -p1 --no-backup-if-mismatch < "$patch_file") > "$folder/patch.log"
if ! grep -q "^patching file" "$folder/patch.log"; then
    echo "mutant patch did not apply"
    exit 5
fi
mutated=()
for source in "$@"; do
    mutated+=("$folder/mutant/$source")
done

lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$top" $lib_flags --findings "$folder/findings.txt" -o "$folder/in/ref.v" \
    "${sources[@]}" > "$folder/ref.log" 2>&1

# Registers keep their names, so that the proof can pair the two designs.
{
    for lib in $libs; do echo "read_liberty $lib"; done
    echo "set_thread_count ${NUM_CORES:-4}"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $top ${mutated[*]}"
    echo "link_design"
    echo "synthesize -stages $folder/in/stages"
    echo "write_netlist $folder/in/net.v"
} > "$folder/synth.tcl"
gatesyn "$folder/synth.tcl" > "$folder/synth.log" 2>&1

golden_x=free
if grep -q "^x\b" "$folder/findings.txt"; then
    golden_x=dont_care
fi

# Registers are free, because the mutant's own register need not match its
# twin in every cycle, only the outputs after the reset.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: reset"
    echo "registers: free"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "control_rule: off"
    echo "reset: {$(for reset in $resets; do printf '%s: 0, ' "$reset"; done | sed 's/, $//')}"
    echo "reset_cycles: $reset_cycles"
    if [ -n "${PROOF_UNSET_REGISTERS:-}" ]; then
        echo "unset_registers: $PROOF_UNSET_REGISTERS"
    elif [ "$golden_x" = free ]; then
        echo "unset_registers: coupled"
    fi
    echo "hints: ['in/stages']"
    echo "threads: ${NUM_CORES:-4}"
    echo "budget_wall_s: ${PROOF_WALL_S:-1800}"
    echo "report_json: 'report.json'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
grep -E "Verdict|diagnosis" eqcheck.log | tail -6
exit $status
