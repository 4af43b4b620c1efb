#!/bin/bash
# Expects the four-state reset check to fail on an egress reader without the reset of active
set -u
cd "$(dirname "$0")/../../.."

work=build/work/ownchecks/bad_reset
mkdir -p "$work"
status=0

# expect NAME LINE ARGUMENT...: runs the check with ARGUMENTs and wants it to fail with LINE
expect() {
  local name=$1 line=$2
  shift 2
  scripts/check_reset_x.sh --out "$work/$name" "$@" > "$work/$name.out"
  local code=$?
  cat "$work/$name.out"
  if [ $code -eq 0 ]; then
    echo "FAIL bad_reset $name: the check passed"
    status=1
  elif ! grep -q "^FAIL reset_x rtl: $line" "$work/$name.out"; then
    echo "FAIL bad_reset $name: the check failed, but without \"$line\" (exit $code)"
    status=1
  else
    echo "PASS bad_reset $name: the check failed as expected (exit $code)"
  fi
}

# bad copy
copy=$work/egress_reader.sv
perl -0pe "s/if \(!rst_n\) begin\n      active <= 1'b0;\n    end else if \(start\) begin/if (start) begin/" \
  rtl/spine/egress_reader.sv > "$copy"
if cmp -s rtl/spine/egress_reader.sv "$copy"; then
  echo "FAIL bad_reset: the reset of active was not found in rtl/spine/egress_reader.sv"
  exit 1
fi

expect active_reset "egr_valid known: " --replace "$copy"
expect missing_file "missing file " --replace "$work/none/egress_reader.sv"
expect time_out "time-out after 1 s" --timeout 1
exit $status
