// Self-checking testbench of the spectral division engine
module sdiv_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sdiv_model_pkg::*;

  // run control
  string test_name = "workload";
  int unsigned seed_arg = 1;
  real clk_period_ns = 1.0;
  longint cycle = 0;
  longint hcycle = 0;
  int mismatches = 0;
  int group_start_mismatches = 0;
  longint watchdog_cycles = 600000;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // design ports
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data = '0;
  logic         ing_last = 1'b0;
  logic         frame_strobe = 1'b0;
  logic         egr_valid;
  logic         egr_ready = 1'b0;
  logic [255:0] egr_data;
  logic         egr_last;
  logic [4:0]   egr_pair;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic [127:0] tx_data;
  logic         tx_last;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  initial begin : clock_main
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock rises at 0.35 ns and every 2.5 ns after, so its edges
  // never meet those of clk at the 1 ns period.
  initial begin : clock_fabric
    #(0.35);
    forever begin
      hclk = ~hclk;
      #(1.25);
    end
  end

  sdiv_engine dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_last      (ing_last),
    .frame_strobe  (frame_strobe),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_pair      (egr_pair),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // random numbers and reporting

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(input string what);
    mismatches++;
    $display("[%0d] MISMATCH %s", cycle, what);
    if (mismatches >= 25) begin
      $display("BENCH FAIL: stopped after %0d mismatches", mismatches);
      $finish;
    end
  endfunction

  task automatic fatal(input string what);
    $display("[%0d] FATAL %s", cycle, what);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void group_begin(input string name);
    group_start_mismatches = mismatches;
    $display("[%0d] group %s", cycle, name);
  endfunction

  function automatic void group_end(input string name);
    if (mismatches == group_start_mismatches) begin
      $display("[%0d] CHECK %s: pass", cycle, name);
    end else begin
      $display("[%0d] CHECK %s: %0d mismatches", cycle, name, mismatches - group_start_mismatches);
    end
  endfunction

  function automatic bin_t random_bin(input bit recip);
    case (random32() % 48)
      0: return 32'h8000_8000;
      1: return 32'h7FFF_7FFF;
      2: return 32'h8000_7FFF;
      3: return 32'h7FFF_8000;
      4: return 32'h0000_0000;
      5: return recip ? 32'h2000_0000 : 32'h4000_0000;
      6: return 32'hFFFF_FFFF;
      default: return random32();
    endcase
  endfunction

  // frames as the bench follows them

  typedef struct {
    int          id;
    logic [15:0] seed;
    logic [11:0] len;
    logic [31:0] mask;
    longint      strobe_edge;
  } frame_t;

  typedef struct {
    int          frame;
    int          index;
    int          offset;
    logic [31:0] mask;
    longint      tx_first;
    longint      tx_end;
    bit          early;
    bit          junk;
  } rx_entry_t;

  typedef struct {
    int     frame;
    int     index;
    int     offset;
    longint first_edge;
    longint last_edge;
    longint stall;
    bit     kept;
  } rx_record_t;

  localparam int STROBE_TAKEN = 0;
  localparam int STROBE_REPLACED = 1;
  localparam int STROBE_LOST = 2;
  localparam int STROBE_IGNORED = 3;

  frame_t frames[$];
  int frame_sent[$];
  bit frame_closed[$];
  int tx_frame_order[$];
  int rx_next_order = 0;
  int rx_frame = -1;
  int rx_done = 0;

  frame_t committed = '{id: -1, seed: SEED_RESET, len: FRAME_LEN_RESET, mask: PAIR_MASK_RESET, strobe_edge: 0};
  bit enable_clk = 1'b0;
  bit exp_strobe_lost = 1'b0;
  bit exp_last_error = 1'b0;

  // Tables as last written over the bus. Entries never written are unknown
  // in the design, so every run fills all of them before traffic.
  table_t symbol_table;
  table_t recip_table;

  // AHB-side register copies
  logic [15:0] reg_seed = SEED_RESET;
  logic [11:0] reg_len = FRAME_LEN_RESET;
  logic [31:0] reg_mask = PAIR_MASK_RESET;

  function automatic int queue_entries();
    return tx_frame_order.size() - rx_next_order;
  endfunction

  // The receive side applies the queued sets in the order the transmit side
  // started them, each once the previous frame has taken all it really sent.
  function automatic void rx_model_advance();
    for (int guard = 0; guard < 8; guard++) begin
      if (rx_frame < 0) begin
        if (rx_next_order < tx_frame_order.size()) begin
          rx_frame = tx_frame_order[rx_next_order];
          rx_next_order++;
          rx_done = 0;
        end else begin
          break;
        end
      end else if (frame_closed[rx_frame] && rx_done >= frame_sent[rx_frame]) begin
        rx_frame = -1;
        rx_idle_since = cycle;
      end else begin
        break;
      end
    end
  endfunction

  function automatic void close_frame(input int id, input int sent);
    frame_sent[id] = sent;
    frame_closed[id] = 1'b1;
    rx_model_advance();
  endfunction

  // reset monitor of the clk domain

  bit rst_low_seen = 1'b0;
  longint rst_fall_edge = -1;
  longint rst_rise_edge = -1;
  bit clk_quiet = 1'b0;
  bit powered = 1'b0;

  function automatic bit clk_in_reset();
    return rst_fall_edge >= 0 && (rst_rise_edge < 0 || cycle <= rst_rise_edge + 2);
  endfunction

  // ingress sender

  rx_entry_t rx_todo[$];
  rx_record_t rx_log[$];
  symbol_bins_t ing_bins;
  rx_entry_t ing_entry;
  bit ing_busy = 1'b0;
  int ing_beat = 0;
  bit ing_discard = 1'b0;
  longint ing_offer_edge = 0;
  longint ing_first_edge = 0;
  longint ing_prev_offer = -100000;
  longint ing_stall = 0;
  longint ing_ready_low_check = -1;
  int ing_error_mode = 0;
  longint ing_symbols_kept = 0;
  longint ing_symbols_dropped = 0;
  longint rx_idle_since = 0;
  longint apply_window_start = -1;
  longint apply_window_end = -1;
  int apply_low = 0;

  bit rx_hold = 1'b0;
  bit rx_early_first = 1'b0;
  int rx_lag = 32;
  int rx_period = 0;
  int rx_gap_percent = 0;
  bit rx_end_gaps = 1'b0;
  int ing_hold_left = 0;
  int junk_symbols = 0;
  int last_error_mode = 0;
  int stretch_first_frame = -1;
  longint stretch_bins = 0;
  longint stretch_cycles = 0;
  longint stretch_stalls = 0;
  bit lat_arm = 1'b0;
  bit lat_wait = 1'b0;
  longint lat_edge = 0;
  longint lat_value = -1;

  function automatic bit ing_last_value(input int beat);
    case (ing_error_mode)
      1: return beat == SYMBOL_BEATS - 1 || beat == 600;
      2: return 1'b0;
      default: return beat == SYMBOL_BEATS - 1;
    endcase
  endfunction

  // The beat count that marks the last beat is compared differently after
  // an idle cycle, so gaps are placed right before the last two beats and
  // before the first beat of channel 1.
  function automatic bit ing_gap_before(input int beat);
    return beat == SYMBOL_BEATS - 1 || (beat == SYMBOL_BEATS - 2 && chance(50)) || beat == CHANNEL_BEATS;
  endfunction

  // The larger loops carry unroll_disable, because unrolled they would
  // swell the compiled model.
  function automatic void ingress_start(input rx_entry_t entry);
    ing_entry = entry;
    /* verilator unroll_disable */
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        ing_bins[c][k] = random_bin(1'b0);
      end
    end
    ing_busy = 1'b1;
    ing_beat = 0;
    ing_discard = entry.junk;
    ing_offer_edge = cycle + 1;
    ing_prev_offer = cycle + 1;
    ing_error_mode = entry.junk ? 0 : last_error_mode;
    if (!entry.junk) begin
      last_error_mode = 0;
    end
  endfunction

  function automatic void ingress_complete();
    rx_record_t record;
    record.frame = ing_entry.frame;
    record.index = ing_entry.index;
    record.offset = ing_entry.offset;
    record.first_edge = ing_first_edge;
    record.last_edge = cycle;
    record.stall = ing_stall;
    record.kept = !ing_discard;
    rx_log.push_back(record);
    ing_busy = 1'b0;
    if (ing_discard) begin
      ing_symbols_dropped++;
      return;
    end
    ing_symbols_kept++;
    if (ing_error_mode != 0) begin
      exp_last_error = 1'b1;
    end
    egress_expect_symbol();
    if (lat_arm) begin
      lat_arm = 1'b0;
      lat_wait = 1'b1;
      lat_edge = cycle;
    end
    if (stretch_first_frame >= 0 && ing_entry.frame >= stretch_first_frame) begin
      stretch_bins += SYMBOL_BEATS * BEAT_BINS;
      stretch_cycles += cycle - ing_first_edge + 1;
      stretch_stalls += ing_stall;
    end
    if (ing_entry.frame != rx_frame) begin
      fail($sformatf("bench: receive symbol of frame %0d while the receive side runs frame %0d",
                     ing_entry.frame, rx_frame));
    end
    rx_done++;
    rx_model_advance();
    if (rx_todo.size() > 0 && rx_todo[0].frame == ing_entry.frame) begin
      ing_ready_low_check = cycle + 1;
    end
  endfunction

  // A receive symbol is the echo of a transmitted one, so it starts only
  // once the transmit port has sent that symbol. The first symbol of a
  // frame started from idle may come 8 cycles after the strobe when the
  // frame cannot be cut before that symbol ends.
  function automatic bit ingress_may_start(input rx_entry_t entry);
    if (entry.early) begin
      if (cycle + 1 < entry.tx_first + rx_lag) begin
        return 1'b0;
      end
    end else if (entry.tx_end < 0 || cycle + 1 < entry.tx_end + rx_lag) begin
      return 1'b0;
    end
    if (cycle + 1 < ing_prev_offer + rx_period) begin
      return 1'b0;
    end
    if (entry.index == 0 && cycle + 1 < frames[entry.frame].strobe_edge + 8) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void ingress_step();
    bit accepted = 1'b0;
    bit present;
    if (cycle == ing_ready_low_check && ing_ready && !clk_quiet) begin
      fail("ing_ready high in the cycle after the last beat of a symbol");
    end
    if (cycle >= apply_window_start && cycle <= apply_window_end) begin
      apply_low += int'(!ing_ready);
      if (cycle == apply_window_end && apply_low != 1) begin
        fail($sformatf("ing_ready low for %0d cycles after a frame was applied to the idle receive side", apply_low));
      end
    end
    if (!ing_ready && rx_frame < 0 && queue_entries() == 0 && !wait_valid && cycle >= rx_idle_since + 2 &&
        cycle > apply_window_end && !clk_in_reset()) begin
      fail("ing_ready low while no receive frame is active");
    end
    if (ing_valid) begin
      if (ing_ready) begin
        accepted = 1'b1;
        if (ing_beat == 0) begin
          ing_first_edge = cycle;
          ing_stall = cycle - ing_offer_edge;
        end
        if (ing_beat == SYMBOL_BEATS - 1) begin
          ingress_complete();
        end else begin
          ing_beat++;
          if (rx_end_gaps && !ing_discard && ing_gap_before(ing_beat)) begin
            ing_hold_left = random_range(1, 4);
          end
        end
      end else if (!clk_quiet) begin
        if (ing_discard && rst_rise_edge >= 0 && cycle > rst_rise_edge + 2) begin
          fail($sformatf("ing_ready low at beat %0d while no receive frame is active", ing_beat));
        end else if (!ing_discard && ing_beat != 0) begin
          fail($sformatf("ingress stalled within a symbol at beat %0d", ing_beat));
        end
      end
    end
    if (!ing_busy) begin
      if (junk_symbols > 0) begin
        rx_entry_t junk;
        junk.frame = -1;
        junk.index = 0;
        junk.offset = 0;
        junk.mask = '0;
        junk.tx_first = cycle;
        junk.tx_end = cycle;
        junk.early = 1'b1;
        junk.junk = 1'b1;
        junk_symbols--;
        ingress_start(junk);
      end else if (!rx_hold && !clk_in_reset() && rx_todo.size() > 0 && ingress_may_start(rx_todo[0])) begin
        ingress_start(rx_todo.pop_front());
      end
    end
    if (!ing_busy) begin
      present = 1'b0;
    end else if (ing_valid && !accepted) begin
      present = 1'b1;
    end else if (ing_hold_left > 0) begin
      ing_hold_left--;
      present = 1'b0;
    end else begin
      present = ing_beat == 0 || !chance(rx_gap_percent);
    end
    ing_valid <= present;
    if (present) begin
      ing_data <= ingress_data(ing_bins, ing_beat);
      ing_last <= ing_last_value(ing_beat);
    end
  endfunction

  // egress sink and scoreboard

  egress_beat_t egr_expected[$];
  longint egr_tag[$];
  longint egr_beats = 0;
  longint egr_valid_edges = 0;
  int egr_mode = 0;
  int egr_ready_percent = 50;
  bit egr_hold = 1'b0;
  bit egr_pending = 1'b0;
  egress_beat_t egr_held;

  function automatic void egress_expect_symbol();
    int first = egr_expected.size();
    egress_symbol(ing_bins, recip_table, ing_entry.offset, ing_entry.mask, egr_expected);
    for (int i = first; i < egr_expected.size(); i++) begin
      egr_tag.push_back(rx_log.size() - 1);
    end
  endfunction

  function automatic void egress_step();
    egress_beat_t seen;
    bit ready_next;
    seen.data = egr_data;
    seen.last = egr_last;
    seen.pair = egr_pair;
    if (egr_pending && !clk_quiet) begin
      if (!egr_valid) begin
        fail("egr_valid fell before its transfer");
      end else if (seen != egr_held) begin
        fail("egress beat changed before its transfer");
      end
    end
    if (egr_valid && !clk_quiet) begin
      egr_valid_edges++;
      if (lat_wait && cycle > lat_edge) begin
        lat_value = cycle - lat_edge - WRITE_DELAY;
        lat_wait = 1'b0;
      end
    end
    if (egr_valid && egr_ready && !clk_quiet) begin
      egr_beats++;
      if (egr_expected.size() == 0) begin
        fail($sformatf("unexpected egress beat (pair %0d)", egr_pair));
      end else begin
        egress_beat_t expected = egr_expected.pop_front();
        longint tag = egr_tag.pop_front();
        if (seen != expected) begin
          rx_record_t record = rx_log[tag];
          string where = $sformatf("of frame %0d symbol %0d (offset %0d, mask %h) pair %0d", record.frame,
                                   record.index, record.offset, frames[record.frame].mask, expected.pair);
          if (seen.pair != expected.pair) begin
            fail($sformatf("egress %s: egr_pair %0d", where, seen.pair));
          end else if (seen.last != expected.last) begin
            fail($sformatf("egress %s: egr_last %0b", where, seen.last));
          end else begin
            for (int i = 0; i < BEAT_BINS; i++) begin
              if (seen.data[32*i +: 32] != expected.data[32*i +: 32]) begin
                fail($sformatf("egress %s lane %0d: got %h expected %h", where, i,
                               seen.data[32*i +: 32], expected.data[32*i +: 32]));
                break;
              end
            end
          end
        end
      end
    end
    egr_pending = egr_valid && !egr_ready && !clk_quiet;
    egr_held = seen;
    case (egr_mode)
      1: ready_next = chance(egr_ready_percent);
      2: ready_next = egr_valid && !egr_ready && chance(70);
      default: ready_next = 1'b1;
    endcase
    if (egr_hold) begin
      ready_next = 1'b0;
    end
    egr_ready <= ready_next;
  endfunction

  // transmit sink and frame tracker

  bit tx_active = 1'b0;
  int tx_frame = -1;
  int tx_index = 0;
  logic [15:0] tx_lfsr = '0;
  int tx_offset = 0;
  int tx_count = 0;
  bit tx_known = 1'b0;
  longint tx_idle_since = 0;
  int tx_starts = 0;
  longint tx_deadline = -1;
  longint tx_beats = 0;
  longint tx_beat_edge = -1;
  longint tx_last_edge = -1;
  longint tx_switch_edge = -1;
  bit tx_first_predicted = 1'b0;
  bit tx_from_idle = 1'b0;
  int tx_mode = 0;
  int tx_ready_percent = 50;
  int tx_pace_gap = 0;
  int tx_pace_left = 0;
  bit tx_ready_next = 1'b0;
  bit tx_pending = 1'b0;
  logic [128:0] tx_held = '0;

  // tx_ready hold inside one symbol
  int tx_hold_frame = -1;
  int tx_hold_index = 0;
  int tx_hold_at = -1;
  int tx_hold_cycles = 0;

  bit wait_valid = 1'b0;
  frame_t wait_set;
  int wait_first = 0;
  int wait_last = 0;

  // beats of the current symbol left after this edge, 0 at its last beat,
  // -1 between symbols
  function automatic int tx_remaining();
    if (tx_count != 0) begin
      return SYMBOL_BEATS - tx_count;
    end
    return tx_last_edge == cycle ? 0 : -1;
  endfunction

  function automatic void tx_frame_begin();
    if (tx_active) begin
      close_frame(tx_frame, tx_index);
      $display("[%0d] transmit: frame %0d cut after %0d symbols", cycle, tx_frame, tx_index);
    end
    tx_frame = wait_set.id;
    tx_active = 1'b1;
    tx_lfsr = wait_set.seed;
    tx_index = 0;
    wait_valid = 1'b0;
    tx_deadline = -1;
    tx_frame_order.push_back(tx_frame);
    rx_model_advance();
  endfunction

  // Called at the edge after a symbol's last beat. Where the waiting set may
  // start either here or one symbol later, tx_valid tells the two apart, since
  // a new frame leaves the port idle and the running frame does not.
  function automatic void tx_boundary();
    bit more = tx_active && tx_index <= int'(frames[tx_frame].len);
    bit may_switch = wait_valid && (!more || tx_starts + 1 >= wait_first);
    bit must_switch = wait_valid && (!more || tx_starts + 1 >= wait_last);
    if (!may_switch || (tx_valid && !must_switch)) begin
      return;
    end
    tx_switch_edge = tx_last_edge;
    if (tx_valid) begin
      fail($sformatf("transmit: frame %0d follows the last beat at edge %0d with no gap", wait_set.id,
                     tx_last_edge));
      tx_switch_edge = -1;
    end
    tx_frame_begin();
  endfunction

  function automatic void tx_symbol_start();
    tx_starts++;
    if (!tx_active || tx_index > int'(frames[tx_frame].len)) begin
      fail("transmit beat while no frame has symbols left to send");
      tx_known = 1'b0;
      return;
    end
    tx_offset = offset_of_state(tx_lfsr);
    tx_known = tx_data == tx_beat_data(symbol_table, 0, tx_offset);
    if (!tx_known) begin
      fail($sformatf("transmit symbol %0d of frame %0d: first beat does not carry offset %0d%s", tx_index,
                     tx_frame, tx_offset, tx_index == 0 ? " (new frame)" : ""));
    end
    if (!(tx_index == 0 && tx_first_predicted)) begin
      rx_entry_t entry;
      entry.frame = tx_frame;
      entry.index = tx_index;
      entry.offset = tx_offset;
      entry.mask = frames[tx_frame].mask;
      entry.tx_first = cycle;
      entry.tx_end = -1;
      entry.early = 1'b0;
      entry.junk = 1'b0;
      rx_todo.push_back(entry);
    end
    tx_first_predicted = 1'b0;
    tx_lfsr = lfsr_next(tx_lfsr);
    tx_index++;
    frame_sent[tx_frame] = tx_index;
  endfunction

  function automatic void tx_transfer();
    if (tx_count == 0) begin
      tx_symbol_start();
    end
    tx_beats++;
    tx_beat_edge = cycle;
    if (tx_known) begin
      if (tx_data != tx_beat_data(symbol_table, tx_count, tx_offset)) begin
        fail($sformatf("transmit frame %0d symbol %0d beat %0d: got %h expected %h", tx_frame, tx_index - 1,
                       tx_count, tx_data, tx_beat_data(symbol_table, tx_count, tx_offset)));
        tx_known = 1'b0;
      end else if (tx_last != tx_beat_last(tx_count)) begin
        fail($sformatf("transmit frame %0d symbol %0d beat %0d: tx_last %0b", tx_frame, tx_index - 1, tx_count,
                       tx_last));
        tx_known = 1'b0;
      end
    end
    tx_count++;
    if (tx_count == SYMBOL_BEATS) begin
      tx_count = 0;
      tx_last_edge = cycle;
      foreach (rx_todo[i]) begin
        if (rx_todo[i].frame == tx_frame && rx_todo[i].index == tx_index - 1) begin
          rx_todo[i].tx_end = cycle;
        end
      end
      if (tx_active && tx_index > int'(frames[tx_frame].len)) begin
        close_frame(tx_frame, tx_index);
        tx_active = 1'b0;
        tx_idle_since = cycle;
      end
    end
  endfunction

  // A new frame's first beat is valid exactly 11 edges after the last beat
  // before it, and never earlier after a frame that ended on its own.
  function automatic void tx_gap_check();
    if (tx_valid && !tx_active && !wait_valid && tx_count == 0) begin
      fail("tx_valid high with no frame to send");
    end
    if (tx_switch_edge >= 0 && cycle <= tx_switch_edge + 11) begin
      if (tx_valid && cycle <= tx_switch_edge + 10) begin
        fail($sformatf("tx_valid high %0d edges after the last beat before frame %0d", cycle - tx_switch_edge,
                       tx_frame));
        tx_switch_edge = -1;
      end else if (cycle == tx_switch_edge + 11) begin
        if (tx_valid) begin
          $display("[%0d] transmit: frame %0d valid from edge %0d, %0d edges after the last beat before it",
                   cycle, tx_frame, cycle, cycle - tx_switch_edge);
        end else begin
          fail($sformatf("first beat of frame %0d not valid 11 edges after the last beat before it", tx_frame));
        end
        tx_switch_edge = -1;
      end
      return;
    end
    if (tx_from_idle) begin
      if (tx_valid && tx_last_edge >= 0 && cycle <= tx_last_edge + 10) begin
        fail($sformatf("tx_valid high %0d edges after the last beat before frame %0d", cycle - tx_last_edge,
                       tx_frame));
      end
      tx_from_idle = !tx_valid;
      return;
    end
    if (!tx_valid && tx_active && (tx_count != 0 || tx_index <= int'(frames[tx_frame].len))) begin
      fail($sformatf("gap in the transmit stream of frame %0d before beat %0d", tx_frame, tx_count));
    end
  endfunction

  function automatic void tx_step();
    bit ready_next;
    if (tx_pending && !clk_quiet) begin
      if (!tx_valid) begin
        fail("tx_valid fell before its transfer");
      end else if ({tx_data, tx_last} != tx_held) begin
        fail("transmit beat changed before its transfer");
      end
    end
    if (tx_deadline >= 0) begin
      if (tx_valid && !clk_quiet) begin
        tx_deadline = -1;
      end else if (cycle >= tx_deadline) begin
        fail("tx_valid did not rise within 16 cycles of a strobe on the idle transmit side");
        tx_deadline = -1;
      end
    end
    if (!clk_quiet && !clk_in_reset()) begin
      if (tx_last_edge == cycle - 1) begin
        tx_boundary();
      end
      tx_gap_check();
    end
    if (tx_valid && tx_ready && !clk_quiet) begin
      tx_transfer();
      if (tx_last && tx_pace_gap > 0) begin
        tx_pace_left = tx_pace_gap;
      end
    end
    tx_pending = tx_valid && !tx_ready && !clk_quiet;
    tx_held = {tx_data, tx_last};
    case (tx_mode)
      1: ready_next = chance(tx_ready_percent);
      default: ready_next = 1'b1;
    endcase
    if (tx_hold_at >= 0 && tx_active && tx_frame == tx_hold_frame && tx_index - 1 == tx_hold_index &&
        tx_remaining() == tx_hold_at) begin
      tx_pace_left = tx_hold_cycles;
      tx_hold_at = -1;
    end
    if (tx_pace_left > 0) begin
      tx_pace_left--;
      ready_next = 1'b0;
    end
    tx_ready_next = ready_next;
    tx_ready <= ready_next;
  endfunction

  // frame strobe

  bit strobe_request = 1'b0;
  longint strobe_at_edge = -1;
  int strobe_high_cycles = 3;
  int strobe_left = 0;
  bit strobe_seen = 1'b0;
  bit strobe_rise = 1'b0;
  longint strobe_sample_edge = -1;
  int strobe_count = 0;
  int strobe_outcome = STROBE_IGNORED;
  int strobe_frame = -1;

  // strobe sampled at the edge that leaves strobe_late_left beats of a symbol
  int strobe_late_frame = -1;
  int strobe_late_index = 0;
  int strobe_late_left = -1;

  // Called at the edge after the first one that samples frame_strobe high.
  function automatic void strobe_taken();
    frame_t set;
    int left;
    strobe_count++;
    strobe_frame = -1;
    if (!enable_clk) begin
      strobe_outcome = STROBE_IGNORED;
      return;
    end
    if (queue_entries() >= 2 && !wait_valid) begin
      strobe_outcome = STROBE_LOST;
      exp_strobe_lost = 1'b1;
      return;
    end
    set = committed;
    set.id = frames.size();
    set.strobe_edge = cycle;
    frames.push_back(set);
    frame_sent.push_back(0);
    frame_closed.push_back(1'b0);
    strobe_frame = set.id;
    $display("[%0d] strobe: frame %0d seed %h length %0d mask %h (transmit beat %0d, queue %0d)", cycle, set.id,
             set.seed, set.len + 1, set.mask, tx_count, queue_entries());
    wait_set = set;
    if (wait_valid) begin
      strobe_outcome = STROBE_REPLACED;
      return;
    end
    wait_valid = 1'b1;
    strobe_outcome = STROBE_TAKEN;
    if (!tx_active && tx_count == 0) begin
      // Idle transmit side: the frame starts at once, so its first receive
      // symbol is known now and the sender may start it 8 cycles on.
      rx_entry_t entry;
      if (rx_frame < 0 && queue_entries() == 0 && !ing_busy && cycle > rx_idle_since) begin
        apply_window_start = cycle + 1;
        apply_window_end = cycle + 10;
        apply_low = 0;
      end
      entry.frame = set.id;
      entry.index = 0;
      entry.offset = offset_of(set.seed, 0);
      entry.mask = set.mask;
      entry.tx_first = cycle;
      entry.tx_end = -1;
      entry.early = set.len == 0 || rx_early_first;
      entry.junk = 1'b0;
      rx_todo.push_back(entry);
      tx_frame_begin();
      tx_first_predicted = 1'b1;
      tx_from_idle = 1'b1;
      if (cycle - tx_idle_since >= 32) begin
        tx_deadline = cycle + 16;
      end
      return;
    end
    if (tx_count == 0 && tx_last_edge != cycle) begin
      wait_first = tx_starts + 2;
      wait_last = tx_starts + 2;
      return;
    end
    // With 16 or fewer beats left, the one at this edge included, the frame
    // may also end one symbol later.
    left = (tx_count == 0 ? 0 : SYMBOL_BEATS - tx_count) + int'(tx_beat_edge == cycle);
    wait_first = tx_starts + 1;
    wait_last = left > 16 ? tx_starts + 1 : tx_starts + 2;
  endfunction

  function automatic bit strobe_late_due();
    return strobe_late_left >= 0 && tx_active && tx_frame == strobe_late_frame &&
           tx_index - 1 == strobe_late_index && tx_count != 0 &&
           SYMBOL_BEATS - tx_count - int'(tx_ready_next) == strobe_late_left;
  endfunction

  function automatic void strobe_step();
    if (strobe_rise) begin
      strobe_rise = 1'b0;
      strobe_taken();
    end
    if (frame_strobe && !strobe_seen && !clk_quiet) begin
      strobe_rise = 1'b1;
      strobe_sample_edge = cycle;
    end
    strobe_seen = frame_strobe;
    if (strobe_request || cycle + 1 == strobe_at_edge || strobe_late_due()) begin
      strobe_request = 1'b0;
      strobe_at_edge = -1;
      strobe_late_left = -1;
      strobe_left = strobe_high_cycles;
      frame_strobe <= 1'b1;
    end else if (strobe_left > 0) begin
      strobe_left--;
      if (strobe_left == 0) begin
        frame_strobe <= 1'b0;
      end
    end
  endfunction

  // clk tick

  function automatic void clk_reset_effect();
    egr_expected.delete();
    egr_tag.delete();
    rx_todo.delete();
    tx_active = 1'b0;
    tx_count = 0;
    tx_known = 1'b0;
    tx_deadline = -1;
    tx_idle_since = cycle;
    tx_last_edge = -1;
    tx_switch_edge = -1;
    tx_first_predicted = 1'b0;
    tx_from_idle = 1'b0;
    wait_valid = 1'b0;
    rx_frame = -1;
    rx_next_order = tx_frame_order.size();
    committed = '{id: -1, seed: SEED_RESET, len: FRAME_LEN_RESET, mask: PAIR_MASK_RESET, strobe_edge: 0};
    enable_clk = 1'b0;
    exp_strobe_lost = 1'b0;
    exp_last_error = 1'b0;
    lat_wait = 1'b0;
    lat_arm = 1'b0;
    egr_pending = 1'b0;
    tx_pending = 1'b0;
    ing_ready_low_check = -1;
  endfunction

  function automatic void reset_step();
    if (!rst_n && !rst_low_seen) begin
      rst_fall_edge = cycle;
      rst_rise_edge = -1;
      if (ing_busy) begin
        ing_discard = 1'b1;
      end
      rx_todo.delete();
      ing_ready_low_check = -1;
    end
    if (rst_n && rst_low_seen) begin
      rst_rise_edge = cycle;
    end
    rst_low_seen = !rst_n;
    clk_quiet = rst_fall_edge >= 0 && cycle >= rst_fall_edge + 2 && (rst_rise_edge < 0 || cycle <= rst_rise_edge + 2);
    if (cycle == rst_fall_edge + 2) begin
      clk_reset_effect();
    end
    if (clk_quiet) begin
      if (ing_ready) begin
        fail("ing_ready high while the clk domain is in reset");
      end
      if (egr_valid) begin
        fail("egr_valid high while the clk domain is in reset");
      end
      if (tx_valid) begin
        fail("tx_valid high while the clk domain is in reset");
      end
    end
    if (rst_rise_edge >= 0 && cycle == rst_rise_edge + 3 && !ing_ready) begin
      fail("ing_ready low in the first cycle after the clk domain left reset");
    end
  endfunction

  // The ports are judged only once the first reset has acted, because
  // the design may start from any state.
  always @(posedge clk) begin : clk_tick
    cycle++;
    reset_step();
    powered = powered || (rst_fall_edge >= 0 && cycle >= rst_fall_edge + 2);
    if (powered) begin
      ingress_step();
      egress_step();
      tx_step();
      strobe_step();
    end
    if (cycle > watchdog_cycles) begin
      $display("[%0d] watchdog: run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AHB-Lite master

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    logic [15:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
    int          other_wait;
    int          reset_delay;
    bit          reset_clk;
    bit          reset_ahb;
  } ahb_cmd_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          waits;
    longint      address_edge;
    longint      done_edge;
  } ahb_rsp_t;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR = 3'b001;
  localparam logic [2:0] HBURST_WRAP4 = 3'b010;
  localparam logic [2:0] HBURST_INCR4 = 3'b011;
  localparam logic [2:0] HBURST_WRAP8 = 3'b100;
  localparam logic [2:0] HBURST_INCR8 = 3'b101;
  localparam logic [2:0] HBURST_INCR16 = 3'b111;

  ahb_cmd_t ahb_queue[$];
  ahb_rsp_t ahb_rsp[int];
  int ahb_ids = 0;
  ahb_cmd_t ahb_aph;
  ahb_cmd_t ahb_dph;
  bit ahb_aph_valid = 1'b0;
  bit ahb_dph_valid = 1'b0;
  int ahb_other_left = 0;
  bit ahb_err_first = 1'b0;
  int ahb_waits = 0;
  int hreset_left = 6;
  int hreset_countdown = 0;
  bit hreset_with_clk = 1'b0;
  bit hreset_with_ahb = 1'b1;
  logic hready_ours = 1'b0;
  logic hready_other = 1'b1;
  longint ahb_transfers = 0;
  event clk_reset_fire;

  assign ahb_hready = hready_ours ? ahb_hreadyout : hready_other;

  function automatic ahb_cmd_t ahb_make(input logic [15:0] addr, input bit write, input logic [31:0] wdata);
    ahb_cmd_t cmd;
    cmd.id = -1;
    cmd.sel = 1'b1;
    cmd.trans = HTRANS_NONSEQ;
    cmd.addr = addr;
    cmd.write = write;
    cmd.size = HSIZE_WORD;
    cmd.burst = HBURST_SINGLE;
    cmd.wdata = wdata;
    cmd.other_wait = 0;
    cmd.reset_delay = -1;
    cmd.reset_clk = 1'b0;
    cmd.reset_ahb = 1'b1;
    return cmd;
  endfunction

  function automatic int ahb_push(input ahb_cmd_t cmd);
    ahb_rsp_t rsp;
    cmd.id = ahb_ids++;
    rsp.done = 1'b0;
    rsp.error = 1'b0;
    rsp.aborted = 1'b0;
    rsp.rdata = '0;
    rsp.waits = 0;
    rsp.address_edge = -1;
    rsp.done_edge = -1;
    ahb_rsp[cmd.id] = rsp;
    ahb_queue.push_back(cmd);
    return cmd.id;
  endfunction

  function automatic void ahb_start_resets();
    if (hreset_with_ahb) begin
      hresetn <= 1'b0;
      hreset_left = 4;
    end
    hreset_with_ahb = 1'b1;
    if (hreset_with_clk) begin
      hreset_with_clk = 1'b0;
      -> clk_reset_fire;
    end
  endfunction

  function automatic void ahb_finish(input int id, input bit error, input logic [31:0] rdata, input bit aborted);
    ahb_rsp[id].done = 1'b1;
    ahb_rsp[id].error = error;
    ahb_rsp[id].aborted = aborted;
    ahb_rsp[id].rdata = rdata;
    ahb_rsp[id].waits = ahb_waits;
    ahb_rsp[id].done_edge = hcycle;
  endfunction

  function automatic void ahb_drive_address();
    if (ahb_queue.size() > 0) begin
      ahb_aph = ahb_queue.pop_front();
      ahb_aph_valid = 1'b1;
      ahb_hsel <= ahb_aph.sel;
      ahb_haddr <= ahb_aph.addr;
      ahb_htrans <= ahb_aph.trans;
      ahb_hwrite <= ahb_aph.write;
      ahb_hsize <= ahb_aph.size;
      ahb_hburst <= ahb_aph.burst;
      ahb_hprot <= 4'(random32());
      if (ahb_aph.reset_delay == 0) begin
        hreset_with_clk = ahb_aph.reset_clk;
        hreset_with_ahb = ahb_aph.reset_ahb;
        ahb_start_resets();
      end else if (ahb_aph.reset_delay > 0) begin
        hreset_with_clk = ahb_aph.reset_clk;
        hreset_with_ahb = ahb_aph.reset_ahb;
        hreset_countdown = ahb_aph.reset_delay;
      end
    end else begin
      ahb_aph_valid = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end
  endfunction

  function automatic void ahb_tick();
    logic bus_ready = hready_ours ? ahb_hreadyout : hready_other;
    hcycle++;
    if (!hresetn) begin
      if (hreset_left > 0) begin
        hreset_left--;
      end
      if (hreset_left == 0) begin
        hresetn <= 1'b1;
      end
      if (ahb_dph_valid) begin
        ahb_finish(ahb_dph.id, 1'b0, '0, 1'b1);
      end
      if (ahb_aph_valid) begin
        ahb_finish(ahb_aph.id, 1'b0, '0, 1'b1);
      end
      ahb_dph_valid = 1'b0;
      ahb_aph_valid = 1'b0;
      ahb_err_first = 1'b0;
      ahb_waits = 0;
      ahb_other_left = 0;
      hreset_countdown = 0;
      reg_seed = SEED_RESET;
      reg_len = FRAME_LEN_RESET;
      reg_mask = PAIR_MASK_RESET;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      hready_ours <= 1'b0;
      hready_other <= 1'b1;
      return;
    end
    if (hreset_countdown > 0) begin
      hreset_countdown--;
      if (hreset_countdown == 0) begin
        ahb_start_resets();
      end
    end
    if (ahb_dph_valid && ahb_dph.sel) begin
      if (!ahb_hreadyout) begin
        if (ahb_hresp) begin
          if (ahb_err_first) begin
            fail("ahb: hreadyout low for a second ERROR cycle");
          end
          ahb_err_first = 1'b1;
        end else begin
          if (ahb_err_first) begin
            fail("ahb: hresp fell inside the ERROR response");
          end
          ahb_waits++;
          if (ahb_waits > 400) begin
            fail($sformatf("ahb: transfer at %h never completes", ahb_dph.addr));
            ahb_waits = 0;
          end
        end
      end else begin
        bit idle = !ahb_dph.trans[1];
        if (ahb_err_first && !ahb_hresp) begin
          fail("ahb: ERROR response without hresp in its second cycle");
        end
        if (!ahb_err_first && ahb_hresp) begin
          fail("ahb: single-cycle ERROR response");
        end
        if (idle && (ahb_waits != 0 || ahb_hresp || ahb_err_first)) begin
          fail("ahb: IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end
        if (!idle && !ahb_hresp && !ahb_err_first && !is_bridge(ahb_dph.addr) && ahb_waits != 0) begin
          fail($sformatf("ahb: register %h answered with %0d wait states", ahb_dph.addr, ahb_waits));
        end
        if (!idle) begin
          ahb_transfers++;
        end
        ahb_finish(ahb_dph.id, ahb_hresp, ahb_hrdata, 1'b0);
        ahb_err_first = 1'b0;
      end
    end
    if (bus_ready) begin
      if (ahb_dph_valid && !ahb_dph.sel) begin
        ahb_finish(ahb_dph.id, 1'b0, '0, 1'b0);
      end
      ahb_dph_valid = ahb_aph_valid;
      ahb_waits = 0;
      ahb_err_first = 1'b0;
      if (ahb_aph_valid) begin
        ahb_dph = ahb_aph;
        ahb_rsp[ahb_dph.id].address_edge = hcycle;
        ahb_other_left = ahb_dph.sel ? 0 : ahb_dph.other_wait;
        ahb_hwdata <= ahb_dph.write ? ahb_dph.wdata : random32();
      end
      ahb_drive_address();
    end else if (ahb_dph_valid && !ahb_dph.sel && ahb_other_left > 0) begin
      ahb_other_left--;
    end
    hready_ours <= ahb_dph_valid && ahb_dph.sel;
    hready_other <= !(ahb_dph_valid && !ahb_dph.sel) || ahb_other_left == 0;
  endfunction

  always @(posedge hclk) begin : hclk_tick
    ahb_tick();
  end

  // rst_n pulse started from the AHB master, asynchronous to clk
  always @(clk_reset_fire) begin : clk_reset_pulse
    #(0.1);
    rst_n = 1'b0;
    @(posedge clk);
    repeat (15) @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
  end

  // test procedures

  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(negedge hclk);
  endtask

  task automatic ahb_wait(input int id);
    longint start = hcycle;
    while (!ahb_rsp[id].done) begin
      @(negedge hclk);
      if (hcycle - start > 20000) begin
        fatal("ahb: no response");
      end
    end
  endtask

  task automatic ahb_single(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output bit error, output logic [31:0] rdata);
    ahb_cmd_t cmd = ahb_make(addr, write, wdata);
    int id;
    cmd.size = size;
    id = ahb_push(cmd);
    ahb_wait(id);
    if (ahb_rsp[id].aborted) begin
      fatal($sformatf("ahb: transfer at %h cut by a reset", addr));
    end
    error = ahb_rsp[id].error;
    rdata = ahb_rsp[id].rdata;
  endtask

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    if (is_table(addr)) begin
      int bank;
      bit recip;
      int m;
      table_entry(addr, bank, recip, m);
      if (recip) begin
        recip_table[bank][m] = data;
      end else begin
        symbol_table[bank][m] = data;
      end
      return;
    end
    case (addr)
      ADDR_CTRL: enable_clk = data[0];
      ADDR_STATUS: begin
        if (data[STATUS_STROBE_LOST]) begin
          exp_strobe_lost = 1'b0;
        end
        if (data[STATUS_LAST_ERROR]) begin
          exp_last_error = 1'b0;
        end
      end
      ADDR_SEED: reg_seed = data[15:0];
      ADDR_FRAME_LEN: reg_len = data[11:0];
      ADDR_PAIR_MASK: reg_mask = data;
      ADDR_COMMIT: begin
        committed.seed = reg_seed;
        committed.len = reg_len;
        committed.mask = reg_mask;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    if (is_table(addr)) begin
      int bank;
      bit recip;
      int m;
      table_entry(addr, bank, recip, m);
      return recip ? recip_table[bank][m] : symbol_table[bank][m];
    end
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return 32'(enable_clk);
      ADDR_SEED: return 32'(reg_seed);
      ADDR_FRAME_LEN: return 32'(reg_len);
      ADDR_PAIR_MASK: return reg_mask;
      ADDR_STATUS: return status_value(enable_clk, 1'b1, 1'b0, 1'b0, 0, 1'b0);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] status_value(input bit enabled, input bit idle, input bit tx_on, input bit rx_on,
                                               input int queue, input bit waiting);
    logic [31:0] value = '0;
    value[STATUS_ENABLED] = enabled;
    value[STATUS_IDLE] = idle;
    value[STATUS_TX_ACTIVE] = tx_on;
    value[STATUS_RX_ACTIVE] = rx_on;
    value[STATUS_QUEUE +: 2] = 2'(queue);
    value[STATUS_STROBE_WAITING] = waiting;
    value[STATUS_STROBE_LOST] = exp_strobe_lost;
    value[STATUS_LAST_ERROR] = exp_last_error;
    return value;
  endfunction

  // AHB operations of the tests, run one at a time by the sequencer below.
  // Tasks are inlined at every call in the compiled model, so the test tasks
  // only queue an operation and the bus work is compiled once, in the sequencer.

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_READ_EXPECT = 2;
  localparam int OP_READ_MODEL = 3;
  localparam int OP_ERROR = 4;
  localparam int OP_STATUS_IDLE = 5;
  localparam int OP_PLAN = 6;
  localparam int OP_LOAD_TABLES = 7;

  typedef struct {
    int          kind;
    logic [15:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    string       what;
  } ahb_op_t;

  typedef struct {
    bit       check;
    bit       expect_error;
    ahb_cmd_t cmd;
  } ahb_plan_t;

  ahb_op_t ahb_ops[$];
  ahb_plan_t ahb_plan[$];
  int ahb_ops_queued = 0;
  int ahb_ops_finished = 0;
  logic [31:0] op_rdata = '0;

  task automatic ahb_op(input int kind, input logic [15:0] addr, input bit write, input logic [31:0] data,
                        input logic [2:0] size, input string what);
    ahb_op_t op;
    op.kind = kind;
    op.addr = addr;
    op.write = write;
    op.size = size;
    op.data = data;
    op.what = what;
    ahb_ops.push_back(op);
    ahb_ops_queued++;
    while (ahb_ops_finished != ahb_ops_queued) begin
      @(negedge hclk);
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_op(OP_WRITE, addr, 1'b1, data, HSIZE_WORD, "write");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_op(OP_READ, addr, 1'b0, 32'h0, HSIZE_WORD, "read");
    data = op_rdata;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    ahb_op(OP_READ_EXPECT, addr, 1'b0, expected, HSIZE_WORD, what);
  endtask

  task automatic read_model(input logic [15:0] addr, input string what);
    ahb_op(OP_READ_MODEL, addr, 1'b0, 32'h0, HSIZE_WORD, what);
  endtask

  task automatic error_expect(input logic [15:0] addr, input bit write, input logic [2:0] size, input string what);
    ahb_op(OP_ERROR, addr, write, random32(), size, what);
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    ahb_op(OP_READ_EXPECT, ADDR_STATUS, 1'b0, expected, HSIZE_WORD, {"STATUS ", what});
  endtask

  task automatic status_expect_idle(input string what);
    ahb_op(OP_STATUS_IDLE, ADDR_STATUS, 1'b0, 32'h0, HSIZE_WORD, {"STATUS ", what});
  endtask

  task automatic plan_run(input string what);
    ahb_op(OP_PLAN, 16'h0, 1'b0, 32'h0, HSIZE_WORD, what);
  endtask

  task automatic load_tables();
    ahb_op(OP_LOAD_TABLES, 16'h0, 1'b0, 32'h0, HSIZE_WORD, "table load");
  endtask

  function automatic void plan(input ahb_cmd_t cmd, input bit expect_error, input bit check);
    ahb_plan_t item;
    item.check = check;
    item.expect_error = expect_error;
    item.cmd = cmd;
    ahb_plan.push_back(item);
  endfunction

  // Plans go out back to back, and their responses are checked in bus
  // order, so the model follows the writes in between.
  task automatic plan_execute(input string what);
    int ids[$];
    foreach (ahb_plan[i]) begin
      ids.push_back(ahb_push(ahb_plan[i].cmd));
    end
    foreach (ahb_plan[i]) begin
      ahb_plan_t item = ahb_plan[i];
      ahb_rsp_t rsp;
      ahb_wait(ids[i]);
      rsp = ahb_rsp[ids[i]];
      if (rsp.aborted) begin
        fail($sformatf("ahb %s: transfer at %h aborted", what, item.cmd.addr));
      end else if (!item.cmd.sel || !item.cmd.trans[1]) begin
        continue;
      end else if (rsp.error != item.expect_error) begin
        fail($sformatf("ahb %s: %s at %h answered %s", what, item.cmd.write ? "write" : "read", item.cmd.addr,
                       rsp.error ? "ERROR" : "OKAY"));
      end else if (!rsp.error) begin
        if (item.cmd.write) begin
          model_write(item.cmd.addr, item.cmd.wdata);
        end else if (item.check && rsp.rdata !== model_read(item.cmd.addr)) begin
          fail($sformatf("ahb %s: read at %h gives %h, expected %h", what, item.cmd.addr, rsp.rdata,
                         model_read(item.cmd.addr)));
        end
      end
    end
    ahb_plan.delete();
  endtask

  function automatic logic [31:0] table_value(input logic [15:0] addr);
    logic [31:0] value = random_bin(addr[10]);
    if (!addr[10] && value == 32'h0) begin
      value = 32'h0001_0001;
    end
    return value;
  endfunction

  task automatic tables_load();
    /* verilator unroll_disable */
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      for (int recip = 0; recip < 2; recip++) begin
        for (int m = 0; m < POSITIONS; m++) begin
          logic [15:0] addr = table_address(bank, recip, m);
          plan(ahb_make(addr, 1'b1, table_value(addr)), 1'b0, 1'b0);
        end
      end
    end
    plan_execute("table load");
  endtask

  task automatic op_execute(input ahb_op_t op);
    bit error;
    logic [31:0] rdata;
    logic [31:0] expected;
    if (op.kind == OP_PLAN) begin
      plan_execute(op.what);
      return;
    end
    if (op.kind == OP_LOAD_TABLES) begin
      tables_load();
      return;
    end
    ahb_single(op.addr, op.write, op.data, op.size, error, rdata);
    op_rdata = rdata;
    if (op.kind == OP_ERROR) begin
      if (!error) begin
        fail($sformatf("ahb: %s at %h answered OKAY, expected ERROR", op.what, op.addr));
      end
      return;
    end
    if (error) begin
      fail($sformatf("ahb: %s at %h answered ERROR", op.what, op.addr));
      return;
    end
    case (op.kind)
      OP_WRITE: begin
        model_write(op.addr, op.data);
        return;
      end
      OP_READ_EXPECT: expected = op.data;
      OP_READ_MODEL: expected = model_read(op.addr);
      OP_STATUS_IDLE: expected = status_value(enable_clk, 1'b1, 1'b0, 1'b0, 0, 1'b0);
      default: return;
    endcase
    if (rdata !== expected) begin
      fail($sformatf("ahb: %s at %h reads %h, expected %h", op.what, op.addr, rdata, expected));
    end
  endtask

  initial begin : ahb_sequencer
    forever begin
      @(negedge hclk);
      while (ahb_ops.size() > 0) begin
        op_execute(ahb_ops.pop_front());
        ahb_ops_finished++;
      end
    end
  end

  task automatic set_enable(input bit on);
    reg_write(ADDR_CTRL, 32'(on));
  endtask

  task automatic program_frame(input logic [15:0] seed, input int len, input logic [31:0] mask);
    reg_write(ADDR_SEED, 32'(seed));
    reg_write(ADDR_FRAME_LEN, 32'(len));
    reg_write(ADDR_PAIR_MASK, mask);
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  // A new seed whose first offset differs from the next offsets of the
  // running frame, so the transmit port shows which frame it sends.
  function automatic bit seed_clashes(input logic [15:0] seed, input bit running, input logic [15:0] next_state,
                                      input bit waiting, input logic [15:0] waiting_seed);
    int first = offset_of(seed, 0);
    if (seed == 16'h0 || (waiting && offset_of(waiting_seed, 0) == first)) begin
      return 1'b1;
    end
    for (int i = 0; running && i < 3; i++) begin
      if (offset_of_state(lfsr_state(next_state, i)) == first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] fresh_seed();
    logic [15:0] seed = 16'(random32());
    while (seed_clashes(seed, tx_active, tx_lfsr, wait_valid, wait_set.seed)) begin
      seed = 16'(random32());
    end
    return seed;
  endfunction

  function automatic logic [15:0] seed_with_class(input int offset_class_wanted);
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [15:0] seed = fresh_seed();
      if (offset_class(offset_of(seed, 0)) == offset_class_wanted) begin
        return seed;
      end
    end
    fail("bench: no seed of the wanted offset class");
    return 16'h0000;
  endfunction

  task automatic strobe(output int outcome);
    int count = strobe_count;
    longint start = cycle;
    while (strobe_left != 0 || frame_strobe || strobe_seen) begin
      @(negedge clk);
    end
    strobe_request = 1'b1;
    while (strobe_count == count) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        fatal("frame strobe not seen");
      end
    end
    outcome = strobe_outcome;
  endtask

  task automatic strobe_expect(input int expected, input string what);
    int outcome;
    strobe(outcome);
    if (outcome != expected) begin
      fail($sformatf("bench: strobe %s had outcome %0d, planned %0d", what, outcome, expected));
    end
  endtask

  task automatic start_frame(input logic [15:0] seed, input int len, input logic [31:0] mask,
                             output int id);
    program_frame(seed, len, mask);
    strobe_expect(STROBE_TAKEN, "start");
    id = strobe_frame;
    wait_tx_frame(id);
  endtask

  function automatic bit engine_busy();
    return tx_active || wait_valid || tx_count != 0 || rx_todo.size() != 0 || ing_busy || junk_symbols != 0 ||
           egr_expected.size() != 0 || rx_frame >= 0 || queue_entries() != 0 || egr_valid || tx_valid;
  endfunction

  task automatic wait_all_idle(input string what);
    longint start = cycle;
    int calm = 0;
    while (calm < 48) begin
      @(negedge clk);
      calm = engine_busy() ? 0 : calm + 1;
      if (cycle - start > 200000) begin
        fatal({"timeout waiting for the engine to drain: ", what});
      end
    end
  endtask

  task automatic wait_tx_at(input int frame, input int index, input int beat);
    longint start = cycle;
    while (!(tx_active && tx_frame == frame && tx_index - 1 == index && tx_count >= beat)) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fatal($sformatf("timeout waiting for transmit frame %0d symbol %0d beat %0d", frame, index, beat));
      end
    end
  endtask

  task automatic wait_tx_frame(input int frame);
    longint start = cycle;
    while (!(tx_frame == frame && tx_active)) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fatal($sformatf("timeout waiting for transmit frame %0d", frame));
      end
    end
  endtask

  task automatic wait_rx_at(input longint kept, input int beat);
    longint start = cycle;
    while (!(ing_symbols_kept == kept && ing_busy && !ing_discard && ing_beat >= beat)) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fatal($sformatf("timeout waiting for receive symbol %0d beat %0d", kept, beat));
      end
    end
  endtask

  // rst_n low for exactly `edges` clk edges, changed between edges
  task automatic pulse_rst_n(input int edges);
    @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn();
    @(negedge hclk);
    hreset_countdown = 1;
    while (hreset_countdown != 0 || hresetn) begin
      @(negedge hclk);
    end
    while (!hresetn) begin
      @(negedge hclk);
    end
  endtask

  // Bridge accesses may answer ERROR for up to 4 hclk cycles after the clk
  // domain leaves reset.
  task automatic wait_bridge_ready();
    longint start = cycle;
    while (clk_in_reset() || !hresetn) begin
      @(negedge clk);
      if (cycle - start > 10000) begin
        fatal("timeout waiting for the end of a reset");
      end
    end
    wait_hclk(5);
  endtask

  task automatic bench_start(input bit tables);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    wait_bridge_ready();
    egr_mode = 0;
    tx_mode = 0;
    if (tables) begin
      load_tables();
    end
  endtask

  task automatic finish_bench();
    wait_all_idle("end of run");
    if (egr_expected.size() != 0) begin
      fail($sformatf("%0d egress beats never arrived", egr_expected.size()));
    end
    $display("[%0d] checked %0d receive symbols (%0d discarded), %0d egress beats, %0d transmit beats, %0d AHB transfers",
             cycle, ing_symbols_kept, ing_symbols_dropped, egr_beats, tx_beats, ahb_transfers);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", mismatches);
    end
    $finish;
  endtask

  // tests

  function automatic ahb_cmd_t ahb_cmd(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                                       input logic [2:0] size);
    ahb_cmd_t cmd = ahb_make(addr, write, wdata);
    cmd.size = size;
    return cmd;
  endfunction

  function automatic void plan_burst(input logic [15:0] start, input bit write, input int beats,
                                     input logic [2:0] burst, input int wrap_bytes, input int busy_percent);
    /* verilator unroll_disable */
    for (int i = 0; i < beats; i++) begin
      logic [15:0] addr;
      ahb_cmd_t cmd;
      addr = start + 16'(4 * i);
      if (wrap_bytes > 0) begin
        addr = (start & ~16'(wrap_bytes - 1)) | (addr & 16'(wrap_bytes - 1));
      end
      if (i > 0 && chance(busy_percent)) begin
        cmd = ahb_make(addr, write, '0);
        cmd.trans = HTRANS_BUSY;
        cmd.burst = burst;
        plan(cmd, 1'b0, 1'b0);
      end
      cmd = ahb_make(addr, write, write ? table_value(addr) : 32'h0);
      cmd.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      cmd.burst = burst;
      plan(cmd, !is_mapped(addr), 1'b1);
    end
  endfunction

  task automatic status_bit_expect(input int index, input bit value, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[index] !== value) begin
      fail($sformatf("STATUS bit %0d reads %0b %s", index, data[index], what));
    end
  endtask

  task automatic strobe_at(input longint edge_number);
    int count = strobe_count;
    strobe_at_edge = edge_number;
    while (strobe_count == count) begin
      @(negedge clk);
      if (cycle > edge_number + 4) begin
        fatal("timed strobe not seen");
      end
    end
  endtask

  task automatic measure_latency(input int bank, output longint latency);
    int id;
    wait_all_idle("before a latency frame");
    lat_value = -1;
    lat_arm = 1'b1;
    start_frame(fresh_seed(), 0, 32'h1111_1111 << bank, id);
    wait_all_idle("latency frame");
    latency = lat_value;
  endtask

  task automatic test_workload();
    longint latency [4];
    longint low;
    longint high;
    int lengths [4] = '{2, 0, 2, 0};
    int id;
    real sustained;
    bench_start(1'b1);

    group_begin("read latency");
    set_enable(1'b1);
    rx_lag = 24;
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      measure_latency(bank, latency[bank]);
      $display("FIGURE read_latency_bank%0d_cycles %0d", bank, latency[bank]);
    end
    low = latency[0];
    high = latency[0];
    for (int bank = 1; bank < ANTENNAS; bank++) begin
      low = latency[bank] < low ? latency[bank] : low;
      high = latency[bank] > high ? latency[bank] : high;
    end
    $display("FIGURE read_latency_min_cycles %0d", low);
    $display("FIGURE read_latency_max_cycles %0d", high);
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      if (latency[bank] != READ_LATENCY) begin
        fail($sformatf("read latency of bank %0d is %0d cycles, expected %0d", bank, latency[bank], READ_LATENCY));
      end
    end
    if (low != high) begin
      fail("read latency differs between banks");
    end
    group_end("read latency");

    // The transmit side is held for 256 cycles after every symbol so that
    // both sides run at the receive period.
    group_begin("sustained stretch");
    tx_pace_gap = 256;
    rx_period = 1280;
    rx_lag = 64;
    start_frame(fresh_seed(), lengths[0], '1, id);
    stretch_first_frame = id;
    for (int f = 1; f < 4; f++) begin
      wait_tx_at(id, lengths[f - 1], 200);
      program_frame(fresh_seed(), lengths[f], '1);
      strobe_expect(STROBE_TAKEN, "back-to-back frame");
      id = strobe_frame;
    end
    wait_all_idle("sustained stretch");
    sustained = stretch_cycles > 0 ? real'(stretch_bins) / real'(stretch_cycles) : 0.0;
    $display("FIGURE sustained_bins_per_cycle %.3f", sustained);
    if (stretch_bins != 8 * SYMBOL_BEATS * BEAT_BINS) begin
      fail($sformatf("sustained stretch carried %0d bins", stretch_bins));
    end
    if (stretch_stalls != 0 || stretch_cycles != 8 * SYMBOL_BEATS) begin
      fail($sformatf("ingress stalled in the sustained stretch (%0d cycles at first beats, %0d cycles for 8 symbols)",
                     stretch_stalls, stretch_cycles));
    end
    stretch_first_frame = -1;
    tx_pace_gap = 0;
    status_expect_idle("after the sustained stretch");
    group_end("sustained stretch");
  endtask

  task automatic test_offsets();
    localparam int SYMBOLS = 10;
    logic [15:0] seed = 16'h0;
    bit classes [8];
    bit starts [ANTENNAS][2];
    int id;
    bench_start(1'b1);

    group_begin("model mapping");
    /* verilator unroll_disable */
    for (int offset = 0; offset < SUBCARRIERS; offset++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (odd_recip_start(a, offset) != bit'(recip_index(a, 0, offset) & 1)) begin
          fail($sformatf("model: start parity of antenna %0d at offset %0d", a, offset));
        end
        for (int p = 0; p < POSITIONS; p += 37) begin
          int k = subcarrier_of(a, p, offset);
          if (antenna_of(k, offset) != a || position_of(k) != p ||
              recip_index(a, p, offset) != ((recip_index(a, 0, offset) + p) & 255)) begin
            fail($sformatf("model: mapping of antenna %0d position %0d offset %0d", a, p, offset));
          end
        end
      end
    end
    if (antenna_of(1, 5) != 0 || entry_of(1, 5) != 255 || antenna_of(6, 5) != 1 || entry_of(6, 5) != 0 ||
        position_of(6) != 1) begin
      fail("model: subcarrier example of the interface");
    end
    if (divide(32'h8000_8000, 32'h8000_8000) != 32'h0000_7FFF || divide(32'h4000_0000, 32'h2000_0000) != 32'h2000_0000) begin
      fail("model: division examples");
    end
    if (offset_of(16'h0, 7) != 0 || lfsr_next(16'h0001) != 16'hB400) begin
      fail("model: LFSR");
    end
    group_end("model mapping");

    // a seed whose first symbols cover every offset class
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 200000; attempt++) begin
      bit seen [8];
      int count = 0;
      logic [15:0] candidate = 16'(random32());
      foreach (seen[i]) begin
        seen[i] = 1'b0;
      end
      for (int n = 0; n < SYMBOLS; n++) begin
        seen[offset_class(offset_of(candidate, n))] = 1'b1;
      end
      foreach (seen[i]) begin
        count += int'(seen[i]);
      end
      if (count == 8) begin
        seed = candidate;
        break;
      end
    end
    $display("offset seed %h", seed);

    group_begin("offset classes");
    set_enable(1'b1);
    rx_lag = 16;
    rx_period = 0;
    start_frame(seed, SYMBOLS - 1, '1, id);
    wait_tx_at(id, SYMBOLS - 1, 100);
    program_frame(16'h0000, 1, random32());
    strobe_expect(STROBE_TAKEN, "seed 0 frame");
    id = strobe_frame;
    wait_tx_at(id, 1, 100);
    program_frame(seed_with_class(7), 1, '1);
    strobe_expect(STROBE_TAKEN, "third frame");
    wait_all_idle("offset frames");
    foreach (classes[i]) begin
      classes[i] = 1'b0;
    end
    foreach (starts[a, s]) begin
      starts[a][s] = 1'b0;
    end
    foreach (rx_log[i]) begin
      if (rx_log[i].kept) begin
        classes[offset_class(rx_log[i].offset)] = 1'b1;
        for (int a = 0; a < ANTENNAS; a++) begin
          starts[a][odd_recip_start(a, rx_log[i].offset)] = 1'b1;
        end
      end
    end
    foreach (classes[i]) begin
      if (!classes[i]) begin
        fail($sformatf("offset class %0d not exercised", i));
      end
    end
    foreach (starts[a, s]) begin
      if (!starts[a][s]) begin
        fail($sformatf("bank %0d never started at an %s reciprocal entry", a, s ? "odd" : "even"));
      end
    end
    group_end("offset classes");
  endtask

  task automatic test_backpressure();
    int id;
    longint hold_start;
    longint kept;
    bench_start(1'b1);
    set_enable(1'b1);

    group_begin("random ready");
    tx_mode = 1;
    tx_ready_percent = 40;
    egr_mode = 1;
    egr_ready_percent = 45;
    rx_gap_percent = 5;
    rx_lag = 32;
    start_frame(fresh_seed(), 1, '1, id);
    wait_tx_at(id, 1, 300);
    program_frame(fresh_seed(), 0, random32() | 32'h8000_0001);
    strobe_expect(STROBE_TAKEN, "second frame");
    wait_all_idle("random ready");
    group_end("random ready");

    group_begin("ready only after valid");
    egr_mode = 2;
    tx_ready_percent = 70;
    rx_gap_percent = 0;
    start_frame(fresh_seed(), 1, random32() | 32'h0000_0010, id);
    wait_all_idle("ready after valid");
    group_end("ready only after valid");

    group_begin("egress held for three symbol periods");
    egr_mode = 0;
    tx_mode = 0;
    rx_lag = 16;
    egr_hold = 1'b1;
    kept = ing_symbols_kept;
    start_frame(fresh_seed(), 3, '1, id);
    while (ing_symbols_kept == kept) begin
      @(negedge clk);
    end
    hold_start = cycle;
    while (cycle < hold_start + 3 * SYMBOL_BEATS) begin
      @(negedge clk);
      if (ing_symbols_kept > kept + 2) begin
        fail("a third symbol entered while both pages were full");
        break;
      end
    end
    if (!(ing_symbols_kept == kept + 2 && ing_busy && ing_beat == 0 && ing_valid)) begin
      fail($sformatf("ingress not held at the first beat of the third symbol (%0d symbols, beat %0d)",
                     ing_symbols_kept - kept, ing_beat));
    end
    egr_hold = 1'b0;
    wait_all_idle("egress hold");
    group_end("egress held for three symbol periods");

    group_begin("ingress gaps before the last beat");
    rx_end_gaps = 1'b1;
    kept = ing_symbols_kept;
    start_frame(fresh_seed(), 2, random32() | 32'h0000_0100, id);
    wait_tx_at(id, 2, 300);
    program_frame(fresh_seed(), 0, '1);
    strobe_expect(STROBE_TAKEN, "frame behind the gaps");
    wait_all_idle("ingress gaps");
    rx_end_gaps = 1'b0;
    if (ing_symbols_kept != kept + 4) begin
      fail($sformatf("%0d symbols with gaps before the last beat taken, expected 4", ing_symbols_kept - kept));
    end
    status_expect_idle("after the ingress gaps");
    group_end("ingress gaps before the last beat");
  endtask

  task automatic test_pair_mask();
    int id;
    longint valid_edges;
    int first_record;
    logic [31:0] masks [5];
    bench_start(1'b1);
    set_enable(1'b1);
    rx_lag = 16;
    rx_period = 0;

    group_begin("mask 0");
    egr_hold = 1'b1;
    valid_edges = egr_valid_edges;
    first_record = rx_log.size();
    start_frame(fresh_seed(), 2, 32'h0, id);
    wait_all_idle("mask 0 frame");
    egr_hold = 1'b0;
    if (egr_valid_edges != valid_edges) begin
      fail("egress beat from a frame with pair mask 0");
    end
    for (int i = first_record; i < rx_log.size(); i++) begin
      if (rx_log[i].stall > (rx_log[i].index == 0 ? 0 : 1)) begin
        fail($sformatf("ingress blocked %0d cycles before symbol %0d of a mask 0 frame", rx_log[i].stall,
                       rx_log[i].index));
      end
    end
    group_end("mask 0");

    group_begin("mask change while a page drains");
    egr_mode = 1;
    egr_ready_percent = 30;
    start_frame(fresh_seed(), 1, random32() | 32'h0000_0001, id);
    wait_tx_at(id, 1, 300);
    program_frame(fresh_seed(), 1, random32());
    strobe_expect(STROBE_TAKEN, "second mask");
    id = strobe_frame;
    wait_tx_at(id, 1, 300);
    program_frame(fresh_seed(), 0, 32'h0);
    strobe_expect(STROBE_TAKEN, "mask 0 behind a draining page");
    id = strobe_frame;
    wait_tx_at(id, 0, 300);
    program_frame(fresh_seed(), 0, 32'h8000_0000);
    strobe_expect(STROBE_TAKEN, "last pair only");
    wait_all_idle("mask change");
    group_end("mask change while a page drains");

    group_begin("random masks");
    egr_mode = 0;
    masks = '{32'h0000_0001, 32'h8000_0001, random32(), random32(), 32'hFFFF_FFFE};
    start_frame(fresh_seed(), 0, masks[0], id);
    for (int i = 1; i < 5; i++) begin
      wait_tx_at(id, 0, 200);
      program_frame(fresh_seed(), 0, masks[i]);
      strobe_expect(STROBE_TAKEN, "random mask");
      id = strobe_frame;
    end
    wait_all_idle("random masks");
    group_end("random masks");

    // The pair select is a prefix OR in doubling steps, so every lowest
    // position takes its own path through it.
    group_begin("lowest enabled pair at every position");
    start_frame(fresh_seed(), 0, 32'h0000_0001 | (random32() & random32()), id);
    for (int n = 1; n < PAIRS; n++) begin
      logic [31:0] above = random32() & random32() & ~((32'h2 << n) - 32'h1);
      wait_tx_at(id, 0, 200);
      program_frame(fresh_seed(), 0, (32'h1 << n) | above);
      strobe_expect(STROBE_TAKEN, "lowest pair");
      id = strobe_frame;
    end
    wait_all_idle("lowest pairs");
    group_end("lowest enabled pair at every position");
  endtask

  task automatic test_frames();
    int f1;
    int f2;
    int f3;
    int f5;
    int f6;
    int fa;
    int fb;
    int fc;
    int fd;
    logic [15:0] seed_c;
    bench_start(1'b1);
    set_enable(1'b1);
    rx_period = 0;

    group_begin("strobe early in a symbol with the receive side lagging");
    rx_lag = 2600;
    start_frame(fresh_seed(), 15, random32(), f1);
    wait_tx_at(f1, 5, 100);
    program_frame(fresh_seed(), 1, random32());
    strobe_expect(STROBE_TAKEN, "early");
    f2 = strobe_frame;
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, 0, 1'b1), "with a strobe waiting");
    wait_tx_frame(f2);
    if (frame_sent[f1] != 6) begin
      fail($sformatf("frame cut in symbol 5 sent %0d symbols", frame_sent[f1]));
    end
    // the hand-over is at the edge after the last beat, and STATUS may take 20 cycles to show it
    wait_clk(20);
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, 1, 1'b0), "with one set queued");
    group_end("strobe early in a symbol with the receive side lagging");

    group_begin("strobe in the middle of a symbol and with the queue full");
    wait_tx_at(f2, 0, 500);
    program_frame(fresh_seed(), 2, random32());
    strobe_expect(STROBE_TAKEN, "middle");
    f3 = strobe_frame;
    wait_tx_frame(f3);
    if (frame_sent[f2] != 1) begin
      fail($sformatf("frame cut in symbol 0 sent %0d symbols", frame_sent[f2]));
    end
    program_frame(fresh_seed(), 0, random32());
    strobe_expect(STROBE_LOST, "queue full");
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, 2, 1'b0), "with the queue full");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_STROBE_LOST);
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, 2, 1'b0), "after clearing STROBE_LOST");
    rx_lag = 16;
    wait_all_idle("after the full queue");
    if (frame_sent[f3] != 3) begin
      fail($sformatf("frame after a lost strobe sent %0d symbols", frame_sent[f3]));
    end
    group_end("strobe in the middle of a symbol and with the queue full");

    group_begin("strobe within the last 16 beats");
    start_frame(fresh_seed(), 3, random32(), f5);
    program_frame(fresh_seed(), 1, random32());
    wait_tx_at(f5, 1, 1008);
    strobe_expect(STROBE_TAKEN, "late");
    f6 = strobe_frame;
    wait_tx_frame(f6);
    $display("[%0d] late strobe ended the frame after %0d symbols", cycle, frame_sent[f5]);
    group_end("strobe within the last 16 beats");

    group_begin("two strobes before one boundary");
    wait_tx_at(f6, 0, 100);
    program_frame(fresh_seed(), 2, random32());
    strobe_expect(STROBE_TAKEN, "first of two");
    fa = strobe_frame;
    program_frame(fresh_seed(), 2, random32());
    strobe_expect(STROBE_REPLACED, "second of two");
    fb = strobe_frame;
    wait_tx_frame(fb);
    if (frame_sent[f6] != 1 || frame_closed[fa]) begin
      fail("second strobe did not replace the waiting set");
    end
    group_end("two strobes before one boundary");

    group_begin("COMMIT between strobes");
    wait_tx_at(fb, 0, 300);
    seed_c = fresh_seed();
    program_frame(seed_c, 0, random32());
    wait_all_idle("frame after a COMMIT");
    if (frame_sent[fb] != 3) begin
      fail("COMMIT changed a running frame");
    end
    strobe_expect(STROBE_TAKEN, "after COMMIT");
    fc = strobe_frame;
    if (frames[fc].seed != seed_c) begin
      fail("bench: committed set not taken");
    end
    wait_all_idle("committed frame");
    group_end("COMMIT between strobes");

    group_begin("COMMIT while a set waits for the boundary");
    start_frame(fresh_seed(), 3, random32(), fd);
    wait_tx_at(fd, 1, 100);
    program_frame(fresh_seed(), 1, random32());
    strobe_expect(STROBE_TAKEN, "set that waits");
    fa = strobe_frame;
    program_frame(fresh_seed(), 4, random32());
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, 0, 1'b1), "with a strobe waiting after a COMMIT");
    wait_tx_frame(fa);
    wait_all_idle("frame of the waiting set");
    if (frame_sent[fd] != 2 || frame_sent[fa] != 2) begin
      fail($sformatf("frames around a COMMIT sent %0d and %0d symbols", frame_sent[fd], frame_sent[fa]));
    end
    group_end("COMMIT while a set waits for the boundary");

    group_begin("strobes with ENABLE 0");
    start_frame(fresh_seed(), 3, random32(), fd);
    wait_tx_at(fd, 1, 200);
    program_frame(fresh_seed(), 0, '1);
    set_enable(1'b0);
    strobe_expect(STROBE_IGNORED, "disabled with a frame running");
    wait_all_idle("disabled frame");
    if (frame_sent[fd] != 4) begin
      fail($sformatf("frame running at disable sent %0d symbols", frame_sent[fd]));
    end
    strobe_expect(STROBE_IGNORED, "disabled and idle");
    wait_clk(200);
    status_expect_idle("disabled");
    set_enable(1'b1);
    status_expect_idle("enabled again");
    group_end("strobes with ENABLE 0");
  endtask

  task automatic test_ahb();
    int id;
    logic [15:0] entry;
    bench_start(1'b0);

    group_begin("register reset values");
    read_expect(ADDR_ID, register_reset(ADDR_ID), "ID");
    read_expect(ADDR_CTRL, register_reset(ADDR_CTRL), "CTRL");
    status_expect(status_value(1'b0, 1'b1, 1'b0, 1'b0, 0, 1'b0), "after reset");
    read_expect(ADDR_SEED, register_reset(ADDR_SEED), "SEED");
    read_expect(ADDR_FRAME_LEN, register_reset(ADDR_FRAME_LEN), "FRAME_LEN");
    read_expect(ADDR_PAIR_MASK, register_reset(ADDR_PAIR_MASK), "PAIR_MASK");
    read_expect(ADDR_COMMIT, register_reset(ADDR_COMMIT), "COMMIT");
    group_end("register reset values");

    group_begin("register read and write");
    reg_write(ADDR_SEED, 32'hFFFF_FFFF);
    read_model(ADDR_SEED, "SEED");
    reg_write(ADDR_FRAME_LEN, 32'hFFFF_FFFF);
    read_model(ADDR_FRAME_LEN, "FRAME_LEN");
    reg_write(ADDR_PAIR_MASK, random32());
    read_model(ADDR_PAIR_MASK, "PAIR_MASK");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    read_model(ADDR_CTRL, "CTRL");
    reg_write(ADDR_CTRL, 32'h0);
    read_model(ADDR_CTRL, "CTRL");
    reg_write(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    status_expect_idle("after writing ones");
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFF);
    read_expect(ADDR_COMMIT, 32'h0, "COMMIT");
    reg_write(ADDR_SEED, 32'h0000_ACE1);
    reg_write(ADDR_FRAME_LEN, 32'h0000_0000);
    reg_write(ADDR_PAIR_MASK, 32'hFFFF_FFFF);
    reg_write(ADDR_COMMIT, 32'h1);
    read_model(ADDR_SEED, "SEED");
    group_end("register read and write");

    group_begin("table bursts");
    /* verilator unroll_disable */
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      plan_burst(table_address(bank, 0, 0), 1'b1, 256, HBURST_INCR, 0, 10);
      for (int m = 0; m < POSITIONS; m += 16) begin
        plan_burst(table_address(bank, 1, m), 1'b1, 16, HBURST_INCR16, 0, 5);
      end
    end
    plan_run("table load");
    /* verilator unroll_disable */
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      for (int m = 0; m < POSITIONS; m += 8) begin
        plan_burst(table_address(bank, 0, m), 1'b0, 8, HBURST_INCR8, 0, 5);
        plan_burst(table_address(bank, 1, m + 4), 1'b0, 4, HBURST_WRAP4, 16, 0);
        plan_burst(table_address(bank, 1, m), 1'b0, 4, HBURST_INCR4, 0, 0);
      end
    end
    plan_run("table read-back");
    group_end("table bursts");

    group_begin("table neighbours");
    /* verilator unroll_disable */
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      for (int recip = 0; recip < 2; recip++) begin
        for (int i = 0; i < 6; i++) begin
          int word = random_range(0, 127);
          int first = 2 * word + (i & 1);
          int second = first ^ 1;
          plan(ahb_cmd(table_address(bank, recip, first), 1'b1, table_value(table_address(bank, recip, first)),
                       HSIZE_WORD), 1'b0, 1'b1);
          plan(ahb_cmd(table_address(bank, recip, second), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
          plan(ahb_cmd(table_address(bank, recip, second), 1'b1, table_value(table_address(bank, recip, second)),
                       HSIZE_WORD), 1'b0, 1'b1);
          plan(ahb_cmd(table_address(bank, recip, first), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
          plan(ahb_cmd(table_address(bank, recip, second), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
        end
      end
    end
    plan_run("table neighbours");
    /* verilator unroll_disable */
    for (int bank = 0; bank < ANTENNAS; bank++) begin
      for (int recip = 0; recip < 2; recip++) begin
        for (int m = 0; m < POSITIONS; m += 16) begin
          plan_burst(table_address(bank, recip, m), 1'b0, 16, HBURST_INCR16, 0, 0);
        end
      end
    end
    plan_run("every table");
    group_end("table neighbours");

    group_begin("ERROR responses");
    entry = table_address(2, 1, 77);
    /* verilator unroll_disable */
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        plan(ahb_cmd(ADDR_SEED, 1'b1, random32(), 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(ADDR_ID, 1'b0, 32'h0, 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(ADDR_CTRL, 1'b1, 32'h1, 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(ADDR_COMMIT, 1'b1, 32'h1, 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(entry, 1'b1, random32(), 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(entry, 1'b0, 32'h0, 3'(size)), 1'b1, 1'b0);
        plan(ahb_cmd(16'h0100, 1'b0, 32'h0, 3'(size)), 1'b1, 1'b0);
      end
    end
    plan(ahb_cmd(16'h000D, 1'b1, random32(), HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(16'h000E, 1'b0, 32'h0, HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(16'h0005, 1'b0, 32'h0, HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(16'h0006, 1'b1, 32'h1, HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(16'h001A, 1'b1, 32'h1, HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(entry | 16'h2, 1'b1, random32(), HSIZE_WORD), 1'b1, 1'b0);
    plan(ahb_cmd(16'h3FFF, 1'b0, 32'h0, HSIZE_WORD), 1'b1, 1'b0);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      logic [15:0] unmapped [8] = '{16'h001C, 16'h0020, 16'h0100, 16'h1FFC, 16'h4000, 16'h8000, 16'hC804, 16'hFFFC};
      plan(ahb_cmd(unmapped[i], 1'b1, random32(), HSIZE_WORD), 1'b1, 1'b0);
      plan(ahb_cmd(unmapped[i], 1'b0, 32'h0, HSIZE_WORD), 1'b1, 1'b0);
    end
    plan(ahb_cmd(ADDR_SEED, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
    plan(ahb_cmd(ADDR_CTRL, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
    plan(ahb_cmd(entry, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
    plan(ahb_cmd(entry ^ 16'h4, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
    plan_run("ERROR cases");
    status_expect_idle("after ERROR responses");
    group_end("ERROR responses");

    group_begin("IDLE, BUSY and bursts");
    begin
      ahb_cmd_t cmd = ahb_cmd(ADDR_SEED, 1'b1, 32'h0000_1111, HSIZE_WORD);
      cmd.trans = HTRANS_IDLE;
      plan(cmd, 1'b0, 1'b0);
      cmd.addr = ADDR_CTRL;
      plan(cmd, 1'b0, 1'b0);
      plan(ahb_cmd(ADDR_SEED, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_CTRL, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      cmd.addr = ADDR_COMMIT;
      plan(cmd, 1'b0, 1'b0);
    end
    plan_burst(ADDR_SEED, 1'b1, 4, HBURST_INCR4, 0, 40);
    plan_burst(ADDR_SEED, 1'b0, 4, HBURST_INCR4, 0, 40);
    plan_burst(ADDR_PAIR_MASK, 1'b0, 4, HBURST_WRAP4, 16, 0);
    plan_burst(ADDR_ID, 1'b0, 8, HBURST_WRAP8, 32, 20);
    plan_burst(table_address(3, 0, 250), 1'b1, 8, HBURST_INCR8, 0, 30);
    plan_burst(table_address(3, 0, 250), 1'b0, 8, HBURST_INCR8, 0, 30);
    plan_run("IDLE, BUSY and bursts");
    group_end("IDLE, BUSY and bursts");

    group_begin("back-to-back and another slave");
    begin
      ahb_cmd_t other = ahb_cmd(ADDR_SEED, 1'b1, 32'h0000_5A5A, HSIZE_WORD);
      other.sel = 1'b0;
      other.other_wait = 3;
      plan(ahb_cmd(ADDR_SEED, 1'b1, 32'h0000_1357, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_SEED, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_CTRL, 1'b1, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_CTRL, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(table_address(1, 1, 9), 1'b1, random32(), HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(table_address(1, 1, 9), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(table_address(1, 1, 8), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(other, 1'b0, 1'b0);
      plan(ahb_cmd(ADDR_SEED, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      other.write = 1'b0;
      other.other_wait = 5;
      plan(other, 1'b0, 1'b0);
      plan(ahb_cmd(ADDR_PAIR_MASK, 1'b1, 32'h1234_5678, HSIZE_WORD), 1'b0, 1'b1);
      plan(other, 1'b0, 1'b0);
      plan(ahb_cmd(table_address(0, 0, 3), 1'b1, 32'h0BAD_F00D, HSIZE_WORD), 1'b0, 1'b1);
      other.other_wait = 1;
      plan(other, 1'b0, 1'b0);
      plan(ahb_cmd(table_address(0, 0, 3), 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_PAIR_MASK, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
      plan(ahb_cmd(ADDR_SEED, 1'b0, 32'h0, HSIZE_WORD), 1'b0, 1'b1);
    end
    plan_run("back-to-back");
    group_end("back-to-back and another slave");

    group_begin("table access while enabled or busy");
    entry = table_address(1, 0, 200);
    set_enable(1'b1);
    error_expect(entry, 1'b0, HSIZE_WORD, "table read while enabled");
    error_expect(entry, 1'b1, HSIZE_WORD, "table write while enabled");
    error_expect(table_address(2, 1, 3), 1'b1, HSIZE_WORD, "table write while enabled");
    rx_lag = 16;
    start_frame(fresh_seed(), 1, '1, id);
    wait_tx_at(id, 0, 100);
    set_enable(1'b0);
    error_expect(entry, 1'b0, HSIZE_WORD, "table read while busy");
    error_expect(entry, 1'b1, HSIZE_WORD, "table write while busy");
    status_expect(status_value(1'b0, 1'b0, 1'b1, 1'b1, 0, 1'b0), "disabled with a frame running");
    wait_all_idle("frame while disabled");
    status_expect_idle("after the frame");
    read_model(entry, "table entry after refused writes");
    read_model(table_address(2, 1, 3), "table entry after refused writes");
    group_end("table access while enabled or busy");

    group_begin("table access with only the receive side busy");
    entry = table_address(3, 1, 17);
    set_enable(1'b1);
    rx_hold = 1'b1;
    start_frame(fresh_seed(), 0, '1, id);
    begin
      longint start = cycle;
      while (tx_active || tx_count != 0 || tx_valid) begin
        @(negedge clk);
        if (cycle - start > 5000) begin
          fatal("transmit frame did not end");
        end
      end
    end
    wait_clk(40);
    set_enable(1'b0);
    status_expect(status_value(1'b0, 1'b0, 1'b0, 1'b1, 0, 1'b0), "with the receive side waiting for its symbol");
    error_expect(entry, 1'b1, HSIZE_WORD, "table write while the receive side waits");
    error_expect(entry, 1'b0, HSIZE_WORD, "table read while the receive side waits");
    rx_hold = 1'b0;
    wait_all_idle("held receive symbol");
    status_expect_idle("after the held symbol");
    read_model(entry, "table entry after refused writes");
    group_end("table access with only the receive side busy");

    group_begin("STATUS sticky bits");
    set_enable(1'b1);
    last_error_mode = 1;
    start_frame(fresh_seed(), 0, '1, id);
    wait_all_idle("LAST_ERROR frame");
    status_expect_idle("with LAST_ERROR");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_STROBE_LOST);
    status_expect_idle("after clearing STROBE_LOST only");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LAST_ERROR);
    status_expect_idle("after clearing LAST_ERROR");
    group_end("STATUS sticky bits");
  endtask

  task automatic test_reset_clk();
    longint kept;
    int id;
    int status_id;
    int seed_id;
    longint valid_edges;
    bench_start(1'b1);
    set_enable(1'b1);

    group_begin("rst_n in mid-traffic");
    rx_lag = 300;
    reg_write(ADDR_SEED, 32'h0000_BEEF);
    reg_write(ADDR_FRAME_LEN, 32'h0000_0123);
    reg_write(ADDR_PAIR_MASK, 32'h0F0F_00FF);
    last_error_mode = 2;
    program_frame(fresh_seed(), 7, '1);
    reg_write(ADDR_SEED, 32'h0000_BEEF);
    reg_write(ADDR_FRAME_LEN, 32'h0000_0123);
    reg_write(ADDR_PAIR_MASK, 32'h0F0F_00FF);
    strobe_expect(STROBE_TAKEN, "traffic");
    wait_rx_at(1, 400);
    if (!(tx_valid && egr_expected.size() > 0)) begin
      fail("bench: reset not placed in mid-traffic");
    end
    status_id = ahb_push(ahb_make(ADDR_STATUS, 1'b0, 32'h0));
    pulse_rst_n(16);
    status_id = ahb_push(ahb_make(ADDR_STATUS, 1'b0, 32'h0));
    seed_id = ahb_push(ahb_make(ADDR_SEED, 1'b0, 32'h0));
    valid_edges = egr_valid_edges;
    ahb_wait(seed_id);
    if (ahb_rsp[seed_id].error || ahb_rsp[seed_id].rdata != 32'h0000_BEEF) begin
      fail("SEED not kept over rst_n, or not readable right after it");
    end
    while (ing_busy) begin
      @(negedge clk);
    end
    wait_clk(100);
    if (egr_valid_edges != valid_edges) begin
      fail("egress beat after rst_n");
    end
    wait_bridge_ready();
    read_model(ADDR_SEED, "SEED after rst_n");
    read_model(ADDR_FRAME_LEN, "FRAME_LEN after rst_n");
    read_model(ADDR_PAIR_MASK, "PAIR_MASK after rst_n");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    status_expect(status_value(1'b0, 1'b1, 1'b0, 1'b0, 0, 1'b0), "after rst_n");
    wait_all_idle("after rst_n");
    group_end("rst_n in mid-traffic");

    group_begin("committed set after rst_n");
    rx_lag = 16;
    set_enable(1'b1);
    strobe_expect(STROBE_TAKEN, "reset set");
    id = strobe_frame;
    if (frames[id].seed != SEED_RESET || frames[id].len != FRAME_LEN_RESET || frames[id].mask != PAIR_MASK_RESET) begin
      fail("bench: committed set not back at reset values");
    end
    wait_all_idle("frame of the reset set");
    group_end("committed set after rst_n");

    group_begin("rst_n during egress, access during the reset");
    kept = ing_symbols_kept;
    start_frame(fresh_seed(), 0, '1, id);
    while (!(ing_symbols_kept > kept && egr_expected.size() > 0 && egr_expected.size() < 900)) begin
      @(negedge clk);
    end
    fork
      pulse_rst_n(40);
    join_none
    wait_clk(12);
    error_expect(ADDR_CTRL, 1'b0, HSIZE_WORD, "bridge read in reset");
    error_expect(ADDR_COMMIT, 1'b1, HSIZE_WORD, "bridge write in reset");
    read_model(ADDR_SEED, "SEED during rst_n");
    junk_symbols = 1;
    while (!rst_n) begin
      @(negedge clk);
    end
    status_id = ahb_push(ahb_make(ADDR_CTRL, 1'b0, 32'h0));
    seed_id = ahb_push(ahb_make(ADDR_PAIR_MASK, 1'b0, 32'h0));
    ahb_wait(status_id);
    ahb_wait(seed_id);
    if (!ahb_rsp[status_id].error && ahb_rsp[status_id].rdata != 32'h0) begin
      fail("CTRL not cleared by rst_n");
    end
    if (ahb_rsp[seed_id].error || ahb_rsp[seed_id].rdata != reg_mask) begin
      fail("PAIR_MASK not readable right after rst_n");
    end
    wait_bridge_ready();
    read_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    wait_all_idle("discarded symbol");
    group_end("rst_n during egress, access during the reset");

    // The refused COMMIT is the last bridge access for a while after the
    // reset, so a committed register that followed its payload would show
    // in the next frame.
    group_begin("COMMIT refused in reset");
    reg_write(ADDR_SEED, 32'(fresh_seed()));
    reg_write(ADDR_FRAME_LEN, 32'h3);
    reg_write(ADDR_PAIR_MASK, 32'h0000_00F0);
    fork
      pulse_rst_n(24);
    join_none
    wait_clk(10);
    error_expect(ADDR_COMMIT, 1'b1, HSIZE_WORD, "COMMIT in reset");
    wait_bridge_ready();
    wait_clk(40);
    set_enable(1'b1);
    strobe_expect(STROBE_TAKEN, "set after a refused COMMIT");
    id = strobe_frame;
    if (frames[id].seed != SEED_RESET || frames[id].len != FRAME_LEN_RESET || frames[id].mask != PAIR_MASK_RESET) begin
      fail("bench: committed set not back at reset values");
    end
    wait_all_idle("frame after a refused COMMIT");
    status_expect(status_value(1'b1, 1'b1, 1'b0, 1'b0, 0, 1'b0), "after the frame");
    group_end("COMMIT refused in reset");

    group_begin("rst_n in each cycle of a table access");
    set_enable(1'b0);
    table_rst_loop();
    group_end("rst_n in each cycle of a table access");

    group_begin("rst_n during transmit");
    set_enable(1'b1);
    rx_hold = 1'b1;
    start_frame(fresh_seed(), 2, '1, id);
    wait_tx_at(id, 1, 300);
    pulse_rst_n(16);
    rx_hold = 1'b0;
    wait_bridge_ready();
    wait_clk(300);
    wait_all_idle("after the transmit reset");
    group_end("rst_n during transmit");

    group_begin("operation after rst_n");
    set_enable(1'b1);
    tx_mode = 1;
    egr_mode = 1;
    start_frame(fresh_seed(), 2, random32() | 32'h1, id);
    wait_all_idle("after the resets");
    group_end("operation after rst_n");
  endtask

  task automatic hreset_then_first(input ahb_cmd_t cmd, output ahb_rsp_t rsp);
    int id;
    @(negedge hclk);
    hreset_countdown = 1;
    while (hresetn) begin
      @(negedge hclk);
    end
    id = ahb_push(cmd);
    ahb_wait(id);
    rsp = ahb_rsp[id];
  endtask

  task automatic bridge_reset_loop(input bit with_clk, input bit ctrl);
    ahb_rsp_t rsp;
    int span;
    int id;
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    addr = ctrl ? ADDR_CTRL : table_address(1, 1, 40);
    id = ahb_push(ahb_make(addr, 1'b1, model_read(addr)));
    ahb_wait(id);
    span = int'(ahb_rsp[id].done_edge - ahb_rsp[id].address_edge);
    $display("[%0d] bridge write of %h takes %0d hclk cycles", cycle, addr, span);
    /* verilator unroll_disable */
    for (int delay = 0; delay <= span + 1; delay++) begin
      ahb_cmd_t cmd;
      int read_id;
      if (!ctrl) begin
        addr = table_address(random_range(0, 3), random_range(0, 1), random_range(0, 255));
      end
      old_value = model_read(addr);
      new_value = ctrl ? 32'(!old_value[0]) : table_value(addr);
      cmd = ahb_make(addr, 1'b1, new_value);
      cmd.reset_delay = delay;
      cmd.reset_clk = with_clk;
      id = ahb_push(cmd);
      while (hresetn) begin
        @(negedge hclk);
      end
      read_id = ahb_push(ahb_make(addr, 1'b0, 32'h0));
      ahb_wait(id);
      ahb_wait(read_id);
      if (with_clk) begin
        wait_bridge_ready();
        read_id = ahb_push(ahb_make(addr, 1'b0, 32'h0));
        ahb_wait(read_id);
      end
      rsp = ahb_rsp[read_id];
      if (rsp.error || rsp.aborted) begin
        fail($sformatf("read of %h after a reset in cycle %0d of a write answered ERROR", addr, delay));
        continue;
      end
      value = rsp.rdata;
      if (with_clk && ctrl) begin
        old_value = 32'h0;
        new_value = 32'h0;
      end
      if (value != old_value && value != new_value) begin
        fail($sformatf("write of %h cut in cycle %0d left %h (old %h)", addr, delay, value, old_value));
      end
      if (!ahb_rsp[id].aborted && !ahb_rsp[id].error && value != new_value) begin
        fail($sformatf("write of %h answered OKAY but did not take effect", addr));
      end
      if (ctrl) begin
        enable_clk = value[0];
      end else begin
        model_write(addr, value);
        read_model(addr ^ 16'h4, "neighbour of a cut table write");
      end
    end
    if (ctrl) begin
      set_enable(1'b0);
    end
  endtask

  // rst_n alone in each cycle of a table access, with the engine idle
  task automatic table_rst_loop();
    int span;
    int id;
    logic [15:0] addr;
    logic [31:0] value;
    addr = table_address(2, 0, 64);
    id = ahb_push(ahb_make(addr, 1'b1, model_read(addr)));
    ahb_wait(id);
    span = int'(ahb_rsp[id].done_edge - ahb_rsp[id].address_edge);
    /* verilator unroll_disable */
    for (int delay = 0; delay <= span + 1; delay++) begin
      ahb_cmd_t cmd;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit write = delay % 3 != 2;
      addr = table_address(random_range(0, 3), random_range(0, 1), random_range(0, 255));
      old_value = model_read(addr);
      new_value = table_value(addr);
      cmd = ahb_make(addr, write, new_value);
      cmd.reset_delay = delay;
      cmd.reset_clk = 1'b1;
      cmd.reset_ahb = 1'b0;
      id = ahb_push(cmd);
      ahb_wait(id);
      wait_bridge_ready();
      status_expect_idle("after rst_n cut a table access");
      reg_read(addr, value);
      if (value != old_value && (!write || value != new_value)) begin
        fail($sformatf("table %s of %h cut in cycle %0d left %h (old %h)", write ? "write" : "read", addr, delay,
                       value, old_value));
      end
      if (write && !ahb_rsp[id].error && value != new_value) begin
        fail($sformatf("table write of %h answered OKAY but did not take effect", addr));
      end
      model_write(addr, value);
      read_model(addr ^ 16'h4, "neighbour of a table access cut by rst_n");
    end
  endtask

  task automatic test_reset_ahb();
    int id;
    ahb_rsp_t rsp;
    bench_start(1'b1);
    set_enable(1'b1);

    group_begin("hresetn in mid-traffic");
    rx_lag = 32;
    tx_mode = 1;
    tx_ready_percent = 70;
    egr_mode = 1;
    egr_ready_percent = 70;
    start_frame(fresh_seed(), 3, random32() | 32'h1, id);
    wait_tx_at(id, 1, 100);
    pulse_hresetn();
    read_model(ADDR_SEED, "SEED after hresetn");
    read_model(ADDR_FRAME_LEN, "FRAME_LEN after hresetn");
    read_model(ADDR_PAIR_MASK, "PAIR_MASK after hresetn");
    read_expect(ADDR_CTRL, 32'h1, "CTRL after hresetn");
    hreset_then_first(ahb_make(ADDR_SEED, 1'b1, 32'h0000_7777), rsp);
    if (rsp.error || rsp.aborted) begin
      fail("first write after hresetn not taken");
    end else begin
      model_write(ADDR_SEED, 32'h0000_7777);
    end
    read_model(ADDR_SEED, "SEED written first after hresetn");
    hreset_then_first(ahb_make(ADDR_CTRL, 1'b0, 32'h0), rsp);
    if (rsp.error || rsp.aborted || rsp.rdata != 32'h1) begin
      fail("first bridge read after hresetn not taken");
    end
    wait_tx_at(id, 2, 500);
    pulse_hresetn();
    wait_all_idle("frame across hresetn");
    strobe_expect(STROBE_TAKEN, "committed set kept over hresetn");
    wait_all_idle("frame of the kept set");
    group_end("hresetn in mid-traffic");

    group_begin("hresetn in each cycle of a bridge write");
    set_enable(1'b0);
    tx_mode = 0;
    egr_mode = 0;
    bridge_reset_loop(1'b0, 1'b0);
    bridge_reset_loop(1'b0, 1'b1);
    group_end("hresetn in each cycle of a bridge write");

    group_begin("operation after hresetn");
    set_enable(1'b1);
    start_frame(fresh_seed(), 1, '1, id);
    wait_all_idle("after hresetn");
    group_end("operation after hresetn");
  endtask

  task automatic test_reset_both();
    int id;
    bench_start(1'b1);
    set_enable(1'b1);

    group_begin("both resets from a random state");
    rx_lag = random_range(16, 400);
    tx_mode = 1;
    tx_ready_percent = random_range(50, 90);
    egr_mode = 1;
    egr_ready_percent = random_range(50, 90);
    start_frame(fresh_seed(), 3, random32() | 32'h1, id);
    wait_clk(random_range(300, 4000));
    @(negedge hclk);
    hreset_with_clk = 1'b1;
    hreset_countdown = 1;
    wait_hclk(2);
    wait_bridge_ready();
    read_expect(ADDR_SEED, 32'(SEED_RESET), "SEED after both resets");
    read_expect(ADDR_FRAME_LEN, 32'(FRAME_LEN_RESET), "FRAME_LEN after both resets");
    read_expect(ADDR_PAIR_MASK, PAIR_MASK_RESET, "PAIR_MASK after both resets");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after both resets");
    wait_all_idle("after both resets");
    status_expect(status_value(1'b0, 1'b1, 1'b0, 1'b0, 0, 1'b0), "after both resets");
    group_end("both resets from a random state");

    group_begin("both resets in each cycle of a bridge write");
    tx_mode = 0;
    egr_mode = 0;
    bridge_reset_loop(1'b1, 1'b0);
    bridge_reset_loop(1'b1, 1'b1);
    group_end("both resets in each cycle of a bridge write");

    group_begin("operation after both resets");
    set_enable(1'b1);
    tx_mode = 1;
    egr_mode = 1;
    rx_lag = 16;
    start_frame(fresh_seed(), 2, random32() | 32'h1, id);
    wait_tx_at(id, 2, 100);
    program_frame(fresh_seed(), 0, '1);
    strobe_expect(STROBE_TAKEN, "second frame");
    wait_all_idle("after both resets");
    group_end("operation after both resets");
  endtask

  task automatic test_gap();
    int id;
    logic [15:0] seed;
    bench_start(1'b1);
    set_enable(1'b1);

    group_begin("frame after an idle receive side");
    rx_lag = 16;
    start_frame(fresh_seed(), 1, '1, id);
    wait_all_idle("first frame");
    wait_clk(300);
    seed = seed_with_class(4);
    for (int a = 0; a < ANTENNAS; a++) begin
      if (!odd_recip_start(a, offset_of(seed, 0))) begin
        fail("bench: gap seed does not start odd in every bank");
      end
    end
    rx_lag = 0;
    rx_early_first = 1'b1;
    start_frame(seed, 1, '1, id);
    wait_all_idle("frame after the gap");
    rx_early_first = 1'b0;
    foreach (rx_log[i]) begin
      if (rx_log[i].frame == id && rx_log[i].index == 0) begin
        $display("[%0d] first beat %0d cycles after the strobe", cycle, rx_log[i].first_edge - frames[id].strobe_edge);
      end
    end
    group_end("frame after an idle receive side");

    group_begin("strobe against the last beat of a frame");
    rx_lag = 40;
    start_frame(seed_with_class(4), 0, '1, id);
    /* verilator unroll_disable */
    for (int delay = -14; delay <= 3; delay++) begin
      while (!(ing_busy && !ing_discard && ing_entry.frame == id && ing_beat > 20)) begin
        @(negedge clk);
      end
      program_frame(seed_with_class(random_range(0, 1) == 0 ? 4 : random_range(0, 7)), 0,
                    chance(20) ? 32'h0 : random32() | 32'h1);
      strobe_at(ing_first_edge + SYMBOL_BEATS - 1 + delay);
      if (strobe_outcome != STROBE_TAKEN) begin
        fail("bench: timed strobe not taken");
      end
      id = strobe_frame;
    end
    wait_all_idle("timed strobes");
    group_end("strobe against the last beat of a frame");
  endtask

  task automatic test_last_error();
    int id;
    longint valid_edges;
    int first_record;
    bench_start(1'b1);
    set_enable(1'b1);
    rx_lag = 16;

    group_begin("ing_last errors");
    last_error_mode = 1;
    start_frame(fresh_seed(), 2, '1, id);
    while (ing_symbols_kept < 1) begin
      @(negedge clk);
    end
    status_bit_expect(STATUS_LAST_ERROR, 1'b1, "after an early ing_last");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LAST_ERROR);
    status_bit_expect(STATUS_LAST_ERROR, 1'b0, "after clearing it");
    last_error_mode = 2;
    wait_all_idle("frame with ing_last errors");
    status_expect_idle("after a missing ing_last");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LAST_ERROR);
    status_expect_idle("after clearing LAST_ERROR");
    group_end("ing_last errors");

    group_begin("beats with no frame");
    valid_edges = egr_valid_edges;
    first_record = rx_log.size();
    junk_symbols = 2;
    wait_all_idle("discarded symbols");
    for (int i = first_record; i < rx_log.size(); i++) begin
      if (rx_log[i].kept || rx_log[i].stall != 0) begin
        fail("ingress not accepted at once while no frame is active");
      end
    end
    if (egr_valid_edges != valid_edges) begin
      fail("egress beat from discarded symbols");
    end
    start_frame(fresh_seed(), 1, random32() | 32'h1, id);
    wait_all_idle("frame after discarded symbols");
    group_end("beats with no frame");

    // Lengths far beyond what a run can send, cut after a few symbols, so
    // that every bit of FRAME_LEN and of the symbol counts is used.
    group_begin("long frames cut by strobes");
    start_frame(fresh_seed(), 12'hFFF, random32(), id);
    wait_tx_at(id, 1, 200);
    program_frame(fresh_seed(), 12'h800, random32());
    strobe_expect(STROBE_TAKEN, "cut of a 4096-symbol frame");
    id = strobe_frame;
    wait_tx_at(id, 0, 200);
    program_frame(fresh_seed(), 12'h7FF, random32());
    strobe_expect(STROBE_TAKEN, "cut of a 2049-symbol frame");
    id = strobe_frame;
    wait_tx_at(id, 2, 200);
    program_frame(fresh_seed(), 12'h400, '1);
    strobe_expect(STROBE_TAKEN, "cut of a 2048-symbol frame");
    id = strobe_frame;
    wait_tx_at(id, 0, 600);
    program_frame(fresh_seed(), 12'h0, '1);
    strobe_expect(STROBE_TAKEN, "last frame");
    wait_all_idle("long frames");
    group_end("long frames cut by strobes");

    group_begin("long strobe pulse");
    strobe_high_cycles = 80;
    start_frame(fresh_seed(), 1, '1, id);
    wait_clk(100);
    strobe_high_cycles = 3;
    if (strobe_count != frames.size()) begin
      fail("bench: strobe count");
    end
    wait_all_idle("long strobe");
    group_end("long strobe pulse");
  endtask

  // A strobe whose outcome the bench can foretell: no set waiting, and no
  // frame start near, where the queue count of the engine and of the
  // bench may differ by one.
  function automatic bit strobe_safe();
    if (wait_valid || strobe_left != 0 || frame_strobe) begin
      return 1'b0;
    end
    if (queue_entries() == 0) begin
      return !tx_active || (tx_count > 40 && tx_count < 980);
    end
    return queue_entries() == 1 && tx_active && tx_count > 40 && tx_count < 980;
  endfunction

  task automatic test_soak();
    int frames_started = 0;
    bench_start(1'b1);
    set_enable(1'b1);
    group_begin("random frames and traffic");
    while (frames_started < 16) begin
      longint start;
      if (chance(20)) begin
        wait_all_idle("soak pause");
      end
      start = cycle;
      if (chance(30)) begin
        tx_mode = random_range(0, 1);
        tx_ready_percent = random_range(30, 95);
        egr_mode = random_range(0, 2);
        egr_ready_percent = random_range(30, 95);
        rx_lag = chance(20) ? random_range(1000, 2500) : random_range(8, 200);
        rx_gap_percent = chance(30) ? random_range(1, 10) : 0;
        last_error_mode = chance(10) ? random_range(1, 2) : 0;
      end
      wait_clk(random_range(0, 3500));
      while (!strobe_safe()) begin
        @(negedge clk);
        if (cycle - start > 50000) begin
          fatal("soak: no safe point for a strobe");
        end
      end
      program_frame(fresh_seed(), random_range(0, 4), chance(15) ? 32'h0 : random32());
      if (strobe_safe()) begin
        strobe_expect(STROBE_TAKEN, "soak");
        frames_started++;
      end
    end
    wait_all_idle("soak");
    if (exp_last_error) begin
      reg_write(ADDR_STATUS, 32'h1 << STATUS_LAST_ERROR);
    end
    status_expect_idle("after the soak");
    group_end("random frames and traffic");
  endtask

  function automatic string edge_from(input longint boundary, input longint edge_number);
    longint delta = edge_number - boundary;
    return delta == 0 ? "X" : $sformatf("X%s%0d", delta < 0 ? "-" : "+", delta < 0 ? -delta : delta);
  endfunction

  // Second strobe against the transmit boundary. Set B is strobed early in
  // symbol `index` of the running frame and set C is sampled `left` beats
  // before that symbol's last beat, so it is taken at or before the edge of
  // that beat for left >= 1 and replaces B. Sampled at the last beat itself
  // (left = 0), it belongs to B, which then runs one symbol, or it finds the
  // queue full when one set was already queued.
  task automatic late_strobe_run(input int queued, input int index, input int left, input int hold_at,
                                 input int hold_cycles);
    int running = tx_frame;
    int count;
    int set_b;
    int set_c;
    int planned;
    longint start;
    longint boundary;
    bit waiting_after;
    wait_tx_at(running, index, 200);
    program_frame(fresh_seed(), 60, 32'h0000_FFFF);
    strobe_expect(STROBE_TAKEN, "of set B");
    set_b = strobe_frame;
    wait_clk(8);
    reg_write(ADDR_SEED, 32'(fresh_seed()));
    reg_write(ADDR_PAIR_MASK, 32'hFFFF_0000);
    reg_write(ADDR_COMMIT, 32'h1);
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, queued, 1'b1), "with set B waiting");
    if (queue_entries() != queued) begin
      fail($sformatf("bench: %0d sets queued at the strobe of set B, planned %0d", queue_entries(), queued));
    end

    tx_hold_frame = running;
    tx_hold_index = index;
    tx_hold_at = hold_at;
    tx_hold_cycles = hold_cycles;
    count = strobe_count;
    strobe_late_frame = running;
    strobe_late_index = index;
    strobe_late_left = left;
    start = cycle;
    while (strobe_count == count) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fatal("late strobe not seen");
      end
    end
    planned = left > 0 ? STROBE_REPLACED : queued == 0 ? STROBE_TAKEN : STROBE_LOST;
    if (strobe_outcome != planned) begin
      fail($sformatf("bench: strobe of set C had outcome %0d, planned %0d", strobe_outcome, planned));
    end
    set_c = strobe_frame;
    while (tx_frame == running) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fatal("late strobe: no frame switch");
      end
    end
    boundary = tx_last_edge;
    $display("[%0d] set C sampled at %s, taken at %s, with the last beat before frame %0d at X = %0d%s", cycle,
             edge_from(boundary, strobe_sample_edge), edge_from(boundary, strobe_sample_edge + 1), tx_frame,
             boundary, hold_at < 0 ? "" : $sformatf(" (tx_ready low for %0d cycles from %0d beats left)",
                                                    hold_cycles, hold_at));
    if (tx_frame != (left > 0 ? set_c : set_b)) begin
      fail($sformatf("bench: frame %0d started after the late strobe, planned %0d", tx_frame,
                     left > 0 ? set_c : set_b));
    end
    if (frame_sent[running] != index + 1) begin
      fail($sformatf("bench: frame %0d sent %0d symbols, planned %0d", running, frame_sent[running], index + 1));
    end

    // STATUS settles within 20 cycles of the last beat
    while (cycle < boundary + 21) begin
      @(negedge clk);
    end
    waiting_after = left == 0 && queued == 0;
    status_expect(status_value(1'b1, 1'b0, 1'b1, 1'b1, queued + 1, waiting_after), "after the boundary");
    if (exp_strobe_lost) begin
      reg_write(ADDR_STATUS, 32'h1 << STATUS_STROBE_LOST);
    end
    while (wait_valid) begin
      @(negedge clk);
    end
  endtask

  // Without a set queued (+case=1), frames run two symbols with the receive
  // side close behind, so the running frame's set has been applied by the
  // strobe of set B. With one set queued (+case=2), frames run one symbol with
  // the receive side 180 cycles behind, so that set is still queued then and
  // until about 170 cycles after the boundary.
  task automatic late_strobe_case(input int queued);
    int index = queued == 0 ? 1 : 0;
    int id;
    int lefts[$];
    int holds[$];
    int hold_lengths[$];
    string name = queued == 0 ? "second strobe late in a symbol" : "second strobe late in a symbol, one set queued";
    group_begin(name);
    rx_lag = queued == 0 ? 32 : 180;
    start_frame(fresh_seed(), 60, '1, id);
    if (queued != 0) begin
      wait_tx_at(id, 0, 200);
      program_frame(fresh_seed(), 60, '1);
      strobe_expect(STROBE_TAKEN, "of the frame that stays queued");
      wait_tx_frame(strobe_frame);
    end

    // 11 beats left, then every edge from 16 beats left to the last beat,
    // then the same with tx_ready low for a few cycles from a random beat
    lefts.push_back(11);
    holds.push_back(-1);
    hold_lengths.push_back(0);
    for (int left = 16; left >= 0; left--) begin
      lefts.push_back(left);
      holds.push_back(-1);
      hold_lengths.push_back(0);
    end
    for (int left = 16; left >= 0; left--) begin
      lefts.push_back(left);
      holds.push_back(random_range(0, 16));
      hold_lengths.push_back(random_range(1, 5));
    end
    foreach (lefts[i]) begin
      late_strobe_run(queued, index, lefts[i], holds[i], hold_lengths[i]);
    end

    wait_tx_at(tx_frame, index, 200);
    program_frame(fresh_seed(), 0, '1);
    strobe_expect(STROBE_TAKEN, "of the last frame");
    wait_all_idle(name);
    status_expect_idle({"after ", name});
    group_end(name);
  endtask

  // Sign-off allows twelve runs, so the frames run goes on with this sweep.
  task automatic test_strobe_late(input bit started);
    int only_case = 0;
    int first;
    int second;
    void'($value$plusargs("case=%d", only_case));
    if (!started) begin
      bench_start(1'b1);
    end
    set_enable(1'b1);
    rx_period = 0;
    for (int queued = 0; queued < 2; queued++) begin
      if (only_case == 0 || only_case == queued + 1) begin
        late_strobe_case(queued);
      end
    end
    if (only_case != 0) begin
      return;
    end

    // Both strobes take the same committed set, so the second frame repeats
    // the first one's offsets and only the gap and the offset of the second
    // symbol show where it starts.
    group_begin("second strobe before the first beat from idle");
    rx_lag = 32;
    strobe_high_cycles = 1;
    program_frame(fresh_seed(), 3, '1);
    strobe_expect(STROBE_TAKEN, "from idle");
    first = strobe_frame;
    strobe_expect(STROBE_TAKEN, "before the first beat");
    second = strobe_frame;
    if (frame_sent[first] != 0) begin
      fail("bench: second strobe after the first beat");
    end
    strobe_high_cycles = 3;
    wait_all_idle("two frames from idle");
    if (frame_sent[first] != 1 || frame_sent[second] != 4) begin
      fail($sformatf("frames strobed from idle sent %0d and %0d symbols", frame_sent[first], frame_sent[second]));
    end
    status_expect_idle("after two frames from idle");
    group_end("second strobe before the first beat from idle");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_arg)) begin
      seed_arg = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    rng_state = {32'(seed_arg) ^ 32'h5EED_0000, 32'h9E37_79B9 + 32'(seed_arg)};
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    $display("run %s seed %0d clk %.3f ns", test_name, seed_arg, clk_period_ns);
    case (test_name)
      "workload": test_workload();
      "offsets": test_offsets();
      "backpressure": test_backpressure();
      "pair_mask": test_pair_mask();
      "frames": begin
        test_frames();
        test_strobe_late(1'b1);
      end
      "ahb": test_ahb();
      "reset_clk": test_reset_clk();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "gap": test_gap();
      "last_error": test_last_error();
      "soak": test_soak();
      "strobe_late": test_strobe_late(1'b0);
      default: fatal({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
