ROUTE_SDC ?= constraints/func.sdc
ROUTE_REPORTS := $(BUILD)/reports
ROUTE_LOGS := $(BUILD)/logs
ROUTE_OPENROAD := openroad -exit -no_init -threads $(THREADS)
ROUTE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ROUTE_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

.PHONY: cts grt route eco finish gds final
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
final: gds

$(eval $(call stamp,cts,$(SETTINGS_CTS) $(RELEASE_ROUTE_SETTINGS) flow/cts.tcl flow/scan_restitch.tcl $(ROUTE_SDC) $(wildcard constraints/*.tcl) $(BUILD)/3_place.odb))
$(eval $(call stamp,grt,$(SETTINGS_GRT) flow/grt.tcl $(BUILD)/4_cts.odb))
$(eval $(call stamp,route,$(SETTINGS_DRT) flow/drt.tcl $(BUILD)/5_1_grt.odb))
SETTINGS_ECO := $(SETTINGS_DRT) flow/settings/eco.tcl flow/eco_route.tcl $(RELEASE_ROUTE_SETTINGS)
$(eval $(call stamp,eco,$(SETTINGS_ECO) flow/eco.tcl $(BUILD)/5_2_route.odb))
$(eval $(call stamp,eco2,$(SETTINGS_ECO) flow/eco.tcl $(BUILD)/5_3_eco.odb))
# a later release may put steps of its own between the rounds and the finish
FINISH_INPUT ?= $(BUILD)/5_4_eco.odb
$(eval $(call stamp,finish,$(SETTINGS_FINISH) flow/finish.tcl $(FINISH_INPUT)))
$(eval $(call stamp,gds,flow/gds.py $(BUILD)/6_final.def))
$(STAMPS)/cts.md5: $(BUILD)/3_place.odb
$(STAMPS)/grt.md5: $(BUILD)/4_cts.odb
$(STAMPS)/route.md5: $(BUILD)/5_1_grt.odb
$(STAMPS)/eco.md5: $(BUILD)/5_2_route.odb
$(STAMPS)/eco2.md5: $(BUILD)/5_3_eco.odb
$(STAMPS)/finish.md5: $(FINISH_INPUT)
$(STAMPS)/gds.md5: $(BUILD)/6_final.odb

# stage timing is also read at each corner in a session of its own, as sign-off reads it
$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(BUILD)/3_place.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(ROUTE_REPORTS) \
	  $(ROUTE_OPENROAD) flow/cts.tcl > $(ROUTE_LOGS)/4_cts.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/4_cts.log; exit 1; }
	@for corner in ss ff; do \
	  TIMING_STAGE=4_cts TIMING_CORNER=$$corner TIMING_ODB=$@ TIMING_TREE_BUILT=1 \
	    TIMING_REPORT_DIR=$(ROUTE_REPORTS) TIMING_SDC=$(ROUTE_SDC) \
	    $(ROUTE_OPENROAD) flow/report_timing.tcl > $(ROUTE_LOGS)/4_cts_timing_$$corner.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/4_cts_timing_$$corner.log; exit 1; }; \
	  tail -n 1 $(ROUTE_LOGS)/4_cts_timing_$$corner.log; \
	done
	@head -n 4 $(ROUTE_REPORTS)/4_cts_clock.txt

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(BUILD)/4_cts.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(ROUTE_REPORTS) \
	  $(ROUTE_OPENROAD) flow/grt.tcl > $(ROUTE_LOGS)/5_1_grt.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/5_1_grt.log; exit 1; }
	@grep -E '^grt ' $(ROUTE_LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(STAMPS)/route.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(BUILD)/5_1_grt.odb OUTPUT_DB=$@ REPORT_DIR=$(ROUTE_REPORTS) \
	  $(ROUTE_OPENROAD) flow/drt.tcl > $(ROUTE_LOGS)/5_2_route.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/5_2_route.log; exit 1; }
	@grep -E 'Number of violations' $(ROUTE_LOGS)/5_2_route.log | tail -n 1

# A routed database that meets timing passes through unchanged. Otherwise the
# repaired nets are routed again on the router's own thread count. A second
# round takes what the new wires of the first still miss.
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(BUILD)/5_2_route.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(ROUTE_REPORTS) \
	  flow/eco_attempts.sh $(ROUTE_LOGS)/5_3_eco.log $(ROUTE_OPENROAD) flow/eco.tcl \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/5_3_eco.log; exit 1; }
	@grep -E '^eco ' $(ROUTE_LOGS)/5_3_eco.log

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco2.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(BUILD)/5_3_eco.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(ROUTE_REPORTS) \
	  flow/eco_attempts.sh $(ROUTE_LOGS)/5_4_eco.log $(ROUTE_OPENROAD) flow/eco.tcl \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/5_4_eco.log; exit 1; }
	@grep -E '^eco ' $(ROUTE_LOGS)/5_4_eco.log

# the picture is drawn by the gui without a display
$(BUILD)/6_final.odb: $(STAMPS)/finish.md5
	@mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS)
	INPUT_DB=$(FINISH_INPUT) OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(ROUTE_REPORTS) \
	  QT_QPA_PLATFORM=offscreen $(ROUTE_OPENROAD) flow/finish.tcl > $(ROUTE_LOGS)/6_final.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/6_final.log; exit 1; }
	@grep -E '^final ' $(ROUTE_LOGS)/6_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# the SRAM models have no layout, so their cells stay empty black boxes
$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	klayout -zz -rd layout_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(ROUTE_LEFS)" -rd gds_files="$(ROUTE_GDS)" \
	  -rd def_file=$(BUILD)/6_final.def -rd top_name=$(TOP) -rd allowed_empty='fake.*' \
	  -rd out_file=$@ -r flow/gds.py > $(ROUTE_LOGS)/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ROUTE_LOGS)/6_gds.log; exit 1; }
	@tail -n 1 $(ROUTE_LOGS)/6_gds.log

# insertion delay at both corners, each in a session of its own
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_DB)),$(BUILD)/6_final.spef)
.PHONY: check_clock
check_clock: $(CLOCK_DB)
	@mkdir -p $(ROUTE_LOGS)
	@status=0; for corner in ss ff; do \
	  INPUT_DB=$< SPEF=$(CLOCK_SPEF) SDC=$(ROUTE_SDC) CLOCK_CORNER=$$corner \
	    $(ROUTE_OPENROAD) flow/check_clock.tcl > $(ROUTE_LOGS)/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|MISS|     |parasitics|check_clock)' $(ROUTE_LOGS)/check_clock_$$corner.log; \
	done; exit $$status

# rst_n through the core reset synchronizer's clear to the handshake ports, at
# both corners, against the window that the interface specification gives
# (section Resets). The database is not a prerequisite, so that a copy taken
# from another run is never rebuilt.
RESET_DB ?= $(BUILD)/6_final.odb
RESET_SPEF ?= $(BUILD)/6_final.spef
RESET_LOGS ?= $(ROUTE_LOGS)
RESET_WINDOW_LIMITS := ss 120 ff 45
.PHONY: reset-window
reset-window:
	@mkdir -p $(RESET_LOGS)
	@status=0; set -- $(RESET_WINDOW_LIMITS); \
	while [ $$# -gt 0 ]; do \
	  corner=$$1; limit=$$2; shift 2; \
	  RESET_CORNER=$$corner RESET_WINDOW_LIMIT=$$limit INPUT_DB=$(RESET_DB) SPEF=$(RESET_SPEF) SDC=$(ROUTE_SDC) \
	    $(ROUTE_OPENROAD) flow/reset_window.tcl > $(RESET_LOGS)/reset_window_$$corner.log 2>&1 \
	    || { status=1; grep -q '^reset_window' $(RESET_LOGS)/reset_window_$$corner.log \
	         || tail -n 30 $(RESET_LOGS)/reset_window_$$corner.log; }; \
	  sed -n '/^corner/,/^reset_window/p' $(RESET_LOGS)/reset_window_$$corner.log; \
	done; exit $$status

# reset assertion: every path from a reset pin through a synchronizer's clear
# or preset arc ends at a reset module's flop or a handshake output. On the
# synthesized netlist by default, or on a database with RESET_PATHS_ODB.
RESET_PATHS_NETLIST ?= $(BUILD)/1_synth.v
RESET_PATHS_ODB ?=
RESET_PATHS_LOG ?= $(ROUTE_LOGS)/reset_paths.log
.PHONY: reset-paths reset-paths-selftest
reset-paths:
	@mkdir -p $(dir $(RESET_PATHS_LOG))
	@RESET_NETLIST=$(RESET_PATHS_NETLIST) RESET_ODB=$(RESET_PATHS_ODB) \
	  $(ROUTE_OPENROAD) flow/reset_paths.tcl > $(RESET_PATHS_LOG) 2>&1; status=$$?; \
	grep -E '^(reset_paths|  untimed|  \.\.\.|RESET-PATHS)' $(RESET_PATHS_LOG); \
	grep -q '^RESET-PATHS PASS' $(RESET_PATHS_LOG) || status=1; \
	exit $$status

# the check on a netlist whose configuration request takes the port reset
reset-paths-selftest: | $(SYNTH_LIBS)
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) LANES=$(LANES) THREADS=$(THREADS) \
	  tests/reset_paths/run_selftest.sh build/reset_paths_selftest
