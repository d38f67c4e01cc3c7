VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= $(BUILD)/handoff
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
	@grep -E '^views ' $(VIEWS_LOGS)/abstract.log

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

# hand-off: the views above, the signed-off GDS and power at SS
.PHONY: handoff views-commit handoff-check
handoff: views $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_power_ratios.txt

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The power runs of flow/power.mk are made again in a folder of their own,
# on the hand-off database and its SS parasitics, so that runs of another
# database in build/power are never handed off. The sub-make decides what is
# out of date. A missed power ratio is written down, not taken as a failure.
HANDOFF_POWER := $(VIEWS_DIR)/power
HANDOFF_POWER_REPORTS := $(foreach load,full partial idle,$(VIEWS_DIR)/$(TOP)_power_$(load).rpt)
HANDOFF_RATIOS := $(VIEWS_DIR)/$(TOP)_power_ratios.txt

# the workload run is the full load
$(HANDOFF_POWER_REPORTS) $(HANDOFF_RATIOS) &: $(VIEWS_DIR)/$(TOP)_ss.spef FORCE
	$(MAKE) --no-print-directory POWER_DB=$(VIEWS_DB) POWER_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef POWER_DIR=$(HANDOFF_POWER) \
	  $(POWER_RUNS:%=$(HANDOFF_POWER)/reports/%.rpt)
	@for pair in workload:full partial:partial idle:idle; do \
	  report=$(HANDOFF_POWER)/reports/$${pair%:*}.rpt; copy=$(VIEWS_DIR)/$(TOP)_power_$${pair#*:}.rpt; \
	  cmp -s $$report $$copy || cp $$report $$copy; \
	done
	tclsh tests/power/compare_power.tcl $(HANDOFF_POWER_REPORTS) > $(HANDOFF_RATIOS).new; \
	  if grep -q '^FAIL:' $(HANDOFF_RATIOS).new || ! grep -q '^POWER RATIOS' $(HANDOFF_RATIOS).new; then \
	    cat $(HANDOFF_RATIOS).new; rm -f $(HANDOFF_RATIOS).new; exit 1; \
	  fi
	@mv $(HANDOFF_RATIOS).new $(HANDOFF_RATIOS)
	@cat $(HANDOFF_RATIOS)

# the committed copies of the LEF and Liberty views, compared by sign-off (rebuilt)
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib

views-commit: $(COMMITTED_VIEWS:%=$(VIEWS_DIR)/%)
	@mkdir -p views
	cp $^ views/

# every view read back by the tool that integration would use
READBACK_DIR := $(VIEWS_DIR)/readback
READBACK_OPENROAD := openroad -exit -no_init -threads 1
READBACK_STA := sta -no_init -no_splash -exit
READBACK_ENV = READBACK_DIR=$(READBACK_DIR) READBACK_NETLIST=$(VIEWS_DIR)/$(TOP).v

# the Liberty views are read by OpenSTA and by OpenROAD with the LEF, and
# each reading is compared with flat timing of the netlist
READBACK_LIBERTY = READBACK_STEP=liberty READBACK_LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib \
  READBACK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc READBACK_LEF=$(VIEWS_DIR)/$(TOP).lef

handoff-check: handoff
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	$(READBACK_ENV) READBACK_STEP=lef READBACK_LEF=$(VIEWS_DIR)/$(TOP).lef \
	  $(READBACK_OPENROAD) flow/readback.tcl > $(READBACK_DIR)/lef.log 2>&1 || status=1; \
	grep -E '^(readback|FAIL)' $(READBACK_DIR)/lef.log || status=1; \
	for corner in ss ff; do \
	  rm -f $(READBACK_DIR)/liberty_*_$$corner.txt; \
	  $(READBACK_ENV) $(READBACK_LIBERTY) READBACK_FIGURES=$(READBACK_DIR)/liberty_sta_$$corner.txt \
	    $(READBACK_STA) flow/readback.tcl > $(READBACK_DIR)/liberty_$$corner.log 2>&1 || status=1; \
	  grep -E '^(readback|FAIL)' $(READBACK_DIR)/liberty_$$corner.log || status=1; \
	  $(READBACK_ENV) $(READBACK_LIBERTY) READBACK_FIGURES=$(READBACK_DIR)/liberty_openroad_$$corner.txt \
	    $(READBACK_OPENROAD) flow/readback.tcl > $(READBACK_DIR)/liberty_openroad_$$corner.log 2>&1 || status=1; \
	  grep -E '^(readback|FAIL)' $(READBACK_DIR)/liberty_openroad_$$corner.log || status=1; \
	  $(READBACK_ENV) READBACK_STEP=compare READBACK_CORNER=$$corner READBACK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	    READBACK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc \
	    READBACK_FIGURES="$(READBACK_DIR)/liberty_sta_$$corner.txt $(READBACK_DIR)/liberty_openroad_$$corner.txt" \
	    $(READBACK_STA) flow/readback.tcl > $(READBACK_DIR)/compare_$$corner.log 2>&1 || status=1; \
	  grep -E '^(compare|readback|FAIL)' $(READBACK_DIR)/compare_$$corner.log || status=1; \
	  for mode in func shift; do \
	    $(READBACK_ENV) READBACK_STEP=design READBACK_CORNER=$$corner READBACK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	      READBACK_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	      $(READBACK_STA) flow/readback.tcl > $(READBACK_DIR)/design_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(design|readback|FAIL)' $(READBACK_DIR)/design_$${corner}_$$mode.log || status=1; \
	  done; \
	done; \
	$${PYTHON_EXE:?must name a Python with the klayout module} flow/readback_gds.py $(VIEWS_DIR)/$(TOP).gds \
	  --top $(TOP) --lef $(VIEWS_DIR)/$(TOP).lef > $(READBACK_DIR)/gds.log 2>&1 || status=1; \
	cat $(READBACK_DIR)/gds.log; \
	exit $$status
