module saluda_cfar_tb;

  localparam int LANES = 2;
  localparam int MAP_CELLS = 262144;
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_MAPS = 8;
  localparam int MAP_CYCLES_LIMIT = 263300;
  localparam int STALL_LIMIT = 100000;
  localparam int CORE_RESET_CYCLES = 34;
  localparam int PARTIAL_CYCLES = 60000;
  localparam int IDLE_CYCLES = 20000;
  localparam int SHORT_BEAM = 900;
  localparam int RELEASE_WORDS = 6;
  localparam int MAX_RELEASES = 8;
  localparam logic [63:0] NO_WORD = '1;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_K = 12'h008;
  localparam logic [11:0] ADDR_ALPHA = 12'h00C;
  localparam logic [11:0] ADDR_BETA = 12'h010;
  localparam logic [11:0] ADDR_SCALE = 12'h014;
  localparam logic [11:0] ADDR_RANGE_LO = 12'h018;
  localparam logic [11:0] ADDR_RANGE_HI = 12'h01C;
  localparam logic [11:0] ADDR_DOPPLER_MASK = 12'h020;
  localparam logic [11:0] ADDR_LANES = 12'h040;
  localparam logic [11:0] ADDR_MAPS = 12'h100;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h104;
  localparam logic [11:0] ADDR_ERRORS = 12'h108;

  localparam logic [31:0] CTRL_APPLY = 32'h1;
  localparam logic [31:0] CTRL_DIRTY = 32'h2;
  localparam logic [31:0] CTRL_CORE_RESET = 32'h4;
  localparam logic [31:0] CTRL_CORE_VALID = 32'h8;

  typedef enum int {VALID_FULL, VALID_THIRD, VALID_GAPS} valid_mode_t;
  typedef enum int {READY_HIGH, READY_MOSTLY, READY_STALLS} ready_mode_t;

  // design ports
  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [16*LANES-1:0] map_tdata = '0;
  logic [LANES-1:0]    map_tvalid = '0;
  logic [LANES-1:0]    map_tready;
  logic [LANES-1:0]    map_tlast = '0;
  logic [10*LANES-1:0] map_tuser = '0;
  logic [63:0]         det_tdata;
  logic                det_tvalid;
  logic                det_tready = 1'b0;
  logic [1:0]          det_tid;
  logic                det_tlast;
  logic [11:0]         apb_paddr = '0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_out;

  saluda_cfar dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .map_tdata(map_tdata),
    .map_tvalid(map_tvalid),
    .map_tready(map_tready),
    .map_tlast(map_tlast),
    .map_tuser(map_tuser),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tid(det_tid),
    .det_tlast(det_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts 1.3 ns late, so none of its edges meets one of clk
  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  // run settings
  int          lanes = LANES;
  string       test_name = "";
  string       case_dir = "tests/cases";
  int unsigned seed = 1;
  valid_mode_t valid_mode = VALID_FULL;
  ready_mode_t ready_mode = READY_HIGH;
  longint      cycle_budget = 400000;
  bit          failed = 1'b0;

  // case data
  logic [63:0] case_words [CASE_WORDS];
  int          block_count = 0;
  int          case_lanes = 0;
  int          block_offset [MAX_BLOCKS] = '{default: 0};
  int          block_first_record [MAX_BLOCKS] = '{default: 0};
  int          block_record_count [MAX_BLOCKS] = '{default: 0};
  int          lane_maps [LANES] = '{default: 0};
  int          lane_block [LANES][MAX_MAPS] = '{default: '{default: 0}};
  int          phase_count = 0;
  int          phase_block [MAX_MAPS] = '{default: 0};
  bit [15:0]   target_value [int unsigned];
  logic [63:0] release_words [1 + RELEASE_WORDS * MAX_RELEASES];
  int          release_count = 0;

  // sequencing between the run and the clocked processes
  int          phase_ready = -1;
  bit          lanes_closed = 1'b0;
  bit          idle_checks = 1'b0;
  longint      idle_from = 0;
  bit          core_reset_seen = 1'b0;
  int          first_flag_lane = -1;
  bit          frame_check_done = 1'b0;

  // map sources
  bit          source_active [LANES] = '{default: 1'b0};
  int          source_map [LANES] = '{default: 0};
  int          source_block [LANES] = '{default: 0};
  int          source_cell [LANES] = '{default: 0};
  int          source_last [LANES] = '{default: 0};
  logic [31:0] source_state [LANES] = '{default: 32'h1};
  logic [15:0] source_value [LANES] = '{default: 16'h0};
  logic [9:0]  source_beam [LANES] = '{default: 10'h0};
  logic [31:0] source_mask [LANES] = '{default: 32'h0};
  logic [31:0] source_floor [LANES] = '{default: 32'h0};
  int          source_gap [LANES] = '{default: 0};
  logic [31:0] gap_state [LANES] = '{default: 32'h1};
  bit          map_started [LANES][MAX_MAPS] = '{default: '{default: 1'b0}};
  longint      last_accept [LANES] = '{default: 0};
  longint      cells_accepted = 0;
  longint      first_cell_cycle = -1;

  // one-cell maps after the case maps, each ended by map_tlast on cell 0
  bit          short_maps_on = 1'b0;
  int          short_left [LANES] = '{default: 0};
  int          short_sent [LANES] = '{default: 0};
  int          short_ended [LANES] = '{default: 0};

  // checker
  int          expect_map [LANES] = '{default: 0};
  int          expect_record [LANES] = '{default: 0};
  int          records_received [LANES] = '{default: 0};
  int          maps_ended [LANES] = '{default: 0};
  int          errors_ended [LANES] = '{default: 0};
  int          last_count [LANES] = '{default: 0};
  logic [LANES-1:0] status_shadow = '0;
  bit          det_was_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic [1:0]  stalled_id = '0;
  logic        stalled_last = 1'b0;

  // output backpressure
  logic [31:0] ready_state = 32'h1;
  int          ready_left = 0;
  bit          long_stall = 1'b0;
  bit          hold_ready_low = 1'b0;
  int          stall_section = 0;
  bit          stall_watch [LANES] = '{default: 1'b0};
  int          stalls_checked = 0;

  // clock and reset bookkeeping
  longint      cycle = 0;
  longint      last_activity = 0;
  int          rst_low_edges = 0;
  int          rst_high_edges = 0;
  bit          rst_seen = 1'b0;
  int          preset_low_edges = 0;

  // register model and apb requests
  bit          apb_busy = 1'b0;
  bit          apb_request = 1'b0;
  bit          apb_done = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  int          request_max_waits = 1;
  logic [31:0] response_data = '0;
  int          writes_held = 0;
  logic [31:0] bench_state = 32'h1;
  logic [31:0] config_shadow [14];
  bit          dirty_shadow = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] bench_random();
    bench_state = xorshift(bench_state);
    return bench_state;
  endfunction

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int records_total();
    int total;
    total = 0;
    for (int n = 0; n < lanes; n++) begin
      total += records_received[n];
    end
    return total;
  endfunction

  function automatic bit lanes_stalled(input int cycles);
    for (int n = 0; n < lanes; n++) begin
      if (cycle - last_accept[n] < cycles) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string access_kind(input logic write);
    return write ? "write" : "read";
  endfunction

  function automatic string describe(input logic [63:0] record);
    if (record[63]) begin
      return $sformatf("end of map: lane %0d beam %0d count %0d error %0d, low bits 0x%08h",
                       record[62:61], record[60:51], record[50:32], record[0], record[31:0]);
    end
    return $sformatf("detection: lane %0d beam %0d doppler %0d range %0d bit32 %0d power %0d threshold %0d",
                     record[62:61], record[60:51], record[50:43], record[42:33], record[32],
                     record[31:16], record[15:0]);
  endfunction

  // register map

  function automatic bit is_config(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    return word >= ADDR_K && word <= ADDR_DOPPLER_MASK + 12'h01C;
  endfunction

  function automatic bit is_listed(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word <= ADDR_LANES) begin
      return 1'b1;
    end
    return word >= ADDR_MAPS && word < ADDR_MAPS + 12'(16 * lanes) && word[3:2] != 2'd3;
  endfunction

  function automatic bit is_read_only(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    return word == ADDR_LANES || word >= ADDR_MAPS;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_K: return 32'h1F;
      ADDR_ALPHA, ADDR_BETA: return 32'hFF;
      ADDR_SCALE: return 32'hFFF;
      ADDR_RANGE_LO, ADDR_RANGE_HI: return 32'h3FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    case (word)
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_K: return "K";
      ADDR_ALPHA: return "ALPHA";
      ADDR_BETA: return "BETA";
      ADDR_SCALE: return "SCALE";
      ADDR_RANGE_LO: return "RANGE_LO";
      ADDR_RANGE_HI: return "RANGE_HI";
      ADDR_LANES: return "LANES";
      default: ;
    endcase
    if (word >= ADDR_DOPPLER_MASK && word < ADDR_LANES) begin
      return $sformatf("DOPPLER_MASK %0d", (word - ADDR_DOPPLER_MASK) / 4);
    end
    if (is_listed(word) && word >= ADDR_MAPS) begin
      case (word[3:2])
        2'd0: return $sformatf("MAPS of lane %0d", (word - ADDR_MAPS) / 16);
        2'd1: return $sformatf("DETECTIONS of lane %0d", (word - ADDR_MAPS) / 16);
        default: return $sformatf("ERRORS of lane %0d", (word - ADDR_MAPS) / 16);
      endcase
    end
    return $sformatf("unlisted 0x%03h", address);
  endfunction

  function automatic void reset_register_model();
    config_shadow[0] = 32'd14;
    config_shadow[1] = 32'd64;
    config_shadow[2] = 32'd96;
    config_shadow[3] = 32'd128;
    config_shadow[4] = 32'd0;
    config_shadow[5] = 32'd1023;
    for (int i = 6; i < 14; i++) begin
      config_shadow[i] = 32'hFFFF_FFFF;
    end
    dirty_shadow = 1'b0;
    status_shadow = '0;
  endfunction

  function automatic void check_read(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (is_config(word)) begin
      if (value !== config_shadow[(word - ADDR_K) / 4]) begin
        fail($sformatf("APB: %s read 0x%08h, expected 0x%08h", register_name(word), value,
                       config_shadow[(word - ADDR_K) / 4]));
      end
    end else if (word == ADDR_CTRL) begin
      if (value[31:4] !== '0 || value[1] !== dirty_shadow) begin
        fail($sformatf("APB: CTRL read 0x%08h, DIRTY expected %0d and bits 31:4 zero", value, dirty_shadow));
      end
    end else if (word == ADDR_STATUS) begin
      if ((value >> lanes) !== '0) begin
        fail($sformatf("APB: STATUS read 0x%08h, bits above the lanes must be zero", value));
      end
    end else if (word == ADDR_LANES) begin
      if (lanes != 0 && value !== 32'(lanes)) begin
        fail($sformatf("APB: LANES read 0x%08h, expected %0d", value, lanes));
      end
    end else if (word >= ADDR_MAPS) begin
      case (word[3:2])
        2'd0: if (value[31:16] !== '0) fail($sformatf("APB: %s read 0x%08h, bits 31:16 must be zero", register_name(word), value));
        2'd1: if (value[31:19] !== '0) fail($sformatf("APB: %s read 0x%08h, bits 31:19 must be zero", register_name(word), value));
        default: if (value[31:8] !== '0) fail($sformatf("APB: %s read 0x%08h, bits 31:8 must be zero", register_name(word), value));
      endcase
    end
  endfunction

  function automatic void record_write(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (is_config(word)) begin
      config_shadow[(word - ADDR_K) / 4] = value & field_mask(word);
      dirty_shadow = 1'b1;
    end else if (word == ADDR_CTRL && value[0]) begin
      dirty_shadow = 1'b0;
    end else if (word == ADDR_STATUS) begin
      status_shadow = status_shadow & ~value[LANES-1:0];
    end
  endfunction

  // apb master

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, input int max_waits);
    wait (!apb_busy);
    apb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_max_waits = max_waits;
    apb_request = 1'b1;
    wait (apb_done);
    apb_done = 1'b0;
    read_data = response_data;
    apb_busy = 1'b0;
  endtask

  // one master process serves every access, because verilator copies a task into
  // every place that calls it. the master drives and samples on the falling edge
  // of pclk, clear of the order in which processes resume on the rising edge.
  initial begin : apb_master
    int   waits;
    logic error;
    logic expect_error;
    forever begin
      wait (apb_request);
      apb_request = 1'b0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : bench_random();
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1) begin
        waits++;
        if (waits > request_max_waits) begin
          fail($sformatf("APB: %s of %s still waiting after %0d cycles", access_kind(request_write),
                         register_name(request_address), waits));
        end
        @(negedge pclk);
      end
      response_data = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      last_activity = cycle;
      if (waits == 0) begin
        fail($sformatf("APB: %s of %s ended without its wait state", access_kind(request_write),
                       register_name(request_address)));
      end
      if (waits > 1 && request_write && is_config(request_address)) begin
        writes_held++;
      end
      expect_error = !is_listed(request_address) || (request_write && is_read_only(request_address))
                     || (request_write && (request_address & 12'hFFC) == ADDR_K
                         && (request_data[4:0] < 5'd1 || request_data[4:0] > 5'd18));
      if (error !== expect_error) begin
        fail($sformatf("APB: %s of %s (data 0x%08h) gave PSLVERR %0d, expected %0d", access_kind(request_write),
                       register_name(request_address), request_data, error, expect_error));
      end
      if (!request_write && error && response_data !== '0) begin
        fail($sformatf("APB: failed read of %s returned 0x%08h, expected 0", register_name(request_address),
                       response_data));
      end
      if (!error) begin
        if (request_write) begin
          record_write(request_address, request_data);
        end else begin
          check_read(request_address, response_data);
        end
      end
      apb_done = 1'b1;
    end
  end

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value, 1);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused, is_config(address) && !core_reset_seen ? 64 : 1);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("APB: %s read 0x%08h, expected 0x%08h", register_name(address), value, expected));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int attempts, input string what);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < attempts; i++) begin
      read_register(address, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("%s: %s read 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h", what,
                   register_name(address), value, attempts, expected, mask));
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int word = 0; word <= 16; word++) begin
      if (12'(4 * word) != ADDR_CTRL && 12'(4 * word) != ADDR_STATUS) begin
        read_register(12'(4 * word), value);
      end
    end
  endtask

  // case file

  task automatic load_case(input string path);
    int handle;
    int position;
    int lane;
    int targets;
    int records;
    int word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
    end
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = NO_WORD;
    end
    $readmemh(path, case_words);

    block_count = int'(case_words[0]);
    if (case_words[0] == NO_WORD || block_count < 1 || block_count > MAX_BLOCKS) begin
      fail($sformatf("case file %s: %0d map blocks", path, case_words[0]));
    end
    position = 1;
    for (int block = 0; block < block_count; block++) begin
      block_offset[block] = position;
      lane = int'(case_words[position]);
      if (lane >= LANES || lane_maps[lane] >= MAX_MAPS) begin
        fail($sformatf("case file %s: block %0d names lane %0d", path, block, lane));
      end
      lane_block[lane][lane_maps[lane]] = block;
      if (lane >= case_lanes) begin
        case_lanes = lane + 1;
      end
      lane_maps[lane]++;
      targets = int'(case_words[position + 16]);
      for (int t = 0; t < targets; t++) begin
        word = position + 17 + t;
        target_value[(block << 18) | (int'(case_words[word][47:32]) << 10) | int'(case_words[word][31:16])]
          = case_words[word][15:0];
      end
      position += 17 + targets;
      records = int'(case_words[position]);
      block_first_record[block] = position + 1;
      block_record_count[block] = records;
      position += 1 + records;
      if (position >= CASE_WORDS || case_words[position - 1] == NO_WORD || records < 1) begin
        fail($sformatf("case file %s: block %0d runs past the end of the file", path, block));
      end
    end
    if (case_words[position] != NO_WORD) begin
      fail($sformatf("case file %s: words left after the last block", path));
    end

    phase_count = 0;
    for (int n = 0; n < case_lanes; n++) begin
      for (int j = 0; j < lane_maps[n]; j++) begin
        if (j >= phase_count) begin
          phase_block[j] = lane_block[n][j];
          phase_count = j + 1;
        end else begin
          for (int w = 2; w < 12; w++) begin
            if (case_words[block_offset[lane_block[n][j]] + w] != case_words[block_offset[phase_block[j]] + w]) begin
              fail($sformatf("case file %s: maps of phase %0d differ in configuration word %0d", path, j, w));
            end
          end
        end
      end
    end

    for (int n = 0; n < case_lanes; n++) begin
      longint cells;
      cells = 0;
      for (int j = 0; j < lane_maps[n]; j++) begin
        cells += case_words[block_offset[lane_block[n][j]] + 15] + 2000;
      end
      if (400000 + 3 * cells > cycle_budget) begin
        cycle_budget = 400000 + 3 * cells;
      end
    end
    $display("case %s: %0d maps in %0d phases", path, block_count, phase_count);
  endtask

  // configuration

  task automatic program_phase(input int phase);
    int          offset;
    logic [31:0] value;
    logic [63:0] doppler;
    offset = block_offset[phase_block[phase]];
    write_register(ADDR_K, case_words[offset + 2][31:0]);
    write_register(ADDR_ALPHA, (bench_random() & ~32'hFF) | case_words[offset + 3][31:0]);
    write_register(ADDR_BETA, (bench_random() & ~32'hFF) | case_words[offset + 4][31:0]);
    write_register(ADDR_SCALE, (bench_random() & ~32'hFFF) | case_words[offset + 5][31:0]);
    write_register(ADDR_RANGE_LO, (bench_random() & ~32'h3FF) | case_words[offset + 6][31:0]);
    write_register(ADDR_RANGE_HI, (bench_random() & ~32'h3FF) | case_words[offset + 7][31:0]);
    for (int i = 0; i < 8; i++) begin
      doppler = case_words[offset + 8 + i / 2];
      write_register(ADDR_DOPPLER_MASK + 12'(4 * i), i % 2 == 0 ? doppler[31:0] : doppler[63:32]);
    end
    read_all_registers();
    read_register(ADDR_CTRL, value);
  endtask

  task automatic apply_configuration();
    logic [31:0] value;
    write_register(ADDR_CTRL, CTRL_APPLY);

    // requests that meet a transfer in progress
    if (test_name == "apply") begin
      write_register(ADDR_CTRL, CTRL_APPLY);
      write_register(ADDR_K, config_shadow[0]);
      read_register(ADDR_CTRL, value);
      write_register(ADDR_CTRL, CTRL_APPLY);
    end

    poll_register(ADDR_CTRL, CTRL_APPLY | CTRL_CORE_VALID, CTRL_CORE_VALID, 200, "apply");
  endtask

  // status

  task automatic check_status_registers();
    logic [31:0] value;
    for (int n = 0; n < lanes; n++) begin
      value = '0;
      for (int attempt = 0; attempt < 200; attempt++) begin
        read_register(ADDR_MAPS + 12'(16 * n), value);
        if (value == 32'(maps_ended[n] % 65536)) begin
          break;
        end
        if (attempt == 199) begin
          fail($sformatf("status: MAPS of lane %0d reads %0d, %0d maps ended", n, value, maps_ended[n]));
        end
      end
      expect_register(ADDR_DETECTIONS + 12'(16 * n), 32'(last_count[n]));
      expect_register(ADDR_ERRORS + 12'(16 * n), 32'(errors_ended[n] % 256));
    end
    poll_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'(status_shadow), 50, "sticky framing errors");
  endtask

  task automatic clear_frame_errors(input logic [LANES-1:0] bits);
    write_register(ADDR_STATUS, 32'(bits));
    expect_register(ADDR_STATUS, 32'(status_shadow));
  endtask

  // map sources

  task automatic start_map(input int n);
    int offset;
    source_block[n] = lane_block[n][source_map[n]];
    offset = block_offset[source_block[n]];
    source_beam[n] = case_words[offset + 1][9:0];
    source_state[n] = case_words[offset + 12][31:0];
    source_mask[n] = case_words[offset + 13][31:0];
    source_floor[n] = case_words[offset + 14][31:0];
    source_last[n] = int'(case_words[offset + 15]);
    source_cell[n] = 0;
    source_gap[n] = 0;
    next_cell(n);
    source_active[n] = 1'b1;
  endtask

  task automatic next_cell(input int n);
    int unsigned key;
    source_state[n] = xorshift(source_state[n]);
    source_value[n] = 16'(source_floor[n] + (source_state[n] & source_mask[n]));
    if (source_cell[n] < MAP_CELLS) begin
      key = (source_block[n] << 18) | source_cell[n];
      if (target_value.exists(key)) begin
        source_value[n] = target_value[key];
      end
    end
  endtask

  // the model judges no cell of a map that ends on cell 0, so each short map
  // gives exactly one flagged end-of-map record with a count of 0
  task automatic short_map_step(input int n);
    bit accepted;
    accepted = map_tvalid[n] && map_tready[n];
    if (accepted) begin
      last_accept[n] = cycle;
      last_activity = cycle;
      cells_accepted++;
      short_sent[n]++;
      short_left[n]--;
    end
    if (map_tvalid[n] && !accepted) begin
      return;
    end

    // random gaps after each cell keep the lanes out of step
    gap_state[n] = xorshift(gap_state[n]);
    if (accepted) begin
      source_gap[n] = int'(gap_state[n][21:16]);
    end
    if (source_gap[n] > 0) begin
      source_gap[n]--;
      map_tvalid[n] <= 1'b0;
    end else if (short_left[n] > 0) begin
      map_tvalid[n] <= 1'b1;
      map_tdata[16*n +: 16] <= gap_state[n][15:0];
      map_tlast[n] <= 1'b1;
      map_tuser[10*n +: 10] <= 10'(SHORT_BEAM + n);
    end else begin
      map_tvalid[n] <= 1'b0;
    end
  endtask

  task automatic source_step(input int n);
    logic [31:0] noise;
    bit          accepted;

    // a core reset abandons the map in progress
    if (!rst_n) begin
      if (source_active[n]) begin
        source_active[n] = 1'b0;
        source_map[n]++;
      end
      map_tvalid[n] <= 1'b0;
      return;
    end

    if (short_maps_on && !source_active[n] && source_map[n] >= lane_maps[n]) begin
      short_map_step(n);
      return;
    end

    accepted = map_tvalid[n] && map_tready[n];
    if (accepted) begin
      last_accept[n] = cycle;
      last_activity = cycle;
      cells_accepted++;
      if (source_cell[n] == 0) begin
        map_started[n][source_map[n]] = 1'b1;
        if (n == 0 && first_cell_cycle < 0) begin
          first_cell_cycle = cycle;
        end
      end
      if (source_cell[n] == source_last[n]) begin
        source_active[n] = 1'b0;
        source_map[n]++;
      end else begin
        source_cell[n]++;
        next_cell(n);
      end
      gap_state[n] = xorshift(gap_state[n]);
      if (valid_mode == VALID_THIRD) begin
        source_gap[n] = 2;
      end else if (valid_mode == VALID_GAPS && gap_state[n][7:0] == 8'd0) begin
        source_gap[n] = 1 + int'(gap_state[n][10:8]);
      end
    end

    if (!source_active[n] && source_map[n] < lane_maps[n] && phase_ready >= source_map[n]) begin
      start_map(n);
    end

    if (map_tvalid[n] && !accepted && source_active[n]) begin
      return;
    end
    if (source_active[n] && source_gap[n] == 0) begin
      map_tvalid[n] <= 1'b1;
      map_tdata[16*n +: 16] <= source_value[n];
      map_tlast[n] <= source_cell[n] == source_last[n];
      gap_state[n] = xorshift(gap_state[n]);
      map_tuser[10*n +: 10] <= source_cell[n] == 0 ? source_beam[n] : gap_state[n][9:0];
    end else begin
      if (source_gap[n] > 0) begin
        source_gap[n]--;
      end
      map_tvalid[n] <= 1'b0;

      // idle stream fields carry noise in gap runs only, to keep power runs quiet
      if (valid_mode == VALID_GAPS) begin
        gap_state[n] = xorshift(gap_state[n]);
        noise = gap_state[n];
        map_tdata[16*n +: 16] <= noise[15:0];
        map_tlast[n] <= noise[16];
        map_tuser[10*n +: 10] <= noise[26:17];
      end
    end
  endtask

  // detection checker

  task automatic check_output();
    int          lane;
    int          block;
    logic [63:0] expected;

    if (det_was_stalled && rst_n && rst_high_edges > CORE_RESET_CYCLES) begin
      if (det_tvalid !== 1'b1 || det_tdata !== stalled_data || det_tid !== stalled_id || det_tlast !== stalled_last) begin
        fail($sformatf("det: record changed or withdrawn while det_tready was low: held %h tid %0d, now valid %0d %h tid %0d",
                       stalled_data, stalled_id, det_tvalid, det_tdata, det_tid));
      end
    end
    det_was_stalled = det_tvalid && !det_tready;
    stalled_data = det_tdata;
    stalled_id = det_tid;
    stalled_last = det_tlast;

    if (!(det_tvalid && det_tready)) begin
      return;
    end
    last_activity = cycle;
    if (cells_accepted == 0) begin
      fail($sformatf("det: record %h sent before any cell was accepted", det_tdata));
    end
    lane = int'(det_tid);
    if (lane >= lanes) begin
      fail($sformatf("det: record %h on det_tid %0d", det_tdata, det_tid));
    end
    if (expect_map[lane] >= lane_maps[lane] && short_ended[lane] < short_sent[lane]) begin
      expected = {1'b1, 2'(lane), 10'(SHORT_BEAM + lane), 19'd0, 31'd0, 1'b1};
      if (det_tdata !== expected || det_tlast !== 1'b1) begin
        fail($sformatf("det: lane %0d short map %0d\n  expected %h (%s)\n  received %h tlast %0d (%s)", lane,
                       short_ended[lane], expected, describe(expected), det_tdata, det_tlast, describe(det_tdata)));
      end
      records_received[lane]++;
      short_ended[lane]++;
      maps_ended[lane]++;
      errors_ended[lane]++;
      last_count[lane] = 0;
      status_shadow[lane] = 1'b1;
      return;
    end
    if (expect_map[lane] >= lane_maps[lane]) begin
      fail($sformatf("det: lane %0d sent a record after its last expected map: %s", lane, describe(det_tdata)));
    end
    block = lane_block[lane][expect_map[lane]];
    expected = case_words[block_first_record[block] + expect_record[lane]];
    if (det_tdata !== expected || det_tlast !== expected[63]) begin
      fail($sformatf("det: lane %0d map %0d record %0d mismatch\n  expected %h tlast %0d (%s)\n  received %h tlast %0d (%s)",
                     lane, expect_map[lane], expect_record[lane], expected, expected[63], describe(expected),
                     det_tdata, det_tlast, describe(det_tdata)));
    end
    records_received[lane]++;
    expect_record[lane]++;
    if (expected[63]) begin
      if (expect_record[lane] != block_record_count[block]) begin
        fail($sformatf("case file: lane %0d map %0d has records after its end-of-map record", lane, expect_map[lane]));
      end
      if (lane == 0 && expect_map[lane] == 0 && first_cell_cycle >= 0 && test_name == "workload") begin
        $display("FIGURE map_cycles %0d", cycle - first_cell_cycle);
        if (cycle - first_cell_cycle > MAP_CYCLES_LIMIT) begin
          fail($sformatf("throughput: lane 0 took %0d cycles for its map, the limit is %0d",
                         cycle - first_cell_cycle, MAP_CYCLES_LIMIT));
        end
      end
      maps_ended[lane]++;
      last_count[lane] = int'(expected[50:32]);
      if (expected[0]) begin
        errors_ended[lane]++;
        status_shadow[lane] = 1'b1;
        if (first_flag_lane < 0) begin
          first_flag_lane = lane;
        end
      end
      expect_map[lane]++;
      expect_record[lane] = 0;
    end
  endtask

  // output backpressure

  task automatic drive_ready();
    ready_state = xorshift(ready_state);
    if (hold_ready_low) begin
      det_tready <= 1'b0;
      return;
    end
    case (ready_mode)
      READY_HIGH: begin
        det_tready <= 1'b1;
      end
      READY_MOSTLY: begin
        if (ready_left > 0) begin
          ready_left--;
        end else if (det_tready) begin
          det_tready <= 1'b0;
          ready_left = int'(ready_state[1:0]);
        end else begin
          det_tready <= 1'b1;
          ready_left = int'(ready_state[4:0]);
        end
      end
      default: begin
        if (long_stall) begin
          if (ready_left > 0) begin
            ready_left--;
          end else begin
            for (int n = 0; n < lanes; n++) begin
              if (stall_watch[n] && source_active[n]) begin
                if (map_tready[n] !== 1'b0 || cycle - last_accept[n] < 1000) begin
                  fail($sformatf("backpressure: lane %0d still accepts cells (map_tready %0d, last cell %0d cycles ago) after a long det_tready stall",
                                 n, map_tready[n], cycle - last_accept[n]));
                end
                stalls_checked++;
              end
            end
            long_stall = 1'b0;
            stall_section = 4000;
            det_tready <= 1'b1;
          end
        end else if (stall_section > 0) begin
          stall_section--;
          if (ready_left > 0) begin
            ready_left--;
          end else begin
            det_tready <= ready_state[2:0] != 3'd0;
            ready_left = int'(ready_state[7:3]);
          end
        end else begin
          long_stall = 1'b1;
          ready_left = 2000 + int'(ready_state[9:0]);
          for (int n = 0; n < lanes; n++) begin
            stall_watch[n] = source_active[n] && source_cell[n] >= 2048;
          end
          det_tready <= 1'b0;
        end
      end
    endcase
  endtask

  // clk side

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      rst_seen = 1'b1;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
    end

    // no port accepts a transfer while the core is in reset. at power-on the state
    // starts unknown, so the outputs are judged only after eight edges in reset.
    if (rst_seen && (rst_low_edges >= (cycle > 8 ? 3 : 8) || (rst_n && !test_mode && rst_high_edges <= CORE_RESET_CYCLES))) begin
      if (map_tready !== '0) begin
        fail($sformatf("reset: map_tready is %b while the core is in reset", map_tready));
      end
      if (det_tvalid !== 1'b0) begin
        fail("reset: det_tvalid is high while the core is in reset");
      end
    end
    if (lanes_closed && map_tready !== '0) begin
      fail($sformatf("configuration: map_tready is %b before the core holds a configuration", map_tready));
    end
    if (idle_checks && cycle >= idle_from && map_tready !== '1) begin
      fail($sformatf("idle: map_tready is %b with a valid configuration and no map running", map_tready));
    end

    if (rst_seen && rst_low_edges == 0) begin
      check_output();
    end
    for (int n = 0; n < lanes; n++) begin
      source_step(n);
    end
    drive_ready();

    if (cycle - last_activity > STALL_LIMIT) begin
      fail($sformatf("watchdog: no cell, record or register access for %0d cycles", STALL_LIMIT));
    end
    if (cycle > cycle_budget) begin
      fail($sformatf("watchdog: the run exceeded its budget of %0d cycles", cycle_budget));
    end
  end

  // pclk side

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_low_edges++;
      if (preset_low_edges >= 3 && apb_pready !== 1'b0) begin
        fail("reset: apb_pready is high while presetn is low");
      end
    end else begin
      preset_low_edges = 0;
    end
  end

  // resets

  task automatic release_apb_reset();
    logic [31:0] value;
    @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    reset_register_model();

    // the first access meets the reset synchronizer, so it may wait a few cycles
    apb_access(1'b0, ADDR_K, '0, value, 8);
  endtask

  task automatic pulse_apb_reset();
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    release_apb_reset();
  endtask

  task automatic power_on();
    logic [31:0] value;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_register_model();
    repeat (8) @(posedge pclk);
    release_apb_reset();

    // the ports are connected for LANES lanes, and a case must cover exactly those lanes
    read_register(ADDR_LANES, value);
    if (value != 32'(LANES)) begin
      fail($sformatf("APB: LANES reads %0d, the bench connects %0d lanes", value, LANES));
    end
    if (case_lanes != 0 && case_lanes != lanes) begin
      fail($sformatf("case file has maps for %0d lanes, the design has %0d", case_lanes, lanes));
    end

    // reset values, with the core still in reset
    core_reset_seen = 1'b1;
    expect_register(ADDR_CTRL, CTRL_CORE_RESET);
    expect_register(ADDR_STATUS, '0);
    read_all_registers();
    for (int n = 0; n < lanes; n++) begin
      expect_register(ADDR_MAPS + 12'(16 * n), '0);
      expect_register(ADDR_DETECTIONS + 12'(16 * n), '0);
      expect_register(ADDR_ERRORS + 12'(16 * n), '0);
    end

    // errors and address decoding
    read_register(12'h044, value);
    read_register(12'h0FC, value);
    read_register(ADDR_MAPS + 12'h00C, value);
    read_register(ADDR_MAPS + 12'(16 * lanes), value);
    read_register(12'hFFC, value);
    read_register(ADDR_K | 12'h3, value);
    write_register(12'h044, bench_random());
    write_register(ADDR_LANES, 32'h7);
    write_register(ADDR_DETECTIONS, bench_random());
    write_register(ADDR_K, 32'd0);
    write_register(ADDR_K, 32'd19);
    write_register(ADDR_K, 32'd31);
    expect_register(ADDR_K, 32'd14);
    expect_register(ADDR_LANES, 32'(lanes));
    expect_register(ADDR_CTRL, CTRL_CORE_RESET);
    core_reset_seen = 1'b0;

    // core out of reset, and the default configuration is delivered by itself
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    expect_register(ADDR_CTRL, CTRL_CORE_RESET);
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "default configuration after reset");
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * 0.37);
    drop_core_reset();
  endtask

  // no edge may take a cell or a record once rst_n is low, so both ports
  // must drop before the next edge
  task automatic drop_core_reset();
    rst_n = 1'b0;
    #(clk_period * 0.3);
    if (map_tready !== '0 || det_tvalid !== 1'b0) begin
      fail($sformatf("reset: map_tready %b det_tvalid %0d before the first edge after rst_n fell",
                     map_tready, det_tvalid));
    end
    poll_register(ADDR_CTRL, CTRL_CORE_RESET, CTRL_CORE_RESET, 20, "core reset");
    core_reset_seen = 1'b1;
  endtask

  // maps cut off by the reset are dropped from the expected records
  task automatic release_core_reset();
    @(posedge pclk);
    #1.9;
    rst_n = 1'b1;
    hold_ready_low = 1'b0;
    for (int n = 0; n < lanes; n++) begin
      $display("core reset: lane %0d had sent %0d records of map %0d", n, expect_record[n], expect_map[n]);
      if (expect_map[n] < source_map[n]) begin
        expect_map[n] = source_map[n];
        expect_record[n] = 0;
      end
      maps_ended[n] = 0;
      errors_ended[n] = 0;
      last_count[n] = 0;
      short_left[n] = 0;
      short_ended[n] = short_sent[n];
    end
  endtask

  task automatic pulse_core_reset();
    logic [31:0] value;

    // written and not applied before the reset
    write_register(ADDR_K, config_shadow[0]);
    read_register(ADDR_CTRL, value);
    assert_core_reset();

    // configuration writes never wait while the core is in reset
    program_phase(1);
    expect_register(ADDR_CTRL, CTRL_DIRTY | CTRL_CORE_RESET);

    release_core_reset();
    lanes_closed = 1'b1;
    expect_register(ADDR_CTRL, CTRL_DIRTY | CTRL_CORE_RESET);
    core_reset_seen = 1'b0;
    poll_register(ADDR_CTRL, 32'hF, CTRL_DIRTY, 50, "end of core reset");

    // DIRTY keeps the lanes closed
    #(2000 * clk_period);
    expect_register(ADDR_CTRL, CTRL_DIRTY);
    check_status_registers();
    lanes_closed = 1'b0;
    apply_configuration();
  endtask

  // lane 0 has taken its last cell and is still finishing the map, so its
  // end-of-map record must never arrive. the apply written during the reset
  // must reach the core without another write.
  task automatic reset_while_finishing(input int phase);
    wait (source_map[0] == phase + 1);
    repeat (3) @(posedge clk);
    if (expect_map[0] != phase) begin
      fail($sformatf("bench: lane 0 ended map %0d before the reset", phase));
    end
    assert_core_reset();
    write_register(ADDR_CTRL, CTRL_APPLY);
    expect_register(ADDR_CTRL, CTRL_APPLY | CTRL_CORE_RESET);
    phase_ready = phase + 1;
    release_core_reset();
    core_reset_seen = 1'b0;
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "apply written during a core reset");
    check_status_registers();
  endtask

  // an apply that a core reset cuts off stays pending and is delivered after the reset
  task automatic reset_during_transfer();
    write_register(ADDR_CTRL, CTRL_APPLY);
    assert_core_reset();
    expect_register(ADDR_CTRL, CTRL_APPLY | CTRL_CORE_RESET);
    release_core_reset();
    core_reset_seen = 1'b0;
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "apply cut off by a core reset");
    check_status_registers();
  endtask

  // short maps keep cells and records moving on both lanes, and rst_n falls
  // just after an edge at which a cell and a record are both transferred
  task automatic reset_in_flight();
    int edges;
    short_maps_on = 1'b1;
    for (int n = 0; n < lanes; n++) begin
      short_left[n] = 400;
    end
    cycle_budget += 40000;
    edges = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.1);
      edges++;
      if (edges > 10000) begin
        fail($sformatf("bench: no edge with a cell and a record in flight before the core reset (short maps sent %0d %0d, ended %0d %0d)", short_sent[0], short_sent[1], short_ended[0], short_ended[1]));
      end
    end while (!((map_tvalid & map_tready) != '0 && det_tvalid && det_tready));
    $display("core reset after an edge with map_tvalid %b map_tready %b det_tvalid %0d", map_tvalid, map_tready, det_tvalid);
    #(clk_period * 0.27);
    drop_core_reset();
    release_core_reset();
    core_reset_seen = 1'b0;
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "reload after a core reset in flight");

    // maps that ended unseen in the reset may have set FRAME_ERROR
    for (int n = 0; n < lanes; n++) begin
      poll_register(ADDR_MAPS + 12'(16 * n), 32'hFFFF_FFFF, '0, 200, "counts after a core reset in flight");
    end
    write_register(ADDR_STATUS, 32'((1 << lanes) - 1));
    expect_register(ADDR_STATUS, '0);
    check_status_registers();
    short_maps_on = 1'b0;
  endtask

  // a short core reset between maps clears the counts, keeps STATUS and reloads the registers by itself.
  // the spec holds the core in reset for 34 cycles, however short the pulse.
  task automatic pulse_idle_core_reset();
    check_status_registers();

    // the pulse falls between two edges of clk and no edge samples it
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    #(clk_period * 0.4);
    rst_n = 1'b1;
    for (int n = 0; n < lanes; n++) begin
      maps_ended[n] = 0;
      errors_ended[n] = 0;
      last_count[n] = 0;
    end
    repeat (2) @(negedge clk);
    for (int edge_count = 2; edge_count < CORE_RESET_CYCLES; edge_count++) begin
      if (map_tready !== '0 || det_tvalid !== 1'b0) begin
        fail($sformatf("reset: map_tready %b det_tvalid %0d, %0d cycles after a short core reset",
                       map_tready, det_tvalid, edge_count));
      end
      @(negedge clk);
    end
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "reload after a core reset");
    check_status_registers();
    #(100 * clk_period);
    if (map_tready !== '1) begin
      fail($sformatf("reset: map_tready is %b after the core reloaded its configuration", map_tready));
    end
  endtask

  // both resets released around a held configuration write

  task automatic load_releases(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("release file %s is missing", path));
    end
    $fclose(handle);
    for (int i = 0; i < $size(release_words); i++) begin
      release_words[i] = NO_WORD;
    end
    $readmemh(path, release_words);
    release_count = int'(release_words[0]);
    if (release_words[0] == NO_WORD || release_count < 1 || release_count > MAX_RELEASES
        || release_words[RELEASE_WORDS * release_count] == NO_WORD) begin
      fail($sformatf("release file %s: %0d releases", path, release_words[0]));
    end
    if (release_count >= phase_count) begin
      fail($sformatf("release file %s: %0d releases for %0d phases", path, release_count, phase_count));
    end
  endtask

  task automatic wait_phase_done(input int phase);
    bit done;
    do begin
      pause();
      done = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (lane_maps[n] > phase && expect_map[n] <= phase) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  // The release times count from a pclk edge, with clk edges 0.2 ns after
  // each ns of it. The model's outcome decides whether the write waits for the
  // transfer of the reset values, with map_tready already high, or completes
  // first and keeps the lanes closed until an apply.
  task automatic release_both_resets(input int index);
    int          base;
    int          phase;
    logic [11:0] address;
    logic [31:0] data;
    realtime     rst_n_rise;
    realtime     presetn_rise;
    bit          transfer_first;
    logic [31:0] ctrl_expected;
    logic [31:0] unused;
    bit          write_done;
    logic [LANES-1:0] ready_at_end;
    string       order;

    base = 1 + RELEASE_WORDS * index;
    phase = phase_count - release_count + index;
    address = release_words[base][11:0];
    data = release_words[base + 1][31:0];
    rst_n_rise = real'(release_words[base + 2]) / 1000.0;
    presetn_rise = real'(release_words[base + 3]) / 1000.0;
    transfer_first = release_words[base + 4][0];
    ctrl_expected = release_words[base + 5][31:0];

    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    for (int n = 0; n < lanes; n++) begin
      maps_ended[n] = 0;
      errors_ended[n] = 0;
      last_count[n] = 0;
    end
    repeat (3) @(posedge pclk);

    write_done = 1'b0;
    fork
      begin
        apb_access(1'b1, address, data, unused, 400);
        write_done = 1'b1;
      end
    join_none
    wait (apb_penable === 1'b1);
    @(posedge pclk);
    fork
      begin
        #(rst_n_rise);
        rst_n = 1'b1;
      end
      begin
        #(presetn_rise);
        presetn = 1'b1;
        reset_register_model();
      end
    join_none

    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    ready_at_end = map_tready;
    wait (write_done);
    order = transfer_first ? "transfer" : "write";
    $display("release %0d: %s first, map_tready %b as the held write of %s ended", index, order, ready_at_end,
             register_name(address));
    if (ready_at_end !== (transfer_first ? '1 : '0)) begin
      fail($sformatf("release %0d: map_tready %b as the held write of %s ended, the model has the %s first", index,
                     ready_at_end, register_name(address), order));
    end

    if (!transfer_first) begin
      lanes_closed = 1'b1;
    end
    poll_register(ADDR_CTRL, CTRL_CORE_RESET, '0, 100, "end of both resets");
    core_reset_seen = 1'b0;
    #(500 * clk_period);
    expect_register(ADDR_CTRL, ctrl_expected);
    if (!transfer_first) begin
      lanes_closed = 1'b0;
      apply_configuration();
    end
    phase_ready = phase;
    wait_phase_done(phase);
    check_status_registers();
  endtask

  task automatic run_releases();
    if (clk_period != 1.0) begin
      fail($sformatf("releases: the release times are for a 1 ns clk, not %0.3f ns", clk_period));
    end
    for (int index = 0; index < release_count; index++) begin
      release_both_resets(index);
    end
    if (dirty_shadow) begin
      apply_configuration();
    end
  endtask

  // run sequences

  // the run polls every 16 cycles to save simulation time
  task automatic pause();
    #(16 * clk_period);
  endtask

  task automatic wait_phase_started(input int phase);
    bit started;
    do begin
      pause();
      started = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (lane_maps[n] > phase && !map_started[n][phase]) begin
          started = 1'b0;
        end
      end
    end while (!started);
  endtask

  task automatic wait_cells(input int map, input int cells);
    bit reached;
    do begin
      pause();
      reached = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (source_map[n] != map || !source_active[n]) begin
          fail($sformatf("bench: lane %0d left map %0d before cell %0d", n, map, cells));
        end
        if (source_cell[n] < cells) begin
          reached = 1'b0;
        end
      end
    end while (!reached);
  endtask

  task automatic wait_all_done();
    bit done;
    do begin
      pause();
      done = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (expect_map[n] < lane_maps[n] - release_count) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  task automatic run_idle();
    write_register(ADDR_K, 32'd5);
    write_register(ADDR_ALPHA, 32'd200);
    write_register(ADDR_BETA, 32'd17);
    write_register(ADDR_SCALE, 32'h9AB);
    write_register(ADDR_RANGE_LO, 32'd3);
    write_register(ADDR_RANGE_HI, 32'd1000);
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_DOPPLER_MASK + 12'(4 * i), 32'hA5C3_0F96 ^ (32'h1111_1111 * i));
    end
    read_all_registers();
    apply_configuration();
    idle_from = cycle + 100;
    idle_checks = 1'b1;
    #(IDLE_CYCLES * clk_period);
    check_status_registers();
    expect_register(ADDR_CTRL, CTRL_CORE_VALID);
  endtask

  task automatic run_reset_core();
    if (phase_count != 3) begin
      fail("bench: reset_core needs three maps on every lane");
    end
    wait_phase_started(0);
    program_phase(1);
    apply_configuration();
    phase_ready = 1;
    wait_cells(0, 6000);
    while (records_total() == 0 && source_cell[0] < 20000) begin
      pause();
    end

    // the reset meets a full output path with det_tready low
    hold_ready_low = 1'b1;
    while (!lanes_stalled(500) && source_cell[0] < 36000) begin
      pause();
    end
    $display("core reset at cell %0d of lane 0, lanes stalled %0d", source_cell[0], lanes_stalled(500));
    pulse_core_reset();

    // the next configuration is written but not applied before the reset
    wait_phase_started(1);
    program_phase(2);
    reset_while_finishing(1);
  endtask

  // with test_mode high and scan_en low, each reset pin acts on its domain
  // at once, without the synchronizer or the stretch
  task automatic run_test_mode();
    logic [31:0] value;
    @(negedge clk);
    test_mode = 1'b1;

    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    reset_register_model();

    // no wait beyond the usual one, because the domain is already out of reset
    read_register(ADDR_K, value);

    assert_core_reset();
    #(40 * clk_period);
    release_core_reset();
    core_reset_seen = 1'b0;
    poll_register(ADDR_CTRL, CTRL_CORE_RESET, '0, 2, "core reset released in test mode");
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 20, "reload after a core reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic run_reset_apb();
    bit reached;
    wait_cells(0, 15000);

    // not applied, so the reset must drop it
    write_register(ADDR_K, config_shadow[0] == 32'd7 ? 32'd8 : 32'd7);
    pulse_apb_reset();
    expect_register(ADDR_STATUS, '0);
    read_all_registers();
    expect_register(ADDR_LANES, 32'(lanes));
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 20, "CTRL after an APB reset");

    // second reset once the status registers hold counts of ended maps
    do begin
      pause();
      reached = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (expect_map[n] < 1 || (source_map[n] == 1 && source_cell[n] < 1000)) begin
          reached = 1'b0;
        end
      end
    end while (!reached);
    check_status_registers();
    pulse_apb_reset();
    check_status_registers();
    read_all_registers();
    apb_reset_during_response();
    check_status_registers();
  endtask

  // presetn falls just after the edge that raised apb_pready, so the read
  // stays open through the reset and completes after it
  task automatic apb_reset_during_response();
    logic [31:0] value;
    fork
      apb_access(1'b0, ADDR_K, '0, value, 40);
    join_none
    do begin
      @(posedge pclk);
      #0.1;
    end while (apb_pready !== 1'b1);
    presetn = 1'b0;
    #0.5;
    if (apb_pready !== 1'b0) begin
      fail("reset: apb_pready is high before the first pclk edge after presetn fell");
    end
    repeat (6) @(posedge pclk);
    release_apb_reset();
  endtask

  // lane 0 ends one-cell maps until ERRORS reads 255. the next flagged map
  // wraps it to 0 and must still set FRAME_ERROR.
  task automatic wait_short_maps();
    bit done;
    do begin
      pause();
      done = 1'b1;
      for (int n = 0; n < lanes; n++) begin
        if (short_left[n] != 0 || short_ended[n] != short_sent[n]) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  task automatic run_error_wrap();
    check_status_registers();
    short_maps_on = 1'b1;
    short_left[0] = 255 - errors_ended[0] % 256;
    cycle_budget += 100 * short_left[0];
    wait_short_maps();
    check_status_registers();
    clear_frame_errors(status_shadow);

    short_left[0] = 1;
    wait_short_maps();
    poll_register(ADDR_ERRORS, 32'hFF, '0, 50, "ERRORS after 256 flagged maps");
    poll_register(ADDR_STATUS, 32'h1, 32'h1, 50, "flagged map that wraps ERRORS to 0");
    check_status_registers();
    short_maps_on = 1'b0;
  endtask

  // the first map that ends flagged sets its lane's STATUS bit, and a write of one clears it
  task automatic watch_frame_errors();
    int          lane;
    int          ended;
    logic [31:0] bit_mask;
    logic [31:0] value;
    wait (first_flag_lane >= 0);
    lane = first_flag_lane;
    ended = maps_ended[lane];
    bit_mask = 32'(1) << lane;
    poll_register(ADDR_STATUS, bit_mask, bit_mask, 50, "sticky framing error");
    read_register(ADDR_ERRORS + 12'(16 * lane), value);
    if (value == 32'(0)) begin
      fail($sformatf("status: ERRORS of lane %0d reads 0 with STATUS set", lane));
    end
    write_register(ADDR_STATUS, 32'(0));
    read_register(ADDR_STATUS, value);
    if ((value & bit_mask) == 0) begin
      fail($sformatf("status: FRAME_ERROR of lane %0d cleared by a write of 0 to it", lane));
    end
    write_register(ADDR_STATUS, bit_mask);
    read_register(ADDR_STATUS, value);
    if ((value & bit_mask) != 0 && maps_ended[lane] == ended) begin
      fail($sformatf("status: FRAME_ERROR of lane %0d still set after writing 1 to it (STATUS 0x%08h)", lane, value));
    end
    frame_check_done = 1'b1;
  endtask

  task automatic final_checks();
    bit stalled_run;
    stalled_run = ready_mode == READY_STALLS;
    ready_mode = READY_HIGH;
    #(300 * clk_period);
    if (map_tready !== '1) begin
      fail($sformatf("end: map_tready is %b after every map ended", map_tready));
    end
    check_status_registers();
    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 20, "CTRL at the end");
    if (status_shadow != '0) begin
      clear_frame_errors(status_shadow);
    end
    if (test_name == "framing" && !frame_check_done) begin
      fail("framing: no map ended with the framing error flag");
    end
    if (test_name == "apply" && writes_held == 0) begin
      fail("apply: no configuration write waited for the transfer in progress");
    end
    if (stalled_run && stalls_checked == 0) begin
      fail("backpressure: no long stall met a lane in the middle of its map");
    end
  endtask

  initial begin : run
    string case_name;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = NO_WORD;
    end
    reset_register_model();

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    bench_state = 32'h9E37_79B9 ^ seed;
    ready_state = 32'h85EB_CA6B ^ seed;
    for (int n = 0; n < LANES; n++) begin
      gap_state[n] = 32'hC2B2_AE35 ^ (seed * 32'(n + 1));
    end

    case_name = test_name;
    case (test_name)
      "workload": begin
        valid_mode = VALID_FULL;
        ready_mode = READY_HIGH;
      end
      "partial": begin
        case_name = "workload";
        valid_mode = VALID_THIRD;
        ready_mode = READY_HIGH;
      end
      "idle": begin
        case_name = "";
        ready_mode = READY_HIGH;
      end
      "edges", "rank", "weights", "masks", "apply", "framing", "reset_core", "reset_apb": begin
        valid_mode = VALID_GAPS;
        ready_mode = READY_MOSTLY;
      end
      "backpressure": begin
        valid_mode = VALID_FULL;
        ready_mode = READY_STALLS;
        stall_section = 3000;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (case_name != "") begin
      load_case($sformatf("%s/%s.hex", case_dir, case_name));
    end
    if (test_name == "reset_apb") begin
      load_releases($sformatf("%s/reset_apb_releases.hex", case_dir));
    end

    power_on();
    if (test_name == "framing") begin
      fork
        watch_frame_errors();
      join_none
    end
    if (test_name == "idle") begin
      run_idle();
    end else begin
      program_phase(0);
      apply_configuration();
      phase_ready = 0;
      for (int j = 1; j < phase_count - release_count && test_name != "reset_core"; j++) begin
        wait_phase_started(j - 1);
        program_phase(j);
        apply_configuration();
        phase_ready = j;
      end

      case (test_name)
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        default: ;
      endcase

      if (test_name == "partial") begin
        while (first_cell_cycle < 0 || cycle < first_cell_cycle + PARTIAL_CYCLES) begin
          pause();
        end
      end else begin
        wait_all_done();
        if (test_name == "reset_core") begin
          reset_in_flight();
          reset_during_transfer();
          pulse_idle_core_reset();
        end
        if (test_name == "reset_apb") begin
          run_test_mode();
          run_releases();
        end
        if (test_name == "framing") begin
          run_error_wrap();
        end
        final_checks();
      end
    end

    for (int n = 0; n < lanes; n++) begin
      $display("lane %0d: %0d records, %0d maps ended", n, records_received[n], expect_map[n]);
    end
    $display("%0d configuration writes waited for a transfer", writes_held);
    $display("%0d cycles", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
