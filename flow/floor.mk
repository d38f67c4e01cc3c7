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
