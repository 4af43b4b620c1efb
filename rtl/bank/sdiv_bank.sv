// One bank of the spectral division engine. A beat divides two bins by reciprocals from the
// R table and writes the quotient word into one of two pages of four SRAMs. The other page can
// be read at the same time, and the S table serves transmit symbol reads. Every input is taken
// through a port register and every output is driven by a register.
module sdiv_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         wr_valid,
  input  logic         wr_prefetch,
  input  logic [63:0]  wr_bins,
  input  logic [2:0]   wr_channel,
  input  logic [6:0]   wr_word,
  input  logic         wr_page,
  input  logic [6:0]   wr_recip_addr,
  input  logic         wr_recip_odd,
  input  logic         rd_valid,
  input  logic         rd_page,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic         sym_valid,
  input  logic [6:0]   sym_addr,
  output logic [63:0]  sym_data,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic         tbl_table,
  input  logic [7:0]   tbl_index,
  input  logic [31:0]  tbl_wdata,
  output logic [31:0]  tbl_rdata,
  output logic         tbl_done
);

  // The scan ports stay open until the chains are stitched. scan_en is not registered
  // because it drives the test enable of every clock gate directly.
  assign scan_out = '0;

  // port registers
  logic rst_n_q;
  logic wr_valid_q;
  logic wr_prefetch_q;
  logic [63:0] wr_bins_q;
  logic [2:0] wr_channel_q;
  logic [6:0] wr_word_q;
  logic wr_page_q;
  logic [6:0] wr_recip_addr_q;
  logic wr_recip_odd_q;
  logic rd_valid_q;
  logic rd_page_q;
  logic [7:0] rd_addr_q;
  logic sym_valid_q;
  logic [6:0] sym_addr_q;
  logic tbl_valid_q;
  logic tbl_write_q;
  logic tbl_table_q;
  logic [7:0] tbl_index_q;
  logic [31:0] tbl_wdata_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      wr_prefetch_q <= 1'b0;
      rd_valid_q <= 1'b0;
      sym_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      wr_prefetch_q <= wr_prefetch;
      rd_valid_q <= rd_valid;
      sym_valid_q <= sym_valid;
      tbl_valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_bins_q <= wr_bins;
    wr_channel_q <= wr_channel;
    wr_word_q <= wr_word;
    wr_page_q <= wr_page;
    wr_recip_addr_q <= wr_recip_addr;
    wr_recip_odd_q <= wr_recip_odd;
    rd_page_q <= rd_page;
    rd_addr_q <= rd_addr;
    sym_addr_q <= sym_addr;
    tbl_write_q <= tbl_write;
    tbl_table_q <= tbl_table;
    tbl_index_q <= tbl_index;
    tbl_wdata_q <= tbl_wdata;
  end

  // reciprocal fetch
  logic [63:0] recip_word;
  logic recip_read;
  logic lane_valid;
  logic [63:0] lane_bins;
  logic [31:0] lane0_recip;
  logic [31:0] lane1_recip;

  recip_fetch u_recip_fetch (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .beat_valid  (wr_valid_q),
    .prefetch    (wr_prefetch_q),
    .recip_odd   (wr_recip_odd_q),
    .beat_bins   (wr_bins_q),
    .recip_word  (recip_word),
    .read_enable (recip_read),
    .lane_valid  (lane_valid),
    .lane_bins   (lane_bins),
    .lane0_recip (lane0_recip),
    .lane1_recip (lane1_recip)
  );

  // division lanes
  logic [31:0] lane0_quotient;
  logic [31:0] lane1_quotient;

  div_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .in_valid    (lane_valid),
    .bin         (lane_bins[31:0]),
    .recip       (lane0_recip),
    .quotient    (lane0_quotient)
  );

  div_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .in_valid    (lane_valid),
    .bin         (lane_bins[63:32]),
    .recip       (lane1_recip),
    .quotient    (lane1_quotient)
  );

  // quotient write
  logic [7:0] quot_write;
  logic [7:0] quot_write_address;
  logic [63:0] quot_write_data;

  quot_writer u_quot_writer (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_enable    (scan_en),
    .beat_valid     (wr_valid_q),
    .page           (wr_page_q),
    .channel        (wr_channel_q),
    .word           (wr_word_q),
    .lane0_quotient (lane0_quotient),
    .lane1_quotient (lane1_quotient),
    .write_enable   (quot_write),
    .write_address  (quot_write_address),
    .write_data     (quot_write_data)
  );

  // quotient read
  logic [1:0] page_read;
  logic [7:0][63:0] quot_word;

  quot_reader u_quot_reader (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .read_valid  (rd_valid_q),
    .read_page   (rd_page_q),
    .page0_data  (quot_word[3:0]),
    .page1_data  (quot_word[7:4]),
    .page_read   (page_read),
    .rd_data     (rd_data)
  );

  // Quotient SRAMs, page p slot s at index 4p + s. The top never reads and writes one SRAM
  // in the same cycle, so the address simply follows the write enable.
  for (genvar p = 0; p < 2; p++) begin : page
    for (genvar s = 0; s < 4; s++) begin : slot
      sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (quot_write[4*p+s] | page_read[p]),
        .write_enable (quot_write[4*p+s]),
        .address      (quot_write[4*p+s] ? quot_write_address : rd_addr_q),
        .write_data   (quot_write_data),
        .read_data    (quot_word[4*p+s])
      );
    end
  end

  // symbol read
  logic [63:0] symbol_word;

  symbol_reader u_symbol_reader (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .read_valid  (sym_valid_q),
    .symbol_word (symbol_word),
    .sym_data    (sym_data)
  );

  // table access
  logic [1:0] table_enable;
  logic table_write;
  logic [6:0] table_address;
  logic [63:0] table_write_data;

  table_port u_table_port (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .test_enable     (scan_en),
    .request         (tbl_valid_q),
    .write           (tbl_write_q),
    .table_select    (tbl_table_q),
    .index           (tbl_index_q),
    .write_entry     (tbl_wdata_q),
    .symbol_word     (symbol_word),
    .recip_word      (recip_word),
    .sram_enable     (table_enable),
    .sram_write      (table_write),
    .sram_address    (table_address),
    .sram_write_data (table_write_data),
    .tbl_rdata       (tbl_rdata),
    .tbl_done        (tbl_done)
  );

  // Table SRAMs. Symbol reads and reciprocal reads win over a table access, which the top
  // only issues while the engine is idle.
  sram_128x64 u_symbol_sram (
    .clk          (clk),
    .chip_enable  (sym_valid_q | table_enable[0]),
    .write_enable (table_write & ~sym_valid_q),
    .address      (sym_valid_q ? sym_addr_q : table_address),
    .write_data   (table_write_data),
    .read_data    (symbol_word)
  );

  sram_128x64 u_recip_sram (
    .clk          (clk),
    .chip_enable  (recip_read | table_enable[1]),
    .write_enable (table_write & ~recip_read),
    .address      (recip_read ? wr_recip_addr_q : table_address),
    .write_data   (table_write_data),
    .read_data    (recip_word)
  );

endmodule
