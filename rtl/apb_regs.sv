module apb_regs #(
  parameter int LANES = 2
) (
  input  logic                                  pclk,
  input  logic                                  rst,
  input  logic                                  port_rst,
  input  logic                                  scan_en,

  input  logic [11:0]                           apb_paddr,
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,

  output saluda_pkg::cfar_config_t              registers,
  output logic                                  config_write,
  output logic                                  apply_write,
  input  logic                                  transfer_busy,
  input  logic                                  apply_busy,
  input  logic                                  dirty,
  input  logic                                  core_reset,
  input  logic                                  core_valid,

  input  saluda_pkg::lane_status_t [LANES-1:0]  lane_status,
  input  logic [LANES-1:0]                      error_seen
);

  localparam int SETTINGS = 6;
  localparam int MASK_WORDS = 8;

  // word addresses
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] K_WORD = 10'h002;
  localparam logic [9:0] MASK_WORD = 10'h008;
  localparam logic [9:0] LANES_WORD = 10'h010;
  localparam logic [9:0] LANE_STATUS_WORD = 10'h040;

  // decode
  logic [9:0]            word;
  logic                  is_ctrl;
  logic                  is_status;
  logic [SETTINGS-1:0]   is_setting;
  logic [MASK_WORDS-1:0] is_mask;
  logic                  is_lanes;
  logic                  is_lane_status;
  logic [1:0]            status_lane;
  logic [1:0]            status_field;

  assign word = apb_paddr[11:2];
  assign is_ctrl = word == CTRL_WORD;
  assign is_status = word == STATUS_WORD;
  assign is_lanes = word == LANES_WORD;
  assign status_lane = word[3:2];
  assign status_field = word[1:0];
  assign is_lane_status = word[9:4] == LANE_STATUS_WORD[9:4] && 32'(status_lane) < LANES && status_field != 2'd3;

  always_comb begin
    for (int index = 0; index < SETTINGS; index++) begin
      is_setting[index] = word == K_WORD + 10'(index);
    end
    for (int index = 0; index < MASK_WORDS; index++) begin
      is_mask[index] = word == MASK_WORD + 10'(index);
    end
  end

  logic is_config;
  logic read_only;
  logic bad_k;
  logic error;

  assign is_config = |is_setting || |is_mask;
  assign read_only = is_lanes || is_lane_status;
  assign bad_k = is_setting[0] && (apb_pwdata[4:0] == 5'd0 || apb_pwdata[4:0] > 5'd18);
  assign error = !(is_ctrl || is_status || is_config || read_only) || (apb_pwrite && (read_only || bad_k));

  // access phase with one wait state
  // A configuration write is held in its first access cycle while a transfer
  // to the core is in progress, so the core never samples a changing register.
  logic access;
  logic hold;
  logic respond;
  logic response_ready;

  assign access = apb_psel && apb_penable;
  assign hold = apb_pwrite && is_config && transfer_busy;
  assign respond = access && !response_ready && !hold;

  logic write;

  assign write = access && response_ready && apb_pwrite && !apb_pslverr;
  assign config_write = write && is_config;
  assign apply_write = write && is_ctrl && apb_pwdata[0];

  // settings, one gate per register
  logic [4:0]          k;
  logic [7:0]          alpha;
  logic [7:0]          beta;
  logic [11:0]         scale;
  logic [9:0]          range_lo;
  logic [9:0]          range_hi;
  logic [SETTINGS-1:0] setting_clk;

  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting_gate
    clock_gate u_gate (
      .clk(pclk),
      .enable(rst || (write && is_setting[index])),
      .test_enable(scan_en),
      .gated_clk(setting_clk[index])
    );
  end

  always_ff @(posedge setting_clk[0]) begin
    if (rst) begin
      k <= saluda_pkg::K_DEFAULT;
    end else begin
      k <= apb_pwdata[4:0];
    end
  end

  always_ff @(posedge setting_clk[1]) begin
    if (rst) begin
      alpha <= saluda_pkg::ALPHA_DEFAULT;
    end else begin
      alpha <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge setting_clk[2]) begin
    if (rst) begin
      beta <= saluda_pkg::BETA_DEFAULT;
    end else begin
      beta <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge setting_clk[3]) begin
    if (rst) begin
      scale <= saluda_pkg::SCALE_DEFAULT;
    end else begin
      scale <= apb_pwdata[11:0];
    end
  end

  always_ff @(posedge setting_clk[4]) begin
    if (rst) begin
      range_lo <= saluda_pkg::RANGE_LO_DEFAULT;
    end else begin
      range_lo <= apb_pwdata[9:0];
    end
  end

  always_ff @(posedge setting_clk[5]) begin
    if (rst) begin
      range_hi <= saluda_pkg::RANGE_HI_DEFAULT;
    end else begin
      range_hi <= apb_pwdata[9:0];
    end
  end

  // doppler mask, one gate per word
  wire [32*MASK_WORDS-1:0] doppler_mask;

  for (genvar index = 0; index < MASK_WORDS; index++) begin : g_mask
    logic        mask_clk;
    logic [31:0] mask_word;

    clock_gate u_gate (
      .clk(pclk),
      .enable(rst || (write && is_mask[index])),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        mask_word <= '1;
      end else begin
        mask_word <= apb_pwdata;
      end
    end

    assign doppler_mask[32*index +: 32] = mask_word;
  end

  assign registers = {doppler_mask, range_hi, range_lo, scale, beta, alpha, k};

  // framing errors, set wins over clear
  logic [LANES-1:0] frame_error;
  logic [LANES-1:0] frame_clear;

  assign frame_clear = (write && is_status) ? apb_pwdata[LANES-1:0] : '0;

  always_ff @(posedge pclk) begin
    if (rst) begin
      frame_error <= '0;
    end else begin
      frame_error <= (frame_error & ~frame_clear) | error_seen;
    end
  end

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (is_ctrl) begin
      read_word[3:0] = {core_valid, core_reset, dirty, apply_busy};
    end
    if (is_status) begin
      read_word[LANES-1:0] = frame_error;
    end
    if (is_setting[0]) begin
      read_word[4:0] = k;
    end
    if (is_setting[1]) begin
      read_word[7:0] = alpha;
    end
    if (is_setting[2]) begin
      read_word[7:0] = beta;
    end
    if (is_setting[3]) begin
      read_word[11:0] = scale;
    end
    if (is_setting[4]) begin
      read_word[9:0] = range_lo;
    end
    if (is_setting[5]) begin
      read_word[9:0] = range_hi;
    end
    for (int index = 0; index < MASK_WORDS; index++) begin
      if (is_mask[index]) begin
        read_word = doppler_mask[32*index +: 32];
      end
    end
    if (is_lanes) begin
      read_word[2:0] = 3'(LANES);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (is_lane_status && status_lane == 2'(lane)) begin
        case (status_field)
          2'd0: read_word[15:0] = lane_status[lane].maps;
          2'd1: read_word[18:0] = lane_status[lane].detections;
          default: read_word[7:0] = lane_status[lane].errors;
        endcase
      end
    end
  end

  // response
  // It is registered at the end of the first access cycle, because the bus
  // budgets leave no time for a path from the inputs to the outputs.
  always_ff @(posedge pclk) begin
    if (rst) begin
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (respond) begin
      response_ready <= 1'b1;
      apb_pslverr <= error;
      apb_prdata <= (apb_pwrite || error) ? '0 : read_word;
    end else begin
      response_ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // The port reset asserts with presetn, so a response is withdrawn before
  // the next edge and never completes an access during the reset.
  assign apb_pready = response_ready && !port_rst;

endmodule
