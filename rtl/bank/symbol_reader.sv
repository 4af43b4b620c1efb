// Transmit symbol read from the S SRAM
module symbol_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_valid,
  input  logic [63:0] symbol_word,
  output logic [63:0] sym_data
);

  logic capture_valid;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sym_data <= symbol_word;
  end

endmodule
