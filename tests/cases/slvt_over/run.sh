#!/bin/bash
# Expects the SLVT check to fail on small netlists with too many SLVT cells or none to read
set -u
cd "$(dirname "$0")/../../.."

work=build/work/ownchecks/slvt_over
mkdir -p "$work"
status=0

# over.v has 2 SLVT cells among 7, counted only when both instances of leaf count and the filler,
# tap, decap and macro do not. at_limit.v is exactly 25% and must pass.
cat > "$work/over.v" << 'EOF'
module leaf (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_slow (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u_buffer (.A(n), .Y(y));
endmodule

module \slvt$over (a, y);
  input a;
  output y;
  wire [3:0] n;
  wire [63:0] data;
  INVx1_ASAP7_75t_L u_in (.A(a), .Y(n[0]));
  leaf u_leaf0 (.a(n[0]), .y(n[1]));
  leaf \u_leaf1.copy (.a(n[1]), .y(n[2]));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n[2]), .B(a), .Y(n[3]));
  INVx1_ASAP7_75t_L u_out (.A(n[3]), .Y(y));
  FILLERxp5_ASAP7_75t_L u_fill ();
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx2_ASAP7_75t_R u_decap ();
  fakeram_256x64 u_ram (.clk(a), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(data));
endmodule
EOF

cat > "$work/at_limit.v" << 'EOF'
module at_limit (a, y);
  input a;
  output y;
  wire [1:0] n;
  INVx1_ASAP7_75t_SL u_slow (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L u_inverter0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_R u_buffer (.A(n[1]), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap ();
  INVx1_ASAP7_75t_SRAM u_inverter1 (.A(a), .Y());
endmodule
EOF

printf 'module cut (a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_SL u_slow (.A(a), .Y(y));\n' > "$work/cut.v"
cat > "$work/behavioural.v" << 'EOF'
module behavioural (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;
  INVx1_ASAP7_75t_SL u_slow (.A(d), .Y());
  always @(posedge clk) q <= d;
endmodule
EOF
rm -f "$work/missing.v"

# expect NAME LINE: runs the check on NAME.v and wants it to fail with LINE
expect() {
  scripts/check_slvt.py "$work/$1.v" > "$work/$1.out"
  local code=$?
  cat "$work/$1.out"
  if [ $code -eq 0 ]; then
    echo "FAIL slvt_over $1: the check passed"
    status=1
  elif ! grep -q "^FAIL slvt .*$2" "$work/$1.out"; then
    echo "FAIL slvt_over $1: the check failed, but without \"$2\" (exit $code)"
    status=1
  else
    echo "PASS slvt_over $1: the check failed as expected (exit $code)"
  fi
}

expect over "SLVT 2 of 7 cells (28.57%)"
expect missing "missing netlist"
expect cut "unparsable netlist"
expect behavioural "unparsable netlist"

scripts/check_slvt.py "$work/at_limit.v" > "$work/at_limit.out"
code=$?
cat "$work/at_limit.out"
if [ $code -ne 0 ] || ! grep -q "^PASS slvt at_limit: SLVT 1 of 4 cells (25.00%)" "$work/at_limit.out"; then
  echo "FAIL slvt_over at_limit: 25% was not passed (exit $code)"
  status=1
else
  echo "PASS slvt_over at_limit: 25% passed"
fi
exit $status
