# Reference model and test vectors

MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache python3

.PHONY: model

model:
	$(MODEL_PYTHON) model/check_model.py
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) tests/cases/generate.py --out $(MODEL_BUILD)/cases --compare tests/cases
