#!/bin/bash
# Expects flat timing to fail on bad bank parasitics: tests/cases/flat_timing_bad/run.sh [TOP_DIR]
set -u
cd "$(dirname "$0")/../../.."

top=${1:-build/sdiv_engine}
bank=build/sdiv_bank
work=build/work/flat/bad
rm -rf "$work"
mkdir -p "$work"
status=0

# expect_fail CASE MESSAGE [FILE]: wants the script to fail on the bank copy in CASE, and MESSAGE in its
# output or, when given, in FILE
expect_fail() {
  local case_name=$1 message=$2
  local file=${3:-$work/$case_name.out}
  FLAT_SESSIONS=func:SS scripts/flat_timing.sh "$top" "$work/$case_name" "$work/$case_name/out" \
    > "$work/$case_name.out" 2>&1
  local code=$?
  cat "$work/$case_name.out"
  if [ $code -eq 0 ]; then
    echo "FAIL flat_timing_bad $case_name: the script passed a bad bank"
    status=1
  elif ! grep -Eq -- "$message" "$file" 2>/dev/null; then
    echo "FAIL flat_timing_bad $case_name: the script failed, but not on the bad bank (no '$message' in $file)"
    status=1
  else
    echo "PASS flat_timing_bad $case_name: the script failed as expected (exit $code)"
  fi
}

# bank_copy CASE: a bank directory with the real netlist, for the case to add its SPEF
bank_copy() {
  mkdir -p "$work/$1"
  ln -s "$(pwd)/$bank/6_final.v" "$work/$1/6_final.v"
}

bank_copy missing_spef
expect_fail missing_spef "missing or empty $work/missing_spef/6_final.spef"

bank_copy empty_spef
: > "$work/empty_spef/6_final.spef"
expect_fail empty_spef "missing or empty $work/empty_spef/6_final.spef"

# A SPEF cut after its first 1,000 nets leaves most bank drivers without parasitics. This case needs a
# top with its own netlist and SPEF.
if [ -s "$top/6_final.v" ] && [ -s "$top/6_final.spef" ]; then
  bank_copy lost_nets
  awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' "$bank/6_final.spef" > "$work/lost_nets/6_final.spef"
  expect_fail lost_nets "^ u_bank[0-3]/" "$work/lost_nets/out/func_SS.annotation.rpt"
else
  echo "flat_timing_bad lost_nets: not run, $top holds no 6_final.v and 6_final.spef"
fi
exit $status
