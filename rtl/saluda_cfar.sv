module saluda_cfar #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,

  input  logic [16*LANES-1:0] map_tdata,
  input  logic [LANES-1:0]    map_tvalid,
  output logic [LANES-1:0]    map_tready,
  input  logic [LANES-1:0]    map_tlast,
  input  logic [10*LANES-1:0] map_tuser,

  output logic [63:0]         det_tdata,
  output logic                det_tvalid,
  input  logic                det_tready,
  output logic [1:0]          det_tid,
  output logic                det_tlast,

  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // resets
  logic rst;
  logic port_rst;
  logic apb_rst;
  logic apb_port_rst;

  core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst),
    .port_rst(port_rst)
  );

  reset_sync #(.REGISTERED(1'b1)) u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst(apb_rst),
    .port_rst(apb_port_rst)
  );

  // register file
  saluda_pkg::cfar_config_t              registers;
  saluda_pkg::lane_status_t [LANES-1:0]  apb_status;
  logic [LANES-1:0]                      error_seen;
  logic                                  config_write;
  logic                                  apply_write;
  logic                                  transfer_busy;
  logic                                  apply_busy;
  logic                                  dirty;
  logic                                  core_reset;
  logic                                  core_valid;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk(pclk),
    .rst(apb_rst),
    .port_rst(apb_port_rst),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .registers(registers),
    .config_write(config_write),
    .apply_write(apply_write),
    .transfer_busy(transfer_busy),
    .apply_busy(apply_busy),
    .dirty(dirty),
    .core_reset(core_reset),
    .core_valid(core_valid),
    .lane_status(apb_status),
    .error_seen(error_seen)
  );

  // configuration transfer
  saluda_pkg::cfar_config_t core_config;
  logic                     config_valid;
  logic                     config_request;
  logic                     config_acknowledge;

  config_request u_config_request (
    .pclk(pclk),
    .rst(apb_rst),
    .config_write(config_write),
    .apply_write(apply_write),
    .core_ready(!rst),
    .core_valid(config_valid),
    .acknowledge(config_acknowledge),
    .request(config_request),
    .transfer_busy(transfer_busy),
    .apply_busy(apply_busy),
    .dirty(dirty),
    .core_reset(core_reset),
    .core_valid_synced(core_valid)
  );

  config_copy u_config_copy (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(config_request),
    .acknowledge(config_acknowledge),
    .registers(registers),
    .core_config(core_config),
    .config_valid(config_valid)
  );

  // lanes
  saluda_pkg::lane_status_t [LANES-1:0] lane_status;
  logic [LANES-1:0]                     record_valid;
  logic [LANES-1:0][63:0]               record_data;
  logic [LANES-1:0]                     record_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cfar_lane #(.LANE(lane)) u_lane (
      .clk(clk),
      .rst(rst),
      .port_rst(port_rst),
      .scan_en(scan_en),
      .map_tdata(map_tdata[16*lane +: 16]),
      .map_tvalid(map_tvalid[lane]),
      .map_tready(map_tready[lane]),
      .map_tlast(map_tlast[lane]),
      .map_tuser(map_tuser[10*lane +: 10]),
      .core_config(core_config),
      .config_valid(config_valid),
      .record_valid(record_valid[lane]),
      .record_data(record_data[lane]),
      .record_pop(record_pop[lane]),
      .status(lane_status[lane])
    );
  end

  // status transfer
  saluda_pkg::status_word_t [LANES-1:0] status_holding;
  logic                                 status_request;
  logic                                 status_acknowledge;

  status_send #(.LANES(LANES)) u_status_send (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_status(lane_status),
    .request(status_request),
    .acknowledge(status_acknowledge),
    .holding(status_holding)
  );

  status_receive #(.LANES(LANES)) u_status_receive (
    .pclk(pclk),
    .rst(apb_rst),
    .scan_en(scan_en),
    .request(status_request),
    .acknowledge(status_acknowledge),
    .holding(status_holding),
    .lane_status(apb_status),
    .error_seen(error_seen)
  );

  // packer and detection fifo
  logic        fifo_clk;
  logic        fifo_full;
  logic        fifo_stored;
  logic        push;
  logic [63:0] push_data;

  clock_gate u_fifo_gate (
    .clk(clk),
    .enable(rst || fifo_stored || |record_valid),
    .test_enable(scan_en),
    .gated_clk(fifo_clk)
  );

  packer #(.LANES(LANES)) u_packer (
    .clk(fifo_clk),
    .rst(rst),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_pop(record_pop),
    .full(fifo_full),
    .push(push),
    .push_data(push_data)
  );

  det_fifo u_det_fifo (
    .clk(fifo_clk),
    .rst(rst),
    .port_rst(port_rst),
    .push(push),
    .push_data(push_data),
    .full(fifo_full),
    .stored(fifo_stored),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tid(det_tid),
    .det_tlast(det_tlast)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
