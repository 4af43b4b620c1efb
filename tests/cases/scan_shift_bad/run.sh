#!/bin/bash
# Expects the scan shift check to fail on copies of the bank netlist with one chain broken
set -u
cd "$(dirname "$0")/../../.."

netlist=${1:-build/sdiv_bank/6_final.v}
work=build/work/scanshift/bad
mkdir -p "$work"
status=0
if [ ! -f "$netlist" ]; then
  echo "FAIL scan_shift_bad: missing netlist $netlist"
  exit 1
fi

# break_copy CASE: writes CASE.v, a copy with the 100th scan flop of the netlist changed
break_copy() {
  python3 - "$netlist" "$work/$1.v" "$1" << 'EOF'
import re
import sys

source, target, case = sys.argv[1:]
text = open(source).read()
flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_L\s+(\\\S+|\S+)\s*\(([^;]*)\);", text))
chosen = flops[99]
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", chosen.group(2)))

if case == "si_tied":
    pins["SI"] = "1'b0"
elif case == "se_low":
    pins["SE"] = "1'b0"
elif case == "clock_stuck":
    pins["CLK"] = "1'b0"
elif case == "skip":
    # The flop reads the scan input of the flop before it, which drops that one from the chain.
    for flop in flops:
        other = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
        if other.get("QN", "").strip() == pins["SI"].strip():
            pins["SI"] = other["SI"]
            break
    else:
        sys.exit(f"no scan flop drives the scan input of {chosen.group(1)}")
body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
text = text[:chosen.start(2)] + body + text[chosen.end(2):]
open(target, "w").write(text)
print(f"{case}: scan flop {chosen.group(1).strip()} changed")
EOF
}

# expect NAME COPY LINE [SETTING]...: runs the check on COPY.v and wants it to fail with LINE
expect() {
  local name=$1 copy=$2 line=$3
  shift 3
  env SCAN_SHIFT_SIMULATOR=icarus "$@" SCAN_SHIFT_OUT="$work/$name" scripts/check_scan_shift.sh sdiv_bank \
    "$work/$copy.v" > "$work/$name.out" 2>&1
  local code=$?
  grep -E "^(PASS|FAIL) " "$work/$name.out"
  if [ $code -eq 0 ]; then
    echo "FAIL scan_shift_bad $name: the check passed"
    status=1
  elif ! grep -qE "^FAIL scan_shift sdiv_bank.*$line" "$work/$name.out"; then
    echo "FAIL scan_shift_bad $name: the check failed, but without \"$line\" (exit $code)"
    status=1
  else
    echo "PASS scan_shift_bad $name: the check failed as expected (exit $code)"
  fi
}

for copy in si_tied skip se_low clock_stuck; do
  if ! break_copy $copy; then
    echo "FAIL scan_shift_bad $copy: the copy was not made"
    status=1
  fi
done
cp "$netlist" "$work/intact.v"
rm -f "$work/missing.v"

expect si_tied si_tied "is tied to a constant"
expect skip skip "1 of [0-9]+ scan flops are reached from no scan output"
expect se_low se_low "chain [01] .* bits wrong"
expect clock_stuck clock_stuck "chain [01] .* bits wrong \([1-9][0-9]* unknown\)"
expect se_low_verilator se_low "chain [01] .* bits wrong" SCAN_SHIFT_SIMULATOR=verilator
expect missing missing "missing file .*missing.v"
expect time_out intact "time-out after 1 s" SCAN_SHIFT_TIMEOUT=1
exit $status
