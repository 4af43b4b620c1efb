// Frame control of the engine. We hold the transmit LFSR and the waiting set, offer the next
// symbol to tx_mapper, and at every frame switch push the new set into a two-entry queue
// together with the number of symbols the frame before it sent. tx_mapper takes a waiting set
// only once the last beat before it leaves the port, so a later strobe can still replace it.
// The receive side pops the queue when its running frame has sent that many symbols, or at
// once when it is idle, and otherwise steps its own LFSR at every symbol end from ingress_port.
module offset_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,
  input  logic        cfg_enable,
  input  logic [15:0] commit_seed,
  input  logic [11:0] commit_frame_len,
  input  logic [31:0] commit_pair_mask,
  output logic        tx_symbol_valid,
  output logic        tx_symbol_first,
  output logic [9:0]  tx_next_offset,
  output logic [9:0]  tx_first_offset,
  input  logic        tx_symbol_take,
  input  logic        tx_symbol_take_first,
  input  logic        symbol_end,
  output logic        rx_active,
  output logic        rx_continues,
  output logic        rx_apply_idle,
  output logic        symbol_start,
  output logic [9:0]  rx_offset,
  output logic [31:0] rx_pair_mask,
  output logic        tx_pending,
  output logic        frame_idle,
  output logic [1:0]  queue_count,
  output logic        strobe_waiting,
  output logic        event_strobe_lost
);

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    lfsr_step = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // strobe port register and edge detect
  logic strobe_port;
  logic strobe_previous;
  logic strobe_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_port <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_port <= frame_strobe;
      strobe_previous <= strobe_port;
    end
  end

  assign strobe_taken = strobe_port & ~strobe_previous & cfg_enable;

  // transmit state
  logic        waiting;
  logic [15:0] waiting_seed;
  logic [11:0] waiting_frame_len;
  logic [31:0] waiting_pair_mask;
  logic [15:0] tx_state;
  logic [11:0] tx_remaining;
  logic [12:0] tx_sent;
  logic        frame_switch;
  logic        symbol_advance;

  assign frame_switch = tx_symbol_take & tx_symbol_take_first;
  assign symbol_advance = tx_symbol_take & ~tx_symbol_take_first;
  assign tx_pending = tx_remaining != 12'd0;

  // frame queue, entry 0 is the head
  logic [15:0] entry_seed [2];
  logic [11:0] entry_frame_len [2];
  logic [31:0] entry_pair_mask [2];
  logic [12:0] entry_sent [2];
  logic        queue_filled;
  logic        queue_pop;
  logic        push_second;
  logic [1:0]  queue_count_next;

  assign queue_filled = queue_count != 2'd0;
  assign push_second = (queue_count == 2'd1) & ~queue_pop;
  assign queue_count_next = queue_count + {1'b0, frame_switch} - {1'b0, queue_pop};

  // receive state
  logic        rx_final;
  logic [15:0] rx_state;
  logic [12:0] rx_number;
  logic [12:0] rx_symbols;
  logic [12:0] rx_limit;
  logic        rx_apply;
  logic        rx_step;

  assign rx_apply_idle = ~rx_active & queue_filled;
  assign rx_continues = ~rx_final | queue_filled;
  assign rx_apply = rx_apply_idle | (symbol_end & rx_final & queue_filled);
  assign rx_step = symbol_end & ~rx_final;
  assign queue_pop = rx_apply;
  assign rx_limit = queue_filled ? entry_sent[0] : (frame_switch ? tx_sent : rx_symbols);
  assign rx_offset = rx_state[9:0];

  // strobe decision
  // The strobe is judged after this cycle's take, push and pop. A frame switch that meets a
  // strobe therefore consumes the old waiting set, and the strobe becomes the next one.
  logic waiting_kept;
  logic strobe_accept;
  logic waiting_next;

  assign waiting_kept = waiting & ~frame_switch;
  assign strobe_accept = strobe_taken & (waiting_kept | (queue_count_next != 2'd2));
  assign waiting_next = waiting_kept | strobe_accept;

  // transmit next state
  logic [15:0] waiting_seed_next;
  logic [11:0] waiting_frame_len_next;
  logic [31:0] waiting_pair_mask_next;
  logic [15:0] tx_state_next;
  logic [11:0] tx_remaining_next;
  logic [12:0] tx_sent_next;

  always_comb begin
    waiting_seed_next = waiting_seed;
    waiting_frame_len_next = waiting_frame_len;
    waiting_pair_mask_next = waiting_pair_mask;
    if (strobe_accept) begin
      waiting_seed_next = commit_seed;
      waiting_frame_len_next = commit_frame_len;
      waiting_pair_mask_next = commit_pair_mask;
    end
    tx_state_next = tx_state;
    tx_remaining_next = tx_remaining;
    tx_sent_next = tx_sent;
    if (frame_switch) begin
      tx_state_next = lfsr_step(waiting_seed);
      tx_remaining_next = waiting_frame_len;
      tx_sent_next = 13'd1;
    end else if (symbol_advance) begin
      tx_state_next = lfsr_step(tx_state);
      tx_remaining_next = tx_remaining - 12'd1;
      tx_sent_next = tx_sent + 13'd1;
    end
  end

  // transmit registers
  // The offer to tx_mapper is loaded from the next state. A strobe can turn the offer into a
  // waiting set after tx_mapper has taken the running frame's next symbol, so the take says
  // which of the two it was, and both offsets stay in registers until it is consumed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      tx_remaining <= 12'd0;
      tx_sent <= 13'd0;
      tx_symbol_valid <= 1'b0;
      tx_symbol_first <= 1'b0;
      event_strobe_lost <= 1'b0;
    end else begin
      waiting <= waiting_next;
      tx_remaining <= tx_remaining_next;
      tx_sent <= tx_sent_next;
      tx_symbol_valid <= waiting_next | (tx_remaining_next != 12'd0);
      tx_symbol_first <= waiting_next;
      event_strobe_lost <= strobe_taken & ~strobe_accept;
    end
  end

  always_ff @(posedge clk) begin
    waiting_seed <= waiting_seed_next;
    waiting_frame_len <= waiting_frame_len_next;
    waiting_pair_mask <= waiting_pair_mask_next;
    tx_state <= tx_state_next;
  end

  assign tx_next_offset = tx_state[9:0];
  assign tx_first_offset = waiting_seed[9:0];

  // queue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_switch && !push_second) begin
      entry_seed[0] <= waiting_seed;
      entry_frame_len[0] <= waiting_frame_len;
      entry_pair_mask[0] <= waiting_pair_mask;
      entry_sent[0] <= tx_sent;
    end else if (queue_pop) begin
      entry_seed[0] <= entry_seed[1];
      entry_frame_len[0] <= entry_frame_len[1];
      entry_pair_mask[0] <= entry_pair_mask[1];
      entry_sent[0] <= entry_sent[1];
    end
    if (frame_switch && push_second) begin
      entry_seed[1] <= waiting_seed;
      entry_frame_len[1] <= waiting_frame_len;
      entry_pair_mask[1] <= waiting_pair_mask;
      entry_sent[1] <= tx_sent;
    end
  end

  // receive registers
  // rx_final is registered every cycle to keep the compare off the symbol end paths. A push
  // at the same edge already counts, so the end of a frame is decided on the queue as it
  // stands after the edge that accepts its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_final <= 1'b0;
      symbol_start <= 1'b0;
    end else begin
      if (rx_apply) begin
        rx_active <= 1'b1;
      end else if (symbol_end && rx_final) begin
        rx_active <= 1'b0;
      end
      rx_final <= rx_active & (rx_number >= rx_limit);
      symbol_start <= rx_apply | rx_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_apply) begin
      rx_state <= entry_seed[0];
      rx_number <= 13'd1;
      rx_symbols <= {1'b0, entry_frame_len[0]} + 13'd1;
      rx_pair_mask <= entry_pair_mask[0];
    end else if (rx_step) begin
      rx_state <= lfsr_step(rx_state);
      rx_number <= rx_number + 13'd1;
    end
  end

  // status
  assign frame_idle = ~rx_active & ~waiting & ~tx_pending & ~queue_filled;
  assign strobe_waiting = waiting;

endmodule
