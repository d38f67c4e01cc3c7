# Release 1.1 ECO on release 1.0's final database: the patch computed from the
# copy's netlist, then its cells placed among the locked start cells.
FLOOR_REPORTS := $(FLOOR_BUILD)/reports
FLOOR_LOGS := $(FLOOR_BUILD)/logs
FLOOR_START := $(BUILD)/6_final.odb
FLOOR_START_DEF := $(BUILD)/6_final.def
FLOOR_PATCH := $(FLOOR_BUILD)/floor_patch.json
# repair and the tree also use the RVT and SLVT flavours, whose functions are the LVT ones
FLOOR_LIBERTY = $(SYNTH_LIBS) \
  $(foreach flavour,RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
FLOOR_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FLOOR_OPENROAD := openroad -exit -no_init -threads $(THREADS)
FLOOR_SETTINGS := flow/settings.tcl $(sort $(wildcard flow/settings/*.tcl))

.PHONY: floor-patch floor-eco-place floor-patch-check
floor-patch: $(FLOOR_BUILD)/7_1_patch.odb
floor-eco-place: $(FLOOR_BUILD)/7_2_place.odb

$(eval $(call stamp,floor_patch,flow/floor_patch.py flow/settings/scan.tcl $(FLOOR_START_DEF) $(FLOOR_BUILD)/1_synth.v))
$(eval $(call stamp,floor_eco_patch,$(FLOOR_SETTINGS) flow/floor_eco.tcl $(FLOOR_PATCH) $(FLOOR_START)))
$(eval $(call stamp,floor_eco_place,$(FLOOR_SETTINGS) flow/floor_eco.tcl $(FLOOR_BUILD)/7_1_patch.odb))
$(STAMPS)/floor_patch.md5: $(FLOOR_START_DEF) $(FLOOR_BUILD)/1_synth.v
$(STAMPS)/floor_eco_patch.md5: $(FLOOR_PATCH) $(FLOOR_START)
$(STAMPS)/floor_eco_place.md5: $(FLOOR_BUILD)/7_1_patch.odb

$(FLOOR_PATCH): $(STAMPS)/floor_patch.md5 | $(SYNTH_LIBS)
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	$(PYTHON) flow/floor_patch.py --def $(FLOOR_START_DEF) --netlist $(FLOOR_BUILD)/1_synth.v \
	  --liberty $(FLOOR_LIBERTY) --lef $(FLOOR_LEFS) --scan-settings flow/settings/scan.tcl \
	  --formal-dir $(FLOOR_BUILD)/floor_formal --json $@ --report $(FLOOR_REPORTS)/floor_patch.txt \
	  > $(FLOOR_LOGS)/7_0_floor_patch.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_0_floor_patch.log; exit 1; }
	@grep -E '^floor_patch: (round|patched)' $(FLOOR_LOGS)/7_0_floor_patch.log

$(FLOOR_BUILD)/7_1_patch.odb: $(STAMPS)/floor_eco_patch.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	FLOOR_STEP=patch INPUT_DB=$(FLOOR_START) FLOOR_PATCH=$(FLOOR_PATCH) OUTPUT_DB=$@ REPORT_DIR=$(FLOOR_REPORTS) \
	  $(FLOOR_OPENROAD) flow/floor_eco.tcl > $(FLOOR_LOGS)/7_1_patch.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_1_patch.log; exit 1; }
	@grep -E '^floor (patch|note)' $(FLOOR_LOGS)/7_1_patch.log

# also writes the placed netlist and the scan chain report
$(FLOOR_BUILD)/7_2_place.odb: $(STAMPS)/floor_eco_place.md5
	@mkdir -p $(FLOOR_LOGS) $(FLOOR_REPORTS)
	FLOOR_STEP=place INPUT_DB=$(FLOOR_BUILD)/7_1_patch.odb FLOOR_PATCH=$(FLOOR_PATCH) OUTPUT_DB=$@ REPORT_DIR=$(FLOOR_REPORTS) \
	  $(FLOOR_OPENROAD) flow/floor_eco.tcl > $(FLOOR_LOGS)/7_2_place.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(FLOOR_LOGS)/7_2_place.log; exit 1; }
	@grep -E '^floor (place|scan)' $(FLOOR_LOGS)/7_2_place.log

$(FLOOR_BUILD)/7_2_place.v $(FLOOR_REPORTS)/scan_chains.txt: $(FLOOR_BUILD)/7_2_place.odb

# The placed netlist against the copy's: fresh random vectors on every endpoint
# and a proof by abc. The same check then runs with one patch cell inverted and
# must fail there, so that a pass is known to mean something.
floor-patch-check: $(FLOOR_BUILD)/7_2_place.v | $(SYNTH_LIBS)
	@mkdir -p $(FLOOR_LOGS)
	$(PYTHON) flow/floor_patch.py --check $< --netlist $(FLOOR_BUILD)/1_synth.v --liberty $(FLOOR_LIBERTY) \
	  --formal $(FLOOR_BUILD)/floor_check > $(FLOOR_LOGS)/floor_check.log 2>&1 \
	  || { tail -n 20 $(FLOOR_LOGS)/floor_check.log; exit 1; }
	@tail -n 3 $(FLOOR_LOGS)/floor_check.log
	-$(PYTHON) flow/floor_patch.py --check $< --plant auto --vectors 65536 --netlist $(FLOOR_BUILD)/1_synth.v \
	  --liberty $(FLOOR_LIBERTY) > $(FLOOR_LOGS)/floor_check_planted.log 2>&1
	@grep -q '^floor_patch: differs: ' $(FLOOR_LOGS)/floor_check_planted.log \
	  && grep -q '^floor_patch: CHECK FAIL' $(FLOOR_LOGS)/floor_check_planted.log \
	  || { echo "floor-patch-check: a planted wrong gate was not found"; tail -n 20 $(FLOOR_LOGS)/floor_check_planted.log; exit 1; }
	@grep -E '^floor_patch: (planted|differs)' $(FLOOR_LOGS)/floor_check_planted.log
