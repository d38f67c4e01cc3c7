--- a/tb/saluda_cfar_tb.sv
+++ b/tb/saluda_cfar_tb.sv
@@ -12,6 +12,7 @@
   localparam int IDLE_CYCLES = 20000;
   localparam int SHORT_BEAM = 900;
   localparam int RELEASE_WORDS = 6;
+  localparam int FLOOR_PHASES = 8;
   localparam int MAX_RELEASES = 8;
   localparam logic [63:0] NO_WORD = '1;
 
@@ -25,6 +26,7 @@
   localparam logic [11:0] ADDR_RANGE_HI = 12'h01C;
   localparam logic [11:0] ADDR_DOPPLER_MASK = 12'h020;
   localparam logic [11:0] ADDR_LANES = 12'h040;
+  localparam logic [11:0] ADDR_FLOOR = 12'h044;
   localparam logic [11:0] ADDR_MAPS = 12'h100;
   localparam logic [11:0] ADDR_DETECTIONS = 12'h104;
   localparam logic [11:0] ADDR_ERRORS = 12'h108;
@@ -119,7 +121,8 @@
   // run settings
   int          lanes = LANES;
   string       test_name = "";
-  string       case_dir = "tests/cases";
+  // the runs start from the project root, and the copy reads its own cases
+  string       case_dir = "build/floor/src/tests/cases";
   int unsigned seed = 1;
   valid_mode_t valid_mode = VALID_FULL;
   ready_mode_t ready_mode = READY_HIGH;
@@ -160,7 +163,7 @@
   logic [15:0] source_value [LANES] = '{default: 16'h0};
   logic [9:0]  source_beam [LANES] = '{default: 10'h0};
   logic [31:0] source_mask [LANES] = '{default: 32'h0};
