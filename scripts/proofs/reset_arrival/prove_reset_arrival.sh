#!/bin/bash
# prove_reset_arrival.sh PATCH FOLDER [SECONDS], from the top of the repository. PATCH is - for rtl/ as it
# stands. Exits 0 when the property of reset_arrival.sv holds, 1 on a counterexample, and 2 on a time-out,
# an unknown or a set-up error, so that no answer never counts as a proof.

set -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
patch=$1
folder=$2
seconds=${3:-1200}
if [ $# -lt 2 ] || { [ "$patch" != - ] && [ ! -f "$patch" ]; }; then
  echo "usage: $0 PATCH FOLDER [SECONDS], PATCH a file or -" >&2
  exit 2
fi

rm -rf "$folder"
mkdir -p "$folder/copy/rtl" "$folder/step"
cp -r rtl/. "$folder/copy/rtl/"
if [ "$patch" = - ]; then
  what="rtl/"
elif patch -s -d "$folder/copy" -p1 < "$patch"; then
  what="$patch on rtl/"
else
  echo "RESET ARRIVAL PROOF UNDECIDED: $patch does not apply to rtl/"
  exit 2
fi
root=$(realpath "$folder/copy")
step=$(realpath "$folder/step")
start=$(date +%s)

# REGISTER BLOCK ON THE GLOBAL CLOCK, FLOPS CUT OUT
files="$root/rtl/lib/reset_sync.sv $root/rtl/lib/sync_2ff.sv $root/rtl/top/register_apb.sv
  $root/rtl/top/register_block.sv $root/rtl/top/register_core.sv $root/rtl/top/register_table.sv"
if ! TMPDIR=/tmp yosys -q -l "$step/yosys.log" -p "
    read_slang --ignore-assertions --top register_block $(echo $files)
    hierarchy -top register_block
    proc
    flatten
    opt_clean
    write_json $step/clocked.json
    clk2fflogic
    opt_clean
    write_json $step/block.json" > /dev/null 2>&1; then
  echo "RESET ARRIVAL PROOF UNDECIDED: the register block did not elaborate; log $step/yosys.log"
  exit 2
fi
if ! python3 "$here/evert_flops.py" "$step/block.json" register_block core_reset_n "$step/step.json" \
    "$step/arrival.svh" "$step/clocked.json" > "$step/flops.txt"; then
  echo "RESET ARRIVAL PROOF UNDECIDED: the flops could not be cut out; see $step/flops.txt"
  exit 2
fi
if ! TMPDIR=/tmp yosys -q -l "$step/write.log" -p "
    read_json $step/step.json
    rename register_block register_block_step
    write_verilog -noattr $step/step.v" > /dev/null 2>&1; then
  echo "RESET ARRIVAL PROOF UNDECIDED: the cut netlist could not be written; log $step/write.log"
  exit 2
fi

# PROOF
# RESET_ARRIVAL_DEPTH gives a bounded check of that many ticks in place of the proof.
if [ -n "$RESET_ARRIVAL_DEPTH" ]; then
  options="mode bmc\ndepth $RESET_ARRIVAL_DEPTH"
  engine="smtbmc yices"
  what="$what, $RESET_ARRIVAL_DEPTH ticks"
else
  options="mode prove"
  engine="abc pdr"
fi
{
  printf "[options]\n$options\nmulticlock on\n\n"
  printf '[engines]\n%s\n\n' "$engine"
  printf '[script]\nread_verilog step.v\nread_slang --top reset_sync reset_sync.sv\n'
  printf 'read_verilog -formal -sv reset_arrival.sv\nprep -top reset_arrival\n\n'
  printf '[files]\n%s\n%s\n%s\n%s\n' "$step/step.v" "$step/arrival.svh" "$root/rtl/lib/reset_sync.sv" "$here/reset_arrival.sv"
} > "$folder/proof.sby"

timeout "$seconds" sby -f -d "$folder/sby" "$folder/proof.sby" > "$folder/proof.log" 2>&1
code=$?
elapsed=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/proof.log" | tail -n 1)
flops=$(head -n 1 "$step/flops.txt")

if [ "$code" = 124 ]; then
  echo "RESET ARRIVAL PROOF UNDECIDED: $what: no answer in $seconds s; log $folder/proof.log"
  exit 2
elif [ "$status" = PASS ]; then
  echo "RESET ARRIVAL PROOF PASSED: $what: $flops; in $elapsed s"
  exit 0
elif [ "$status" = FAIL ]; then
  trace=$(sed -n 's/.*counterexample trace: //p' "$folder/proof.log" | tail -n 1)
  line=$(sed -n 's/.*failed assertion .* at \(reset_arrival\.sv:[0-9]*\).*/\1/p' "$folder/proof.log" | tail -n 1)
  echo "RESET ARRIVAL PROOF FAILED: $what: $flops; assertion $line fails, counterexample $trace, in $elapsed s"
  exit 1
else
  echo "RESET ARRIVAL PROOF UNDECIDED: $what: ${status:-no status} in $elapsed s; log $folder/proof.log"
  exit 2
fi
