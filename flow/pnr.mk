PNR_NETLIST ?= $(BUILD)/1_synth.v
PNR_SDC ?= constraints/func.sdc
PNR_SETTINGS ?= flow/settings.tcl
SETTINGS_FLOORPLAN := flow/settings.tcl $(foreach stage,platform floorplan scan,flow/settings/$(stage).tcl) $(RELEASE_SETTINGS)
SETTINGS_PDN := $(SETTINGS_FLOORPLAN) flow/settings/pdn.tcl
SETTINGS_PLACE := $(SETTINGS_PDN) flow/settings/place.tcl
SETTINGS_CTS := $(SETTINGS_PLACE) flow/settings/cts.tcl
SETTINGS_GRT := $(SETTINGS_CTS) flow/settings/grt.tcl
SETTINGS_DRT := $(SETTINGS_GRT) flow/settings/drt.tcl
SETTINGS_FINISH := $(SETTINGS_DRT) flow/settings/finish.tcl
PNR_REPORTS := $(BUILD)/reports
PNR_LOGS := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: floorplan pdn global_place place check_floorplan check_cells
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_place_gp.odb
place: $(BUILD)/3_place.odb

# each stage reruns when the content of its scripts or its input changes
$(eval $(call stamp,floorplan,$(SETTINGS_FLOORPLAN) flow/floorplan.tcl flow/scan_swap.tcl $(PNR_NETLIST)))
$(eval $(call stamp,pdn,$(SETTINGS_PDN) flow/pdn.tcl $(BUILD)/2_1_floorplan.odb))
$(eval $(call stamp,global_place,$(SETTINGS_PLACE) flow/global_place.tcl flow/scan_stitch.tcl $(PNR_SDC) $(wildcard constraints/*.tcl) $(BUILD)/2_2_pdn.odb))
$(eval $(call stamp,place,$(SETTINGS_PLACE) flow/place.tcl $(PNR_SDC) $(wildcard constraints/*.tcl) $(BUILD)/3_1_place_gp.odb))
$(STAMPS)/floorplan.md5: $(PNR_NETLIST)
$(STAMPS)/pdn.md5: $(BUILD)/2_1_floorplan.odb
$(STAMPS)/global_place.md5: $(BUILD)/2_2_pdn.odb
$(STAMPS)/place.md5: $(BUILD)/3_1_place_gp.odb

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	NETLIST=$(PNR_NETLIST) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/floorplan.tcl > $(PNR_LOGS)/2_1_floorplan.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_LOGS)/2_1_floorplan.log; exit 1; }

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.md5
	@mkdir -p $(PNR_LOGS)
	INPUT_DB=$(BUILD)/2_1_floorplan.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/pdn.tcl > $(PNR_LOGS)/2_2_pdn.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_LOGS)/2_2_pdn.log; exit 1; }

# placement runs as two sessions, so that CI can check the globally placed database
# while repair and detailed placement go on
$(BUILD)/3_1_place_gp.odb: $(STAMPS)/global_place.md5
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	INPUT_DB=$(BUILD)/2_2_pdn.odb OUTPUT_DB=$@ SDC=$(PNR_SDC) REPORT_DIR=$(PNR_REPORTS) \
	  $(OPENROAD) flow/global_place.tcl > $(PNR_LOGS)/3_1_place_gp.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_LOGS)/3_1_place_gp.log; exit 1; }

# the picture is drawn by the gui without a display
$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	INPUT_DB=$(BUILD)/3_1_place_gp.odb OUTPUT_DB=$@ SDC=$(PNR_SDC) REPORT_DIR=$(PNR_REPORTS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl > $(PNR_LOGS)/3_place.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_LOGS)/3_place.log; exit 1; }
	@grep -E 'GPL-004[1-7]|GPL-1005' $(PNR_LOGS)/3_1_place_gp.log | tail -n 8 >> $(PNR_REPORTS)/3_place.rpt
	@if [ -f flow/report_timing.tcl ]; then \
	  TIMING_STAGE=3_place TIMING_CORNER=ss TIMING_ODB=$@ TIMING_REPORT_DIR=$(PNR_REPORTS) TIMING_SDC=$(PNR_SDC) \
	    $(OPENROAD) flow/report_timing.tcl > $(PNR_LOGS)/3_place_timing_ss.log 2>&1 \
	    || { tail -n 30 $(PNR_LOGS)/3_place_timing_ss.log; exit 1; }; \
	  tail -n 1 $(PNR_LOGS)/3_place_timing_ss.log; \
	else \
	  echo "place: flow/report_timing.tcl not present, slow corner only in $(PNR_REPORTS)/3_place.rpt"; \
	fi

check_floorplan: $(BUILD)/3_place.odb
	INPUT_DB=$< SETTINGS=$(PNR_SETTINGS) $(OPENROAD) flow/check_floorplan.tcl

check_cells: $(BUILD)/3_place.odb
	INPUT_DB=$< $(OPENROAD) flow/check_cells.tcl
