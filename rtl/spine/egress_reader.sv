// Returns every full page as its enabled pairs in ascending n = 4c + a, one 256-bit row of
// bank a per cycle (address c*32 + t). A full page waits in a slot while the previous page
// drains and starts on the cycle after its last read. Reads leave the south end through station
// registers at the bank rows, and the rows come back through a west/east select at the row and
// a north/south select at the south end, so every bank has the same latency. Credits keep the
// reads in flight within the free space of the output FIFO.
module egress_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              page_full,
  input  logic              page_full_id,
  input  logic [31:0]       page_full_mask,
  output logic              page_free,
  output logic              page_free_id,
  output logic              egress_idle,

  output logic [3:0]        bank_rd_valid,
  output logic [3:0]        bank_rd_page,
  output logic [3:0][7:0]   bank_rd_addr,
  input  logic [3:0][255:0] bank_rd_data,

  output logic              egr_valid,
  input  logic              egr_ready,
  output logic [255:0]      egr_data,
  output logic              egr_last,
  output logic [4:0]        egr_pair
);

  // output register and eight FIFO entries
  localparam logic [3:0] CREDITS = 4'd9;

  // waiting page
  logic        slot_valid;
  logic        slot_page;
  logic [31:0] slot_mask;
  logic        slot_zero_mask;
  logic [4:0]  slot_pair;
  logic [31:0] slot_rest;

  assign slot_zero_mask = (slot_mask == 32'd0);

  egress_pair_select u_slot_select (
    .mask (slot_mask),
    .pair (slot_pair),
    .rest (slot_rest)
  );

  // drain sequence
  logic        active;
  logic        page;
  logic [4:0]  pair;
  logic [4:0]  beat;
  logic [31:0] rest;
  logic        rest_any;
  logic [4:0]  next_pair;
  logic [31:0] next_rest;

  egress_pair_select u_next_select (
    .mask (rest),
    .pair (next_pair),
    .rest (next_rest)
  );

  logic [3:0] credit;
  logic       issue;
  logic       pair_done;
  logic       finish;
  logic       start;
  logic       release_empty;

  assign issue = active & (credit != 4'd0);
  assign pair_done = issue & (beat == 5'd31);
  assign finish = pair_done & !rest_any;
  assign start = slot_valid & !slot_zero_mask & (!active | finish);
  assign release_empty = slot_valid & slot_zero_mask & !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (page_full) begin
      slot_valid <= 1'b1;
    end else if (start | release_empty) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (page_full) begin
      slot_page <= page_full_id;
      slot_mask <= page_full_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Every page ends on t = 31, so the beat counter is back at 0 when the next page starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 5'd0;
    end else if (issue) begin
      beat <= beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page <= slot_page;
      pair <= slot_pair;
      rest <= slot_rest;
    end else if (pair_done) begin
      pair <= next_pair;
      rest <= next_rest;
    end
  end

  // The flag trails rest by a cycle, which is safe because a pair lasts 32 reads.
  always_ff @(posedge clk) begin
    rest_any <= (rest != 32'd0);
  end

  // page release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free <= 1'b0;
    end else begin
      page_free <= finish | release_empty;
    end
  end

  always_ff @(posedge clk) begin
    page_free_id <= finish ? page : slot_page;
  end

  // credits
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 4'(issue) + 4'(taken);
    end
  end

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_idle <= 1'b1;
    end else begin
      egress_idle <= !slot_valid & !active & (credit == CREDITS);
    end
  end

  // address register
  logic [3:0] read_valid;
  logic       read_page;
  logic [7:0] read_address;
  logic [4:0] read_pair;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
    end else begin
      read_valid <= {4{issue}} & (4'd1 << pair[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    read_page <= page;
    read_address <= {pair[4:2], beat};
    read_pair <= pair;
    read_last <= (beat == 5'd31);
  end

  // north row
  logic [2:0]   north_track_valid;
  logic [2:0]   north_track_east;
  logic         north_clk;
  logic         north_unused;
  logic [255:0] north_data;

  station #(.WIDTH(9)) u_station_north_request0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (read_valid[0]),
    .data_in   ({read_page, read_address}),
    .valid_out (bank_rd_valid[0]),
    .data_out  ({bank_rd_page[0], bank_rd_addr[0]})
  );

  station #(.WIDTH(9)) u_station_north_request1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (read_valid[1]),
    .data_in   ({read_page, read_address}),
    .valid_out (bank_rd_valid[1]),
    .data_out  ({bank_rd_page[1], bank_rd_addr[1]})
  );

  station #(.WIDTH(1)) u_station_north_track1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (bank_rd_valid[0] | bank_rd_valid[1]),
    .data_in   (bank_rd_valid[1]),
    .valid_out (north_track_valid[0]),
    .data_out  (north_track_east[0])
  );

  station #(.WIDTH(1)) u_station_north_track2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (north_track_valid[0]),
    .data_in   (north_track_east[0]),
    .valid_out (north_track_valid[1]),
    .data_out  (north_track_east[1])
  );

  station #(.WIDTH(1)) u_station_north_track3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (north_track_valid[1]),
    .data_in   (north_track_east[1]),
    .valid_out (north_track_valid[2]),
    .data_out  (north_track_east[2])
  );

  clock_gate u_station_north_gate (
    .clk         (clk),
    .enable      (north_track_valid[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  station #(.WIDTH(256)) u_station_north_data (
    .clk       (north_clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (north_track_east[2] ? bank_rd_data[1] : bank_rd_data[0]),
    .valid_out (north_unused),
    .data_out  (north_data)
  );

  // south row
  logic [2:0]   south_track_valid;
  logic [2:0]   south_track_east;
  logic         south_clk;
  logic         south_unused;
  logic [255:0] south_data;

  station #(.WIDTH(9)) u_station_south_request2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (read_valid[2]),
    .data_in   ({read_page, read_address}),
    .valid_out (bank_rd_valid[2]),
    .data_out  ({bank_rd_page[2], bank_rd_addr[2]})
  );

  station #(.WIDTH(9)) u_station_south_request3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (read_valid[3]),
    .data_in   ({read_page, read_address}),
    .valid_out (bank_rd_valid[3]),
    .data_out  ({bank_rd_page[3], bank_rd_addr[3]})
  );

  station #(.WIDTH(1)) u_station_south_track1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (bank_rd_valid[2] | bank_rd_valid[3]),
    .data_in   (bank_rd_valid[3]),
    .valid_out (south_track_valid[0]),
    .data_out  (south_track_east[0])
  );

  station #(.WIDTH(1)) u_station_south_track2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (south_track_valid[0]),
    .data_in   (south_track_east[0]),
    .valid_out (south_track_valid[1]),
    .data_out  (south_track_east[1])
  );

  station #(.WIDTH(1)) u_station_south_track3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (south_track_valid[1]),
    .data_in   (south_track_east[1]),
    .valid_out (south_track_valid[2]),
    .data_out  (south_track_east[2])
  );

  clock_gate u_station_south_gate (
    .clk         (clk),
    .enable      (south_track_valid[2] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  station #(.WIDTH(256)) u_station_south_data (
    .clk       (south_clk),
    .rst_n     (rst_n),
    .valid_in  (1'b0),
    .data_in   (south_track_east[2] ? bank_rd_data[3] : bank_rd_data[2]),
    .valid_out (south_unused),
    .data_out  (south_data)
  );

  // beat tags alongside the read, at the south end
  // Stage 5 matches the row stations and stage 6 the north/south select register.
  logic [6:1]      return_valid;
  logic [5:1]      return_north;
  logic [6:1][4:0] return_pair;
  logic [6:1]      return_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 6'd0;
    end else begin
      return_valid <= {return_valid[5:1], |read_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_north <= {return_north[4:1], read_valid[0] | read_valid[1]};
    return_pair <= {return_pair[5:1], read_pair};
    return_last <= {return_last[5:1], read_last};
  end

  // north/south select
  logic         select_clk;
  logic [255:0] select_data;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (return_valid[5] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= return_north[5] ? north_data : south_data;
  end

  // output FIFO
  logic fifo_valid;

  egress_fifo #(.WIDTH(262)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (return_valid[6]),
    .in_beat   ({return_pair[6], return_last[6], select_data}),
    .out_valid (fifo_valid),
    .out_ready (egr_ready),
    .out_beat  ({egr_pair, egr_last, egr_data}),
    .taken     (taken)
  );

  assign egr_valid = fifo_valid & rst_n;

endmodule
