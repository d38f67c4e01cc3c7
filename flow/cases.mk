CASE_NAMES := workload edges rank weights masks backpressure framing reset_core reset_apb apply
CASE_FILES := $(CASE_NAMES:%=tests/cases/%.hex) tests/cases/reset_apb_releases.hex

$(eval $(call stamp,cases,model/saluda_model.py model/gen_cases.py))

.PHONY: cases model-check
cases: $(CASE_FILES)

$(CASE_FILES) &: $(STAMPS)/cases.md5
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py
