#!/bin/bash
# usage: scan_shift.sh NETLIST CHAIN_FILE WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_FILE WORK_DIR" >&2
  exit 2
fi
netlist=$(realpath "$1")
chain_file=$2
work=$3
: "${GATE_SIM:?}" "${PLATFORM_DIR:?}"
repo=$(cd "$(dirname "$0")/.." && pwd -P)
start=$(date +%s)

# lengths and inversion of chains 0 to 7, from the lines "chain K LENGTH yes|no"
plusargs=$(awk '
  /^#/ || NF == 0 { next }
  $1 == "chain" && NF == 4 && $2 ~ /^[0-7]$/ && $3 ~ /^[0-9]+$/ && ($4 == "yes" || $4 == "no") {
    if ($2 in length_of) { print "chain " $2 " is listed twice" > "/dev/stderr"; exit 1 }
    length_of[$2] = $3; inverted[$2] = $4 == "yes"; next
  }
  NF == 3 && $1 ~ /^[0-7]$/ && $2 ~ /^[0-9]+$/ { next }
  { print "unreadable line " NR ": " $0 > "/dev/stderr"; exit 1 }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) { print "chain " chain " is missing" > "/dev/stderr"; exit 1 }
      printf "+length%d=%d +inverted%d=%d ", chain, length_of[chain], chain, inverted[chain]
    }
  }' "$chain_file") || { echo "FAIL scan shift: cannot read $chain_file"; exit 1; }

rm -rf "$work"
mkdir -p "$work/cells"
cd "$work"

# The kit models only the R flavor. Cells of the other flavors are the same
# logic, so run-time copies are renamed, without the shared primitives.
cells=$PLATFORM_DIR/verilog/stdcell
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v)
cp $models cells/
for flavor in L SL; do
  for model in $models; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" \
      > "cells/$(basename "$model" .v)_$flavor.v"
  done
done

{
  ls "$PWD"/cells/*.v
  ls "$repo"/rtl/models/*.sv
  echo "$netlist"
  echo "$repo/tb/scan_shift_tb.sv"
} > files.f

status=0
# shellcheck disable=SC2086
timeout 600 $GATE_SIM scan_shift_tb -f files.f $plusargs > sim.log 2>&1 || status=$?
grep -E "^(PASS|FAIL) chain|^SCAN|^chain [0-7]:" sim.log || tail -20 sim.log
passed=$(grep -c "^PASS chain" sim.log || true)
seconds=$(( $(date +%s) - start ))
echo "scan shift: $(basename "$netlist"), $passed of 8 chains passed, $seconds s, simulator exit $status"
if [ $status -ne 0 ] || [ "$passed" -ne 8 ] || ! grep -q "^SCAN PASS" sim.log; then
  echo "FAIL scan shift: see $PWD/sim.log"
  exit 1
fi
echo "PASS scan shift"
