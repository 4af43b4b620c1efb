#!/bin/bash
# Flat timing of the engine with its banks: scripts/flat_timing.sh TOP_DIR BANK_DIR OUT_DIR
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 3 ]; then
  echo "usage: $0 TOP_DIR BANK_DIR OUT_DIR (each level's directory holds 6_final.v and 6_final.spef)"
  exit 2
fi
top_dir=$1
bank_dir=$2
out_dir=$3

source "$root/scripts/inputs.sh"
require_inputs "flat timing" "$top_dir/6_final.v" "$top_dir/6_final.spef" "$bank_dir/6_final.v" "$bank_dir/6_final.spef"
mkdir -p "$out_dir"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# sessions
# Setup is checked at SS and hold at SS and FF, in both modes. FLAT_SESSIONS can name a subset (func:SS).
summary=$out_dir/summary.rpt
printf "%-6s %-6s %10s %10s %10s %10s %12s %15s %s\n" mode corner setup_wns setup_tns hold_wns hold_tns \
  bank_hold boundary_hold result > "$summary"
status=0
for session in ${FLAT_SESSIONS:-func:SS func:FF shift:SS shift:FF}; do
  mode=${session%%:*}
  corner=${session#*:}
  name=${mode}_$corner
  log=$out_dir/$name.log
  rm -f "$out_dir/$name.summary"
  MODE=$mode CORNER=$corner TOP_DIR=$top_dir BANK_DIR=$bank_dir OUT_DIR=$out_dir \
    timeout 600 sta -no_init -no_splash -exit -threads 4 "$root/scripts/flat_timing.tcl" > "$log" 2>&1
  code=$?
  if [ $code -eq 124 ]; then
    line="$mode $corner - - - - - - - - FAIL:timeout"
  elif [ $code -ne 0 ] || [ ! -s "$out_dir/$name.summary" ]; then
    line="$mode $corner - - - - - - - - FAIL:stopped"
    grep -E "^Error|^Warning [0-9]+: .*not found" "$log" | head -5
  else
    line=$(cat "$out_dir/$name.summary")
  fi
  read -r _ _ setup_wns setup_tns hold_wns hold_tns bank_hold boundary_hold unannotated unclocked result <<< "$line"
  printf "%-6s %-6s %10s %10s %10s %10s %12s %15s %s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" \
    "$hold_tns" "$bank_hold" "$boundary_hold" "$result" >> "$summary"
  echo "flat $mode $corner: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns," \
    "hold inside banks $bank_hold, across the boundary $boundary_hold (ps), unannotated drivers $unannotated," \
    "unclocked registers $unclocked: $result" \
    "(log $log)"
  if [ "$result" != PASS ]; then
    status=1
  fi
done
exit $status
