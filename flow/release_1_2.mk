# Release 1.2 is implemented afresh from the copy's netlist, in a build folder of its
# own. Its stages are release 1.0's scripts, run by a make of their own on that
# folder with release 1.2's settings on top, so that release 1.0's stamps and
# databases are never touched.
R12_DIR := build/r12
R12_BUILD := $(R12_DIR)/$(TOP)
R12_SETTINGS := flow/settings/release_1_2.tcl
R12_ROUTE_SETTINGS := flow/settings/release_1_2_route.tcl
R12_DELAY_SETTINGS_FILE := flow/settings/release_1_2_delay.tcl
R12_NETLIST := $(R12_BUILD)/1_synth_copy.v
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_BUILD) STAMPS=$(R12_DIR)/stamps \
  PNR_NETLIST=$(R12_NETLIST) RELEASE_SETTINGS=$(R12_SETTINGS) RELEASE_ROUTE_SETTINGS=$(R12_ROUTE_SETTINGS) \
  RELEASE_DELAY_SETTINGS=$(R12_DELAY_SETTINGS_FILE) \
  GATESIM_DIR=$(R12_DIR)/gatesim POWER_DIR=$(R12_DIR)/power POWER_BENCH="$(FLOOR_BENCH)" \
  FINISH_INPUT=$(R12_BUILD)/5_7_open.odb

# release 1.2's own targets, measured by the checks below
R12_CLOCK_LIMITS := CLOCK_INSERTION_LIMIT=320 CLOCK_SKEW_LIMITS="clk 80 pclk 48.5"
R12_POWER_LIMITS := POWER_LIMITS_MW="workload 21.0 partial 8.44 idle 2.05"
R12_HOLD_LIMITS := HOLD_CELLS_MAX=1200 HOLD_SCAN_MAX=100

export RELEASE_SETTINGS RELEASE_ROUTE_SETTINGS RELEASE_DELAY_SETTINGS

