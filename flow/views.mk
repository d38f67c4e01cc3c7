VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib \
  $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

$(eval $(call stamp,views,flow/settings.tcl flow/views.tcl flow/netlist.tcl $(wildcard constraints/*) $(VIEWS_DB)))

# The final database is built first when it is the source. Any other database
# is taken as it is, so that views of an earlier stage never start the flow.
ifeq ($(VIEWS_DB),$(BUILD)/6_final.odb)
$(STAMPS)/views.md5: $(VIEWS_DB)
endif

$(VIEWS_DIR)/$(TOP).lef: $(STAMPS)/views.md5
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=abstract VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(VIEWS_DB) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS_LOGS)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v: $(STAMPS)/views.md5
	@mkdir -p $(VIEWS_LOGS)
	INPUT_DB=$(VIEWS_DB) OUTPUT_V=$@ \
	  $(VIEWS_OPENROAD) flow/netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS_LOGS)/netlist.log; exit 1; }

# one session for each corner, with only that corner's libraries loaded
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(STAMPS)/views.md5
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(VIEWS_DB) SDC=constraints/func.sdc \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/corner_$*.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef; tail -n 30 $(VIEWS_LOGS)/corner_$*.log; exit 1; }
	@grep -E '^views ' $(VIEWS_LOGS)/corner_$*.log

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(STAMPS)/views.md5 $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP)_ff.spef
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=constraints VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(VIEWS_DB) SDC=$< OUTPUT_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/constraints_$*.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS_LOGS)/constraints_$*.log; exit 1; }
