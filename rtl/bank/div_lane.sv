// Multiplies one bin by its reciprocal, then rounds and saturates, one bin per cycle in four
// stages. The first stage reduces each of the four real products to a sum and a carry row with
// a hand-built carry-save tree, because a 16x16 multiply together with its final add does not
// fit one cycle at the SS corner with margin. The second stage adds each pair, the third forms
// the rounded real and imaginary sums, and the fourth saturates them to 16 bits.
module div_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] bin,
  input  logic [31:0] recip,
  output logic [31:0] quotient
);

  // 3:2 compressor, carry returned already shifted
  function automatic logic [63:0] compress(logic [31:0] first, logic [31:0] second, logic [31:0] third);
    logic [31:0] sum;
    logic [30:0] carry;
    sum = first ^ second ^ third;
    carry = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
    compress = {carry, 1'b0, sum};
  endfunction

  // Signed 16x16 multiply left as a carry-save pair {carry, sum}. The partial products are in
  // Baugh-Wooley form, where inverted sign bits and two constant ones (bits 16 and 31) replace
  // the sign extension. The sixteen rows are then compressed three into two until two remain.
  function automatic logic [63:0] multiply(logic [15:0] multiplicand, logic [15:0] multiplier);
    logic [31:0] rows [16];
    logic [15:0] row;
    logic [63:0] pair;
    int count;
    int next;
    int index;

    for (int j = 0; j < 16; j++) begin
      row = multiplicand & {16{multiplier[j]}};
      if (j == 15) begin
        row = {row[15], ~row[14:0]};
      end else begin
        row = {~row[15], row[14:0]};
      end
      rows[j] = 32'(row) << j;
    end
    rows[0][16] = 1'b1;
    rows[15][31] = 1'b1;

    count = 16;
    while (count > 2) begin
      next = 0;
      index = 0;
      while (index + 2 < count) begin
        pair = compress(rows[index], rows[index + 1], rows[index + 2]);
        rows[next] = pair[31:0];
        rows[next + 1] = pair[63:32];
        next = next + 2;
        index = index + 3;
      end
      while (index < count) begin
        rows[next] = rows[index];
        next = next + 1;
        index = index + 1;
      end
      count = next;
    end

    multiply = {rows[1], rows[0]};
  endfunction

  // valid chain
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  // stage 1, carry-save products
  logic [63:0] rows_ii;
  logic [63:0] rows_qq;
  logic [63:0] rows_iq;
  logic [63:0] rows_qi;

  always_ff @(posedge stage1_clk) begin
    rows_ii <= multiply(bin[31:16], recip[31:16]);
    rows_qq <= multiply(bin[15:0], recip[15:0]);
    rows_iq <= multiply(bin[31:16], recip[15:0]);
    rows_qi <= multiply(bin[15:0], recip[31:16]);
  end

  // stage 2, final product adds
  logic [31:0] product_ii;
  logic [31:0] product_qq;
  logic [31:0] product_iq;
  logic [31:0] product_qi;

  always_ff @(posedge stage2_clk) begin
    product_ii <= rows_ii[63:32] + rows_ii[31:0];
    product_qq <= rows_qq[63:32] + rows_qq[31:0];
    product_iq <= rows_iq[63:32] + rows_iq[31:0];
    product_qi <= rows_qi[63:32] + rows_qi[31:0];
  end

  // stage 3, rounded sums
  logic [32:0] real_sum;
  logic [32:0] imag_sum;
  logic [18:0] real_part;
  logic [18:0] imag_part;

  assign real_sum = {product_ii[31], product_ii} - {product_qq[31], product_qq} + 33'h2000;
  assign imag_sum = {product_iq[31], product_iq} + {product_qi[31], product_qi} + 33'h2000;

  always_ff @(posedge stage3_clk) begin
    real_part <= 19'(real_sum >> 14);
    imag_part <= 19'(imag_sum >> 14);
  end

  // stage 4, saturation
  function automatic logic [15:0] saturate(logic [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      saturate = value[15:0];
    end else if (value[18]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7FFF;
    end
  endfunction

  always_ff @(posedge stage4_clk) begin
    quotient <= {saturate(real_part), saturate(imag_part)};
  end

endmodule
