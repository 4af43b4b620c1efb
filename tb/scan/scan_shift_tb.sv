// Shift of every scan chain of a netlist at once, against the chain table of the structural trace
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int LONGEST = 1;
  localparam int PATTERN = LONGEST + 64;
  localparam int SAMPLES = PATTERN + LONGEST + 1;
  localparam int RESET_CYCLES = 4;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] applied [SAMPLES];
  logic [CHAINS-1:0] observed [SAMPLES];
  int length [CHAINS];
  bit invert [CHAINS];
  logic [31:0] state = 32'h2545_f491;

  `include "scan_shift_instance.svh"

  always #5 clock = ~clock;

  // xorshift pattern source
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Delay and polarity under which the output of a chain repeats the whole pattern, delay -1 for none
  task automatic find_delay(input int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int shift = 1; shift + PATTERN <= SAMPLES && delay < 0; shift++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        int bit_index = 0;
        while (bit_index < PATTERN && observed[shift + bit_index][chain] === (applied[bit_index][chain] ^ polarity[0])) begin
          bit_index++;
        end
        if (bit_index == PATTERN) begin
          delay = shift;
          inverted = polarity[0];
        end
      end
    end
  endtask

  // chain table
  task automatic read_table();
    string path;
    int file;
    int index;
    int flops;
    int odd;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, odd) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        invert[index] = odd[0];
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("FAIL chain %0d has length %0d in %s", chain, length[chain], path);
        $finish;
      end
    end
  endtask

  initial begin
    int failed;
    read_table();

    // reset, then shift
    // A sample is taken just before the next bit goes in, so a chain of n flops shows the bit
    // applied n samples earlier.
    repeat (RESET_CYCLES) @(negedge clock);
    reset_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clock);
    for (int sample = 0; sample < SAMPLES; sample++) begin
      observed[sample] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        applied[sample][chain] = sample < PATTERN ? state[31] : 1'b0;
      end
      scan_in = applied[sample];
      @(negedge clock);
    end

    // compare
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int first;
      int delay;
      bit inverted;
      logic expected;
      errors = 0;
      unknown = 0;
      first = -1;
      for (int sample = length[chain]; sample < SAMPLES; sample++) begin
        expected = applied[sample - length[chain]][chain] ^ invert[chain];
        if (observed[sample][chain] !== expected) begin
          errors++;
          if ($isunknown(observed[sample][chain])) begin
            unknown++;
          end
          if (first < 0) begin
            first = sample - length[chain];
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d PASS shifted %0d bits", chain, PATTERN);
      end else begin
        failed++;
        find_delay(chain, delay, inverted);
        if (delay < 0) begin
          $display("chain %0d FAIL %0d of %0d bits wrong (%0d unknown) from bit %0d, the pattern is seen at no delay",
                   chain, errors, SAMPLES - length[chain], unknown, first);
        end else begin
          $display("chain %0d FAIL %0d of %0d bits wrong (%0d unknown) from bit %0d, the pattern is seen %0s after %0d cycles",
                   chain, errors, SAMPLES - length[chain], unknown, first, inverted ? "inverted" : "not inverted", delay);
        end
      end
    end
    $display("scan_shift: %0d chains, %0d failed", CHAINS, failed);
    $finish;
  end

endmodule
