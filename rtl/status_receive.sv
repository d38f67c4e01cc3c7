module status_receive #(
  parameter int LANES = 2
) (
  input  logic                                  pclk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  request,
  output logic                                  acknowledge,
  input  saluda_pkg::status_word_t [LANES-1:0]  holding,

  output saluda_pkg::lane_status_t [LANES-1:0]  lane_status,
  output logic [LANES-1:0]                      error_seen
);

  logic request_synced;

  cdc_sync u_request_sync (
    .clk(pclk),
    .rst(rst),
    .async_in(request),
    .sync_out(request_synced)
  );

  logic capture;

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge pclk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // new framing errors
  // The first capture after a reset of this side only loads the counts,
  // so errors counted before that reset are not reported again.
  logic loaded;

  always_ff @(posedge pclk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (capture) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_seen[lane] = capture && loaded && holding[lane].error_event;
    end
  end

  // status registers
  // The holding register is sampled without a synchronizer. It is qualified
  // by the request, and the core changes it only between transfers.
  logic status_clk;

  clock_gate u_status_gate (
    .clk(pclk),
    .enable(capture || rst),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      lane_status <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_status[lane] <= holding[lane].counts;
      end
    end
  end

endmodule
