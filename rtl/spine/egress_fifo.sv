// Output FIFO of the egress reader. Eight stored beats sit behind the egress output register,
// which takes an arriving beat directly when nothing is stored. Every arriving beat is written
// into the entry under the write pointer, and the pointer moves only when the beat is kept, so
// out_ready reaches only the output register and the pointers. The read side uses a one-hot
// pointer because each of its bits selects a whole entry.
module egress_fifo #(
  parameter int WIDTH = 262
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_beat,
  output logic             taken
);

  logic [2:0] write_pointer;
  logic [7:0] read_select;
  logic [3:0] count;
  logic       stored;
  logic       load;
  logic       keep;
  logic       unload;

  assign stored = (count != 4'd0);
  assign load = !out_valid | out_ready;
  assign keep = in_valid & !(load & !stored);
  assign unload = load & stored;
  assign taken = out_valid & out_ready;

  // storage
  logic [7:0][WIDTH-1:0] entry_beat;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & (write_pointer == 3'(index))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= in_beat;
    end

    assign entry_beat[index] = beat;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_select <= 8'd1;
      count <= 4'd0;
    end else begin
      if (keep) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (unload) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      count <= count + 4'(keep) - 4'(unload);
    end
  end

  // output register
  logic [WIDTH-1:0] head_beat;
  logic             out_clk;

  always_comb begin
    head_beat = '0;
    for (int index = 0; index < 8; index++) begin
      head_beat = head_beat | ({WIDTH{read_select[index]}} & entry_beat[index]);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((load & (stored | in_valid)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= stored ? head_beat : in_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= stored | in_valid;
    end
  end

endmodule
