# Stangeria-IFP build entry points
PYTHON ?= python3
BUILD  ?= build

.PHONY: all test model-test cases-check lint bench signoff-ci

all: test

-include tools/tools.mk
-include flow/flow.mk

# model and vectors
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_resampler_table.py --check
