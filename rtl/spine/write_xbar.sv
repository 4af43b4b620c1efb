// Write crossbar to the banks. Bank a takes bins (a + r) mod 4 and (a + r) mod 4 + 4 of
// every beat, r being the symbol's offset mod 4, so the eight bins rotate by r in groups of
// two. The rotated beat is registered at the north end, and one station per bank row holds
// both banks' slots in front of their wr_ pins.
module write_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic [1:0]       rotation,
  input  logic             slot_valid,
  input  logic             slot_prefetch,
  input  logic [6:0]       slot_word,
  input  logic [2:0]       slot_channel,
  input  logic             slot_page,
  input  logic [3:0][6:0]  slot_recip_addr,
  input  logic [3:0]       slot_recip_odd,
  output logic [3:0]       bank_wr_valid,
  output logic [3:0]       bank_wr_prefetch,
  output logic [3:0][63:0] bank_wr_bins,
  output logic [3:0][2:0]  bank_wr_channel,
  output logic [3:0][6:0]  bank_wr_word,
  output logic [3:0]       bank_wr_page,
  output logic [3:0][6:0]  bank_wr_recip_addr,
  output logic [3:0]       bank_wr_recip_odd
);

  localparam int BANK_WIDTH = 7 + 1 + 64;
  localparam int ROW_WIDTH = 1 + 7 + 3 + 1 + 2 * BANK_WIDTH;

  // rotation
  logic [7:0][31:0] beat_bins;
  logic [3:0][63:0] rotated;

  assign beat_bins = beat_data;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [2:0] group;
      group = {1'b0, 2'(a) + rotation};
      rotated[a] = {beat_bins[group + 3'd4], beat_bins[group]};
    end
  end

  // north end register
  logic [3:0][63:0] bins_slot;
  logic             bins_clk;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    bins_slot <= rotated;
  end

  // row stations
  // Each station loads through a clock gate that stays open one cycle after its last slot,
  // so that its valid can fall.
  logic                 slot_any;
  logic                 north_valid;
  logic                 south_valid;
  logic                 north_clk;
  logic                 south_clk;
  logic [ROW_WIDTH-1:0] north_in;
  logic [ROW_WIDTH-1:0] south_in;
  logic [ROW_WIDTH-1:0] north_out;
  logic [ROW_WIDTH-1:0] south_out;

  assign slot_any = slot_valid | slot_prefetch;

  assign north_in = {
    slot_prefetch, slot_word, slot_channel, slot_page,
    slot_recip_odd[1], slot_recip_addr[1], bins_slot[1],
    slot_recip_odd[0], slot_recip_addr[0], bins_slot[0]
  };

  assign south_in = {
    slot_prefetch, slot_word, slot_channel, slot_page,
    slot_recip_odd[3], slot_recip_addr[3], bins_slot[3],
    slot_recip_odd[2], slot_recip_addr[2], bins_slot[2]
  };

  clock_gate u_station_north_gate (
    .clk         (clk),
    .enable      (slot_any | north_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  station #(
    .WIDTH (ROW_WIDTH)
  ) u_station_north (
    .clk       (north_clk),
    .rst_n     (rst_n),
    .valid_in  (slot_any),
    .data_in   (north_in),
    .valid_out (north_valid),
    .data_out  (north_out)
  );

  clock_gate u_station_south_gate (
    .clk         (clk),
    .enable      (slot_any | south_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  station #(
    .WIDTH (ROW_WIDTH)
  ) u_station_south (
    .clk       (south_clk),
    .rst_n     (rst_n),
    .valid_in  (slot_any),
    .data_in   (south_in),
    .valid_out (south_valid),
    .data_out  (south_out)
  );

  // bank pins
  logic [1:0][ROW_WIDTH-1:0] row_out;
  logic [1:0]                row_valid;

  assign row_out = {south_out, north_out};
  assign row_valid = {south_valid, north_valid};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [ROW_WIDTH-1:0] row;
      logic                 prefetch;
      row = row_out[b / 2];
      prefetch = row[ROW_WIDTH-1];
      bank_wr_valid[b] = row_valid[b / 2] & ~prefetch;
      bank_wr_prefetch[b] = row_valid[b / 2] & prefetch;
      bank_wr_word[b] = row[ROW_WIDTH-2 -: 7];
      bank_wr_channel[b] = row[ROW_WIDTH-9 -: 3];
      bank_wr_page[b] = row[ROW_WIDTH-12];
      {bank_wr_recip_odd[b], bank_wr_recip_addr[b], bank_wr_bins[b]} = row[BANK_WIDTH * (b % 2) +: BANK_WIDTH];
    end
  end

endmodule
