// Single-entry access to the S and R tables while the engine is idle. The SRAM word is read
// in the cycle after the request is sampled, and the next edge registers the old entry for
// tbl_rdata together with the word with one half replaced. A write stores that word at the
// following edge, which also raises tbl_done, so every access completes after three cycles.
module table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic        write,
  input  logic        table_select,
  input  logic [7:0]  index,
  input  logic [31:0] write_entry,
  input  logic [63:0] symbol_word,
  input  logic [63:0] recip_word,
  output logic [1:0]  sram_enable,
  output logic        sram_write,
  output logic [6:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic [31:0] tbl_rdata,
  output logic        tbl_done
);

  // read cycle
  logic read_valid;
  logic read_write;
  logic read_table;
  logic [7:0] read_index;
  logic [31:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_write <= write;
    read_table <= table_select;
    read_index <= index;
    read_entry <= write_entry;
  end

  // merge register
  logic merge_valid;
  logic merge_write;
  logic merge_table;
  logic [6:0] merge_address;
  logic merge_clk;
  logic [63:0] old_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_write <= read_write;
    merge_table <= read_table;
    merge_address <= read_index[7:1];
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  assign old_word = read_table ? recip_word : symbol_word;

  always_ff @(posedge merge_clk) begin
    tbl_rdata <= read_index[0] ? old_word[63:32] : old_word[31:0];
    sram_write_data <= read_index[0] ? {read_entry, old_word[31:0]} : {old_word[63:32], read_entry};
  end

  // write back and completion
  assign sram_write = merge_valid & merge_write;
  assign sram_enable[0] = (request & ~table_select) | (sram_write & ~merge_table);
  assign sram_enable[1] = (request & table_select) | (sram_write & merge_table);
  assign sram_address = sram_write ? merge_address : index[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= merge_valid;
    end
  end

endmodule
