# The floor case is generated in the copy by the copy's model. The other
# cases are release 1.0's, which the copy's model reproduces with FLOOR at 0.
FLOOR_CASES := $(FLOOR_SRC)/tests/cases/floor.hex
FLOOR_CASES_CHECK := $(FLOOR_DIR)/cases_check

.PHONY: floor-cases floor-model-check floor-faults floor-unit
floor-src: $(FLOOR_CASES)
floor-cases: $(FLOOR_CASES)

$(FLOOR_CASES): $(FLOOR_SRC)/design.json
	$(PYTHON) $(FLOOR_SRC)/model/gen_cases.py --out $(@D) floor

floor-model-check: $(FLOOR_SRC)/design.json
	$(PYTHON) $(FLOOR_SRC)/model/check_model.py
	@rm -rf $(FLOOR_CASES_CHECK)
	$(PYTHON) $(FLOOR_SRC)/model/gen_cases.py --out $(FLOOR_CASES_CHECK) $(CASE_NAMES)
	@for file in $(notdir $(CASE_FILES)); do \
	  cmp $(FLOOR_CASES_CHECK)/$$file tests/cases/$$file || exit 1; \
	done
	@echo "the copy's model gives release 1.0's cases unchanged"

floor-faults: floor-src
	$(PYTHON) $(FLOOR_SRC)/tests/floor/planted_faults.py

floor-unit: floor-src
	$(MAKE) -C $(FLOOR_SRC)/tests/unit BUILD=$(CURDIR)/$(FLOOR_DIR)/unit
