// Lowest enabled pair of a pair mask, and the mask without it
module egress_pair_select (
  input  logic [31:0] mask,
  output logic [4:0]  pair,
  output logic [31:0] rest
);

  // OR of the mask bits below each position, in five doubling steps
  logic [31:0] below_1;
  logic [31:0] below_2;
  logic [31:0] below_4;
  logic [31:0] below_8;
  logic [31:0] below_16;
  logic [31:0] below;

  assign below_1 = {mask[30:0], 1'b0};
  assign below_2 = below_1 | {below_1[30:0], 1'b0};
  assign below_4 = below_2 | {below_2[29:0], 2'b0};
  assign below_8 = below_4 | {below_4[27:0], 4'b0};
  assign below_16 = below_8 | {below_8[23:0], 8'b0};
  assign below = below_16 | {below_16[15:0], 16'b0};

  // lowest set bit and its index
  logic [31:0] lowest;

  assign lowest = mask & ~below;
  assign rest = mask & below;

  assign pair[0] = |(lowest & 32'hAAAA_AAAA);
  assign pair[1] = |(lowest & 32'hCCCC_CCCC);
  assign pair[2] = |(lowest & 32'hF0F0_F0F0);
  assign pair[3] = |(lowest & 32'hFF00_FF00);
  assign pair[4] = |(lowest & 32'hFFFF_0000);

endmodule
