#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_guard.sh : slot release guard of the list unit, by induction
# -----------------------------------------------------------------------------
set -uo pipefail

name=$1
work=$(realpath -m "$2")/$name
patch_file=${3:+$(realpath "$3")}
budget=${BUDGET_S:-1200}
cases=$(realpath tests/cases/mutants)
rm -rf "$work"
mkdir -p "$work/rtl"

# The unchanged list unit, or a copy with a planted fault
cp rtl/gse_nbr_list.sv rtl/gse_sram_256x64.sv "$work/rtl/"
if [ -n "$patch_file" ] && ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "MISS $name: the patch does not apply"
    exit 1
fi

# The SRAM's read data and the word data of the ID stream are left free. The
# guard does not depend on their values, and free values only add behaviour.
cat > "$work/guard.sby" <<EOF
[tasks]
prove
trace

[options]
prove: mode prove
prove: depth 2
trace: mode bmc
trace: depth 40
timeout $budget

[engines]
prove: smtbmc yices
trace: abc bmc3

[script]
read_slang -D SYNTHESIS sram_box.sv gse_sram_256x64.sv gse_nbr_list.sv nbr_list_env.sv list_guard.sv --top list_guard
cutpoint -blackbox
prep -top list_guard
flatten
cutpoint w:u_env.u_nbr_list.current_data
opt_clean

[files]
$cases/sram_box.sv
$work/rtl/gse_sram_256x64.sv
$work/rtl/gse_nbr_list.sv
$cases/nbr_list_env.sv
$cases/list_guard.sv
EOF

# Induction first, then a search for a trace if it does not close
cd "$work"
start=$(date +%s)
timeout $((budget + 120)) sby -f guard.sby prove > prove.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary: (engine|successful)|DONE" prove.log | sed 's/^.*\] //'
if [ $status -eq 0 ] && grep -q "DONE (PASS" prove.log; then
    echo "PROVED $name: the guard holds in every cycle after a reset, k-induction depth 2, ${seconds} s"
    exit 0
fi

start=$(date +%s)
timeout $((budget + 120)) sby -f guard.sby trace > trace.log 2>&1
trace_status=$?
trace_seconds=$(( $(date +%s) - start ))
step=$(grep -oE "failed assertion .* step [0-9]+" trace.log | head -n 1 | grep -oE "[0-9]+$")
guard_line=$(grep -n "assert (!held)" "$cases/list_guard.sv" | cut -d: -f1)
if [ $trace_status -eq 2 ] && grep -q "list_guard.sv:${guard_line}\." trace.log; then
    echo "MISS $name: the guard fails in cycle ${step} after reset, ${trace_seconds} s"
elif [ $trace_status -eq 2 ] && grep -q "DONE (FAIL" trace.log; then
    echo "MISS $name: an invariant of the guard fails in cycle ${step} after reset, ${trace_seconds} s"
else
    echo "MISS $name: undecided, induction exit $status after ${seconds} s, no trace within 40 cycles"
fi
exit 1
