#!/bin/bash
# m3_m6_prove.sh CONF PATCH FOLDER [SECONDS], from the top of the repository. PATCH is - for rtl/ as it
# stands. Exits 0 when the property holds, 1 on a counterexample, and 2 on a time-out, an unknown (a
# failed induction step among them) or a set-up error, so that no answer never counts as a proof.

set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
conf=$1
patch=$2
folder=$3
seconds=${4:-600}
if [ $# -lt 3 ] || [ ! -f "$here/$conf" ] || { [ "$patch" != - ] && [ ! -f "$patch" ]; }; then
  echo "usage: $0 CONF PATCH FOLDER [SECONDS], CONF a file in $here, PATCH a file or -" >&2
  exit 2
fi

# UNIT_TOP, RTL_FILES (read from the copy), MODEL_FILES (read with them), EXTRA (options of that read),
# SCRIPT (commands before the checker is read), CHECKER, CHECK_TOP, CHECK_DEFINES, MODE (prove unless
# given), OPTIONS, ENGINE and CLAIM
source "$here/$conf"

rm -rf "$folder"
mkdir -p "$folder/copy/rtl"
cp -r rtl/. "$folder/copy/rtl/"
if [ "$patch" = - ]; then
  what="rtl/, $UNIT_TOP ($conf)"
elif patch -s -d "$folder/copy" -p1 < "$patch"; then
  what="$patch on rtl/, $UNIT_TOP ($conf)"
else
  echo "PROTOCOL PROOF UNDECIDED: $patch does not apply to rtl/"
  exit 2
fi
root=$(realpath "$folder/copy")

# The RTL's own assertions are left out, since a patch may delete them. Only the checker's count.
files=""
for file in $RTL_FILES; do
  files="$files $root/$file"
done
for file in $MODEL_FILES; do
  files="$files $here/$file"
done
defines=""
for name in $CHECK_DEFINES; do
  defines="$defines -D$name"
done
{
  printf '[options]\nmode %s\n%s\n\n' "${MODE:-prove}" "$OPTIONS"
  printf '[engines]\n%s\n\n' "$ENGINE"
  printf '[script]\nread_slang --ignore-assertions %s --top %s%s\n' "$EXTRA" "$UNIT_TOP" "$files"
  printf '%s\n' "$SCRIPT"
  for file in $CHECKER; do
    printf 'read_verilog -formal -sv%s %s\n' "$defines" "$here/$file"
  done
  printf 'prep -top %s\n' "$CHECK_TOP"
} > "$folder/proof.sby"

start=$(date +%s)
timeout "$seconds" sby -f -d "$folder/sby" "$folder/proof.sby" > "$folder/proof.log" 2>&1
code=$?
elapsed=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/proof.log" | tail -n 1)

if [ "$code" = 124 ]; then
  echo "PROTOCOL PROOF UNDECIDED: $what: no answer in $seconds s; log $folder/proof.log"
  exit 2
elif [ "$status" = PASS ]; then
  echo "PROTOCOL PROOF PASSED: $what: $CLAIM, in $elapsed s; log $folder/proof.log"
  exit 0
elif [ "$status" = FAIL ]; then
  failed=$(grep -m 1 "Assert failed in" "$folder/proof.log" | sed 's/.*Assert failed in [^:]*: //; s/ (.*//')
  trace=$(sed -n 's/.*Writing trace to VCD file: //p' "$folder/proof.log" | tail -n 1)
  echo "PROTOCOL PROOF FAILED: $what: counterexample${failed:+ at $failed}, trace ${trace:+$folder/sby/}${trace:-none}, in $elapsed s"
  exit 1
else
  echo "PROTOCOL PROOF UNDECIDED: $what: ${status:-no status} in $elapsed s; log $folder/proof.log"
  exit 2
fi
