// Reads the R word for every beat and prefetch and forms the two reciprocals for the lanes.
// The R SRAM is read in the cycle after the port register, and at the next edge the fetch
// register takes a half for each lane while the held half takes the new word. With recip_odd
// set, lane 0 uses the upper half of the previous word and lane 1 the lower half of the new one.
module recip_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        beat_valid,
  input  logic        prefetch,
  input  logic        recip_odd,
  input  logic [63:0] beat_bins,
  input  logic [63:0] recip_word,
  output logic        read_enable,
  output logic        lane_valid,
  output logic [63:0] lane_bins,
  output logic [31:0] lane0_recip,
  output logic [31:0] lane1_recip
);

  assign read_enable = beat_valid | prefetch;

  // read cycle
  logic read_beat;
  logic read_load;
  logic read_odd;
  logic [63:0] read_bins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 1'b0;
      read_load <= 1'b0;
    end else begin
      read_beat <= beat_valid;
      read_load <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= recip_odd;
  end

  // bin delay
  logic bins_clk;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    read_bins <= beat_bins;
  end

  // Lane 0 needs only the upper half of the previous word, so the lower half is not held.
  logic held_clk;
  logic [31:0] held_upper;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_upper <= recip_word[63:32];
  end

  // fetch register
  logic fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_beat;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_beat | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    lane_bins <= read_bins;
    lane0_recip <= read_odd ? held_upper : recip_word[31:0];
    lane1_recip <= read_odd ? recip_word[31:0] : recip_word[63:32];
  end

endmodule
