module core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic synced_rst;

  reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(synced_rst),
    .port_rst(port_rst)
  );

  // stretch
  // The reset is held 32 cycles past the synchronizer so that the pclk side,
  // five times slower, always sees it through its own synchronizer.
  logic [4:0] stretch_count;
  logic       stretched_rst;

  always_ff @(posedge clk) begin
    if (synced_rst) begin
      stretch_count <= '0;
      stretched_rst <= 1'b1;
    end else if (stretched_rst) begin
      stretch_count <= stretch_count + 5'd1;
      if (stretch_count == 5'd31) begin
        stretched_rst <= 1'b0;
      end
    end
  end

  // The ports take the synchronizer's reset, which asserts with the pin, so
  // map_tready and det_tvalid fall before the first edge of the reset. The
  // stretch registers the assertion, and the logic resets one edge later.
  assign rst = test_mode ? !rst_n : stretched_rst;

endmodule
