# Reference model and the test cases generated from it

PYTHON ?= python3
MODEL_CASES ?= tests/cases

.PHONY: model cases

model:
	$(PYTHON) model/check_model.py --reference $(MODEL_CASES) --work build/model/cases

cases:
	$(PYTHON) model/make_cases.py tests/cases
