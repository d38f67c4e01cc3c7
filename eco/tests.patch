--- a/tests/unit/Makefile
+++ b/tests/unit/Makefile
@@ -6,7 +6,9 @@
 VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -O2
 
 RANKER_RTL := $(addprefix $(ROOT)/rtl/,saluda_pkg.sv ranker.sv kth_select.sv)
-DESIGN_RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
+# the copy's design.json names its files from the project root, so they are
+# taken from this tree's rtl by name
+DESIGN_RTL := $(addprefix $(ROOT)/rtl/,$(shell python3 -c "import json, os; print(' '.join(os.path.basename(name) for name in json.load(open('$(ROOT)/design.json'))['files']))"))
 LANE_RTL := $(filter-out %/saluda_cfar.sv,$(DESIGN_RTL))
 MODELS := icg_model.sv $(ROOT)/tb/macros/fakeram_256x64.sv $(ROOT)/tb/macros/fakeregfile_64x64.sv
 
--- a/tests/unit/core_tb.sv
+++ b/tests/unit/core_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] RANGE_HI = 12'h01c;
   localparam logic [11:0] MASK = 12'h020;
   localparam logic [11:0] LANES_REG = 12'h040;
+  localparam logic [11:0] FLOOR = 12'h044;
   localparam logic [11:0] MAPS = 12'h100;
   localparam logic [11:0] DETECTIONS = 12'h104;
   localparam logic [11:0] ERRORS = 12'h108;
