// Write indices of the four banks. At every symbol start we derive, from the symbol's offset
// o = 4q + r, the reciprocal entry m0 = (-q - c_a) mod 256 of each bank's first beat, with
// c_a set when a + r >= 4, and send one prefetch of word m0 >> 1 to every bank. Beat j of a
// channel then reads word j + ((m0 + 1) >> 1) for odd m0, or j + (m0 >> 1) for even m0,
// and carries the odd flag of m0.
module index_gen (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            symbol_start,
  input  logic [9:0]      rx_offset,
  input  logic            beat_valid,
  input  logic [9:0]      beat_index,
  input  logic            beat_page,
  output logic [1:0]      rotation,
  output logic            slot_valid,
  output logic            slot_prefetch,
  output logic [6:0]      slot_word,
  output logic [2:0]      slot_channel,
  output logic            slot_page,
  output logic [3:0][6:0] slot_recip_addr,
  output logic [3:0]      slot_recip_odd
);

  // first entry per bank
  logic [3:0][7:0] first_entry;
  logic [3:0][6:0] first_address;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic carry;
      carry = (3'(a) + {1'b0, rx_offset[1:0]}) >= 3'd4;
      first_entry[a] = ~rx_offset[9:2] + {7'd0, ~carry};
      first_address[a] = first_entry[a][7:1] + {6'd0, first_entry[a][0]};
    end
  end

  // symbol registers
  logic [3:0][6:0] symbol_address;
  logic [3:0]      symbol_odd;

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      rotation <= rx_offset[1:0];
      for (int a = 0; a < 4; a++) begin
        symbol_address[a] <= first_address[a];
        symbol_odd[a] <= first_entry[a][0];
      end
    end
  end

  // slot registers
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (beat_valid | symbol_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_prefetch <= 1'b0;
    end else begin
      slot_valid <= beat_valid;
      slot_prefetch <= symbol_start;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_word <= beat_index[6:0];
    slot_channel <= beat_index[9:7];
    slot_page <= beat_page;
    for (int a = 0; a < 4; a++) begin
      if (symbol_start) begin
        slot_recip_addr[a] <= first_entry[a][7:1];
        slot_recip_odd[a] <= 1'b0;
      end else begin
        slot_recip_addr[a] <= symbol_address[a] + beat_index[6:0];
        slot_recip_odd[a] <= symbol_odd[a];
      end
    end
  end

endmodule
