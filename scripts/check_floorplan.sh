#!/bin/bash
# Floorplan and scan check of the built levels: scripts/check_floorplan.sh [LEVEL BUILD_DIR]
set -u
cd "$(dirname "$0")/.."

out=build/work/fpcheck
mkdir -p "$out"
if [ $# -eq 2 ]; then
  runs=("$1 $2")
elif [ $# -eq 0 ]; then
  runs=("sdiv_bank build/sdiv_bank")
  if [ -f build/sdiv_engine/3_place.odb ]; then
    runs+=("sdiv_engine build/sdiv_engine")
  fi
else
  echo "usage: $0 [sdiv_bank|sdiv_engine BUILD_DIR]"
  exit 2
fi

# The Tcl check writes its items to a report of its own, away from the tool's messages. A report
# without the closing count means that the run stopped early.
status=0
for run in "${runs[@]}"; do
  read -r level dir <<< "$run"
  name=$(basename "$dir")
  log=$out/$name.log
  report=$out/$name.rpt
  rm -f "$report"
  BLOCK=$level BUILD_DIR=$dir REPORT=$report \
    timeout 120 openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl > "$log" 2>&1
  code=$?
  if [ -f "$report" ]; then
    cat "$report"
  fi
  if ! tail -n 1 "$report" 2>/dev/null | grep -Eq "^$level: [0-9]+ items, [0-9]+ failed$"; then
    echo "FAIL $level check: stopped before its end (exit $code, log $log)"
    grep -E "ERROR|Error" "$log" | head -5
    status=1
  elif [ $code -ne 0 ] || grep -q "^FAIL " "$report"; then
    status=1
  fi
done
exit $status