@@ -255,9 +256,10 @@
     expect_read(MASK + 12'h01c, 32'hffff_ffff, "DOPPLER_MASK 7");
     expect_read(LANES_REG, LANES, "LANES");
     expect_read(MAPS + 12'h010, 0, "MAPS 1");
+    expect_read(FLOOR, 0, "FLOOR");
 
     // errors
-    expect_error(1'b0, 12'h044, 0, "read of an unlisted address");
+    expect_error(1'b0, 12'h048, 0, "read of an unlisted address");
     expect_error(1'b0, 12'h10c, 0, "read of an unlisted status word");
     expect_error(1'b0, 12'h130, 0, "read of a lane that does not exist");
     expect_error(1'b1, LANES_REG, 2, "write of LANES");
@@ -355,6 +357,8 @@
     expect_read(STATUS, 0, "FRAME_ERROR after clearing");
 
     // apb reset alone, with an access in the first cycle after it
+    apb_write(FLOOR, 32'hbeef_1234);
+    expect_read(FLOOR, 32'h1234, "FLOOR before an APB reset");
     @(negedge pclk);
     presetn = 1'b0;
     repeat (3) @(negedge pclk);
@@ -362,6 +366,7 @@
     apb_read(CTRL, data);
     check(data[3:0] == 4'b1000, $sformatf("CTRL reads %0h in the first access after an APB reset", data));
     expect_read(SCALE, 128, "SCALE after an APB reset");
+    expect_read(FLOOR, 0, "FLOOR after an APB reset");
     expect_read(MASK, 32'hffff_ffff, "DOPPLER_MASK 0 after an APB reset");
     repeat (100) @(posedge pclk);
     expect_read(MAPS + 12'h020, 1, "MAPS of lane 2 after an APB reset");
--- a/tests/unit/lane_tb.sv
+++ b/tests/unit/lane_tb.sv
@@ -109,7 +109,9 @@
         smaller = 64'(lk > gk ? gk : lk);
         level = (64'(setting.scale) * (64'(setting.alpha) * greater + 64'(setting.beta) * smaller)) >> 15;
         power = cells[d * 1024 + r];
-        if (64'(power) > level && r >= int'(setting.range_lo) && r <= int'(setting.range_hi) && setting.doppler_mask[d]) begin
+        if (64'(power) > level && power > setting.floor && r >= int'(setting.range_lo) && r <= int'(setting.range_hi)
+            && setting.doppler_mask[d]) begin
+          level = level > 64'(setting.floor) ? level : 64'(setting.floor);
           expected.push_back({1'b0, 2'(LANE), 10'(beam), 8'(d), 10'(r), 1'b0, power, level[15:0]});
           count++;
         end
@@ -241,6 +243,7 @@
     setting[1].alpha = 8'd200;
     setting[1].beta = 8'd30;
     setting[1].scale = 12'h0c0;
+    setting[1].floor = 16'd40000;
     setting[2] = saluda_pkg::CONFIG_DEFAULT;
     setting[2].k = 5'd3;
     setting[2].alpha = 8'd255;
--- a/tests/floor/planted_faults.py
+++ b/tests/floor/planted_faults.py
@@ -0,0 +1,155 @@
+#!/usr/bin/env python3
+import argparse
+import json
+import re
+import shutil
+import subprocess
+import sys
+from pathlib import Path
+
+# run from the project root, where the bench finds the copy's cases
+SOURCE = Path("build/floor/src")
+WORK = Path("build/floor/faults")
+RUN_SECONDS = 120
+
+VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "-O2",
+             "--timescale", "1ns/1ps", "--top-module", "saluda_cfar_tb"]
+
+# name, changes (file, text, replacement), runs that must fail
+FAULTS = [
+    ("FLOOR resets to 1",
+     [("rtl/saluda_pkg.sv", "FLOOR_DEFAULT = 16'd0;", "FLOOR_DEFAULT = 16'd1;")],
+     ["workload"]),
+    ("compare against max(T, FLOOR) on 16 bits",
+     [("rtl/decision.sv",
+       "assign above = (threshold[21:16] == 6'd0) && (power > threshold[15:0]) && (power > floor);",
+       "assign above = power > ((floor > threshold[15:0]) ? floor : threshold[15:0]);")],
+     ["weights"]),
+    ("P equal to FLOOR detected",
+     [("rtl/decision.sv", "(power > floor);", "(power >= floor);")],
+     ["floor"]),
+    ("record carries T",
+     [("rtl/decision.sv",
+       "detect_threshold <= (floor > threshold[15:0]) ? floor : threshold[15:0];",
+       "detect_threshold <= threshold[15:0];")],
+     ["floor"]),
+    ("FLOOR compared on 15 bits",
+     [("rtl/decision.sv", "(power > floor);", "(power > {1'b0, floor[14:0]});")],
+     ["floor"]),
+    ("decision takes the core's floor, not the lane's copy",
+     [("rtl/cfar_lane.sv", ".floor(lane_config.floor),", ".floor(core_config.floor),")],
+     ["floor"]),
+    ("FLOOR write does not wait for a transfer",
+     [("rtl/apb_regs.sv",
+       "assign hold = apb_pwrite && is_config && transfer_busy;",
+       "assign hold = apb_pwrite && is_config && !is_floor && transfer_busy;")],
+     ["floor"]),
+    ("FLOOR write does not set DIRTY",
+     [("rtl/apb_regs.sv", "assign config_write = write && is_config;",
+       "assign config_write = write && is_config && !is_floor;")],
+     ["floor"]),
+    ("FLOOR kept through an APB reset",
+     [("rtl/apb_regs.sv", "floor <= saluda_pkg::FLOOR_DEFAULT;", "floor <= floor;")],
+     ["floor"]),
+    ("an APB reset raises the transfer request",
+     [("rtl/config_request.sv", "    if (rst) begin\n      request <= 1'b0;", "    if (rst) begin\n      request <= 1'b1;")],
+     ["floor"]),
+    ("lanes take FLOOR from the register file",
+     [("rtl/saluda_cfar.sv", "      .core_config(core_config),",
+       "      .core_config({registers.floor, core_config[$bits(core_config)-17:0]}),")],
+     ["floor"]),
+    ("a core reset clears FLOOR",
+     [("rtl/apb_regs.sv", "    .enable(rst || (write && is_floor)),", "    .enable(rst || core_reset || (write && is_floor)),"),
+      ("rtl/apb_regs.sv", "    if (rst) begin\n      floor <= saluda_pkg::FLOOR_DEFAULT;",
+       "    if (rst || core_reset) begin\n      floor <= saluda_pkg::FLOOR_DEFAULT;")],
+     ["floor"]),
+]
+
+
+def slug(name):
+    return "".join(c if c.isalnum() else "_" for c in name.lower()).strip("_")
+
+
+def build(rtl_dir, obj_dir):
+    design = json.loads((SOURCE / "design.json").read_text())
+    files = [str(rtl_dir / Path(name).name) for name in design["files"]]
+    files += design["bench"]["files"]
+    shutil.rmtree(obj_dir, ignore_errors=True)
+    obj_dir.mkdir(parents=True)
+    command = VERILATOR + ["-Mdir", str(obj_dir), str(SOURCE / "tests/unit/icg_model.sv")] + files
+    with open(obj_dir / "build.log", "w") as log:
+        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
+    if result.returncode != 0:
+        raise SystemExit(f"planted faults: build in {obj_dir} failed, see {obj_dir}/build.log")
+    return obj_dir / "Vsaluda_cfar_tb"
+
+
+def run(binary, test, log_path):
+    try:
+        result = subprocess.run([str(binary), f"+test={test}", "+period_ns=1"], capture_output=True, text=True,
+                                timeout=RUN_SECONDS)
+        text = result.stdout + result.stderr
+    except subprocess.TimeoutExpired:
+        text = f"timed out after {RUN_SECONDS} s\n"
+    log_path.write_text(text)
+    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
+    if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text:
+        return True, ""
+
+    # the bench's message starts with the simulation time and ends at BENCH FAIL
+    end = next((i for i, line in enumerate(lines) if line == "BENCH FAIL"), len(lines))
+    start = max((i for i in range(end) if re.match(r"\d+\.\d+ ns: ", lines[i])), default=max(end - 1, 0))
+    return False, " / ".join(line.strip() for line in lines[start:end]) or "no output"
+
+
+def plant(name, changes):
+    directory = WORK / slug(name)
+    rtl_dir = directory / "rtl"
+    shutil.rmtree(directory, ignore_errors=True)
+    shutil.copytree(SOURCE / "rtl", rtl_dir)
+    for file, text, replacement in changes:
+        path = directory / file
+        content = path.read_text()
+        if content.count(text) != 1:
+            raise SystemExit(f"planted faults: '{name}' matches {content.count(text)} places in {file}")
+        path.write_text(content.replace(text, replacement))
+    return directory, rtl_dir
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("faults", nargs="*", help="names of faults to plant, all by default")
+    arguments = parser.parse_args()
+    if not (SOURCE / "design.json").exists():
+        raise SystemExit(f"planted faults: no copy at {SOURCE}; run make floor-src first")
+
+    chosen = [fault for fault in FAULTS if not arguments.faults or fault[0] in arguments.faults]
+    if len(chosen) != len(arguments.faults or FAULTS):
+        raise SystemExit("planted faults: unknown fault name")
+
+    # the copy as patched must pass every run that a fault is held to
+    runs = sorted({test for fault in chosen for test in fault[2]})
+    directory, rtl_dir = plant("baseline", [])
+    binary = build(rtl_dir, directory / "obj")
+    failed = False
+    for test in runs:
+        passed, reason = run(binary, test, directory / f"{test}.log")
+        print(f"{'baseline':52} {test:10} {'pass' if passed else 'FAIL: ' + reason}")
+        failed |= not passed
+
+    for name, changes, tests in chosen:
+        directory, rtl_dir = plant(name, changes)
+        binary = build(rtl_dir, directory / "obj")
+        caught = False
+        for test in tests:
+            passed, reason = run(binary, test, directory / f"{test}.log")
+            caught |= not passed
+            print(f"{name:52} {test:10} {'passes, not caught' if passed else 'caught: ' + reason}")
+        failed |= not caught
+
+    print("planted faults: " + ("a fault was not caught or the copy fails" if failed else "every fault caught"))
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
