#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# netlist_equivalence.sh : prove a layout netlist equal to a synthesized one
# -----------------------------------------------------------------------------
set -euo pipefail

golden=$(realpath "$1")
netlist=$(realpath "$2")
names=${3:-}
work=$(realpath -m "${EQUIV_DIR:-build/equivalence}")/netlists
rm -rf "$work"
mkdir -p "$work/in"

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

# Both copies keep the scan outputs as wires, and a register that a metal fix
# built from a spare takes the name of its synthesized twin, one
# 'SPARE REGISTER' pair a line of the names file.
python3 - "$golden" "$netlist" "$work/in" "$names" <<'COPY'
import re
import sys
golden, netlist, folder, names = sys.argv[1:5]
renames = {}
if names:
    for line in open(names):
        words = line.split()
        if len(words) == 2:
            renames[words[0]] = words[1]
def copy(source, target, renames):
    kept = []
    for line in open(source):
        declaration = re.match(r"(\s*)output (\[\d+:0\]) scan_out;", line)
        if declaration:
            kept.append(f"{declaration.group(1)}wire {declaration.group(2)} scan_out;\n")
            continue
        if re.match(r"\s*scan_out,\s*$", line):
            continue
        if re.match(r"\s*scan_out\);", line):
            kept[-1] = kept[-1].rstrip().rstrip(",") + ");\n"
            continue
        line = re.sub(r"\bscan_out,\s*", "", line) if line.lstrip().startswith("module") else line
        for spare, register in renames.items():
            line = re.sub(r"(\s)" + re.escape(spare) + r"(\s*\()", lambda m: m.group(1) + "\\" + register + " " + m.group(2), line)
        kept.append(line)
    open(target, "w").writelines(kept)
copy(golden, f"{folder}/golden.v", {})
copy(netlist, f"{folder}/net.v", renames)
COPY

{
    echo "input_paths: ['in/golden.v', 'in/net.v']"
    echo "verilog_design1_top: 'gse'"
    echo "verilog_design2_top: 'gse'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "clock: ['clk_core', 'clk_cfg']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
