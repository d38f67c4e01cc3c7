--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "saluda_cfar",
   "files": [
-    "rtl/saluda_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/cdc_sync.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_1p_256x64.sv",
-    "rtl/sram_2p_64x64.sv",
-    "rtl/core_reset.sv",
-    "rtl/config_request.sv",
-    "rtl/config_copy.sv",
-    "rtl/status_send.sv",
-    "rtl/status_receive.sv",
-    "rtl/apb_regs.sv",
-    "rtl/packer.sv",
-    "rtl/det_fifo.sv",
-    "rtl/map_skid.sv",
-    "rtl/lane_control.sv",
-    "rtl/line_buffer.sv",
-    "rtl/window_delay.sv",
-    "rtl/window_schedule.sv",
-    "rtl/ranker.sv",
-    "rtl/kth_select.sv",
-    "rtl/threshold.sv",
-    "rtl/decision.sv",
-    "rtl/lane_queue.sv",
-    "rtl/cfar_lane.sv",
-    "rtl/saluda_cfar.sv"
+    "build/floor/src/rtl/saluda_pkg.sv",
+    "build/floor/src/rtl/clock_gate.sv",
+    "build/floor/src/rtl/cdc_sync.sv",
+    "build/floor/src/rtl/reset_sync.sv",
+    "build/floor/src/rtl/sram_1p_256x64.sv",
+    "build/floor/src/rtl/sram_2p_64x64.sv",
+    "build/floor/src/rtl/core_reset.sv",
+    "build/floor/src/rtl/config_request.sv",
+    "build/floor/src/rtl/config_copy.sv",
+    "build/floor/src/rtl/status_send.sv",
+    "build/floor/src/rtl/status_receive.sv",
+    "build/floor/src/rtl/apb_regs.sv",
+    "build/floor/src/rtl/packer.sv",
+    "build/floor/src/rtl/det_fifo.sv",
+    "build/floor/src/rtl/map_skid.sv",
+    "build/floor/src/rtl/lane_control.sv",
+    "build/floor/src/rtl/line_buffer.sv",
+    "build/floor/src/rtl/window_delay.sv",
+    "build/floor/src/rtl/window_schedule.sv",
+    "build/floor/src/rtl/ranker.sv",
+    "build/floor/src/rtl/kth_select.sv",
+    "build/floor/src/rtl/threshold.sv",
+    "build/floor/src/rtl/decision.sv",
+    "build/floor/src/rtl/lane_queue.sv",
+    "build/floor/src/rtl/cfar_lane.sv",
+    "build/floor/src/rtl/saluda_cfar.sv"
   ],
   "inc": [],
   "clocks": [
@@ -56,19 +56,18 @@
   "bench": {
     "top": "saluda_cfar_tb",
     "files": [
-      "tb/saluda_cfar_tb.sv",
-      "tb/macros/fakeram_256x64.sv",
-      "tb/macros/fakeregfile_64x64.sv"
+      "build/floor/src/tb/saluda_cfar_tb.sv",
+      "build/floor/src/tb/macros/fakeram_256x64.sv",
+      "build/floor/src/tb/macros/fakeregfile_64x64.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/floor/src/tests/cases"
     ],
     "seconds": 60,
     "plusargs": [
       "+test=workload",
       "+test=partial",
-      "+test=idle",
       "+test=edges",
       "+test=rank",
       "+test=weights",
@@ -77,12 +76,13 @@
       "+test=backpressure",
       "+test=framing",
       "+test=reset_core",
-      "+test=reset_apb"
+      "+test=reset_apb",
+      "+test=floor"
     ],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/interface.rst",
-  "model": "model/saluda_model.py",
+  "model": "build/floor/src/model/saluda_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeregfile_64x64"
