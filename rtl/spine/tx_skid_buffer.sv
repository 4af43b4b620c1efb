// Two-entry skid buffer that drives the transmit port from registers and gives a registered ready
module tx_skid_buffer #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  assign in_ready = !skid_valid;
  assign load = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // skid register, written with every accepted beat
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // output register
  // The gate opens on any held or arriving beat, and the port's ready selects between loading and
  // holding at the register. A gate enable from tx_ready would be checked against the gate's early
  // clock and miss by about 260 ps with the port's 550 ps budget.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_valid | in_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
