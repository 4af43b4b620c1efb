// AHB-Lite control port: the slave on hclk and its crossing to the clk registers
module control_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        clk,
  input  logic        clk_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [15:0] seed;
  logic [11:0] frame_len;
  logic [31:0] pair_mask;
  logic        bridge_start;
  logic        bridge_write;
  logic        bridge_table;
  logic [10:0] bridge_address;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .seed           (seed),
    .frame_len      (frame_len),
    .pair_mask      (pair_mask),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_table   (bridge_table),
    .bridge_address (bridge_address),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata)
  );

  cdc_bridge u_cdc_bridge (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .bridge_start          (bridge_start),
    .bridge_write          (bridge_write),
    .bridge_table          (bridge_table),
    .bridge_address        (bridge_address),
    .bridge_wdata          (ahb_hwdata),
    .seed                  (seed),
    .frame_len             (frame_len),
    .pair_mask             (pair_mask),
    .bridge_done           (bridge_done),
    .bridge_error          (bridge_error),
    .bridge_rdata          (bridge_rdata),
    .clk                   (clk),
    .clk_rst_n             (clk_rst_n),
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
    .status_rx_active      (status_rx_active),
    .status_queue          (status_queue),
    .status_strobe_waiting (status_strobe_waiting),
    .event_strobe_lost     (event_strobe_lost),
    .event_last_error      (event_last_error)
  );

endmodule