-  logic [31:0] source_floor [LANES] = '{default: 32'h0};
+  logic [31:0] source_base [LANES] = '{default: 32'h0};
   int          source_gap [LANES] = '{default: 0};
   logic [31:0] gap_state [LANES] = '{default: 32'h1};
   bit          map_started [LANES][MAX_MAPS] = '{default: '{default: 1'b0}};
@@ -214,8 +217,9 @@
   int          request_max_waits = 1;
   logic [31:0] response_data = '0;
   int          writes_held = 0;
+  int          response_waits = 0;
   logic [31:0] bench_state = 32'h1;
-  logic [31:0] config_shadow [14];
+  logic [31:0] config_shadow [15];
   bit          dirty_shadow = 1'b0;
 
   function automatic logic [31:0] xorshift(input logic [31:0] x);
@@ -276,13 +280,18 @@
   function automatic bit is_config(input logic [11:0] address);
     logic [11:0] word;
     word = address & 12'hFFC;
-    return word >= ADDR_K && word <= ADDR_DOPPLER_MASK + 12'h01C;
+    return (word >= ADDR_K && word <= ADDR_DOPPLER_MASK + 12'h01C) || word == ADDR_FLOOR;
+  endfunction
+
+  // FLOOR sits after LANES, so it takes the shadow entry after DOPPLER_MASK 7
+  function automatic int shadow_index(input logic [11:0] word);
+    return word == ADDR_FLOOR ? 14 : int'(word - ADDR_K) / 4;
   endfunction
 
   function automatic bit is_listed(input logic [11:0] address);
     logic [11:0] word;
     word = address & 12'hFFC;
-    if (word <= ADDR_LANES) begin
+    if (word <= ADDR_FLOOR) begin
       return 1'b1;
     end
     return word >= ADDR_MAPS && word < ADDR_MAPS + 12'(16 * lanes) && word[3:2] != 2'd3;
@@ -300,6 +309,7 @@
       ADDR_ALPHA, ADDR_BETA: return 32'hFF;
       ADDR_SCALE: return 32'hFFF;
       ADDR_RANGE_LO, ADDR_RANGE_HI: return 32'h3FF;
+      ADDR_FLOOR: return 32'hFFFF;
       default: return 32'hFFFF_FFFF;
     endcase
   endfunction
@@ -317,6 +327,7 @@
       ADDR_RANGE_LO: return "RANGE_LO";
       ADDR_RANGE_HI: return "RANGE_HI";
       ADDR_LANES: return "LANES";
+      ADDR_FLOOR: return "FLOOR";
       default: ;
     endcase
     if (word >= ADDR_DOPPLER_MASK && word < ADDR_LANES) begin
@@ -342,6 +353,7 @@
     for (int i = 6; i < 14; i++) begin
       config_shadow[i] = 32'hFFFF_FFFF;
     end
+    config_shadow[14] = 32'd0;
     dirty_shadow = 1'b0;
     status_shadow = '0;
   endfunction
@@ -350,9 +362,9 @@
     logic [11:0] word;
     word = address & 12'hFFC;
     if (is_config(word)) begin
-      if (value !== config_shadow[(word - ADDR_K) / 4]) begin
+      if (value !== config_shadow[shadow_index(word)]) begin
         fail($sformatf("APB: %s read 0x%08h, expected 0x%08h", register_name(word), value,
-                       config_shadow[(word - ADDR_K) / 4]));
+                       config_shadow[shadow_index(word)]));
       end
     end else if (word == ADDR_CTRL) begin
       if (value[31:4] !== '0 || value[1] !== dirty_shadow) begin
@@ -379,7 +391,7 @@
     logic [11:0] word;
     word = address & 12'hFFC;
     if (is_config(word)) begin
-      config_shadow[(word - ADDR_K) / 4] = value & field_mask(word);
+      config_shadow[shadow_index(word)] = value & field_mask(word);
       dirty_shadow = 1'b1;
     end else if (word == ADDR_CTRL && value[0]) begin
       dirty_shadow = 1'b0;
@@ -433,6 +445,7 @@
         @(negedge pclk);
       end
       response_data = apb_prdata;
+      response_waits = waits;
       error = apb_pslverr;
       @(negedge pclk);
       apb_psel = 1'b0;
@@ -501,7 +514,7 @@
 
   task automatic read_all_registers();
     logic [31:0] value;
-    for (int word = 0; word <= 16; word++) begin
+    for (int word = 0; word <= 17; word++) begin
       if (12'(4 * word) != ADDR_CTRL && 12'(4 * word) != ADDR_STATUS) begin
         read_register(12'(4 * word), value);
       end
@@ -608,6 +621,9 @@
       doppler = case_words[offset + 8 + i / 2];
       write_register(ADDR_DOPPLER_MASK + 12'(4 * i), i % 2 == 0 ? doppler[31:0] : doppler[63:32]);
     end
+    if (32'(case_words[offset + 2][47:32]) != config_shadow[14]) begin
+      write_register(ADDR_FLOOR, (bench_random() & ~32'hFFFF) | 32'(case_words[offset + 2][47:32]));
+    end
     read_all_registers();
     read_register(ADDR_CTRL, value);
   endtask
@@ -662,7 +678,7 @@
     source_beam[n] = case_words[offset + 1][9:0];
     source_state[n] = case_words[offset + 12][31:0];
     source_mask[n] = case_words[offset + 13][31:0];
-    source_floor[n] = case_words[offset + 14][31:0];
+    source_base[n] = case_words[offset + 14][31:0];
     source_last[n] = int'(case_words[offset + 15]);
     source_cell[n] = 0;
     source_gap[n] = 0;
@@ -673,7 +689,7 @@
   task automatic next_cell(input int n);
     int unsigned key;
     source_state[n] = xorshift(source_state[n]);
-    source_value[n] = 16'(source_floor[n] + (source_state[n] & source_mask[n]));
+    source_value[n] = 16'(source_base[n] + (source_state[n] & source_mask[n]));
     if (source_cell[n] < MAP_CELLS) begin
       key = (source_block[n] << 18) | source_cell[n];
       if (target_value.exists(key)) begin
@@ -994,7 +1010,8 @@
 
   // resets
 
-  task automatic release_apb_reset();
+  task automatic release_apb_reset(input logic write = 1'b0, input logic [11:0] address = ADDR_K,
+                                   input logic [31:0] data = '0);
     logic [31:0] value;
     @(posedge pclk);
     #1.7;
@@ -1002,15 +1019,16 @@
     reset_register_model();
 
     // the first access meets the reset synchronizer, so it may wait a few cycles
-    apb_access(1'b0, ADDR_K, '0, value, 8);
+    apb_access(write, address, data, value, 8);
   endtask
 
-  task automatic pulse_apb_reset();
+  task automatic pulse_apb_reset(input logic write = 1'b0, input logic [11:0] address = ADDR_K,
+                                 input logic [31:0] data = '0);
     @(posedge pclk);
     #1.1;
     presetn = 1'b0;
     repeat (6) @(posedge pclk);
-    release_apb_reset();
+    release_apb_reset(write, address, data);
   endtask
 
   task automatic power_on();
@@ -1042,13 +1060,13 @@
     end
 
     // errors and address decoding
-    read_register(12'h044, value);
+    read_register(12'h048, value);
     read_register(12'h0FC, value);
     read_register(ADDR_MAPS + 12'h00C, value);
     read_register(ADDR_MAPS + 12'(16 * lanes), value);
     read_register(12'hFFC, value);
     read_register(ADDR_K | 12'h3, value);
-    write_register(12'h044, bench_random());
+    write_register(12'h048, bench_random());
     write_register(ADDR_LANES, 32'h7);
     write_register(ADDR_DETECTIONS, bench_random());
     write_register(ADDR_K, 32'd0);
@@ -1425,6 +1443,7 @@
     for (int i = 0; i < 8; i++) begin
       write_register(ADDR_DOPPLER_MASK + 12'(4 * i), 32'hA5C3_0F96 ^ (32'h1111_1111 * i));
     end
+    write_register(ADDR_FLOOR, 32'h0000_9C3E);
     read_all_registers();
     apply_configuration();
     idle_from = cycle + 100;
@@ -1600,6 +1619,139 @@
     frame_check_done = 1'b1;
   endtask
 
+  // threshold floor
+
+  // an apply after a reset sends registers that no program_phase wrote, so
+  // they are held to the phase's configuration first
+  task automatic expect_phase_registers(input int phase);
+    int          offset;
+    logic [63:0] doppler;
+    offset = block_offset[phase_block[phase]];
+    if (32'(case_words[offset + 2][4:0]) != config_shadow[0] || 32'(case_words[offset + 2][47:32]) != config_shadow[14]) begin
+      fail($sformatf("bench: K %0d and FLOOR %0d do not hold phase %0d's configuration", config_shadow[0],
+                     config_shadow[14], phase));
+    end
+    for (int w = 1; w < 6; w++) begin
+      if (case_words[offset + 2 + w] != 64'(config_shadow[w])) begin
+        fail($sformatf("bench: %s differs from phase %0d", register_name(ADDR_K + 12'(4 * w)), phase));
+      end
+    end
+    for (int i = 0; i < 8; i++) begin
+      doppler = case_words[offset + 8 + i / 2];
+      if (doppler[32 * (i % 2) +: 32] != config_shadow[6 + i]) begin
+        fail($sformatf("bench: DOPPLER_MASK %0d differs from phase %0d", i, phase));
+      end
+    end
+  endtask
+
+  // the core leaves reset at the 34th clk edge after rst_n rises, and the
+  // access is set up in the pclk cycle that follows
+  task automatic wait_core_out_of_reset();
+    wait (rst_n === 1'b1);
+    repeat (CORE_RESET_CYCLES) @(posedge clk);
+  endtask
+
+  task automatic run_floor();
+    logic [31:0] value;
+    logic [31:0] floor;
+    bit          transfer_first;
+    bit [1:0]    orders_seen = 2'b00;
+    string       order;
+    int          write_delays [2] = '{0, 3};
+    if (phase_count != FLOOR_PHASES) begin
+      fail($sformatf("bench: floor needs %0d maps on every lane", FLOOR_PHASES));
+    end
+
+    // the highest floor, applied while phase 0 streams, and a FLOOR write
+    // that meets the transfer waits for it and stays out of it
+    wait_phase_started(0);
+    program_phase(1);
+    write_register(ADDR_CTRL, CTRL_APPLY);
+    write_register(ADDR_FLOOR, config_shadow[14] ^ 32'h0000_7FFF);
+    if (response_waits < 2) begin
+      fail("floor: a FLOOR write during a transfer ended without waiting");
+    end
+    poll_register(ADDR_CTRL, CTRL_APPLY | CTRL_DIRTY | CTRL_CORE_VALID, CTRL_DIRTY | CTRL_CORE_VALID, 200,
+                  "apply met by a FLOOR write");
+    phase_ready = 1;
+
+    wait_phase_started(1);
+    program_phase(2);
+    apply_configuration();
+    phase_ready = 2;
+
+    // APB reset alone in mid-map: FLOOR reads 0 from the first access, and
+    // the next map still runs on the core's copy
+    wait_phase_started(2);
+    wait_cells(2, 2000);
+    check_status_registers();
+    pulse_apb_reset(1'b0, ADDR_FLOOR);
+    read_all_registers();
+    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 20, "CTRL after an APB reset");
+    phase_ready = 3;
+
+    // a second APB reset with a FLOOR write as the first access, then an
+    // apply of the reset values and that floor while phase 3 streams
+    wait_phase_started(3);
+    wait_cells(3, 2000);
+    floor = 32'(case_words[block_offset[phase_block[4]] + 2][47:32]);
+    pulse_apb_reset(1'b1, ADDR_FLOOR, (bench_random() & ~32'hFFFF) | floor);
+    expect_register(ADDR_FLOOR, floor);
+    expect_register(ADDR_CTRL, CTRL_DIRTY | CTRL_CORE_VALID);
+    expect_phase_registers(4);
+    apply_configuration();
+    phase_ready = 4;
+
+    wait_phase_started(4);
+    program_phase(5);
+    apply_configuration();
+    phase_ready = 5;
+
+    // core reset alone in mid-map, a FLOOR read in the first cycle after it,
+    // and the reload through the handshake brings the floor back
+    wait_phase_started(5);
+    wait_cells(5, 4000);
+    assert_core_reset();
+    phase_ready = 6;
+    release_core_reset();
+    wait_core_out_of_reset();
+    expect_register(ADDR_FLOOR, config_shadow[14]);
+    core_reset_seen = 1'b0;
+    poll_register(ADDR_CTRL, 32'hF, CTRL_CORE_VALID, 100, "reload after a core reset");
+    check_status_registers();
+
+    // two core resets between maps, each with a FLOOR write soon after the
+    // core leaves reset. A write in the first pclk cycle completes before the
+    // reload starts, sets DIRTY and keeps the lanes closed. One that starts
+    // later meets the reload of the old floor and waits for it.
+    wait_phase_done(6);
+    floor = 32'(case_words[block_offset[phase_block[7]] + 2][47:32]);
+    foreach (write_delays[index]) begin
+      assert_core_reset();
+      release_core_reset();
+      wait_core_out_of_reset();
+      repeat (write_delays[index]) @(negedge pclk);
+      apb_access(1'b1, ADDR_FLOOR, (bench_random() & ~32'hFFFF) | floor, value, 64);
+      transfer_first = response_waits > 1;
+      orders_seen[transfer_first] = 1'b1;
+      core_reset_seen = 1'b0;
+      order = transfer_first ? "reload" : "write";
+      $display("floor: FLOOR write %0d pclk cycles after a core reset ended, %s first", write_delays[index], order);
+      if (!transfer_first) begin
+        lanes_closed = 1'b1;
+        #(500 * clk_period);
+      end
+      expect_register(ADDR_CTRL, transfer_first ? CTRL_DIRTY | CTRL_CORE_VALID : CTRL_DIRTY);
+      lanes_closed = 1'b0;
+      apply_configuration();
+    end
+    if (orders_seen != 2'b11) begin
+      fail("floor: the FLOOR writes after a core reset did not meet both orders");
+    end
+    expect_phase_registers(7);
+    phase_ready = 7;
+  endtask
+
   task automatic final_checks();
     bit stalled_run;
     stalled_run = ready_mode == READY_STALLS;
@@ -1657,7 +1809,7 @@
         case_name = "";
         ready_mode = READY_HIGH;
       end
-      "edges", "rank", "weights", "masks", "apply", "framing", "reset_core", "reset_apb": begin
+      "edges", "rank", "weights", "masks", "apply", "framing", "reset_core", "reset_apb", "floor": begin
         valid_mode = VALID_GAPS;
         ready_mode = READY_MOSTLY;
       end
@@ -1681,13 +1833,17 @@
         watch_frame_errors();
       join_none
     end
-    if (test_name == "idle") begin
+    // the floor run starts with the idle run's quiet stretch, because the
+    // bench has the twelve runs that the sign-off command allows
+    if (test_name == "idle" || test_name == "floor") begin
       run_idle();
-    end else begin
+      idle_checks = 1'b0;
+    end
+    if (test_name != "idle") begin
       program_phase(0);
       apply_configuration();
       phase_ready = 0;
-      for (int j = 1; j < phase_count - release_count && test_name != "reset_core"; j++) begin
+      for (int j = 1; j < phase_count - release_count && test_name != "reset_core" && test_name != "floor"; j++) begin
         wait_phase_started(j - 1);
         program_phase(j);
         apply_configuration();
@@ -1697,6 +1853,7 @@
       case (test_name)
         "reset_core": run_reset_core();
         "reset_apb": run_reset_apb();
+        "floor": run_floor();
         default: ;
       endcase
 
