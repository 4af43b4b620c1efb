#!/bin/bash
# Expects the IR split check to fail on a bank over its share, a missing figure and a missing report
set -u
cd "$(dirname "$0")/../../.."

work=build/work/ir_split
mkdir -p "$work"
echo '{"figures": {"ir_drop_pct": {"value": 0.2}}}' > "$work/bank_good.json"
echo '{"figures": {"ir_drop_pct": {"value": 0.9}}}' > "$work/bank_over.json"
echo '{"figures": {"ir_drop_pct": {"value": 1.1}}}' > "$work/top_good.json"
echo '{"figures": {}}' > "$work/top_none.json"
status=0

# expect_fail CASE BANK TOP
expect_fail() {
  if scripts/check_ir_split.py "$2" "$3"; then
    echo "FAIL ir_split $1: the check passed a bad input"
    status=1
  else
    echo "PASS ir_split $1: the check failed as expected"
  fi
}

expect_fail bank_over "$work/bank_over.json" "$work/top_good.json"
expect_fail no_figure "$work/bank_good.json" "$work/top_none.json"
expect_fail no_report "$work/bank_good.json" "$work/missing.json"
if ! scripts/check_ir_split.py "$work/bank_good.json" "$work/top_good.json"; then
  echo "FAIL ir_split good: the check failed a good input"
  status=1
fi
exit $status
