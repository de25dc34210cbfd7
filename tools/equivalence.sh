#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equivalence.sh : prove a gse netlist equal to the RTL
# -----------------------------------------------------------------------------
set -euo pipefail

netlist=$(realpath "$1")
names=${2:+$(realpath "$2")}
stages=$(realpath "$SYNTH_DIR/stages")
work=$(realpath -m "${EQUIV_DIR:-build/equivalence}")/job
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Slow-corner views of every flavor, and the SRAM views last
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

# Reference
gatesyn ref --top gse --threads "${THREADS:-8}" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# The scan outputs exist in the netlist only, so a copy keeps them as wires.
# A register that a metal fix built from a spare flop takes the name of its
# synthesized twin, one 'SPARE REGISTER [inverted]' line of the names file,
# so that the hints of synthesis pair it with its RTL register. An inverted
# spare holds the complement of its twin's state, so the copy puts inverters
# on its data input and on its output, which keeps the netlist's function and
# gives the flop the twin's state.
python3 - "$netlist" "$work/in/net.v" "${names:-}" <<'STRIP'
import re
import sys
netlist, target, names = sys.argv[1:4]
renames = {}
if names:
    for line in open(names):
        words = line.split()
        if len(words) in (2, 3) and words[2:] in ([], ["inverted"]):
            renames[words[0]] = (words[1], len(words) == 3)
        elif words:
            sys.exit(f"equivalence.sh: unparsed line in {names}: {line.strip()}")

NET = r"(\\\S+\s|[^()\s]+)"

def twin(statement, spare, register, inverted):
    header = re.match(r"(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", statement)
    statement = f"{header.group(1)}\\{register} {header.group(2)}{statement[header.end():]}"
    if not inverted:
        return statement
    data = re.search(r"\.D\(\s*" + NET + r"\s*\)", statement)
    output = re.search(r"\.(QN?)\(\s*" + NET + r"\s*\)", statement)
    if not data or not output:
        sys.exit(f"equivalence.sh: no data input or output on {spare}")
    data_net, output_net = f"{spare}_twin_d", f"{spare}_twin_q"
    statement = statement.replace(data.group(0), f".D({data_net})").replace(
        output.group(0), f".{output.group(1)}({output_net})")
    return (f"  wire {data_net};\n  wire {output_net};\n"
            f"  INVx1_ASAP7_75t_R {spare}_twin_d_inv (.A({data.group(1)}), .Y({data_net}));\n"
            f"{statement}"
            f"  INVx1_ASAP7_75t_R {spare}_twin_q_inv (.A({output_net}), .Y({output.group(2)}));\n")

found = set()
kept = []
statement, spare = "", None
for line in open(netlist):
    instance = re.match(r"\s*\w+\s+(\S+)\s*\(", line)
    if spare is None and instance and instance.group(1) in renames:
        spare = instance.group(1)
    if spare is not None:
        statement += line
        if line.rstrip().endswith(");"):
            kept.append(twin(statement, spare, *renames[spare]))
            found.add(spare)
            statement, spare = "", None
        continue
    declaration = re.match(r"(\s*)output (\[\d+:0\]) scan_out;", line)
    if declaration:
        kept.append(f"{declaration.group(1)}wire {declaration.group(2)} scan_out;\n")
    elif re.match(r"\s*scan_out,\s*$", line):
        continue
    elif re.match(r"\s*scan_out\);", line):
        kept[-1] = kept[-1].rstrip().rstrip(",") + ");\n"
    else:
        kept.append(line)
missing = sorted(set(renames) - found)
if missing:
    sys.exit(f"equivalence.sh: no instance {missing[0]} in {netlist} ({len(missing)} of the names file missing)")
open(target, "w").writelines(kept)
STRIP

# An x that the RTL leaves open (a read past the end of an array, say) may
# take any value in the netlist, so the golden's x is a don't-care then.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings" >&2
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'gse'"
    echo "verilog_design2_top: 'gse'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_cfg']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
