# Release 1.1, the threshold floor. Release 1.0's sources stay as they are.
# The patches in eco/ are applied to a copy of them, which is synthesized with
# release 1.0's script and brought into release 1.0's final database by the
# ECO stage.
FLOOR_DIR := build/floor
FLOOR_SRC := $(FLOOR_DIR)/src
FLOOR_BUILD := $(FLOOR_DIR)/$(TOP)
FLOOR_PATCHES := $(sort $(wildcard eco/*.patch))
FLOOR_BASE := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py tests/*/*))

.PHONY: floor-src floor-synth
floor-src: $(FLOOR_SRC)/design.json
floor-synth: $(FLOOR_BUILD)/1_synth.v

# the copy is made aside and moved in whole, so a failed patch leaves no copy
$(eval $(call stamp,floor_src,$(FLOOR_PATCHES) $(FLOOR_BASE)))

$(FLOOR_SRC)/design.json: $(STAMPS)/floor_src.md5
	@rm -rf $(FLOOR_SRC).new
	@mkdir -p $(FLOOR_SRC).new
	cp -r rtl tb model tests design.json $(FLOOR_SRC).new/
	@for patch in $(FLOOR_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(FLOOR_SRC).new < $$patch || exit 1; \
	done
	@rm -rf $(FLOOR_SRC)
	mv $(FLOOR_SRC).new $(FLOOR_SRC)

# the copy's file list, read once the copy exists
FLOOR_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOOR_SRC)/design.json'))['files']))")

