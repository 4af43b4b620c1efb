// Spectral division engine. The spine runs between the four banks (bank 0 NW, 1 NE, 2 SW,
// 3 SE). Ingress, AHB and frame_strobe enter at its north end, where the receive side and
// frame control sit, and egress and transmit leave at its south end. Every path to a bank
// pin passes a station register at the bank's row.
module sdiv_engine (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_last,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         frame_strobe,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_last,
  output logic [4:0]   egr_pair,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_last
);

  // clk reset
  logic clk_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (clk_rst_n)
  );

  // bank resets
  // The banks leave reset one cycle after the spine. Nothing reaches a bank pin within the
  // first cycles after reset, so the delay is safe.
  logic north_rst_n;
  logic south_rst_n;

  reset_station u_station_north_reset (
    .clk         (clk),
    .reset_in_n  (clk_rst_n),
    .reset_out_n (north_rst_n)
  );

  reset_station u_station_south_reset (
    .clk         (clk),
    .reset_in_n  (clk_rst_n),
    .reset_out_n (south_rst_n)
  );

  // control port
  logic        cfg_enable;
  logic [15:0] commit_seed;
  logic [11:0] commit_frame_len;
  logic [31:0] commit_pair_mask;
  logic        tbl_req_valid;
  logic        tbl_req_write;
  logic [1:0]  tbl_req_bank;
  logic        tbl_req_table;
  logic [7:0]  tbl_req_index;
  logic [31:0] tbl_req_wdata;
  logic        tbl_resp_done;
  logic [31:0] tbl_resp_rdata;
  logic        status_idle;
  logic        status_tx_active;
  logic [1:0]  status_queue;
  logic        status_strobe_waiting;
  logic        event_strobe_lost;
  logic        event_last_error;
  logic        rx_active;

  control_port u_control_port (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (ahb_hburst),
    .ahb_hprot             (ahb_hprot),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .clk                   (clk),
    .clk_rst_n             (clk_rst_n),
    .scan_en               (scan_en),
    .cfg_enable            (cfg_enable),
    .commit_seed           (commit_seed),
    .commit_frame_len      (commit_frame_len),
    .commit_pair_mask      (commit_pair_mask),
    .tbl_req_valid         (tbl_req_valid),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_bank          (tbl_req_bank),
    .tbl_req_table         (tbl_req_table),
    .tbl_req_index         (tbl_req_index),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_resp_done         (tbl_resp_done),
    .tbl_resp_rdata        (tbl_resp_rdata),
    .status_idle           (status_idle),
    .status_tx_active      (status_tx_active),
    .status_rx_active      (rx_active),
    .status_queue          (status_queue),
    .status_strobe_waiting (status_strobe_waiting),
    .event_strobe_lost     (event_strobe_lost),
    .event_last_error      (event_last_error)
  );

  // frame control
  logic        tx_symbol_valid;
  logic        tx_symbol_first;
  logic [9:0]  tx_next_offset;
  logic [9:0]  tx_first_offset;
  logic        tx_symbol_take;
  logic        tx_symbol_take_first;
  logic        symbol_end;
  logic        rx_continues;
  logic        rx_apply_idle;
  logic        symbol_start;
  logic [9:0]  rx_offset;
  logic [31:0] rx_pair_mask;
  logic        tx_pending;
  logic        frame_idle;

  offset_gen u_offset_gen (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .frame_strobe      (frame_strobe),
    .cfg_enable        (cfg_enable),
    .commit_seed       (commit_seed),
    .commit_frame_len  (commit_frame_len),
    .commit_pair_mask  (commit_pair_mask),
    .tx_symbol_valid      (tx_symbol_valid),
    .tx_symbol_first      (tx_symbol_first),
    .tx_next_offset       (tx_next_offset),
    .tx_first_offset      (tx_first_offset),
    .tx_symbol_take       (tx_symbol_take),
    .tx_symbol_take_first (tx_symbol_take_first),
    .symbol_end           (symbol_end),
    .rx_active            (rx_active),
    .rx_continues         (rx_continues),
    .rx_apply_idle        (rx_apply_idle),
    .symbol_start         (symbol_start),
    .rx_offset            (rx_offset),
    .rx_pair_mask         (rx_pair_mask),
    .tx_pending           (tx_pending),
    .frame_idle           (frame_idle),
    .queue_count          (status_queue),
    .strobe_waiting       (status_strobe_waiting),
    .event_strobe_lost    (event_strobe_lost)
  );

  // ingress
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [9:0]   beat_index;
  logic         beat_page;
  logic         page_full;
  logic         page_full_id;
  logic [31:0]  page_full_mask;
  logic         page_free;
  logic         page_free_id;
  logic         ingress_idle;

  ingress_port u_ingress_port (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_data         (ing_data),
    .ing_last         (ing_last),
    .ing_ready        (ing_ready),
    .rx_active        (rx_active),
    .rx_continues     (rx_continues),
    .rx_apply_idle    (rx_apply_idle),
    .rx_pair_mask     (rx_pair_mask),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_page        (beat_page),
    .symbol_end       (symbol_end),
    .page_full        (page_full),
    .page_full_id     (page_full_id),
    .page_full_mask   (page_full_mask),
    .page_free        (page_free),
    .page_free_id     (page_free_id),
    .ingress_idle     (ingress_idle),
    .event_last_error (event_last_error)
  );

  // write path
  logic [1:0]       rotation;
  logic             slot_valid;
  logic             slot_prefetch;
  logic [6:0]       slot_word;
  logic [2:0]       slot_channel;
  logic             slot_page;
  logic [3:0][6:0]  slot_recip_addr;
  logic [3:0]       slot_recip_odd;
  logic [3:0]       bank_wr_valid;
  logic [3:0]       bank_wr_prefetch;
  logic [3:0][63:0] bank_wr_bins;
  logic [3:0][2:0]  bank_wr_channel;
  logic [3:0][6:0]  bank_wr_word;
  logic [3:0]       bank_wr_page;
  logic [3:0][6:0]  bank_wr_recip_addr;
  logic [3:0]       bank_wr_recip_odd;

  index_gen u_index_gen (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .symbol_start    (symbol_start),
    .rx_offset       (rx_offset),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_page       (beat_page),
    .rotation        (rotation),
    .slot_valid      (slot_valid),
    .slot_prefetch   (slot_prefetch),
    .slot_word       (slot_word),
    .slot_channel    (slot_channel),
    .slot_page       (slot_page),
    .slot_recip_addr (slot_recip_addr),
    .slot_recip_odd  (slot_recip_odd)
  );

  write_xbar u_write_xbar (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .rotation           (rotation),
    .slot_valid         (slot_valid),
    .slot_prefetch      (slot_prefetch),
    .slot_word          (slot_word),
    .slot_channel       (slot_channel),
    .slot_page          (slot_page),
    .slot_recip_addr    (slot_recip_addr),
    .slot_recip_odd     (slot_recip_odd),
    .bank_wr_valid      (bank_wr_valid),
    .bank_wr_prefetch   (bank_wr_prefetch),
    .bank_wr_bins       (bank_wr_bins),
    .bank_wr_channel    (bank_wr_channel),
    .bank_wr_word       (bank_wr_word),
    .bank_wr_page       (bank_wr_page),
    .bank_wr_recip_addr (bank_wr_recip_addr),
    .bank_wr_recip_odd  (bank_wr_recip_odd)
  );

  // table path
  logic [3:0]       bank_tbl_valid;
  logic [3:0]       bank_tbl_write;
  logic [3:0]       bank_tbl_table;
  logic [3:0][7:0]  bank_tbl_index;
  logic [3:0][31:0] bank_tbl_wdata;
  logic [3:0]       bank_tbl_done;
  logic [3:0][31:0] bank_tbl_rdata;

  table_bus u_table_bus (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_bank   (tbl_req_bank),
    .tbl_req_table  (tbl_req_table),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_wdata  (tbl_req_wdata),
    .tbl_resp_done  (tbl_resp_done),
    .tbl_resp_rdata (tbl_resp_rdata),
    .bank_tbl_valid (bank_tbl_valid),
    .bank_tbl_write (bank_tbl_write),
    .bank_tbl_table (bank_tbl_table),
    .bank_tbl_index (bank_tbl_index),
    .bank_tbl_wdata (bank_tbl_wdata),
    .bank_tbl_done  (bank_tbl_done),
    .bank_tbl_rdata (bank_tbl_rdata)
  );

  // egress
  logic [3:0]        bank_rd_valid;
  logic [3:0]        bank_rd_page;
  logic [3:0][7:0]   bank_rd_addr;
  logic [3:0][255:0] bank_rd_data;
  logic              egress_idle;

  egress_reader u_egress_reader (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .page_full      (page_full),
    .page_full_id   (page_full_id),
    .page_full_mask (page_full_mask),
    .page_free      (page_free),
    .page_free_id   (page_free_id),
    .egress_idle    (egress_idle),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_page   (bank_rd_page),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_last       (egr_last),
    .egr_pair       (egr_pair)
  );

  // transmit
  logic [3:0]       bank_sym_valid;
  logic [3:0][6:0]  bank_sym_addr;
  logic [3:0][63:0] bank_sym_data;
  logic             tx_idle;

  tx_mapper u_tx_mapper (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .tx_symbol_valid      (tx_symbol_valid),
    .tx_symbol_first      (tx_symbol_first),
    .tx_next_offset       (tx_next_offset),
    .tx_first_offset      (tx_first_offset),
    .tx_symbol_take       (tx_symbol_take),
    .tx_symbol_take_first (tx_symbol_take_first),
    .bank_sym_valid       (bank_sym_valid),
    .bank_sym_addr        (bank_sym_addr),
    .bank_sym_data        (bank_sym_data),
    .tx_valid             (tx_valid),
    .tx_ready             (tx_ready),
    .tx_data              (tx_data),
    .tx_last              (tx_last),
    .tx_idle              (tx_idle)
  );

  // status
  // egress_idle and tx_idle come from the south end and are registered here together with
  // the north state. A side only turns busy after a north flag has, so the lag is harmless.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      status_idle <= 1'b0;
      status_tx_active <= 1'b0;
    end else begin
      status_idle <= frame_idle & ingress_idle & egress_idle & tx_idle;
      status_tx_active <= tx_pending | ~tx_idle;
    end
  end

  // banks
  sdiv_bank u_bank0 (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .wr_valid      (bank_wr_valid[0]),
    .wr_prefetch   (bank_wr_prefetch[0]),
    .wr_bins       (bank_wr_bins[0]),
    .wr_channel    (bank_wr_channel[0]),
    .wr_word       (bank_wr_word[0]),
    .wr_page       (bank_wr_page[0]),
    .wr_recip_addr (bank_wr_recip_addr[0]),
    .wr_recip_odd  (bank_wr_recip_odd[0]),
    .rd_valid      (bank_rd_valid[0]),
    .rd_page       (bank_rd_page[0]),
    .rd_addr       (bank_rd_addr[0]),
    .rd_data       (bank_rd_data[0]),
    .sym_valid     (bank_sym_valid[0]),
    .sym_addr      (bank_sym_addr[0]),
    .sym_data      (bank_sym_data[0]),
    .tbl_valid     (bank_tbl_valid[0]),
    .tbl_write     (bank_tbl_write[0]),
    .tbl_table     (bank_tbl_table[0]),
    .tbl_index     (bank_tbl_index[0]),
    .tbl_wdata     (bank_tbl_wdata[0]),
    .tbl_rdata     (bank_tbl_rdata[0]),
    .tbl_done      (bank_tbl_done[0])
  );

  sdiv_bank u_bank1 (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .wr_valid      (bank_wr_valid[1]),
    .wr_prefetch   (bank_wr_prefetch[1]),
    .wr_bins       (bank_wr_bins[1]),
    .wr_channel    (bank_wr_channel[1]),
    .wr_word       (bank_wr_word[1]),
    .wr_page       (bank_wr_page[1]),
    .wr_recip_addr (bank_wr_recip_addr[1]),
    .wr_recip_odd  (bank_wr_recip_odd[1]),
    .rd_valid      (bank_rd_valid[1]),
    .rd_page       (bank_rd_page[1]),
    .rd_addr       (bank_rd_addr[1]),
    .rd_data       (bank_rd_data[1]),
    .sym_valid     (bank_sym_valid[1]),
    .sym_addr      (bank_sym_addr[1]),
    .sym_data      (bank_sym_data[1]),
    .tbl_valid     (bank_tbl_valid[1]),
    .tbl_write     (bank_tbl_write[1]),
    .tbl_table     (bank_tbl_table[1]),
    .tbl_index     (bank_tbl_index[1]),
    .tbl_wdata     (bank_tbl_wdata[1]),
    .tbl_rdata     (bank_tbl_rdata[1]),
    .tbl_done      (bank_tbl_done[1])
  );

  sdiv_bank u_bank2 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .wr_valid      (bank_wr_valid[2]),
    .wr_prefetch   (bank_wr_prefetch[2]),
    .wr_bins       (bank_wr_bins[2]),
    .wr_channel    (bank_wr_channel[2]),
    .wr_word       (bank_wr_word[2]),
    .wr_page       (bank_wr_page[2]),
    .wr_recip_addr (bank_wr_recip_addr[2]),
    .wr_recip_odd  (bank_wr_recip_odd[2]),
    .rd_valid      (bank_rd_valid[2]),
    .rd_page       (bank_rd_page[2]),
    .rd_addr       (bank_rd_addr[2]),
    .rd_data       (bank_rd_data[2]),
    .sym_valid     (bank_sym_valid[2]),
    .sym_addr      (bank_sym_addr[2]),
    .sym_data      (bank_sym_data[2]),
    .tbl_valid     (bank_tbl_valid[2]),
    .tbl_write     (bank_tbl_write[2]),
    .tbl_table     (bank_tbl_table[2]),
    .tbl_index     (bank_tbl_index[2]),
    .tbl_wdata     (bank_tbl_wdata[2]),
    .tbl_rdata     (bank_tbl_rdata[2]),
    .tbl_done      (bank_tbl_done[2])
  );

  sdiv_bank u_bank3 (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .wr_valid      (bank_wr_valid[3]),
    .wr_prefetch   (bank_wr_prefetch[3]),
    .wr_bins       (bank_wr_bins[3]),
    .wr_channel    (bank_wr_channel[3]),
    .wr_word       (bank_wr_word[3]),
    .wr_page       (bank_wr_page[3]),
    .wr_recip_addr (bank_wr_recip_addr[3]),
    .wr_recip_odd  (bank_wr_recip_odd[3]),
    .rd_valid      (bank_rd_valid[3]),
    .rd_page       (bank_rd_page[3]),
    .rd_addr       (bank_rd_addr[3]),
    .rd_data       (bank_rd_data[3]),
    .sym_valid     (bank_sym_valid[3]),
    .sym_addr      (bank_sym_addr[3]),
    .sym_data      (bank_sym_data[3]),
    .tbl_valid     (bank_tbl_valid[3]),
    .tbl_write     (bank_tbl_write[3]),
    .tbl_table     (bank_tbl_table[3]),
    .tbl_index     (bank_tbl_index[3]),
    .tbl_wdata     (bank_tbl_wdata[3]),
    .tbl_rdata     (bank_tbl_rdata[3]),
    .tbl_done      (bank_tbl_done[3])
  );

  // spine chains stay open until stitching
  assign scan_out[11:8] = 4'd0;

endmodule
