#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_next_state.sh : next state of an RTL mutant against the RTL
# -----------------------------------------------------------------------------
set -uo pipefail

name=$1
patch_file=$(realpath "$2")
top=$3
work=$(realpath -m "$4")/$name
shift 4
cases=$(realpath tests/cases/mutants)
budget=${BUDGET_S:-3600}
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# The unchanged RTL and the mutant copy
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"
if ! patch -s -p1 -d "$work/gate" < "$patch_file"; then
    echo "MISS $name: the patch does not apply"
    exit 1
fi

# The nets that the mutant changes are named on the command line and left
# unpaired. Every other net, register and output of the same name is paired,
# and the proof passes only when every pair is proved equal for every state
# and input, so an unpaired net can hide no difference.
printf '%s\n' "$@" > "$work/changed.txt"

# Both copies are flattened with the kit macros and the clock gate cell as
# black boxes.
{
    for side in gold gate; do
        echo "read_slang -D SYNTHESIS $(echo "$work/$side"/rtl/*.sv) $cases/sram_box.sv --top $top"
        echo "hierarchy -top $top"
        echo "proc"
        echo "flatten"
        echo "opt_clean"
        echo "memory -nomap"
        echo "rename $top $side"
        echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make -blacklist $work/changed.txt gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_struct"
    echo "equiv_simple"
    echo "equiv_status"
} > "$work/next_state.ys"

cd "$work"
start=$(date +%s)
timeout "$budget" yosys -q -l next_state.log next_state.ys > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
pairs=$(grep -oE "^Found [0-9]+ .equiv cells" next_state.log | tail -n 1 | grep -oE "[0-9]+")
unproven=$(grep -oE "Of those cells [0-9]+ are proven and [0-9]+ are unproven" next_state.log | tail -n 1 | grep -oE "[0-9]+ are unproven" | grep -oE "^[0-9]+")

# A run that paired nothing proves nothing.
if [ $status -eq 0 ] && [ "${pairs:-0}" -gt 0 ] && grep -q "Equivalence successfully proven" next_state.log; then
    echo "PROVED $name: all $pairs pairs of $top equal, every register and output has the RTL's next state, ${seconds} s"
    exit 0
elif [ -n "$unproven" ] && [ "$unproven" != "0" ]; then
    first=$(grep -m 1 "Unproven \$equiv" next_state.log | awk '{print $4, $5}')
    echo "MISS $name: $unproven pairs unproven, first $first, ${seconds} s"
else
    echo "MISS $name: the proof did not finish (exit $status), ${seconds} s"
fi
exit 1