$(eval $(call stamp,floor_synth,$(FLOOR_SRC)/design.json $(FLOOR_SRC)/rtl/*.sv flow/synth.tcl $(STAMPS)/synth_args))
$(STAMPS)/floor_synth.md5: $(FLOOR_SRC)/design.json $(STAMPS)/synth_args

$(FLOOR_BUILD)/1_synth.v: $(STAMPS)/floor_synth.md5 | $(SYNTH_LIBS)
	@mkdir -p $(FLOOR_BUILD)/reports $(FLOOR_BUILD)/logs
	LANES=$(LANES) SYNTH_RTL="$(FLOOR_RTL)" SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_OUT_DIR=$(FLOOR_BUILD) \
	  YOSYS_MAX_THREADS=$(THREADS) TMPDIR=/tmp \
	  yosys -q -l $(FLOOR_BUILD)/logs/1_synth.log -c flow/synth.tcl

# ECO stages after the patch is placed: repair and route of the touched nets,
# two rounds of hold repair, delay cells on what they leave short, then
# release 1.0's own finish and GDS steps
FLOOR_LOGS := $(FLOOR_BUILD)/logs
FLOOR_REPORTS := $(FLOOR_BUILD)/reports
SETTINGS_FLOOR := $(SETTINGS_ECO) flow/settings/floor.tcl flow/floor_room.tcl flow/floor_nets.tcl
# hold in shift mode, which the steps judge in a session of their own
FLOOR_SHIFT_SDC := constraints/shift.sdc
FLOOR_SHIFT := flow/floor_shift.tcl $(FLOOR_SHIFT_SDC)

.PHONY: floor-route floor-hold floor-final floor-gds
floor-route: $(FLOOR_BUILD)/7_3_route.odb
floor-hold: $(FLOOR_BUILD)/7_7_delay.odb
floor-final: $(FLOOR_BUILD)/6_final.odb
floor-gds: $(FLOOR_BUILD)/6_final.gds

# Trunk guard, off in the release flow: FLOOR_TRUNK_GUARD=1 keeps the ECO's
# routes off the M4 and M5 tracks beside release 1.0's trunks.
FLOOR_TRUNK_GUARD ?= 0
FLOOR_GUARD_FILE := $(FLOOR_BUILD)/trunk_guard.txt
FLOOR_GUARD_USED := $(if $(filter 1,$(FLOOR_TRUNK_GUARD)),$(FLOOR_GUARD_FILE))

$(eval $(call stamp,floor_guard,flow/floor_guard.py $(BUILD)/6_final.def))
$(STAMPS)/floor_guard.md5: $(BUILD)/6_final.def

$(FLOOR_GUARD_FILE): $(STAMPS)/floor_guard.md5
	@mkdir -p $(FLOOR_LOGS)
	$(PYTHON) flow/floor_guard.py --def $(BUILD)/6_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --out $@ > $(FLOOR_LOGS)/7_3_guard.log 2>&1 || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_3_guard.log; exit 1; }
	@cat $(FLOOR_LOGS)/7_3_guard.log

$(eval $(call stamp,floor_route,$(SETTINGS_FLOOR) flow/floor_route.tcl $(BUILD)/6_final.odb $(FLOOR_BUILD)/7_2_place.odb $(FLOOR_GUARD_USED)))
$(eval $(call stamp,floor_hold1,$(SETTINGS_FLOOR) flow/floor_hold.tcl $(FLOOR_SHIFT) $(FLOOR_BUILD)/7_3_route.odb))
$(eval $(call stamp,floor_hold2,$(SETTINGS_FLOOR) flow/floor_hold.tcl $(FLOOR_SHIFT) $(FLOOR_BUILD)/7_4_hold.odb))
$(eval $(call stamp,floor_delay,$(SETTINGS_FLOOR) flow/floor_delay.tcl $(FLOOR_SHIFT) $(FLOOR_BUILD)/7_5_hold.odb))
$(eval $(call stamp,floor_delay2,$(SETTINGS_FLOOR) flow/floor_delay.tcl $(FLOOR_SHIFT) $(FLOOR_BUILD)/7_6_delay.odb))
$(eval $(call stamp,floor_open,$(SETTINGS_ECO) flow/floor_nets.tcl flow/floor_open.tcl $(FLOOR_BUILD)/7_7_delay.odb))
$(eval $(call stamp,floor_finish,$(SETTINGS_FINISH) flow/finish.tcl $(FLOOR_BUILD)/7_8_open.odb))
$(eval $(call stamp,floor_gds,flow/gds.py $(FLOOR_BUILD)/6_final.def))
$(STAMPS)/floor_route.md5: $(FLOOR_BUILD)/7_2_place.odb $(FLOOR_GUARD_USED)
$(STAMPS)/floor_hold1.md5: $(FLOOR_BUILD)/7_3_route.odb
$(STAMPS)/floor_hold2.md5: $(FLOOR_BUILD)/7_4_hold.odb
$(STAMPS)/floor_delay.md5: $(FLOOR_BUILD)/7_5_hold.odb
$(STAMPS)/floor_delay2.md5: $(FLOOR_BUILD)/7_6_delay.odb
$(STAMPS)/floor_open.md5: $(FLOOR_BUILD)/7_7_delay.odb
$(STAMPS)/floor_finish.md5: $(FLOOR_BUILD)/7_8_open.odb
$(STAMPS)/floor_gds.md5: $(FLOOR_BUILD)/6_final.odb

$(FLOOR_BUILD)/7_3_route.odb: $(STAMPS)/floor_route.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	START_DB=$(BUILD)/6_final.odb INPUT_DB=$(FLOOR_BUILD)/7_2_place.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) \
	  $(if $(FLOOR_GUARD_USED),FLOOR_GUARD=$(FLOOR_GUARD_USED)) \
	  REPORT_DIR=$(FLOOR_REPORTS) flow/eco_attempts.sh $(FLOOR_LOGS)/7_3_route.log $(ROUTE_OPENROAD) flow/floor_route.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_3_route.log; exit 1; }
	@grep -E '^floor (touched|repair_design|room|wires|route|rule|guard)' $(FLOOR_LOGS)/7_3_route.log

$(FLOOR_BUILD)/7_4_hold.odb: $(STAMPS)/floor_hold1.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_3_route.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) SHIFT_SDC=$(FLOOR_SHIFT_SDC) REPORT_DIR=$(FLOOR_REPORTS) \
	  flow/eco_attempts.sh $(FLOOR_LOGS)/7_4_hold.log $(ROUTE_OPENROAD) flow/floor_hold.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_4_hold.log; exit 1; }
	@grep -E '^floor (hold|room|wires|route)' $(FLOOR_LOGS)/7_4_hold.log

$(FLOOR_BUILD)/7_5_hold.odb: $(STAMPS)/floor_hold2.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_4_hold.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) SHIFT_SDC=$(FLOOR_SHIFT_SDC) REPORT_DIR=$(FLOOR_REPORTS) \
	  flow/eco_attempts.sh $(FLOOR_LOGS)/7_5_hold.log $(ROUTE_OPENROAD) flow/floor_hold.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_5_hold.log; exit 1; }
	@grep -E '^floor (hold|room|wires|route)' $(FLOOR_LOGS)/7_5_hold.log

# load pins that the repair rounds leave short get delay cells of their own
$(FLOOR_BUILD)/7_6_delay.odb: $(STAMPS)/floor_delay.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_5_hold.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) SHIFT_SDC=$(FLOOR_SHIFT_SDC) REPORT_DIR=$(FLOOR_REPORTS) \
	  flow/eco_attempts.sh $(FLOOR_LOGS)/7_6_delay.log $(ROUTE_OPENROAD) flow/floor_delay.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_6_delay.log; exit 1; }
	@grep -E '^floor (delay|room|wires|route)' $(FLOOR_LOGS)/7_6_delay.log

# A second pass takes the pins that the first pass's estimate left short
# once its wires are extracted; with none short it writes its input unchanged.
$(FLOOR_BUILD)/7_7_delay.odb: $(STAMPS)/floor_delay2.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_6_delay.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) SHIFT_SDC=$(FLOOR_SHIFT_SDC) REPORT_DIR=$(FLOOR_REPORTS) \
	  flow/eco_attempts.sh $(FLOOR_LOGS)/7_7_delay.log $(ROUTE_OPENROAD) flow/floor_delay.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_7_delay.log; exit 1; }
	@grep -E '^floor (delay|room|wires|route)' $(FLOOR_LOGS)/7_7_delay.log

# Nets that an earlier session made and the incremental router did not take
# are made again and routed, and the step fails if any net is left without a wire.
$(FLOOR_BUILD)/7_8_open.odb: $(STAMPS)/floor_open.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_7_delay.odb OUTPUT_DB=$@ REPORT_DIR=$(FLOOR_REPORTS) \
	  flow/eco_attempts.sh $(FLOOR_LOGS)/7_8_open.log $(ROUTE_OPENROAD) flow/floor_open.tcl \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_8_open.log; exit 1; }
	@grep -E '^floor (open|route|guard)' $(FLOOR_LOGS)/7_8_open.log | grep -v 'made again'

$(FLOOR_BUILD)/6_final.odb: $(STAMPS)/floor_finish.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	INPUT_DB=$(FLOOR_BUILD)/7_8_open.odb OUTPUT_DB=$@ SDC=$(ROUTE_SDC) REPORT_DIR=$(FLOOR_REPORTS) \
	  QT_QPA_PLATFORM=offscreen $(ROUTE_OPENROAD) flow/finish.tcl > $(FLOOR_LOGS)/6_final.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/6_final.log; exit 1; }
	@grep -E '^final ' $(FLOOR_LOGS)/6_final.log

$(FLOOR_BUILD)/6_final.def $(FLOOR_BUILD)/6_final.v $(FLOOR_BUILD)/6_final.spef: $(FLOOR_BUILD)/6_final.odb

$(FLOOR_BUILD)/6_final.gds: $(STAMPS)/floor_gds.md5
	klayout -zz -rd layout_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(ROUTE_LEFS)" -rd gds_files="$(ROUTE_GDS)" \
	  -rd def_file=$(FLOOR_BUILD)/6_final.def -rd top_name=$(TOP) -rd allowed_empty='fake.*' \
	  -rd out_file=$@ -r flow/gds.py > $(FLOOR_LOGS)/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/6_gds.log; exit 1; }
	@tail -n 1 $(FLOOR_LOGS)/6_gds.log

# the project's own checks on the ECO database, each in folders of its own
# The stamps stay in the common folder: a folder of their own would hide the
# stamps of release 1.0's stages from the sub-make, which would then rebuild them.
FLOOR_CHECK_DIRS := GATESIM_DIR=$(FLOOR_DIR)/gatesim POWER_DIR=$(FLOOR_DIR)/power
FLOOR_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FLOOR_SRC)/design.json'))['bench']['files']))")

# the sinks that the ECO added, whose insertion delay check_clock lists
FLOOR_ADDED_SINKS := $(FLOOR_REPORTS)/added_sinks.txt

.PHONY: floor-checks
floor-checks: $(FLOOR_BUILD)/6_final.odb $(FLOOR_SRC)/design.json
	@grep -E '^floor added .* (SDF|DFF|ICG)' $(FLOOR_LOGS)/7_1_patch.log | awk '{ print $$3 }' > $(FLOOR_ADDED_SINKS)
	@status=0; \
	CLOCK_ADDED=$(FLOOR_ADDED_SINKS) \
	$(MAKE) --no-print-directory -k scan-shift x-check power-ratios check_clock reset-window reset-paths $(FLOOR_CHECK_DIRS) \
	  GATESIM_DB=$(FLOOR_BUILD)/6_final.odb SCAN_CHAINS=$(FLOOR_REPORTS)/scan_chains.txt \
	  POWER_DB=$(FLOOR_BUILD)/6_final.odb POWER_SPEF=$(FLOOR_BUILD)/6_final.spef POWER_BENCH="$(FLOOR_BENCH)" \
	  CLOCK_DB=$(FLOOR_BUILD)/6_final.odb CLOCK_SPEF=$(FLOOR_BUILD)/6_final.spef ROUTE_LOGS=$(FLOOR_LOGS) \
	  RESET_DB=$(FLOOR_BUILD)/6_final.odb RESET_SPEF=$(FLOOR_BUILD)/6_final.spef RESET_LOGS=$(FLOOR_LOGS) \
	  RESET_PATHS_ODB=$(FLOOR_BUILD)/6_final.odb RESET_PATHS_LOG=$(FLOOR_LOGS)/reset_paths_final.log || status=1; \
	INPUT_DB=$(FLOOR_BUILD)/6_final.odb openroad -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl || status=1; \
	INPUT_DB=$(FLOOR_BUILD)/6_final.odb openroad -exit -no_init -threads $(THREADS) flow/check_cells.tcl || status=1; \
	exit $$status

# hand-off views of the ECO database, in a folder of their own
FLOOR_VIEWS := VIEWS_DB=$(FLOOR_BUILD)/6_final.odb VIEWS_DIR=$(FLOOR_DIR)/handoff

.PHONY: floor-views floor-handoff floor-handoff-check floor-views-commit
floor-views: $(FLOOR_BUILD)/6_final.odb $(FLOOR_BUILD)/6_final.gds
	$(MAKE) --no-print-directory views $(FLOOR_VIEWS)

floor-handoff: $(FLOOR_BUILD)/6_final.odb $(FLOOR_BUILD)/6_final.gds
	$(MAKE) --no-print-directory handoff $(FLOOR_VIEWS) POWER_BENCH="$(FLOOR_BENCH)"

floor-handoff-check: $(FLOOR_BUILD)/6_final.odb $(FLOOR_BUILD)/6_final.gds
	$(MAKE) --no-print-directory handoff-check $(FLOOR_VIEWS) POWER_BENCH="$(FLOOR_BENCH)"

floor-views-commit: floor-views
	@mkdir -p views/1.1
	cp $(COMMITTED_VIEWS:%=$(FLOOR_DIR)/handoff/%) views/1.1/

# the frozen check's exceptions, from the ECO logs, written into signoff/
FLOOR_ECO_LOGS := $(foreach step,7_1_patch 7_2_place 7_3_route 7_4_hold 7_5_hold 7_6_delay 7_7_delay 7_8_open,$(FLOOR_LOGS)/$(step).log)

.PHONY: floor-frozen
floor-frozen: $(FLOOR_BUILD)/7_8_open.odb
	$(PYTHON) flow/floor_frozen.py $(FLOOR_ECO_LOGS) --out signoff/$(TOP)_floor.frozen.toml

# picture of the ECO database with every cell that it added highlighted
FLOOR_PICTURE := $(FLOOR_REPORTS)/floor_added.png
FLOOR_COMPONENTS = awk '/^COMPONENTS/ { f = 1 } /^END COMPONENTS/ { f = 0 } f && $$1 == "-" && $$3 !~ /^FILLER/ { print $$2 }' $(1) | sort

.PHONY: floor-picture
floor-picture: $(FLOOR_BUILD)/6_final.def $(BUILD)/6_final.def
	$(call FLOOR_COMPONENTS,$(BUILD)/6_final.def) > $(FLOOR_REPORTS)/start_cells.txt
	$(call FLOOR_COMPONENTS,$(FLOOR_BUILD)/6_final.def) > $(FLOOR_REPORTS)/final_cells.txt
	comm -13 $(FLOOR_REPORTS)/start_cells.txt $(FLOOR_REPORTS)/final_cells.txt > $(FLOOR_REPORTS)/added_cells.txt
	INPUT_DB=$(FLOOR_BUILD)/6_final.odb ADDED_CELLS=$(FLOOR_REPORTS)/added_cells.txt PICTURE=$(FLOOR_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(ROUTE_OPENROAD) flow/floor_picture.tcl > $(FLOOR_LOGS)/floor_picture.log 2>&1 \
	  || { tail -n 20 $(FLOOR_LOGS)/floor_picture.log; exit 1; }
	@grep '^floor picture' $(FLOOR_LOGS)/floor_picture.log
