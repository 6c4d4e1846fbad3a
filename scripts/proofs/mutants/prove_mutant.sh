#!/bin/bash
# MUTANT EQUIVALENCE PROOF
# prove_mutant.sh UNIT PATCH FOLDER [SECONDS], from the top of the repository. Exits 0 when the proof
# holds, 1 on a counterexample or a counterexample to induction, and 2 on a time-out, an unknown or a
# set-up error, so that no answer never counts as a proof.

set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
unit=$1
patch=$2
folder=$3
seconds=${4:-1200}
if [ $# -lt 3 ] || [ ! -f "$here/$unit" ] || [ ! -f "$patch" ]; then
  echo "usage: $0 UNIT PATCH FOLDER [SECONDS], UNIT a file in $here" >&2
  exit 2
fi

# UNIT_TOP, UNIT_FILES, BOXES, CUTS, PROBES, SPLIT, TIE (unit_pair.tcl, step_miter.tcl), FILES and SCRIPT (the
# miter's files and the Yosys commands that make it), OPTIONS and ENGINE, and CLAIM, what a pass shows
source "$here/$unit"

rm -rf "$folder"
mkdir -p "$folder/mutant/rtl"
cp -r rtl/. "$folder/mutant/rtl/"
if ! patch -s -d "$folder/mutant" -p1 < "$patch"; then
  echo "MUTANT PROOF UNDECIDED: $patch does not apply to rtl/"
  exit 2
fi

{
  printf '[options]\nmode prove\n%s\n\n' "$OPTIONS"
  printf '[engines]\n%s\n\n' "$ENGINE"
  printf '[script]\ntcl unit_pair.tcl\n%s\n\n' "$SCRIPT"
  printf '[files]\n'
  for file in unit_pair.tcl $BOXES $FILES; do
    printf '%s\n' "$here/$file"
  done
} > "$folder/proof.sby"

export UNIT_TOP UNIT_FILES BOXES CUTS PROBES SPLIT TIE
export ORIGINAL_ROOT=$PWD
export MUTANT_ROOT=$(realpath "$folder/mutant")
start=$(date +%s)
timeout "$seconds" sby -f -d "$folder/sby" "$folder/proof.sby" > "$folder/proof.log" 2>&1
code=$?
elapsed=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/proof.log" | tail -n 1)
what="$(basename "$patch") against rtl/, unit $UNIT_TOP ($unit)"

if [ "$code" = 124 ]; then
  echo "MUTANT PROOF UNDECIDED: $what: no answer in $seconds s; log $folder/proof.log"
  exit 2
elif [ "$status" = PASS ]; then
  echo "MUTANT PROOF PASSED: $what: $CLAIM, in $elapsed s; log $folder/proof.log"
  exit 0
elif [ "$status" = FAIL ] || grep -q "returned FAIL for induction" "$folder/proof.log"; then
  if grep -q "counterexample trace\( \[basecase\]\)\?: " "$folder/proof.log"; then
    kind="counterexample"
    trace=$(sed -n 's/.*counterexample trace\( \[basecase\]\)\?: //p' "$folder/proof.log" | tail -n 1)
  else
    kind="counterexample to induction"
    trace=$(sed -n 's/.*counterexample trace \[induction\]: //p' "$folder/proof.log" | tail -n 1)
  fi
  echo "MUTANT PROOF FAILED: $what: $kind, trace $trace, in $elapsed s"
  exit 1
else
  echo "MUTANT PROOF UNDECIDED: $what: ${status:-no status} in $elapsed s; log $folder/proof.log"
  exit 2
fi
