// AHB-Lite slave of the control port.
// The address phase is decoded straight from the bus into the registered hreadyout, hresp and
// hrdata, so ID, SEED, FRAME_LEN and PAIR_MASK answer with no wait state and their writes land at
// the end of the data phase. CTRL, STATUS, COMMIT and the tables start a bridge access in the
// data phase and keep hreadyout low until the bridge reports back. Errors take the usual two
// cycles and change nothing.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [15:0] seed,
  output logic [11:0] frame_len,
  output logic [31:0] pair_mask,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic        bridge_table,
  output logic [10:0] bridge_address,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5D1E_0001;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_SEED = 3'd3;
  localparam logic [2:0] REG_FRAME_LEN = 3'd4;
  localparam logic [2:0] REG_PAIR_MASK = 3'd5;
  localparam logic [2:0] REG_COMMIT = 3'd6;

  // address phase decode
  logic       take;
  logic [2:0] register_index;
  logic       register_space;
  logic       table_space;
  logic       legal;
  logic       bridge_access;
  logic       register_write;

  assign take = hsel & hready & htrans[1];
  assign register_index = haddr[4:2];
  assign register_space = (haddr[15:5] == 11'd0) & (register_index != 3'd7);
  assign table_space = (haddr[15:13] == 3'b001);
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (register_space | table_space);
  assign bridge_access = table_space | (register_index == REG_CTRL) | (register_index == REG_STATUS) | (register_index == REG_COMMIT);
  assign register_write = take & legal & hwrite & register_space;

  // data phase controls
  logic write_seed;
  logic write_frame_len;
  logic write_pair_mask;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_seed <= 1'b0;
      write_frame_len <= 1'b0;
      write_pair_mask <= 1'b0;
      bridge_start <= 1'b0;
    end else begin
      write_seed <= register_write & (register_index == REG_SEED);
      write_frame_len <= register_write & (register_index == REG_FRAME_LEN);
      write_pair_mask <= register_write & (register_index == REG_PAIR_MASK);
      bridge_start <= take & legal & bridge_access;
    end
  end

  // Operation and table address of the bridge access. They have no reset, because the clk side
  // may still act on a request it saw just before hresetn and must find them unchanged. No
  // transfer is taken while that request is up, as hreadyout is low for it.
  always_ff @(posedge hclk) begin
    if (take) begin
      bridge_write <= hwrite;
      bridge_table <= table_space;
      bridge_address <= haddr[12:2];
    end
  end

  // configuration registers
  logic [15:0] seed_next;
  logic [11:0] frame_len_next;
  logic [31:0] pair_mask_next;

  assign seed_next = write_seed ? hwdata[15:0] : seed;
  assign frame_len_next = write_frame_len ? hwdata[11:0] : frame_len;
  assign pair_mask_next = write_pair_mask ? hwdata : pair_mask;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      seed <= 16'h0001;
      frame_len <= '0;
      pair_mask <= '1;
    end else begin
      seed <= seed_next;
      frame_len <= frame_len_next;
      pair_mask <= pair_mask_next;
    end
  end

  // Reads select the next register value, so a read right behind a write returns the new data.
  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
      REG_ID: register_rdata = ID_VALUE;
      REG_SEED: register_rdata = {16'd0, seed_next};
      REG_FRAME_LEN: register_rdata = {20'd0, frame_len_next};
      REG_PAIR_MASK: register_rdata = pair_mask_next;
      default: register_rdata = '0;
    endcase
  end

  // Response. {hresp, hreadyout} is 01 when done, 00 while the bridge works, 10 and 11 for the
  // two cycles of an error.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (take) begin
      hreadyout <= legal & !bridge_access;
      hresp <= !legal;
    end else if (bridge_done) begin
      hreadyout <= !bridge_error;
      hresp <= bridge_error;
    end else begin
      hreadyout <= hreadyout | hresp;
      hresp <= hresp & !hreadyout;
    end
  end

  // hrdata matters only in the cycle that ends a read, so it loads every cycle
  always_ff @(posedge hclk) begin
    hrdata <= bridge_done ? bridge_rdata : register_rdata;
  end

endmodule
