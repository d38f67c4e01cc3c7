module status_send #(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  saluda_pkg::lane_status_t [LANES-1:0]  lane_status,

  output logic                                  request,
  input  logic                                  acknowledge,
  output saluda_pkg::status_word_t [LANES-1:0]  holding
);

  logic acknowledge_synced;

  cdc_sync u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  // hold after reset
  // The request stays low for 32 cycles after a reset, so the pclk side has
  // dropped an acknowledge that the reset hid from this side's synchronizer.
  logic [5:0] hold_count;
  logic       hold_done;

  assign hold_done = hold_count[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  // four-phase request
  logic load;

  assign load = !rst && hold_done && !request && !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // framing error events
  // The low bit of ERRORS toggles with every flagged map. A toggle since the
  // last load goes out as an event bit, because the count alone wraps to 0
  // after 255 flagged maps.
  logic [LANES-1:0] error_toggle;
  logic [LANES-1:0] error_toggle_seen;
  logic [LANES-1:0] error_new;
  logic [LANES-1:0] error_pending;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_toggle[lane] = lane_status[lane].errors[0];
    end
  end

  assign error_new = error_toggle ^ error_toggle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_toggle_seen <= '0;
      error_pending <= '0;
    end else begin
      error_toggle_seen <= error_toggle;
      if (load) begin
        error_pending <= '0;
      end else begin
        error_pending <= error_pending | error_new;
      end
    end
  end

  // holding register
  // It has no reset and loads only between transfers, because the pclk side
  // may be sampling it when a core reset arrives.
  logic holding_clk;

  clock_gate u_holding_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      holding[lane].error_event <= error_pending[lane] | error_new[lane];
      holding[lane].counts <= lane_status[lane];
    end
  end

endmodule
