// Reads the symbol words of one bank in increasing order and keeps up to three of them for the
// beat generator. A symbol whose first entry is odd needs 129 reads, because its first word is
// read again at the end for the lower half. Credits count the words buffered and in flight.
module tx_bank_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_new,
  input  logic [7:0]  start_entry,

  output logic        request_valid,
  output logic [6:0]  request_address,
  input  logic [63:0] return_word,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_word
);

  // read sequence
  logic       pending;
  logic [7:0] reads_left;
  logic [6:0] word_address;
  logic [1:0] credit;
  logic       load;
  logic       issue;

  assign load = (reads_left == 8'd0) & (pending | symbol_new);
  assign issue = (reads_left != 8'd0) & (credit != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reads_left <= 8'd0;
      word_address <= 7'd0;
      credit <= 2'd3;
    end else begin
      pending <= (pending | symbol_new) & !load;
      if (load) begin
        reads_left <= 8'd128 + 8'(start_entry[0]);
        word_address <= start_entry[7:1];
      end else if (issue) begin
        reads_left <= reads_left - 8'd1;
        word_address <= word_address + 7'd1;
      end
      credit <= credit - 2'(issue) + 2'(pop);
    end
  end

  // request register and arrival tags
  // A word is in the row station five edges after its request register loads (station, bank
  // pins, SRAM, bank output, row station), and the buffer takes it at the sixth.
  logic [5:1] arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      arrival <= 5'd0;
    end else begin
      request_valid <= issue;
      arrival <= {arrival[4:1], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_address <= word_address;
  end

  // word buffer
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic [2:0][63:0] entry_word;

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrival[5] & (write_pointer == 2'(index))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= return_word;
    end

    assign entry_word[index] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (arrival[5]) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(arrival[5]) - 2'(pop);
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_word = entry_word[read_pointer];

endmodule
