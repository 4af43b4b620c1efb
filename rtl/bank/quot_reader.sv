// Egress read of one address across the four SRAMs of a page
module quot_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read_valid,
  input  logic         read_page,
  input  logic [255:0] page0_data,
  input  logic [255:0] page1_data,
  output logic [1:0]   page_read,
  output logic [255:0] rd_data
);

  assign page_read = {read_valid & read_page, read_valid & ~read_page};

  // read cycle
  logic capture_valid;
  logic capture_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_page <= read_page;
  end

  // output register
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= capture_page ? page1_data : page0_data;
  end

endmodule
