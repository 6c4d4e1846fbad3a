#!/bin/bash
# m2_m7_prove.sh PROOF FOLDER SECONDS [PATCH ...], from the top of the repository. Runs the proof of
# PROOF (a configuration file beside this script) on rtl/, or on a copy of rtl/ with the patches
# applied. Exits 0 when the proof holds, 1 on a counterexample or a counterexample to induction, and 2
# on a time-out, an unknown or a set-up error, so that no answer never counts as a pass.

set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
proof=$1
folder=$2
seconds=$3
if [ $# -lt 3 ] || [ ! -f "$here/$proof" ]; then
  echo "usage: $0 PROOF FOLDER SECONDS [PATCH ...], PROOF a file in $here" >&2
  exit 2
fi
shift 3

# UNIT_TOP, UNIT_FILES, BOX (models of kit cells, beside this script), PROBES, CHECKER, CHECKER_TOP,
# DEFINES, SIMULATE (Yosys commands after prep), OPTIONS, ENGINE and CLAIM
source "$here/$proof"

rm -rf "$folder"
mkdir -p "$folder"
root=$PWD
what="rtl/"
if [ $# -gt 0 ]; then
  mkdir -p "$folder/patched/rtl"
  cp -r rtl/. "$folder/patched/rtl/"
  for patch in "$@"; do
    if [ ! -f "$patch" ] || ! patch -s -d "$folder/patched" -p1 < "$patch"; then
      echo "PROTOCOL PROOF UNDECIDED: $patch does not apply to rtl/"
      exit 2
    fi
  done
  root=$(realpath "$folder/patched")
  what="rtl/ with $(dirname "$1" | xargs basename)"
fi

# PROBES
# Each internal wire named in PROBES becomes a port of the unit, under its last name.
exposed=""
for wire in $PROBES; do
  exposed+="expose $UNIT_TOP/w:$wire
cd $UNIT_TOP
rename $wire ${wire##*.}
cd ..
"
done

{
  printf '[options]\n%s\n\n' "$OPTIONS"
  printf '[engines]\n%s\n\n' "$ENGINE"
  printf '[script]\n'
  printf 'read_slang --ignore-assertions --top %s' "$UNIT_TOP"
  for file in $UNIT_FILES; do printf ' %s' "$(basename "$file")"; done
  printf ' %s %s.sv\n' "$BOX" "$UNIT_TOP"
  printf 'hierarchy -top %s\n%s' "$UNIT_TOP" "$exposed"
  printf 'read_verilog -formal -sv %s %s\nprep -top %s\n%s\n\n' "$DEFINES" "$CHECKER" "$CHECKER_TOP" "$SIMULATE"
  printf '[files]\n'
  for file in $UNIT_FILES; do printf '%s\n' "$root/$file"; done
  for file in $BOX $UNIT_TOP.sv $CHECKER; do printf '%s\n' "$here/$file"; done
} > "$folder/proof.sby"

start=$(date +%s)
timeout "$seconds" sby -f -d "$folder/sby" "$folder/proof.sby" > "$folder/proof.log" 2>&1
code=$?
elapsed=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/proof.log" | tail -n 1)
what="$proof on $what"

# An assertion that fails while Yosys's sim runs a lead-in is a counterexample from the reset too.
lead=$(grep -m 1 "Warning: Assertion .* failed" "$folder/sby/model/design.log" 2>/dev/null)

if [ -n "$lead" ]; then
  echo "PROTOCOL PROOF FAILED: $what: counterexample in the lead-in, $lead"
  exit 1
elif [ "$code" = 124 ]; then
  echo "PROTOCOL PROOF UNDECIDED: $what: no answer in $seconds s; log $folder/proof.log"
  exit 2
elif [ "$status" = PASS ]; then
  echo "PROTOCOL PROOF PASSED: $what: $CLAIM, in $elapsed s"
  exit 0
elif [ "$status" = FAIL ] || grep -q "returned FAIL for induction" "$folder/proof.log"; then
  if grep -q "counterexample trace\( \[basecase\]\)\?: " "$folder/proof.log"; then
    kind="counterexample"
    trace=$(sed -n 's/.*counterexample trace\( \[basecase\]\)\?: //p' "$folder/proof.log" | tail -n 1)
  elif grep -q "counterexample trace \[induction\]: " "$folder/proof.log"; then
    kind="counterexample to induction"
    trace=$(sed -n 's/.*counterexample trace \[induction\]: //p' "$folder/proof.log" | tail -n 1)
  else
    echo "PROTOCOL PROOF UNDECIDED: $what: FAIL without a trace in $elapsed s; log $folder/proof.log"
    exit 2
  fi
  where=$(sed -n 's/.*failed assertion [^ ]*\.\([^ .]*\) at [^ ]*\( step [0-9]*\)\?$/\1\2/p' "$folder/proof.log" \
          | sort -u | paste -s -d ',' | sed 's/,/, /g')
  echo "PROTOCOL PROOF FAILED: $what: $kind${where:+ at $where}, trace $trace, in $elapsed s"
  exit 1
else
  echo "PROTOCOL PROOF UNDECIDED: $what: ${status:-no status} in $elapsed s; log $folder/proof.log"
  exit 2
fi
