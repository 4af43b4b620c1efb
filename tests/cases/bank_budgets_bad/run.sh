#!/bin/bash
# Expects the bank budget check to fail on bad tables and inputs: tests/cases/bank_budgets_bad/run.sh [TOP_DIR [BANK_DIR]]
set -u
cd "$(dirname "$0")/../../.."

top=${1:-build/sdiv_engine}
bank=${2:-build/sdiv_bank}
table=constraints/sdiv_bank.budgets.csv
work=build/work/budgets/bad
mkdir -p "$work"
status=0
for file in "$top/6_final.v" "$top/6_final.spef" "$bank/6_final.v" "$bank/6_final.spef"; do
  if [ ! -s "$file" ]; then
    echo "FAIL bank_budgets_bad: missing $file, which every case but missing_spef needs"
    exit 1
  fi
done

# expect_fail CASE FILE MESSAGE [BANK_DIR]: wants the check to fail with the table CASE.csv, and MESSAGE in
# FILE (under the case's work directory)
expect_fail() {
  local case_name=$1 file=$2 message=$3 bank_dir=${4:-$bank}
  local out=$work/$case_name
  mkdir -p "$out"
  scripts/check_bank_budgets.sh "$top" "$bank_dir" "$out" "$work/$case_name.csv" > "$work/$case_name.out" 2>&1
  local code=$?
  cat "$work/$case_name.out"
  if [ $code -eq 0 ]; then
    echo "FAIL bank_budgets_bad $case_name: the check passed"
    status=1
  elif ! grep -Eq -- "$message" "$work/$file" 2>/dev/null; then
    echo "FAIL bank_budgets_bad $case_name: the check failed, but not on the bad input (no '$message' in $work/$file)"
    status=1
  else
    echo "PASS bank_budgets_bad $case_name: the check failed as expected (exit $code)"
  fi
}

# The bank directory lacks its SPEF.
mkdir -p "$work/no_spef_bank"
ln -sf "$(pwd)/$bank/6_final.v" "$work/no_spef_bank/6_final.v"
cp "$table" "$work/missing_spef.csv"
expect_fail missing_spef missing_spef.out "missing or empty $work/no_spef_bank/6_final.spef" "$work/no_spef_bank"

# The table has no row for tbl_done.
grep -v "^tbl_done," "$table" > "$work/missing_row.csv"
expect_fail missing_row missing_row/constraints_func.rpt "^  tbl_done: in no row$"
grep -Eq "^Pins uncovered: 4$" "$work/missing_row/func_SS.rpt" || {
  echo "FAIL bank_budgets_bad missing_row: the SS report does not count the four tbl_done pins as uncovered"
  status=1
}

# The table gives rd_addr 150 ps where the SDC has 260 ps.
sed 's/^rd_addr\[\*\],input,260,/rd_addr[*],input,150,/' "$table" > "$work/sdc_mismatch.csv"
expect_fail sdc_mismatch sdc_mismatch/constraints_func.rpt "^  rd_addr\[0\]: -max 260(\.0+)? in the SDC, 150 in the table$"

# sym_valid meets 200 ps on every copy of the routed top, and none of them meets 100 ps.
sed 's/^sym_valid,input,200,/sym_valid,input,100,/' "$table" > "$work/unmet.csv"
expect_fail unmet unmet/func_SS.pins.csv "^u_bank0,u_bank0/sym_valid,input,sym_valid,setup,[^,]*,[^,]*,[^,]*,100,-[0-9.]+,-[0-9.]+,negative,"

# The south reset station is left out of the rst_n row.
sed 's/^rst_n,\(.*\),u_station_north_reset u_station_south_reset,/rst_n,\1,u_station_north_reset,/' "$table" > "$work/wrong_unit.csv"
expect_fail wrong_unit wrong_unit/func_SS.rpt "^  u_bank2/rst_n from or to u_station_south_reset$"
exit $status
