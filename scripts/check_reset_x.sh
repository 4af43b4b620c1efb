#!/bin/bash
# Four-state reset check of sdiv_engine in Icarus, on the RTL or on netlists
set -u
cd "$(dirname "$0")/.."

usage="usage: $0 [--replace FILE]... | [--netlist FILE]...  [--out DIR] [--timeout SECONDS]"
out=build/work/ownchecks/reset_x
limit=300
replacements=()
netlists=()
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "$usage"
    exit 2
  fi
  case $1 in
    --replace) replacements+=("$2") ;;
    --netlist) netlists+=("$2") ;;
    --out) out=$2 ;;
    --timeout) limit=$2 ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
  shift 2
done
if [ ${#replacements[@]} -gt 0 ] && [ ${#netlists[@]} -gt 0 ]; then
  echo "$usage"
  exit 2
fi
mkdir -p "$out"
rm -f "$out"/sim.vvp "$out"/compile.log "$out"/run.log
bench=tests/cases/reset_x/reset_x_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$SECONDS

if [ ${#netlists[@]} -eq 0 ]; then
  mode=rtl
else
  mode=netlist
fi

fail() {
  echo "FAIL reset_x $mode: $1"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

# RTL file list
# Icarus 13 stops on the variable element select with a part select in index_gen
# (first_entry[a][7:1] inside the loops). We compile Yosys's translation of that file
# instead, which keeps its flops and their reset.
translated=index_gen.sv
files=()
if [ $mode = rtl ]; then
  for file in rtl/common/*.sv rtl/bank/*.sv rtl/spine/*.sv rtl/sdiv_engine.sv rtl/macros/*.sv; do
    files+=("$file")
  done
  for replacement in "${replacements[@]}"; do
    [ -f "$replacement" ] || fail "missing file $replacement"
    found=0
    for index in "${!files[@]}"; do
      if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
        files[$index]=$replacement
        found=1
      fi
    done
    [ $found -eq 1 ] || fail "$replacement replaces no RTL file"
  done
  for index in "${!files[@]}"; do
    file=${files[$index]}
    if [ "$(basename "$file")" = $translated ]; then
      module=$(basename "$file" .sv)
      rm -f "$out/$module.v"
      yosys -q -l "$out/translate.log" -p "read_slang $file rtl/common/clock_gate.sv --top $module; proc; select $module; write_verilog -noattr -selected $out/$module.v" \
        > /dev/null 2>&1
      [ -f "$out/$module.v" ] || fail "Yosys could not translate $file (log $out/translate.log)"
      files[$index]=$out/$module.v
    fi
  done
fi

# netlist file list
# The kit ships behavioural models of the RVT cells only. The other flavours have the same
# function, so a copy of each netlist is simulated with every cell renamed to its RVT twin.
if [ $mode = netlist ]; then
  for index in "${!netlists[@]}"; do
    netlist=${netlists[$index]}
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist$index.v"
    files+=("$out/netlist$index.v")
  done
  for file in rtl/macros/*.sv "$kit"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    [ -f "$file" ] || fail "missing file $file"
    files+=("$file")
  done
fi
[ -f $bench ] || fail "missing bench $bench"
files+=("$bench")

# compile
timeout "$limit" iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "${files[@]}" > "$out/compile.log" 2>&1
code=$?
if [ $code -eq 124 ]; then
  fail "compile time-out after $limit s"
elif [ $code -ne 0 ] || [ ! -f "$out/sim.vvp" ]; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -10
  fail "compile failed (exit $code, log $out/compile.log)"
fi

# run
timeout "$limit" vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1
code=$?
grep -E "^(PASS|FAIL) " "$out/run.log" | sed "s/^\(PASS\|FAIL\) /\1 reset_x $mode: /"
[ $code -eq 124 ] && fail "time-out after $limit s (log $out/run.log)"
[ $code -ne 0 ] && fail "simulator exit $code (log $out/run.log)"
summary=$(grep -E "^reset_x: [0-9]+ checks, [0-9]+ failed" "$out/run.log" | tail -n 1)
[ -n "$summary" ] || fail "no closing line in $out/run.log"
echo "$summary" | grep -q "checks, 0 failed" || fail "${summary#reset_x: } ($((SECONDS - start)) s)"
echo "PASS reset_x $mode: ${summary#reset_x: } ($((SECONDS - start)) s)"
