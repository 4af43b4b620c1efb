// Four-phase crossing between the AHB slave on hclk and the control registers on clk.
// The hclk side raises request with its payload already registered. The clk side acts on it once
// and holds acknowledge and the response until request falls, and the next request rises only
// after acknowledge has fallen. clk_ready is 0 in clk reset and afterwards until request has been
// seen low, so a request left over from before the reset is never acted on, and the hclk side
// answers ERROR whenever it sees clk_ready low.
module cdc_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bridge_start,
  input  logic        bridge_write,
  input  logic        bridge_table,
  input  logic [10:0] bridge_address,
  input  logic [31:0] bridge_wdata,
  input  logic [15:0] seed,
  input  logic [11:0] frame_len,
  input  logic [31:0] pair_mask,
  output logic        bridge_done,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        cfg_enable,
  output logic [15:0] commit_seed,
  output logic [11:0] commit_frame_len,
  output logic [31:0] commit_pair_mask,
  output logic        tbl_req_valid,
  output logic        tbl_req_write,
  output logic [1:0]  tbl_req_bank,
  output logic        tbl_req_table,
  output logic [7:0]  tbl_req_index,
  output logic [31:0] tbl_req_wdata,
  input  logic        tbl_resp_done,
  input  logic [31:0] tbl_resp_rdata,
  input  logic        status_idle,
  input  logic        status_tx_active,
  input  logic        status_rx_active,
  input  logic [1:0]  status_queue,
  input  logic        status_strobe_waiting,
  input  logic        event_strobe_lost,
  input  logic        event_last_error
);

  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_COMMIT = 3'd6;

  logic request;
  logic acknowledge;
  logic clk_ready;

  // operation
  logic access_ctrl;
  logic access_status;
  logic access_commit;

  assign access_ctrl = !bridge_table & (bridge_address[2:0] == REG_CTRL);
  assign access_status = !bridge_table & (bridge_address[2:0] == REG_STATUS);
  assign access_commit = !bridge_table & (bridge_address[2:0] == REG_COMMIT);

  // Request payload. A COMMIT carries the configuration set in place of write data. It has no
  // reset, so it stays stable while the clk side may still act on a request that hresetn has
  // just dropped.
  logic [59:0] payload;

  always_ff @(posedge hclk) begin
    if (bridge_start) begin
      payload[59:32] <= pair_mask[31:4];
      payload[31:0] <= access_commit ? {pair_mask[3:0], frame_len, seed} : bridge_wdata;
    end
  end

  // hclk handshake
  logic acknowledge_seen;
  logic clk_ready_seen;
  logic waiting;
  logic waiting_now;
  logic [31:0] response_rdata;
  logic response_error;

  sync_2ff u_sync_acknowledge (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_sync_clk_ready (
    .clk      (hclk),
    .data_in  (clk_ready),
    .data_out (clk_ready_seen)
  );

  assign waiting_now = bridge_start | waiting;
  assign bridge_done = (waiting_now & !clk_ready_seen) | (request & (acknowledge_seen | !clk_ready_seen));
  assign bridge_error = !clk_ready_seen | response_error;
  assign bridge_rdata = response_rdata;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      waiting <= waiting_now & clk_ready_seen & acknowledge_seen;
      request <= clk_ready_seen & !acknowledge_seen & (waiting_now | request);
    end
  end

  // clk side resets
  logic bridge_rst_n;
  logic link_rst_n;
  logic request_seen;

  reset_sync u_reset_sync_hresetn (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .reset_out_n (bridge_rst_n)
  );

  sync_2ff u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // hresetn lasts at least 4 hclk cycles, so a request it dropped is seen low before the clk side
  // leaves the bridge reset and cannot be taken afterwards.
  assign link_rst_n = clk_rst_n & bridge_rst_n;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      clk_ready <= 1'b0;
    end else if (!request_seen) begin
      clk_ready <= 1'b1;
    end
  end

  // clk handshake
  logic table_busy;
  logic table_wait;
  logic accept;
  logic table_allowed;
  logic table_issue;
  logic table_done;
  logic finish;

  assign accept = link_rst_n & clk_ready & request_seen & !acknowledge & !table_busy;
  assign table_allowed = !cfg_enable & status_idle;
  assign table_issue = accept & bridge_table & table_allowed;
  assign table_done = table_wait & tbl_resp_done;
  assign finish = (accept & !table_issue) | table_done;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      acknowledge <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      acknowledge <= finish | (acknowledge & request_seen);
      table_wait <= table_issue | (table_wait & !tbl_resp_done);
    end
  end

  // hresetn abandons the wait for a table access but not the access itself. table_busy follows
  // the access to its end, so the next one is issued only after the old done pulse has gone by.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      table_busy <= 1'b0;
      tbl_req_valid <= 1'b0;
    end else begin
      table_busy <= table_issue | (table_busy & !tbl_resp_done);
      tbl_req_valid <= table_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (table_issue) begin
      tbl_req_write <= bridge_write;
      tbl_req_bank <= bridge_address[10:9];
      tbl_req_table <= bridge_address[8];
      tbl_req_index <= bridge_address[7:0];
      tbl_req_wdata <= payload[31:0];
    end
  end

  // CTRL and the committed set
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cfg_enable <= 1'b0;
    end else if (accept && access_ctrl && bridge_write) begin
      cfg_enable <= payload[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      commit_seed <= 16'h0001;
      commit_frame_len <= '0;
      commit_pair_mask <= '1;
    end else if (accept && access_commit && bridge_write) begin
      commit_seed <= payload[15:0];
      commit_frame_len <= payload[27:16];
      commit_pair_mask <= payload[59:28];
    end
  end

  // sticky STATUS bits, where a new event wins over a clear in the same cycle
  logic strobe_lost;
  logic last_error;
  logic status_clear;

  assign status_clear = accept & access_status & bridge_write;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      strobe_lost <= 1'b0;
      last_error <= 1'b0;
    end else begin
      strobe_lost <= event_strobe_lost | (strobe_lost & !(status_clear & payload[8]));
      last_error <= event_last_error | (last_error & !(status_clear & payload[9]));
    end
  end

  // response, held until request falls
  logic [31:0] register_rdata;

  always_comb begin
    if (access_status) begin
      register_rdata = {22'd0, last_error, strobe_lost, 1'b0, status_strobe_waiting, status_queue, status_rx_active, status_tx_active, status_idle, cfg_enable};
    end else if (access_ctrl) begin
      register_rdata = {31'd0, cfg_enable};
    end else begin
      register_rdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || table_done) begin
      response_rdata <= table_wait ? tbl_resp_rdata : register_rdata;
      response_error <= accept & bridge_table & !table_allowed;
    end
  end

endmodule
