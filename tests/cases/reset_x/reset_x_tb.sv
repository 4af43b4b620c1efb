`timescale 1ns / 1ps

// Power-up reset of sdiv_engine from unknown flops, one short frame, and a second reset during it
module reset_x_tb;

  // clocks
  // hclk starts at an odd phase, so its edges never meet those of clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ports
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data = '0;
  logic         ing_last = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         frame_strobe = 1'b0;
  logic         egr_valid;
  logic         egr_ready = 1'b1;
  logic [255:0] egr_data;
  logic         egr_last;
  logic [4:0]   egr_pair;
  logic         tx_valid;
  logic         tx_ready = 1'b1;
  logic [127:0] tx_data;
  logic         tx_last;

  sdiv_engine u_dut (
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
    .ahb_hrdata    (ahb_hrdata),
    .frame_strobe  (frame_strobe),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_last      (egr_last),
    .egr_pair      (egr_pair),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_last       (tx_last)
  );

  // checks
  localparam int IngReadyKnown = 0;
  localparam int EgrValidKnown = 1;
  localparam int EgrLastKnown = 2;
  localparam int EgrPairKnown = 3;
  localparam int TxValidKnown = 4;
  localparam int TxLastKnown = 5;
  localparam int HreadyoutKnown = 6;
  localparam int HrespKnown = 7;
  localparam int IngReadyLow = 8;
  localparam int EgrValidLow = 9;
  localparam int TxValidLow = 10;
  localparam int ResetLength = 11;
  localparam int AhbOkay = 12;
  localparam int Traffic = 13;
  localparam int Finished = 14;
  localparam int Checks = 15;

  int failures [Checks];
  int first_failure [Checks];

  initial begin
    for (int index = 0; index < Checks; index++) begin
      failures[index] = 0;
      first_failure[index] = 0;
    end
  end

  int edge_index = 0;

  task automatic record(input int index);
    if (failures[index] == 0) begin
      first_failure[index] = edge_index;
    end
    failures[index]++;
  endtask

  function automatic string check_name(input int index);
    case (index)
      IngReadyKnown: return "ing_ready known";
      EgrValidKnown: return "egr_valid known";
      EgrLastKnown: return "egr_last known while egr_valid";
      EgrPairKnown: return "egr_pair known while egr_valid";
      TxValidKnown: return "tx_valid known";
      TxLastKnown: return "tx_last known while tx_valid";
      HreadyoutKnown: return "ahb_hreadyout known";
      HrespKnown: return "ahb_hresp known";
      IngReadyLow: return "ing_ready low in reset";
      EgrValidLow: return "egr_valid low in reset";
      TxValidLow: return "tx_valid low in reset";
      ResetLength: return "rst_n held for 16 clk edges";
      AhbOkay: return "AHB writes answered OKAY";
      Traffic: return "frame traffic before the second reset";
      Finished: return "bench finished in time";
      default: return "unknown check";
    endcase
  endfunction

  // edge monitor
  // Outputs are sampled at every rising clk edge, where n is the first edge with rst_n low and
  // m the first with it high again. The three valids and ready must be 0 from n + 2 to m + 2.
  int   reset_edge = 0;
  int   release_edge = 0;
  int   resets_seen = 0;
  logic rst_n_before = 1'b1;
  bit   checking = 1'b0;
  bit   in_reset;

  int beats_accepted = 0;
  int egress_beats = 0;
  bit tx_valid_seen = 1'b0;
  bit tx_last_seen = 1'b0;
  bit egr_valid_seen = 1'b0;
  bit egr_last_seen = 1'b0;
  bit busy_at_reset = 1'b0;
  string traffic_missing = "";

  always @(posedge clk) begin
    edge_index++;

    if (rst_n === 1'b0 && rst_n_before === 1'b1) begin
      reset_edge = edge_index;
      release_edge = 0;
      resets_seen++;
      if (resets_seen == 2) begin
        busy_at_reset = (ing_ready === 1'b1) && (egr_valid === 1'b1) && (tx_valid === 1'b1);
      end
    end
    if (rst_n === 1'b1 && rst_n_before === 1'b0) begin
      release_edge = edge_index;
      if (release_edge - reset_edge < 16) begin
        record(ResetLength);
      end
    end
    rst_n_before = rst_n;

    if (reset_edge > 0 && edge_index >= reset_edge + 2) begin
      checking = 1'b1;
    end
    in_reset = reset_edge > 0 && edge_index >= reset_edge + 2 && (release_edge == 0 || edge_index <= release_edge + 2);

    // egr_last and egr_pair belong to a beat and tx_last to a transmit beat, so they are judged
    // only while their valid is high.
    if (checking) begin
      if ($isunknown(ing_ready)) record(IngReadyKnown);
      if ($isunknown(egr_valid)) record(EgrValidKnown);
      if (egr_valid === 1'b1 && $isunknown(egr_last)) record(EgrLastKnown);
      if (egr_valid === 1'b1 && $isunknown(egr_pair)) record(EgrPairKnown);
      if ($isunknown(tx_valid)) record(TxValidKnown);
      if (tx_valid === 1'b1 && $isunknown(tx_last)) record(TxLastKnown);
      if ($isunknown(ahb_hreadyout)) record(HreadyoutKnown);
      if ($isunknown(ahb_hresp)) record(HrespKnown);
    end

    if (in_reset) begin
      if (ing_ready !== 1'b0) record(IngReadyLow);
      if (egr_valid !== 1'b0) record(EgrValidLow);
      if (tx_valid !== 1'b0) record(TxValidLow);
    end

    // traffic
    if (ing_valid === 1'b1 && ing_ready === 1'b1) begin
      beats_accepted++;
    end
    if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
      egress_beats++;
    end
    if (resets_seen == 1) begin
      tx_valid_seen |= (tx_valid === 1'b1);
      tx_last_seen |= (tx_valid === 1'b1) && (tx_last === 1'b1);
      egr_valid_seen |= (egr_valid === 1'b1);
      egr_last_seen |= (egr_valid === 1'b1) && (egr_last === 1'b1);
    end
  end

  // stimulus on the falling edges
  // Ingress sends the two symbols of the frame, with ing_last on the 1,024th beat of each, and
  // egr_ready drops on every fifth cycle so that the output FIFO fills.
  bit feeding = 1'b0;

  always @(negedge clk) begin
    ing_valid = feeding && beats_accepted < 2048;
    ing_last = (beats_accepted % 1024) == 1023;
    ing_data = {8{beats_accepted}};
    egr_ready = (edge_index % 5) != 0;
  end

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && cycles < 100) begin
      @(negedge hclk);
      cycles++;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      record(AhbOkay);
    end
    @(negedge hclk);
  endtask

  // Every output that the known checks qualify must have been high at least once, or those
  // checks saw nothing.
  task automatic missing(input string what);
    if (traffic_missing == "") begin
      traffic_missing = what;
    end else begin
      traffic_missing = {traffic_missing, ", ", what};
    end
  endtask

  task automatic traffic_check();
    if (beats_accepted < 1024) missing("first symbol not accepted");
    if (!tx_valid_seen) missing("no tx_valid");
    if (!tx_last_seen) missing("no tx_last");
    if (!egr_valid_seen) missing("no egr_valid");
    if (!egr_last_seen) missing("no egr_last");
    if (!busy_at_reset) missing("not every port busy when rst_n fell");
    if (traffic_missing != "") record(Traffic);
  endtask

  // results
  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < Checks; index++) begin
      if (failures[index] == 0) begin
        $display("PASS %s", check_name(index));
      end else begin
        if (index == Traffic) begin
          $display("FAIL %s: %s", check_name(index), traffic_missing);
        end else if (failures[index] == 1) begin
          $display("FAIL %s: at clk edge %0d", check_name(index), first_failure[index]);
        end else begin
          $display("FAIL %s: at %0d clk edges from edge %0d", check_name(index), failures[index], first_failure[index]);
        end
        failed++;
      end
    end
    $display("reset_x: %0d checks, %0d failed (%0d clk edges, %0d beats in, %0d beats out)", Checks, failed, edge_index,
             beats_accepted, egress_beats);
  endtask

  // sequence
  // Both resets are held for exactly their minimum lengths. rst_n is asynchronous and moves
  // between clk edges, hresetn is synchronous and moves on a falling hclk edge.
  initial begin
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait (edge_index == 16);
    #0.3;
    rst_n = 1'b1;

    // idle after reset
    wait (edge_index == 120);

    // FRAME_LEN 1 (two symbols), COMMIT, CTRL.ENABLE
    ahb_write(16'h0010, 32'd1);
    ahb_write(16'h0018, 32'd0);
    ahb_write(16'h0004, 32'd1);

    @(negedge clk);
    frame_strobe = 1'b1;
    repeat (4) @(negedge clk);
    frame_strobe = 1'b0;
    repeat (40) @(negedge clk);
    feeding = 1'b1;

    // second reset while ingress, egress and transmit are all busy
    wait (egress_beats == 300);
    #0.31;
    rst_n = 1'b0;
    feeding = 1'b0;
    wait (edge_index == reset_edge + 16);
    #0.27;
    rst_n = 1'b1;

    wait (edge_index == release_edge + 300);
    traffic_check();
    report();
    $finish;
  end

  // watchdog
  initial begin
    #6000;
    record(Finished);
    traffic_check();
    report();
    $finish;
  end

endmodule
