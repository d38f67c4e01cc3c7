module cfar_lane #(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      scan_en,

  input  logic [15:0]               map_tdata,
  input  logic                      map_tvalid,
  output logic                      map_tready,
  input  logic                      map_tlast,
  input  logic [9:0]                map_tuser,

  input  saluda_pkg::cfar_config_t  core_config,
  input  logic                      config_valid,

  output logic                      record_valid,
  output logic [63:0]               record_data,
  input  logic                      record_pop,
  output saluda_pkg::lane_status_t  status
);

  // input
  logic        first_transfer;
  logic        head_valid;
  logic [15:0] head_data;
  logic        head_last;
  logic        skid_pop;
  logic        reopen;

  map_skid u_map_skid (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .config_valid(config_valid),
    .reopen(reopen),
    .map_tdata(map_tdata),
    .map_tvalid(map_tvalid),
    .map_tready(map_tready),
    .map_tlast(map_tlast),
    .first_transfer(first_transfer),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .pop(skid_pop)
  );

  // configuration copy, taken with the first cell of a map
  logic                     config_clk;
  saluda_pkg::cfar_config_t lane_config;
  logic [9:0]               beam;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(first_transfer | rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    lane_config <= core_config;
    beam <= map_tuser;
  end

  // sequencer
  logic       line_advance;
  logic       window_advance;
  logic       cell_accept;
  logic       flush_step;
  logic       map_end;
  logic       map_error;
  logic       queue_full;
  logic [7:0] row;
  logic [9:0] range_bin;
  logic       column_valid;

  lane_control u_lane_control (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_last(head_last),
    .row(row),
    .range_bin(range_bin),
    .column_valid(column_valid),
    .queue_full(queue_full),
    .line_advance(line_advance),
    .window_advance(window_advance),
    .cell_accept(cell_accept),
    .flush_step(flush_step),
    .map_end(map_end),
    .map_error(map_error),
    .skid_pop(skid_pop),
    .reopen(reopen)
  );

  // line buffer and column former
  logic        line_clk;
  logic [47:0] column_data;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_advance | rst),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  line_buffer u_line_buffer (
    .clk(line_clk),
    .rst(rst),
    .cell_accept(cell_accept),
    .flush_step(flush_step),
    .cell_data(head_data),
    .cell_last(head_last),
    .row(row),
    .range_bin(range_bin),
    .column_data(column_data),
    .column_valid(column_valid)
  );

  // window side
  logic window_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_advance | rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  logic [47:0] delay8_data;
  logic        delay8_valid;
  logic [47:0] delay11_data;

  window_delay u_window_delay (
    .clk(window_clk),
    .rst(rst),
    .column_data(column_data),
    .column_valid(column_valid),
    .delay8_data(delay8_data),
    .delay8_valid(delay8_valid),
    .delay11_data(delay11_data)
  );

  logic [1:0]       leading_enable;
  logic [1:0]       leading_valid;
  logic [1:0]       leading_load;
  logic [1:0][47:0] leading_column;
  logic             leading_select;
  logic             lagging_valid;
  logic             lagging_load;
  logic [47:0]      lagging_column;
  logic [17:0]      cut_index;
  logic             cut_report;
  logic [15:0]      cut_power;

  window_schedule u_window_schedule (
    .clk(window_clk),
    .rst(rst),
    .window_advance(window_advance),
    .map_end(map_end),
    .column_data(column_data),
    .column_valid(column_valid),
    .delay8_data(delay8_data),
    .delay8_valid(delay8_valid),
    .delay11_data(delay11_data),
    .range_lo(lane_config.range_lo),
    .range_hi(lane_config.range_hi),
    .doppler_mask(lane_config.doppler_mask),
    .leading_enable(leading_enable),
    .leading_valid(leading_valid),
    .leading_load(leading_load),
    .leading_column(leading_column),
    .leading_select(leading_select),
    .lagging_valid(lagging_valid),
    .lagging_load(lagging_load),
    .lagging_column(lagging_column),
    .cut_index(cut_index),
    .cut_report(cut_report),
    .cut_power(cut_power)
  );

  // rankers
  // Each ranker and selection runs on its own gated clock, which is open
  // exactly when its advance would be taken, so advance is tied high.
  logic [1:0][18*16-1:0] leading_values;
  logic [1:0][18*5-1:0]  leading_ranks;

  for (genvar p = 0; p < 2; p++) begin : g_leading
    logic ranker_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(leading_enable[p] | rst),
      .test_enable(scan_en),
      .gated_clk(ranker_clk)
    );

    ranker u_ranker (
      .clk(ranker_clk),
      .rst(rst),
      .advance(1'b1),
      .op_valid(leading_valid[p]),
      .op_load(leading_load[p]),
      .column(leading_column[p]),
      .values(leading_values[p]),
      .ranks(leading_ranks[p])
    );
  end

  logic [18*16-1:0] lagging_values;
  logic [18*5-1:0]  lagging_ranks;

  ranker u_lagging (
    .clk(window_clk),
    .rst(rst),
    .advance(1'b1),
    .op_valid(lagging_valid),
    .op_load(lagging_load),
    .column(lagging_column),
    .values(lagging_values),
    .ranks(lagging_ranks)
  );

  // k-th values
  logic [15:0] leading_kth;
  logic [15:0] lagging_kth;

  kth_select u_leading_kth (
    .clk(window_clk),
    .rst(rst),
    .advance(1'b1),
    .k(lane_config.k),
    .values(leading_values[leading_select]),
    .ranks(leading_ranks[leading_select]),
    .kth_value(leading_kth)
  );

  kth_select u_lagging_kth (
    .clk(window_clk),
    .rst(rst),
    .advance(1'b1),
    .k(lane_config.k),
    .values(lagging_values),
    .ranks(lagging_ranks),
    .kth_value(lagging_kth)
  );

  // threshold and decision
  logic [21:0] threshold_value;

  threshold u_threshold (
    .clk(window_clk),
    .leading_kth(leading_kth),
    .lagging_kth(lagging_kth),
    .alpha(lane_config.alpha),
    .beta(lane_config.beta),
    .scale(lane_config.scale),
    .value(threshold_value)
  );

  logic        detect;
  logic [7:0]  detect_row;
  logic [9:0]  detect_bin;
  logic [15:0] detect_power;
  logic [15:0] detect_threshold;

  decision u_decision (
    .clk(window_clk),
    .rst(rst),
    .cut_report(cut_report),
    .cut_power(cut_power),
    .cut_index(cut_index),
    .threshold(threshold_value),
    .detect(detect),
    .detect_row(detect_row),
    .detect_bin(detect_bin),
    .detect_power(detect_power),
    .detect_threshold(detect_threshold)
  );

  // queue
  logic push_detection;

  assign push_detection = window_advance & detect;

  lane_queue #(
    .LANE(LANE)
  ) u_lane_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_detection(push_detection),
    .beam(beam),
    .detect_row(detect_row),
    .detect_bin(detect_bin),
    .detect_power(detect_power),
    .detect_threshold(detect_threshold),
    .push_end(map_end),
    .map_error(map_error),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_pop(record_pop),
    .queue_full(queue_full),
    .status(status)
  );

endmodule
