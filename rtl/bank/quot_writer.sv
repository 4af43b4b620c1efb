// Carries each beat's destination alongside the lanes and writes the quotient word.
// The tag (page, channel and word) is delayed six cycles to meet the lane outputs, and the
// write register then selects one of the eight quotient SRAMs, so the SRAM captures the word
// eight cycles after the beat was sampled at the pins.
module quot_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        beat_valid,
  input  logic        page,
  input  logic [2:0]  channel,
  input  logic [6:0]  word,
  input  logic [31:0] lane0_quotient,
  input  logic [31:0] lane1_quotient,
  output logic [7:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  localparam int Depth = 6;

  // tag delay
  logic [Depth-1:0] tag_valid;
  logic [10:0] tag [Depth];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[Depth-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= {page, channel, word};
    for (int stage = 1; stage < Depth; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  // write register
  logic tag_page;
  logic [2:0] tag_channel;
  logic [6:0] tag_word;
  logic write_clk;

  assign {tag_page, tag_channel, tag_word} = tag[Depth-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (tag_valid[Depth-1]) begin
      write_enable <= 8'b1 << {tag_page, tag_word[1:0]};
    end else begin
      write_enable <= '0;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tag_valid[Depth-1] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {tag_channel, tag_word[6:2]};
    write_data <= {lane1_quotient, lane0_quotient};
  end

endmodule
