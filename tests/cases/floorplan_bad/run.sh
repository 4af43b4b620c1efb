#!/bin/bash
# Expects the floorplan check to fail on bad copies of the placed bank and, when built, the top
set -u
cd "$(dirname "$0")/../../.."

work=build/work/fpcheck
mkdir -p "$work"
status=0

# expect LEVEL CASE ITEM...: makes the copy with CASE's script, then wants the check to fail on each ITEM
expect() {
  local level=$1 case_name=$2
  shift 2
  local case_dir=$work/$case_name
  mkdir -p "$case_dir"
  if ! timeout 120 openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_bad/$case_name.tcl \
      > "$case_dir/make.log" 2>&1; then
    echo "$case_name: the bad copy was not made (log $case_dir/make.log)"
    status=1
    return
  fi
  scripts/check_floorplan.sh "$level" "$case_dir" > "$case_dir/check.out"
  local code=$?
  cat "$case_dir/check.out"
  if [ $code -eq 0 ]; then
    echo "$case_name: the check passed a bad database"
    status=1
    return
  fi
  for item in "$@"; do
    if ! grep -q "^FAIL $item: " "$case_dir/check.out"; then
      echo "$case_name: no failure of $item"
      status=1
      return
    fi
  done
  echo "$case_name: the check failed as expected (exit $code)"
}

expect sdiv_bank floorplan_bad "east edge pins" "macro orientation" "starting utilization"
if [ -f build/sdiv_engine/3_place.odb ]; then
  expect sdiv_engine floorplan_bad_top "scan chain clocks" "scan chain ends"
fi
exit $status
