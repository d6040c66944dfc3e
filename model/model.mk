# REFERENCE MODEL
MODEL_BUILD := $(BUILD)/model

.PHONY: model cases

model:
	@mkdir -p $(MODEL_BUILD)
	cd model && $(PYTHON) test_model.py 2>&1 | tee ../$(MODEL_BUILD)/test_model.log; exit $${PIPESTATUS[0]}
	$(PYTHON) model/gen_cases.py --check tests/cases 2>&1 | tee $(MODEL_BUILD)/check_cases.log; exit $${PIPESTATUS[0]}

# the whole set is generated aside first, so a failing run leaves the committed cases alone
cases:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	for case in $(MODEL_BUILD)/cases/*; do rm -rf tests/cases/$$(basename $$case); done
	cp -r $(MODEL_BUILD)/cases/. tests/cases/
