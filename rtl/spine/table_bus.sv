// Table requests from control_port to the banks' tbl_ pins and the answer back
module table_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tbl_req_valid,
  input  logic             tbl_req_write,
  input  logic [1:0]       tbl_req_bank,
  input  logic             tbl_req_table,
  input  logic [7:0]       tbl_req_index,
  input  logic [31:0]      tbl_req_wdata,
  output logic             tbl_resp_done,
  output logic [31:0]      tbl_resp_rdata,
  output logic [3:0]       bank_tbl_valid,
  output logic [3:0]       bank_tbl_write,
  output logic [3:0]       bank_tbl_table,
  output logic [3:0][7:0]  bank_tbl_index,
  output logic [3:0][31:0] bank_tbl_wdata,
  input  logic [3:0]       bank_tbl_done,
  input  logic [3:0][31:0] bank_tbl_rdata
);

  localparam int REQUEST_WIDTH = 1 + 1 + 1 + 8 + 32;

  // request stations
  logic [REQUEST_WIDTH-1:0] request;
  logic [REQUEST_WIDTH-1:0] north_request;
  logic [REQUEST_WIDTH-1:0] south_request;
  logic                     north_request_valid;
  logic                     south_request_valid;

  assign request = {tbl_req_bank[0], tbl_req_write, tbl_req_table, tbl_req_index, tbl_req_wdata};

  station #(
    .WIDTH (REQUEST_WIDTH)
  ) u_station_north_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (tbl_req_valid & ~tbl_req_bank[1]),
    .data_in   (request),
    .valid_out (north_request_valid),
    .data_out  (north_request)
  );

  station #(
    .WIDTH (REQUEST_WIDTH)
  ) u_station_south_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (tbl_req_valid & tbl_req_bank[1]),
    .data_in   (request),
    .valid_out (south_request_valid),
    .data_out  (south_request)
  );

  // bank pins
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [REQUEST_WIDTH-1:0] row;
      logic                     row_valid;
      row = (b < 2) ? north_request : south_request;
      row_valid = (b < 2) ? north_request_valid : south_request_valid;
      bank_tbl_valid[b] = row_valid & (row[REQUEST_WIDTH-1] == b[0]);
      bank_tbl_write[b] = row[REQUEST_WIDTH-2];
      bank_tbl_table[b] = row[REQUEST_WIDTH-3];
      bank_tbl_index[b] = row[39:32];
      bank_tbl_wdata[b] = row[31:0];
    end
  end

  // response stations
  logic        north_response_valid;
  logic        south_response_valid;
  logic [31:0] north_response;
  logic [31:0] south_response;

  station #(
    .WIDTH (32)
  ) u_station_north_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (bank_tbl_done[0] | bank_tbl_done[1]),
    .data_in   (bank_tbl_done[1] ? bank_tbl_rdata[1] : bank_tbl_rdata[0]),
    .valid_out (north_response_valid),
    .data_out  (north_response)
  );

  station #(
    .WIDTH (32)
  ) u_station_south_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (bank_tbl_done[2] | bank_tbl_done[3]),
    .data_in   (bank_tbl_done[3] ? bank_tbl_rdata[3] : bank_tbl_rdata[2]),
    .valid_out (south_response_valid),
    .data_out  (south_response)
  );

  // north end register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_resp_done <= 1'b0;
    end else begin
      tbl_resp_done <= north_response_valid | south_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    tbl_resp_rdata <= south_response_valid ? south_response : north_response;
  end

endmodule
