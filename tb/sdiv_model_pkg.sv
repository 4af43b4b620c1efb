// Reference model of the spectral division engine
package sdiv_model_pkg;

  // sizes
  localparam int SUBCARRIERS = 1024;
  localparam int POSITIONS = 256;
  localparam int CHANNELS = 8;
  localparam int ANTENNAS = 4;
  localparam int PAIRS = 32;
  localparam int SYMBOL_BEATS = 1024;
  localparam int CHANNEL_BEATS = 128;
  localparam int PAIR_BEATS = 32;
  localparam int BEAT_BINS = 8;

  // egress timing
  localparam int WRITE_DELAY = 16;
  localparam int READ_LATENCY = 7;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SEED = 16'h000C;
  localparam logic [15:0] ADDR_FRAME_LEN = 16'h0010;
  localparam logic [15:0] ADDR_PAIR_MASK = 16'h0014;
  localparam logic [15:0] ADDR_COMMIT = 16'h0018;
  localparam logic [15:0] ADDR_TABLES = 16'h2000;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h5D1E_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0000;
  localparam logic [15:0] SEED_RESET = 16'h0001;
  localparam logic [11:0] FRAME_LEN_RESET = 12'h000;
  localparam logic [31:0] PAIR_MASK_RESET = 32'hFFFF_FFFF;

  // STATUS bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_TX_ACTIVE = 2;
  localparam int STATUS_RX_ACTIVE = 3;
  localparam int STATUS_QUEUE = 4;
  localparam int STATUS_STROBE_WAITING = 6;
  localparam int STATUS_STROBE_LOST = 8;
  localparam int STATUS_LAST_ERROR = 9;

  typedef logic [31:0] bin_t;
  typedef bin_t symbol_bins_t [CHANNELS][SUBCARRIERS];
  typedef bin_t table_t [ANTENNAS][POSITIONS];

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [4:0]   pair;
  } egress_beat_t;

  // LFSR and offsets
  function automatic logic [15:0] lfsr_next(input logic [15:0] x);
    return (x >> 1) ^ (x[0] ? 16'hB400 : 16'h0000);
  endfunction

  // Functions used in many places are kept out of line with no_inline_task,
  // which Verilator allows only where a function reads nothing but its
  // arguments, so the tables are passed in.
  function automatic logic [15:0] lfsr_state(input logic [15:0] seed, input int n);
    /* verilator no_inline_task */
    logic [15:0] x = seed;
    for (int i = 0; i < n; i++) begin
      x = lfsr_next(x);
    end
    return x;
  endfunction

  function automatic int offset_of_state(input logic [15:0] x);
    return int'(x[9:0]);
  endfunction

  function automatic int offset_of(input logic [15:0] seed, input int n);
    return offset_of_state(lfsr_state(seed, n));
  endfunction

  // subcarrier mapping
  function automatic int antenna_of(input int k, input int offset);
    return (k - offset) & 3;
  endfunction

  function automatic int entry_of(input int k, input int offset);
    return ((k - offset) & (SUBCARRIERS - 1)) >> 2;
  endfunction

  function automatic int position_of(input int k);
    return k >> 2;
  endfunction

  function automatic int subcarrier_of(input int antenna, input int position, input int offset);
    return 4 * position + ((antenna + offset) & 3);
  endfunction

  // reciprocal index of a pair position
  function automatic int recip_index(input int antenna, input int position, input int offset);
    return entry_of(subcarrier_of(antenna, position, offset), offset);
  endfunction

  // With o = 4q + r, antenna a starts at entry (-q - c) mod 256, where c is
  // the carry of a + r into bit 2, so the start is odd when q + c is odd.
  function automatic bit odd_recip_start(input int antenna, input int offset);
    int quarter = offset >> 2;
    int carry = ((antenna + (offset & 3)) >= 4) ? 1 : 0;
    return bit'((quarter + carry) & 1);
  endfunction

  // offset class: bits 1:0 are o mod 4, bit 2 the parity of q
  function automatic int offset_class(input int offset);
    return offset & 7;
  endfunction

  // division
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic bin_t divide(input bin_t y, input bin_t r);
    /* verilator no_inline_task */
    longint yi = longint'($signed(y[31:16]));
    longint yq = longint'($signed(y[15:0]));
    longint ri = longint'($signed(r[31:16]));
    longint rq = longint'($signed(r[15:0]));
    longint re = yi * ri - yq * rq;
    longint im = yi * rq + yq * ri;
    return {sat16((re + 64'sd8192) >>> 14), sat16((im + 64'sd8192) >>> 14)};
  endfunction

  function automatic bin_t quotient(const ref symbol_bins_t symbol, const ref table_t recip, input int pair,
                                    input int position, input int offset);
    int antenna = pair & 3;
    int channel = pair >> 2;
    int k = subcarrier_of(antenna, position, offset);
    return divide(symbol[channel][k], recip[antenna][entry_of(k, offset)]);
  endfunction

  // ingress beat b of a symbol
  function automatic logic [255:0] ingress_data(const ref symbol_bins_t symbol, input int beat);
    /* verilator no_inline_task */
    logic [255:0] data;
    int channel = beat / CHANNEL_BEATS;
    int j = beat % CHANNEL_BEATS;
    for (int i = 0; i < BEAT_BINS; i++) begin
      data[32*i +: 32] = symbol[channel][BEAT_BINS * j + i];
    end
    return data;
  endfunction

  // egress beats of a symbol
  function automatic egress_beat_t egress_beat(const ref symbol_bins_t symbol, const ref table_t recip,
                                               input int pair, input int t, input int offset);
    /* verilator no_inline_task */
    egress_beat_t beat;
    for (int i = 0; i < BEAT_BINS; i++) begin
      beat.data[32*i +: 32] = quotient(symbol, recip, pair, BEAT_BINS * t + i, offset);
    end
    beat.last = (t == PAIR_BEATS - 1);
    beat.pair = 5'(pair);
    return beat;
  endfunction

  function automatic void egress_symbol(const ref symbol_bins_t symbol, const ref table_t recip, input int offset,
                                        input logic [31:0] mask, ref egress_beat_t beats[$]);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (mask[pair]) begin
        for (int t = 0; t < PAIR_BEATS; t++) begin
          beats.push_back(egress_beat(symbol, recip, pair, t, offset));
        end
      end
    end
  endfunction

  // transmit beats of a symbol
  function automatic logic [127:0] tx_beat_data(const ref table_t symbols, input int k, input int offset);
    /* verilator no_inline_task */
    logic [127:0] data = '0;
    int antenna = antenna_of(k, offset);
    data[32*antenna +: 32] = symbols[antenna][entry_of(k, offset)];
    return data;
  endfunction

  function automatic bit tx_beat_last(input int k);
    return k == SUBCARRIERS - 1;
  endfunction

  // register decode
  function automatic logic [15:0] table_address(input int bank, input int recip, input int m);
    return ADDR_TABLES + 16'(bank * 'h800) + 16'(recip * 'h400) + 16'(4 * m);
  endfunction

  function automatic void table_entry(input logic [15:0] addr, output int bank, output bit recip, output int m);
    bank = int'(addr[12:11]);
    recip = addr[10];
    m = int'(addr[9:2]);
  endfunction

  function automatic bit is_table(input logic [15:0] addr);
    return addr >= 16'h2000 && addr <= 16'h3FFF;
  endfunction

  function automatic bit is_register(input logic [15:0] addr);
    return addr <= ADDR_COMMIT;
  endfunction

  function automatic bit is_mapped(input logic [15:0] addr);
    return (is_register(addr) || is_table(addr)) && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_bridge(input logic [15:0] addr);
    logic [15:0] word = {addr[15:2], 2'b00};
    return word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_COMMIT || is_table(addr);
  endfunction

  function automatic logic [31:0] register_reset(input logic [15:0] addr);
    case (addr)
      ADDR_ID:        return ID_VALUE;
      ADDR_CTRL:      return CTRL_RESET;
      ADDR_SEED:      return 32'(SEED_RESET);
      ADDR_FRAME_LEN: return 32'(FRAME_LEN_RESET);
      ADDR_PAIR_MASK: return PAIR_MASK_RESET;
      default:        return 32'h0;
    endcase
  endfunction

endpackage