# The copy's netlist is copied in only when its content changes. The make of
# release 1.2's stages takes the copy as it stands, since with stamps of its own
# it would otherwise build the copy again.
ifeq ($(RELEASE_SETTINGS),)
$(R12_NETLIST): $(FLOOR_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endif

.PHONY: r12-netlist r12-place r12-global-place r12-cts r12-final r12-views r12-checks r12-handoff r12-handoff-check
.PHONY: r12-views-commit signoff-1.2
r12-netlist: $(R12_NETLIST)

r12-global-place: $(R12_NETLIST)
	$(R12_MAKE) global_place

r12-place: $(R12_NETLIST)
	$(R12_MAKE) place

r12-cts: $(R12_NETLIST)
	$(R12_MAKE) cts

r12-final: $(R12_NETLIST)
	$(R12_MAKE) final

r12-views: r12-final
	$(R12_MAKE) views

r12-handoff: r12-final
	$(R12_MAKE) handoff

r12-handoff-check: r12-final
	$(R12_MAKE) handoff-check

r12-views-commit: r12-views
	@mkdir -p views/1.2
	cp $(COMMITTED_VIEWS:%=$(R12_BUILD)/handoff/%) views/1.2/

# the project's own checks on the final database, each failing on a missed target
r12-checks: r12-final floor-src
	@status=0; \
	$(R12_CLOCK_LIMITS) $(R12_POWER_LIMITS) $(R12_MAKE) -k scan-shift x-check power-ratios check_clock reset-window reset-paths \
	  GATESIM_DB=$(R12_BUILD)/6_final.odb POWER_DB=$(R12_BUILD)/6_final.odb RESET_PATHS_ODB=$(R12_BUILD)/6_final.odb \
	  RESET_PATHS_LOG=$(R12_BUILD)/logs/reset_paths_final.log || status=1; \
	INPUT_DB=$(R12_BUILD)/6_final.odb RELEASE_SETTINGS=$(R12_SETTINGS) \
	  openroad -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl || status=1; \
	INPUT_DB=$(R12_BUILD)/6_final.odb openroad -exit -no_init -threads $(THREADS) flow/check_cells.tcl || status=1; \
	$(R12_HOLD_LIMITS) INPUT_DB=$(R12_BUILD)/6_final.odb REPORT=$(R12_BUILD)/reports/hold_cells.txt \
	  openroad -exit -no_init -threads $(THREADS) flow/hold_cells.tcl || status=1; \
	exit $$status

signoff-1.2: r12-final r12-views floor-src
	@status=0; \
	signoff run signoff/$(TOP)_1_2.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1_2 || status=1; \
	$(MAKE) --no-print-directory -k r12-checks || status=1; \
	exit $$status

# the hold-cell count seen to fail: one cell over its own count on release 1.0's
# final database, whose 4,788 cells also miss release 1.2's budget
.PHONY: hold-cells-selftest
hold-cells-selftest: $(BUILD)/6_final.odb
	THREADS=$(THREADS) tests/hold_cells/run_selftest.sh $< build/hold_cells_selftest

# Load pins that the rounds after routing leave below 10 ps of hold, in either
# mode, get delay cells of their own in two passes, with release 1.1's steps
# and settings. Those steps make room in fill, so the rounds' database is
# filled first, and nets left without a wire are routed last.
ifneq ($(RELEASE_SETTINGS),)
R12_DELAY_SETTINGS := flow/settings.tcl $(sort $(wildcard flow/settings/*.tcl)) flow/floor_room.tcl flow/floor_nets.tcl
R12_DELAY = INPUT_DB=$(1) OUTPUT_DB=$@ SDC=constraints/func.sdc SHIFT_SDC=$(FLOOR_SHIFT_SDC) REPORT_DIR=$(BUILD)/reports \
  openroad -exit -no_init -threads $(THREADS) flow/floor_delay.tcl > $(BUILD)/logs/$(2).log 2>&1 \
  || { rm -f $@; tail -n 30 $(BUILD)/logs/$(2).log; exit 1; }

$(eval $(call stamp,fill,flow/settings.tcl $(sort $(wildcard flow/settings/*.tcl)) flow/finish.tcl $(BUILD)/5_4_eco.odb))
$(eval $(call stamp,sinks,flow/settings.tcl $(sort $(wildcard flow/settings/*.tcl)) flow/clock_sinks.tcl $(BUILD)/5_4_fill.odb))
$(eval $(call stamp,sinks_route,$(R12_DELAY_SETTINGS) flow/floor_open.tcl $(BUILD)/5_4_sinks.odb))
$(eval $(call stamp,delay,$(R12_DELAY_SETTINGS) flow/floor_delay.tcl $(FLOOR_SHIFT) $(BUILD)/5_4_routed.odb))
$(eval $(call stamp,delay2,$(R12_DELAY_SETTINGS) flow/floor_delay.tcl $(FLOOR_SHIFT) $(BUILD)/5_5_delay.odb))
$(eval $(call stamp,open,$(R12_DELAY_SETTINGS) flow/floor_open.tcl $(BUILD)/5_6_delay.odb))
$(STAMPS)/fill.md5: $(BUILD)/5_4_eco.odb
$(STAMPS)/sinks.md5: $(BUILD)/5_4_fill.odb
$(STAMPS)/sinks_route.md5: $(BUILD)/5_4_sinks.odb
$(STAMPS)/delay.md5: $(BUILD)/5_4_routed.odb
$(STAMPS)/delay2.md5: $(BUILD)/5_5_delay.odb
$(STAMPS)/open.md5: $(BUILD)/5_6_delay.odb

$(BUILD)/5_4_fill.odb: $(STAMPS)/fill.md5
	@mkdir -p $(BUILD)/reports/fill
	INPUT_DB=$(BUILD)/5_4_eco.odb OUTPUT_DB=$@ SDC=constraints/func.sdc REPORT_DIR=$(BUILD)/reports/fill \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/finish.tcl > $(BUILD)/logs/5_4_fill.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(BUILD)/logs/5_4_fill.log; exit 1; }

# registers that the tree hung on branch nets move to leaves, and those nets are routed again
$(BUILD)/5_4_sinks.odb: $(STAMPS)/sinks.md5
	INPUT_DB=$(BUILD)/5_4_fill.odb OUTPUT_DB=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/clock_sinks.tcl > $(BUILD)/logs/5_4_sinks.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(BUILD)/logs/5_4_sinks.log; exit 1; }
	@grep -E '^clock sink' $(BUILD)/logs/5_4_sinks.log

$(BUILD)/5_4_routed.odb: $(STAMPS)/sinks_route.md5
	INPUT_DB=$(BUILD)/5_4_sinks.odb OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  openroad -exit -no_init -threads $(THREADS) flow/floor_open.tcl > $(BUILD)/logs/5_4_routed.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(BUILD)/logs/5_4_routed.log; exit 1; }
	@grep -E '^floor (open|route)' $(BUILD)/logs/5_4_routed.log | grep -v 'made again'

$(BUILD)/5_5_delay.odb: $(STAMPS)/delay.md5
	$(call R12_DELAY,$(BUILD)/5_4_routed.odb,5_5_delay)
	@grep -E '^floor (delay|room|wires|route)' $(BUILD)/logs/5_5_delay.log

$(BUILD)/5_6_delay.odb: $(STAMPS)/delay2.md5
	$(call R12_DELAY,$(BUILD)/5_5_delay.odb,5_6_delay)
	@grep -E '^floor (delay|room|wires|route)' $(BUILD)/logs/5_6_delay.log

$(BUILD)/5_7_open.odb: $(STAMPS)/open.md5
	INPUT_DB=$(BUILD)/5_6_delay.odb OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  openroad -exit -no_init -threads $(THREADS) flow/floor_open.tcl > $(BUILD)/logs/5_7_open.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(BUILD)/logs/5_7_open.log; exit 1; }
	@grep -E '^floor (open|route)' $(BUILD)/logs/5_7_open.log | grep -v 'made again'
endif
