#!/bin/bash
# usage: equiv.sh NETLIST WORK_DIR equivalent|different
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: equiv.sh NETLIST WORK_DIR equivalent|different" >&2
  exit 2
fi
netlist=$(realpath "$1")
work=$2
expect=$3
case $expect in
  equivalent|different) ;;
  *) echo "equiv.sh: expect equivalent or different, not $expect" >&2; exit 2 ;;
esac
: "${RTL_FILES:?}" "${LIBS:?}" "${SYNTH_DIR:?}" "${THREADS:?}" "${WALL_S:?}"
tools=$(cd "$(dirname "$0")" && pwd -P)
repo=$(dirname "$tools")
start=$(date +%s)

# eqcheck refuses a path through a symbolic link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$(cd "$work" && pwd -P)"

# reference, without the scan outputs that the RTL ties low
lib_args=()
for lib in $LIBS; do
  lib_args+=(--lib "$lib")
done
if ! ${EQUIV_REF:-gatesyn ref} --top nbe "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings in/ref.findings -o in/ref.v $RTL_FILES > ref.log 2>&1; then
  tail -20 ref.log
  echo "FAIL equiv: no reference written"
  exit 1
fi

# netlist copy without the scan outputs
python3 "$repo/scripts/drop_ports.py" "$netlist" in/net.v scan_out
cp -r "$SYNTH_DIR/stages" "$SYNTH_DIR/hints" in/

libs=$(printf "'%s', " $LIBS)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" \
  "$tools/equiv_job.yaml" > job.yaml
if [ -n "${EQUIV_JOB_KEYS:-}" ]; then
  printf '%s\n' "$EQUIV_JOB_KEYS" >> job.yaml
fi

# The outer limit only catches a run that overstays its own budget.
status=0
timeout $((WALL_S + 120)) ${EQUIV_RUN:-eqcheck --config} job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o "Verdict: .*" eqcheck.out | tail -1 || true)
echo "${verdict:-no verdict (exit $status)}"
cells=$(grep -cE "^ +[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(" in/net.v)
echo "equiv: $(basename "$netlist"), $cells cells, $(( $(date +%s) - start )) s, eqcheck exit $status"

if [ "$expect" = equivalent ]; then
  if [ $status -eq 0 ] && [[ $verdict == "Verdict: EQUIVALENT "* ]]; then
    echo "PASS equiv: the netlist equals the RTL with scan_en at 0"
    exit 0
  fi
  echo "FAIL equiv: see $PWD/eqcheck.out"
  exit 1
fi

if [ $status -eq 1 ] && [[ $verdict == "Verdict: NOT-EQUIVALENT"* ]]; then
  grep -i "differ\|point" eqcheck.out | head -8 || true
  echo "PASS equiv: the designs differ, as expected"
  exit 0
fi
echo "FAIL equiv: no difference was found where one was expected (eqcheck exit $status)"
exit 1
