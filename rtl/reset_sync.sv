module reset_sync #(
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic stage1_n;
  logic stage2_n;

  // asynchronous assertion, release two edges after the pin rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // scan gives the pin direct control of every reset
  assign port_rst = test_mode ? !rst_n : !stage2_n;

  // The registered form reaches the logic from a flop without a clear, so
  // its assertion arrives on a clock edge and is timed like any other path.
  // It has a chain of its own, because a first stage may feed only its
  // second, and its first stage presets so that synthesis cannot merge it
  // with the other chain's. It releases on the same edge as port_rst.
  if (REGISTERED) begin : g_registered
    logic logic_stage;
    logic registered_rst;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        logic_stage <= 1'b1;
      end else begin
        logic_stage <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      registered_rst <= logic_stage;
    end

    assign rst = test_mode ? !rst_n : registered_rst;
  end else begin : g_direct
    assign rst = port_rst;
  end

endmodule
