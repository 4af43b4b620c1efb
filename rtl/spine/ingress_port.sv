// Ingress port of the receive side. We register the ing_ inputs, keep a beat only while a
// receive frame is active, count the beats of each symbol and track the two quotient pages.
// ing_ready drops for one cycle after every last beat, which leaves a slot for the next
// symbol's prefetch, and stays low while the page of the next symbol is not free. The egress
// reader samples page_full 13 edges after the last beat of the page was accepted.
module ingress_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic         ing_last,
  output logic         ing_ready,
  input  logic         rx_active,
  input  logic         rx_continues,
  input  logic         rx_apply_idle,
  input  logic [31:0]  rx_pair_mask,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [9:0]   beat_index,
  output logic         beat_page,
  output logic         symbol_end,
  output logic         page_full,
  output logic         page_full_id,
  output logic [31:0]  page_full_mask,
  input  logic         page_free,
  input  logic         page_free_id,
  output logic         ingress_idle,
  output logic         event_last_error
);

  typedef enum logic [1:0] {
    PAGE_FREE,
    PAGE_FILLING,
    PAGE_FULL,
    PAGE_DRAINING
  } page_state_t;

  // port registers
  logic         ready;
  logic         in_frame;
  logic         valid_port;
  logic         last_port;
  logic [255:0] data_port;
  logic         port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ing_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_port <= ing_data;
    last_port <= ing_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      valid_port <= ing_valid;
      in_frame <= ready & rx_active;
    end
  end

  assign ing_ready = ready & rst_n;
  assign beat_valid = valid_port & in_frame;
  assign beat_data = data_port;

  // beat counter
  logic [9:0] beat_count;
  logic       symbol_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  assign beat_index = beat_count;
  assign symbol_first = beat_valid & (beat_count == 10'd0);

  // last check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last_error <= 1'b0;
    end else begin
      event_last_error <= beat_valid & (last_port != (beat_count == 10'd1023));
    end
  end

  // pages
  page_state_t page_state [2];
  logic        write_page;
  logic        full_handover;
  logic        full_id;
  logic        free_port;
  logic        free_id_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_port <= 1'b0;
    end else begin
      free_port <= page_free;
    end
  end

  always_ff @(posedge clk) begin
    free_id_port <= page_free_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_state[0] <= PAGE_FREE;
      page_state[1] <= PAGE_FREE;
      write_page <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (symbol_first && write_page == p[0]) begin
          page_state[p] <= PAGE_FILLING;
        end else if (symbol_end && write_page == p[0]) begin
          page_state[p] <= PAGE_FULL;
        end else if (full_handover && full_id == p[0]) begin
          page_state[p] <= PAGE_DRAINING;
        end else if (free_port && free_id_port == p[0]) begin
          page_state[p] <= PAGE_FREE;
        end
      end
      if (symbol_end) begin
        write_page <= ~write_page;
      end
    end
  end

  assign beat_page = write_page;
  assign ingress_idle = (page_state[0] == PAGE_FREE) & (page_state[1] == PAGE_FREE);

  // ready and symbol end
  // ing_valid reaches these two registers through two gates. The gap after a last beat must
  // show in the very next cycle, so the acceptance at this edge has to be seen here. Taking
  // symbol_end from the same term keeps the count compare off the frame control paths.
  logic next_is_last;
  logic next_is_first;
  logic next_page;
  logic next_in_frame;
  logic page_wait;
  logic last_window;

  assign next_is_last = beat_valid ? (beat_count == 10'd1022) : (beat_count == 10'd1023);
  assign next_is_first = symbol_end | (~beat_valid & (beat_count == 10'd0));
  assign next_page = write_page ^ symbol_end;
  assign next_in_frame = symbol_end ? rx_continues : rx_active;
  assign page_wait = next_in_frame & next_is_first & (page_state[next_page] != PAGE_FREE);
  assign last_window = ready & rx_active & next_is_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      ready <= ~(ing_valid & last_window) & ~page_wait & ~rx_apply_idle;
      symbol_end <= ing_valid & last_window;
    end
  end

  // page full hand-over
  // The banks take the last beat at T + 3 and finish its write by T + 11. The pulse leaves
  // the north end at T + 11 and the south station at T + 12, so the egress reader samples
  // it at T + 13.
  logic [3:0]  full_delay;
  logic        full_north;
  logic [31:0] full_mask;

  assign full_handover = full_delay == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_delay <= 4'd0;
      full_north <= 1'b0;
    end else begin
      if (symbol_end) begin
        full_delay <= 4'd10;
      end else if (full_delay != 4'd0) begin
        full_delay <= full_delay - 4'd1;
      end
      full_north <= full_handover;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      full_id <= write_page;
      full_mask <= rx_pair_mask;
    end
  end

  station #(
    .WIDTH (33)
  ) u_station_south_page_full (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (full_north),
    .data_in   ({full_id, full_mask}),
    .valid_out (page_full),
    .data_out  ({page_full_id, page_full_mask})
  );

endmodule
