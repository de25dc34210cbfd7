#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_guard.sh : guard of an RTL mutant on its unit, by induction
# -----------------------------------------------------------------------------
set -uo pipefail

guard=$1
name=$2
work=$(realpath -m "$3")/$name
patch_file=${4:+$(realpath "$4")}
budget=${BUDGET_S:-1200}
cases=$(realpath tests/cases/mutants)
top=${guard}_guard

# Units, wrapper files, cut signals and induction depth of each guard. The
# stage arrays of the distance unit are mapped to flops, because a trace
# cannot name a word of an array whose index starts at 1.
case $guard in
    list)
        units="gse_sram_256x64.sv gse_nbr_list.sv"
        wrappers="sram_box.sv nbr_list_env.sv list_guard.sv"
        cuts="w:u_env.u_nbr_list.current_data"
        maps=""
        depth=2
        ;;
    query)
        units="gse_sram_64x256.sv gse_query_buf.sv"
        wrappers="sram_box.sv query_guard.sv"
        cuts=""
        maps=""
        depth=2
        ;;
    distance)
        units="gse_clock_gate.sv gse_sram_256x128.sv gse_staging.sv gse_dist_array.sv gse_distance.sv"
        wrappers="sram_box.sv distance_guard.sv"
        cuts="w:u_staging.slot_full w:u_distance.partial0 w:u_distance.partial1"
        maps="memory_map"
        depth=8
        ;;
    results)
        units="gse_results.sv"
        wrappers="results_guard.sv"
        cuts="w:u_results.compare_less w:u_results.compare_same_id"
        maps=""
        depth=4
        ;;
    *)
        echo "MISS $name: no guard named $guard"
        exit 1
        ;;
esac

rm -rf "$work"
mkdir -p "$work/rtl"

# The unchanged units, or copies with a planted fault
for unit in $units; do
    cp "rtl/$unit" "$work/rtl/"
done
if [ -n "$patch_file" ] && ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "MISS $name: the patch does not apply"
    exit 1
fi

# The kit macros and cells are black boxes with free outputs, and the cut
# signals are free too. No guard depends on their values, and free values
# only add behaviour.
{
    echo "[tasks]"
    echo "prove"
    echo "trace"
    echo
    echo "[options]"
    echo "prove: mode prove"
    echo "prove: depth $depth"
    echo "trace: mode bmc"
    echo "trace: depth 40"
    echo "timeout $budget"
    echo
    echo "[engines]"
    echo "prove: smtbmc yices"
    echo "trace: abc bmc3"
    echo
    echo "[script]"
    echo "read_slang -D SYNTHESIS $units $wrappers --top $top"
    echo "cutpoint -blackbox"
    echo "prep -top $top"
    echo "flatten"
    [ -n "$maps" ] && echo "$maps"
    [ -n "$cuts" ] && echo "cutpoint $cuts"
    echo "opt_clean"
    echo
    echo "[files]"
    for unit in $units; do echo "$work/rtl/$unit"; done
    for wrapper in $wrappers; do echo "$cases/$wrapper"; done
} > "$work/guard.sby"

# Induction first, then a search for a trace if it does not close
cd "$work"
start=$(date +%s)
timeout $((budget + 120)) sby -f guard.sby prove > prove.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary: (engine|successful)|DONE" prove.log | sed 's/^.*\] //'
if [ $status -eq 0 ] && grep -q "DONE (PASS" prove.log; then
    echo "PROVED $name: the $guard guard holds in every cycle after a reset, k-induction depth $depth, ${seconds} s"
    exit 0
fi

start=$(date +%s)
timeout $((budget + 120)) sby -f guard.sby trace > trace.log 2>&1
trace_status=$?
trace_seconds=$(( $(date +%s) - start ))
step=$(grep -oE "failed assertion .* step [0-9]+" trace.log | head -n 1 | grep -oE "[0-9]+$")
if [ $trace_status -eq 2 ] && grep -qE "Assert failed in $top: guard\b|failed assertion $top\.guard " trace.log; then
    echo "MISS $name: the guard fails in cycle ${step} after reset, ${trace_seconds} s"
elif [ $trace_status -eq 2 ] && grep -q "DONE (FAIL" trace.log; then
    echo "MISS $name: an invariant of the guard fails in cycle ${step} after reset, ${trace_seconds} s"
else
    echo "MISS $name: undecided, induction exit $status after ${seconds} s, no trace within 40 cycles"
fi
exit 1
