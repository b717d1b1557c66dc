#!/usr/bin/env bash
# Reads eqcheck's answer on a netlist with one NAND2 made a NOR2 (make equiv-final-bad).
# Usage: equiv_bad_verdict.sh EQUIV_OUT EXIT DAMAGED_INSTANCE
# Passes on NOT-EQUIVALENT (exit 1), or on INCONCLUSIVE (exit 2), when the verdict line agrees
# with the exit and a diagnosis line names DAMAGED_INSTANCE, as an sg13g2_nor2_1, as a suspect.
# Anything else fails: a pass, another exit, no verdict line, or no suspect at the damaged gate.
set -u
out=$1 status=$2 cell=$3
[ -r "$out" ] || { echo "FAIL equiv-final-bad: no checker output $out"; exit 1; }
verdict=$(grep -m1 'Verdict:' "$out" | sed 's/.*Verdict: //')
[ -n "$verdict" ] || { echo "FAIL equiv-final-bad: no verdict line in $out (exit $status)"; exit 1; }
suspect=$(grep -F "diagnosis: suspect: $cell (sg13g2_nor2_1)" "$out" | head -n 1)
case $status in
    1) [[ $verdict == 'NOT-EQUIVALENT (exit 1)'* ]] || { echo "FAIL equiv-final-bad: exit 1 with verdict: $verdict"; exit 1; } ;;
    2) [[ $verdict == 'INCONCLUSIVE (exit 2)'* ]] || { echo "FAIL equiv-final-bad: exit 2 with verdict: $verdict"; exit 1; } ;;
    *) echo "FAIL equiv-final-bad: exit $status on the damaged netlist: $verdict"; exit 1 ;;
esac
[ -n "$suspect" ] || { echo "FAIL equiv-final-bad: exit $status, but no suspect at the damaged $cell"; exit 1; }
echo "PASS equiv-final-bad: exit $status, suspect $cell, the damaged gate: ${verdict%%:*}"
