#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_equal.sh : prove an RTL mutant equal to the RTL
# -----------------------------------------------------------------------------
set -uo pipefail

patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
env_file=$(realpath "$2")
top=$(basename "$env_file" .sv)
work=$(realpath -m "$3")/$name
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/job/in" "$work/mutant"

# Mutant copy of the RTL
cp -r rtl "$work/mutant/"
if ! patch -s -p1 -d "$work/mutant" < "$patch_file"; then
    echo "MISS $name: the patch does not apply"
    exit 1
fi

libs=()
for vt in RVT LVT SLVT; do
    for group in "SEQ_${vt}_SS_nldm_220123.lib" "INVBUF_${vt}_SS_nldm_220122.lib.gz" \
                 "SIMPLE_${vt}_SS_nldm_211120.lib.gz" "AO_${vt}_SS_nldm_211120.lib.gz" \
                 "OA_${vt}_SS_nldm_211120.lib.gz"; do
        libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
    done
done
for macro in fakeram7_64x256 fakeram_256x128 fakeram_256x64; do
    libs+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# Reference of the RTL, and the mutant built into cells, both inside the
# response rule of the fetch port
gatesyn ref --top "$top" --threads "${THREADS:-1}" "${lib_flags[@]}" \
    --findings "$work/job/in/ref.findings" -o "$work/job/in/ref.v" $RTL_FILES "$env_file" \
    > "$work/ref.log" 2>&1 || { echo "MISS $name: no reference (ref.log)"; exit 1; }
mutant_files=()
for file in $RTL_FILES; do mutant_files+=("$work/mutant/$file"); done
(cd "$work/mutant" && gatesyn --top "$top" "${lib_flags[@]}" --threads "${THREADS:-1}" --same-polarity \
    --stages "$work/job/in/stages" -o "$work/job/in/net.v" "${mutant_files[@]}" "$env_file") \
    > "$work/synth.log" 2>&1 || { echo "MISS $name: no netlist (synth.log)"; exit 1; }

# The wrapper of the engine has both clocks and resets, a unit's has one.
if [ "$top" = gse_env ]; then
    clocks="['clk_core', 'clk_cfg']"
    resets="{core_rst_n: 0, cfg_rst_n: 0}"
else
    clocks="['clk']"
    resets="{rst: 1}"
fi

# The RTL reads past the end of the expansion ring in cycles whose value is
# never used, so an x of the reference may take any value.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: reset"
    echo "reset: $resets"
    echo "reset_cycles: 20"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    if [ "$top" = gse_env ]; then
        echo "control_rule: off"
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-1}"
    echo "budget_wall_s: ${BUDGET_S:-1800}"
    echo "report_json: 'report.json'"
} > "$work/job/job.yaml"

cd "$work/job"
start=$(date +%s)
eqcheck --config job.yaml > "$work/eqcheck.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cd "$root"
grep -E "Verdict|Found difference|diagnosis" "$work/eqcheck.log" | sed 's/^.*\] //' | head -n 6
case $status in
    0) echo "PROVED $name: equal to the RTL after reset, ${seconds} s" ;;
    1) echo "MISS $name: not equivalent, ${seconds} s" ;;
    2) echo "MISS $name: undecided, ${seconds} s" ;;
    *) echo "MISS $name: the proof did not run (exit $status), ${seconds} s" ;;
esac
exit $(( status != 0 ))
