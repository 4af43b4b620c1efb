// Sends every symbol taken from the offset generator as 1,024 beats in ascending subcarrier k.
// We keep the running position d = (k - o) mod 1024, so beat k carries entry d >> 2 of antenna
// d mod 4 on that antenna's lane. Each bank streams its symbol words in increasing order into a
// small buffer, and a word is popped after its upper entry or after the antenna's last beat of
// the symbol. The next symbol of a frame is taken once 16 or fewer beats of the previous ones
// are left, and the first symbol of a new frame once the last of them leaves the port.
module tx_mapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tx_symbol_valid,
  input  logic             tx_symbol_first,
  input  logic [9:0]       tx_next_offset,
  input  logic [9:0]       tx_first_offset,
  output logic             tx_symbol_take,
  output logic             tx_symbol_take_first,

  output logic [3:0]       bank_sym_valid,
  output logic [3:0][6:0]  bank_sym_addr,
  input  logic [3:0][63:0] bank_sym_data,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [127:0]     tx_data,
  output logic             tx_last,
  output logic             tx_idle
);

  // symbol handshake
  // A new frame is taken at the edge that transfers the last beat before it, and not earlier,
  // because a strobe up to that edge replaces the waiting set. Its words are only read from
  // then on, so the port is idle for a few cycles between two frames.
  // To keep the path from tx_ready to the take registers short, the count of untransferred
  // beats adds a symbol one edge after its take, and the take register blocks a second take
  // in that cycle.
  // The offset is captured while tx_symbol_take is high, because the offset generator may
  // replace the waiting set at the edge that loads the take.
  logic [10:0] untransferred;
  logic [10:0] outstanding;
  logic        beat_sent;
  logic        output_valid;
  logic        offer_next;
  logic        offer_first;
  logic        first_now;
  logic        first_on_last_beat;
  logic        take_next;
  logic        take_first;
  logic        take;
  logic        symbol_new;
  logic [9:0]  symbol_start;

  assign outstanding = untransferred - 11'(beat_sent);
  assign offer_next = tx_symbol_valid & ~tx_symbol_first & ~tx_symbol_take;
  assign offer_first = tx_symbol_valid & tx_symbol_first & ~tx_symbol_take;
  assign first_now = offer_first & (outstanding == 11'd0);
  assign first_on_last_beat = offer_first & (outstanding == 11'd1) & output_valid;
  assign take_next = offer_next & (untransferred <= 11'd16);
  assign take_first = first_now | (first_on_last_beat & tx_ready);
  assign take = take_next | take_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_symbol_take <= 1'b0;
      tx_symbol_take_first <= 1'b0;
      symbol_new <= 1'b0;
      untransferred <= 11'd0;
    end else begin
      tx_symbol_take <= take;
      tx_symbol_take_first <= take_first;
      symbol_new <= tx_symbol_take;
      untransferred <= untransferred + (tx_symbol_take ? 11'd1024 : 11'd0) - 11'(beat_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (tx_symbol_take) begin
      symbol_start <= ~(tx_symbol_take_first ? tx_first_offset : tx_next_offset) + 10'd1;
    end
  end

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_idle <= 1'b1;
    end else begin
      tx_idle <= (untransferred == 11'd0) & ~tx_symbol_take;
    end
  end

  // first entry of each antenna
  // Antenna a first appears in the next group of four beats when a < d mod 4 at k = 0.
  logic [3:0][7:0] start_entry;

  assign start_entry[0] = symbol_start[9:2] + 8'(symbol_start[1:0] != 2'd0);
  assign start_entry[1] = symbol_start[9:2] + 8'(symbol_start[1]);
  assign start_entry[2] = symbol_start[9:2] + 8'(symbol_start[1:0] == 2'd3);
  assign start_entry[3] = symbol_start[9:2];

  // beat generator
  // The beat index wraps to 0 on the last beat, so it needs no load at a symbol start.
  logic       generator_active;
  logic       generator_pending;
  logic [9:0] beat_index;
  logic [9:0] position;
  logic [1:0] lane;
  logic [3:0] head_valid;
  logic       skid_ready;
  logic       advance;
  logic       symbol_end;
  logic       generator_load;

  assign lane = position[1:0];
  assign advance = generator_active & skid_ready & head_valid[lane];
  assign symbol_end = advance & (beat_index == 10'd1023);
  assign generator_load = (!generator_active | symbol_end) & (generator_pending | symbol_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_active <= 1'b0;
      generator_pending <= 1'b0;
      beat_index <= 10'd0;
      position <= 10'd0;
    end else begin
      generator_active <= generator_load | (generator_active & !symbol_end);
      generator_pending <= (generator_pending | symbol_new) & !generator_load;
      if (generator_load) begin
        position <= symbol_start;
      end else if (advance) begin
        position <= position + 10'd1;
      end
      if (advance) begin
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  // lanes and word pops
  logic [3:0]        pop;
  logic [3:0][63:0]  head_word;
  logic [3:0][31:0]  half_word;
  logic [3:0][31:0]  lane_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    assign pop[bank] = advance & (lane == 2'(bank)) & (position[2] | (beat_index[9:2] == 8'hFF));
    assign half_word[bank] = position[2] ? head_word[bank][63:32] : head_word[bank][31:0];
    assign lane_data[bank] = (lane == 2'(bank)) ? half_word[bank] : 32'd0;
  end

  // bank streams
  logic [3:0]       request_valid;
  logic [3:0][6:0]  request_address;
  logic [3:0][63:0] return_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_stream
    tx_bank_stream u_stream (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .symbol_new      (symbol_new),
      .start_entry     (start_entry[bank]),
      .request_valid   (request_valid[bank]),
      .request_address (request_address[bank]),
      .return_word     (return_word[bank]),
      .pop             (pop[bank]),
      .head_valid      (head_valid[bank]),
      .head_word       (head_word[bank])
    );
  end

  // north row
  logic [1:0] north_unused;

  station #(.WIDTH(7)) u_station_north_request0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (request_valid[0]),
    .data_in   (request_address[0]),
    .valid_out (bank_sym_valid[0]),
    .data_out  (bank_sym_addr[0])
  );

  station #(.WIDTH(7)) u_station_north_request1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (request_valid[1]),
    .data_in   (request_address[1]),
    .valid_out (bank_sym_valid[1]),
    .data_out  (bank_sym_addr[1])
  );

  station #(.WIDTH(64)) u_station_north_word0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (bank_sym_data[0]),
    .valid_out (north_unused[0]),
    .data_out  (return_word[0])
  );

  station #(.WIDTH(64)) u_station_north_word1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (bank_sym_data[1]),
    .valid_out (north_unused[1]),
    .data_out  (return_word[1])
  );

  // south row
  logic [1:0] south_unused;

  station #(.WIDTH(7)) u_station_south_request2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (request_valid[2]),
    .data_in   (request_address[2]),
    .valid_out (bank_sym_valid[2]),
    .data_out  (bank_sym_addr[2])
  );

  station #(.WIDTH(7)) u_station_south_request3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (request_valid[3]),
    .data_in   (request_address[3]),
    .valid_out (bank_sym_valid[3]),
    .data_out  (bank_sym_addr[3])
  );

  station #(.WIDTH(64)) u_station_south_word2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (bank_sym_data[2]),
    .valid_out (south_unused[0]),
    .data_out  (return_word[2])
  );

  station #(.WIDTH(64)) u_station_south_word3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (bank_sym_data[3]),
    .valid_out (south_unused[1]),
    .data_out  (return_word[3])
  );

  // transmit port
  tx_skid_buffer #(.WIDTH(129)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (advance),
    .in_ready  (skid_ready),
    .in_data   ({beat_index == 10'd1023, lane_data}),
    .out_valid (output_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_last, tx_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= output_valid & tx_ready;
    end
  end

  assign tx_valid = output_valid & rst_n;

endmodule
