SHELL := /bin/bash
TOP := saluda_cfar
LANES ?= 2
THREADS ?= 4
BUILD := build/$(TOP)
STAMPS := build/stamps

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

PYTHON := /usr/bin/python3
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all FORCE ci ci-function ci-floor ci-reset ci-flow ci-early signoff
all: final views

# the whole sign-off: every level rebuilt to GDS, the views that sign-off
# holds against the committed ones, the command's every check, and the
# project's own checks on the final database. RELEASE=1 applies the release
# bars, which compare the figures with runs/signoff.csv instead of writing it.
# Release 1.1 follows on release 1.0's final database: the ECO, its sign-off
# configuration and the same project checks on the ECO database. Release 1.2,
# whose work is deferred, has a target of its own (signoff-1.2).
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)
#
# Release 1.0's sign-off run and checks go beside the ECO stage, which starts
# from release 1.0's final database, so the two share the machine in two jobs.
# The ECO database's checks come last: they share stamps with release 1.0's.
# Each part runs whatever the others give, and the target fails if any fails.
.PHONY: signoff-1.0 signoff-1.1-run
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-1.0 signoff-1.1-run || status=1; \
	$(MAKE) --no-print-directory -k floor-checks || status=1; \
	exit $$status

signoff-1.0: final views
	@status=0; \
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory -k scan-shift x-check power-ratios check_clock check_floorplan reset-window reset-paths \
	  GATESIM_DB=$(BUILD)/6_final.odb POWER_DB=$(BUILD)/6_final.odb RESET_PATHS_ODB=$(BUILD)/6_final.odb \
	  RESET_PATHS_LOG=$(BUILD)/logs/reset_paths_final.log || status=1; \
	INPUT_DB=$(BUILD)/6_final.odb openroad -exit -no_init -threads $(THREADS) flow/check_cells.tcl || status=1; \
	exit $$status

# release 1.0's views first, since the views of both share a stamp
signoff-1.1-run: views floor-src floor-final floor-gds floor-views
	signoff run signoff/$(TOP)_floor.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_floor

# continuous integration: function checks of releases 1.0 and 1.1, the reset
# paths of both synthesized netlists, and release 1.0's flow through placement
# with the early constraint check and the floorplan and cell checks
ci: ci-function ci-floor ci-reset ci-flow

ci-function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(CI_CHECKS) --out build/signoff_ci_function

ci-floor: floor-src
	signoff run signoff/$(TOP)_floor.toml -j $(THREADS) --only $(CI_CHECKS) --out build/signoff_ci_floor

ci-reset: synth floor-synth
	$(MAKE) --no-print-directory reset-paths
	$(MAKE) --no-print-directory reset-paths RESET_PATHS_NETLIST=$(FLOOR_BUILD)/1_synth.v \
	  RESET_PATHS_LOG=$(FLOOR_BUILD)/logs/reset_paths.log

# the floorplan check waits for detailed placement, because globally placed
# cells still lie inside the macro keep-outs
ci-flow: place ci-early
	$(MAKE) --no-print-directory check_floorplan check_cells

# the early check reads the globally placed database, so it runs beside repair
# and detailed placement
EARLY_CONFIG ?= signoff/$(TOP).toml
ci-early: $(BUILD)/3_1_place_gp.odb
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $< --out build/signoff_ci_early

CI_CHECKS ?= lock,design,bench,coverage,mutants

FORCE:

# A stage reruns when the content of its inputs changes, not their dates,
# because a fresh checkout over an old build folder gives every file a new date.
# $(call stamp,name,files) gives a file that changes only with that content.
define stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# synthesis first, since the copy's synthesis names its libraries as prerequisites
include flow/synth.mk $(filter-out flow/synth.mk,$(wildcard flow/*.mk))
